.. ============================================================================
.. b01-block-placement.rst : first placements of the block top
.. ============================================================================

===========================
B01 Block Placement, Strips
===========================

The block top was synthesized with the tile as a black box and placed on
its floorplan: 16 tiles in one row on a 42.768 um pitch (gaps of 9.612 um),
the port registers fixed under their bit-major south pins, and the grid
joined down to the tiles' M5 straps. Synthesis gave 12,449 cells and 5,456
flops. The 4,805 port registers were fixed in place before global
placement.

With the tile as a black box, placed timing met (WNS +39.3 ps, hold +7.6 ps
with ideal clocks), but 1,288 endpoints were unconstrained: the skid
registers, whose data come from the tiles, and the tile row's scan outputs.
A trial with a timing view written from the placed tile then showed what
the black box hid. Repair added about 21,000 repeaters on the 3,632 nets
between the port registers and the tile pins, and global routing overflowed
in the south strip, where those nets fan out across the full width.

The table below lists the trial routes. Only the south strip's height was
changed between them.

==========  ========  ==========  =========  =================================
South       Block     Overflow    Cells      Note
strip um    aspect    edges       placed
==========  ========  ==========  =========  =================================
21.6        2.74      136         49,571     WNS -31.4 ps after repair
25.9        2.67      5,614       n/a        lane nets forced to M6 and M7
30.24       2.61      0           38,390     kept
==========  ========  ==========  =========  =================================

The south strip was set to 30 um, so the block is 694.548 x 266.490 um, an
aspect ratio of 2.61 against the planned 2.7. The block's placed cell count
(about 38,000) is over the plan's 16,000 to 20,000 because of the lane-net
repeaters. The synthesized netlist (12,449 cells) is well within the
specification's 32,000.

Not checked in this run: clock tree, detailed routing, IR drop, the grid's
via rules, and pin access where the strip's M5 straps do not line up with
the tiles' own straps. The timing views of the trial were written from a
placed tile, not from the routed tile that is handed over.
