.. ============================================================================
.. b03-block-routed.rst : first routed block and its sign-off
.. ============================================================================

===========================
B03 Block Routed to GDS
===========================

The block top reached a routed database without router markers, fill and a
GDS merged with the tile's GDS. Two changes against B02 made the route
close: two more buffers at the head of the north clock trunk, which moved
the tile clk pins to 208 to 239 ps and the block registers to 376 to
422 ps, and the global router's capacity in the south strip cut on M2, M4
and M6 so that the lane nets spread over the tiles on M6 and M7.

The detailed router's markers fell to zero in its own iterations::

    88,795 -> 12,726 -> 7,533 -> 4,049 -> 1,659 -> 551 -> 293 -> ... -> 0

The table below gives the figures of the routed block at the slow corner
(setup) and the fast corner (hold). The first column is the flow's own
extraction, the second the sign-off command's timing checks.

===============================  ==================  ==========================
Figure                           Flow                Sign-off (slack, clocks)
===============================  ==================  ==========================
Setup WNS, func SS               -159.0 ps           -161 ps, 726 of 14,657 ends
Setup TNS, func SS               -38,713 ps          n/a
Hold WNS, FF                     +5.1 ps             -8.7 ps, 395 ends
Block registers, SS              421 to 524 ps       n/a
Port skew at port registers      n/a                 73.7 ps against 44.4 ps
Slew over the limit              n/a                 115 pins, worst 781 ps
Router and check_drc markers     0 and 0             n/a
Cells with fill                  288,673             n/a
GDS                              153.6 MB            n/a
===============================  ==================  ==========================

The worst setup path is still a lane net (gen_port[2] data_q[63] to
gen_tile[15] pix_data[11]), as in B02. The block registers arrive up to
524 ps because the south clock root net carried 103.8 fF: the trunk down
the central gap was routed freely through the crowded middle of the strip.
The slew faults lie on the scan_en tree, which the route-stage repair
passed over under case analysis (the tile's flow lifts it, and the block's
does not yet). The hold misses are on issue_data inputs.

The whole sign-off run of this layout was started; its result is in the
excerpt of the block's sign-off log where it finished in time, and in the
pending list. This layout was built with tile views from an earlier tile
build than the handed-over T04 tile, so the levels check cannot pass on it.
