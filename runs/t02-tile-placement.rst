.. ============================================================================
.. t02-tile-placement.rst : first placements of the tile
.. ============================================================================

==========================
T02 Tile Placement Timing
==========================

The tile was placed on its designed floorplan (33.156 x 232.200 um, 57.9%
at the floorplan, M1 to M5) at 888.889 ps, the slow corner, 5% OCV and
27 ps of setup uncertainty, with scan flops swapped in and eight chains
stitched. Slack is read from placement estimates with ideal clocks.

The first placement missed by 83.9 ps. The worst paths ran through chains
of slow full adders in the projection's partial products::

    u_front.u_project_s.g_carry[9].word_q[0] -> partial_q[81]   21 cells   -83.9 ps

Synthesis was then given a 40 ps margin and the slow full adder was
barred, which moved the worst paths out of the datapath. With scan flops
kept from resizing, the FIFO read pointer (about 150 loads on an SDFHx1)
became worst at -98.3 ps, so the layout was allowed to resize scan flops
in LVT only. The last run of the trial netlist gave the figures below.

=====  ==============================================  ========  =========
Run    Change                                          WNS ps    TNS ps
=====  ==============================================  ========  =========
1      first RTL, full adders allowed                  -83.9     -7,095
2      synthesis margin 40 ps, full adder barred       -27.3     -144
3      queue depth 3, scan flops fixed in size         -98.3     n/a
4      scan flops resized in LVT                       -35.4     -388
=====  ==============================================  ========  =========

Run 4 is within the 44 ps (5% of the period) allowed at placement. Hold at
the slow corner was +6.2 ps, shift mode +4,437.6 ps. The placed netlist
was proved equal to the RTL with scan_en held at 0 (13 s), and two
placements from one floorplan gave byte-identical DEF and netlist.

The worst remaining paths are listed below. The first two start at tile
inputs that are used without an input register.

========================================================  =====  ========
Path                                                      Cells  Slack ps
========================================================  =====  ========
rst_n -> u_front.u_fifo.full[0]                           10     -35.4
pix_valid -> u_ctrl.advance                               9      -32.6
u_front.u_recip.r1[10] -> u_front.u_project_t.partial_q   18     -27.2
u_front.u_fifo.read_pointer -> u_front.u_axis.y_ge_x_q    20     -22.5
========================================================  =====  ========

Not checked at placement: hold at the fast corner, clock tree, routing.
