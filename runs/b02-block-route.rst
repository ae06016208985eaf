.. ============================================================================
.. b02-block-route.rst : block clock tree and routing attempts
.. ============================================================================

============================
B02 Block Clock Tree, Route
============================

The block top was placed on the routed tile's timing views, given its
designed clock tree, and routed. The clock tree met its targets. Routing
did not close, and setup on the lane nets missed by about 500 ps.

Placement with the tile's views read WNS -250.2 ps before the tree, with
30,025 cells and 4,718 repair buffers. The designed tree runs from a root
under the clk pin along a north trunk, halved three times to 8 buffers that
feed two tile pins each, and down the gap between tiles 7 and 8 to an
H-tree along the south strip with 32 taps. The first tree let registers
drift into the gaps and the north strip, so some taps drove 700 um of wire
and registers arrived up to 564 ps. Soft blockages over the gaps, margins
and north strip kept the registers in the south strip. The tree then gave
the figures below at the slow corner.

=================================  ==================  ===========
Figure                             Value               Limit
=================================  ==================  ===========
Tile clk pins, early to late       211 to 241 ps       n/a
Block registers, mean              392 ps              n/a
Block skew, SS and FF              75 ps and 56 ps     100 ps
Setup WNS after the tree           -38.0 ps            0
Hold WNS after the tree            +6.1 ps             0
=================================  ==================  ===========

Routing was tried five ways. The table lists them, each judged at global
route and then in detailed routing.

=====  ===========================================  ==========  ============  ===================
Try    Change                                       GR setup    Router marks  Outcome
=====  ===========================================  ==========  ============  ===================
4      none                                         -191.9 ps   24,979        router stopped
5      lane nets held to M6 and M7                  n/a         804,137       router gave up
6      rows cut below the tiles' south edges        -345.3 ps   20,701        stopped
7      try 6, long lane nets held to M6 and M7      n/a         946,343       router gave up
8      try 6, strip capacity cut on M2, M4, M6      -524.0 ps   5,509         stopped at 27 min
=====  ===========================================  ==========  ============  ===================

The cause is the same in every try. The 3,632 nets between the south port
registers and the tiles' south pins run up to 690 um, and repair strings
up to nine INVx2 to INVx5 repeaters on them (55 to 167 ps each, with slews
of 100 to 236 ps). About 6,500 repeaters stand in the few microns of strip
just below the tiles, where the detailed router's markers gather (M2, M4
and M6 at y 20 to 40 um). The worst path of try 8::

    gen_port[9] data_q[54] -> gen_tile[13] pix_data[38]   nine repeaters   -524.0 ps

The one-cycle budget from a port register to a tile register does not
hold over the longest lane nets with repeaters confined to the strips. A
fix needs a change of the plan (a pipeline register per lane near its
tile, or the port registers placed by lane rather than under their pins),
which is left open with this record.

Not run: a routed database without markers, the block's GDS, the block's
whole sign-off run, and the checks that need a routed block.
