.. ============================================================================
.. integration.rst : hand-off and hookup of the address generator
.. ============================================================================

================================
Maracaibo-TA Integration Notes
================================

1. Block
========

Maracaibo-TA is the cube-array texel address generator of one compute
unit, and the SoC carries 60 copies. It takes beats of 16 shader lanes from
shader issue and sends line requests to the texture cache, both on its
south edge, and it runs on the memory fabric clock of 1.125 GHz, as do
both neighbours. The block is a hardened top ``maracaibo_ta`` with 16
instances of the lane tile ``ta_tile`` in one row. Its planned size is
698 um by 258 um. The ports and transfer rules are specified in
Maracaibo-TA Interface and Function, and the floorplan and clocking in
Maracaibo-TA Specification.

2. Hand-off Views
=================

The Makefile builds every view below from a clean checkout and the
installed tools. No view is committed to the repository. The views come
from the signed-off database of each level.

==========  =====  ============  ============================================
View        Level  Corners       Contents
==========  =====  ============  ============================================
LEF         tile   none          abstract with pins, M5 straps as power
                                 pins, obstruction on M1 to M5
GDS         tile   none          layout
Liberty     tile   SS, TT, FF    timing of every tile port, one file per
                                 corner
GDS         top    none          layout merged with the tile layout
netlist     both   none          final netlists with scan chains stitched
SPEF        both   one RC set    extracted parasitics of the final layout
SDC         top    none          ``func`` and ``shift`` modes
==========  =====  ============  ============================================

Each Liberty file is written with one corner loaded and with no driving
cell on ``clk``, so its arcs contain no clock driver delay. Timing of the
top with these models must agree with flat timing within 10 ps at every
tile port, and a check of the project holds them to it. The SDC files use the port budgets of Maracaibo-TA Constraints.

3. South Edge Pin Order
=======================

The south edge holds 3,532 pins in the order that the shader and cache
neighbours already use. Bit *b* of all 16 lanes stands on 16 adjacent
pins. Pins are numbered from 0 at the west end as below. Their pitch and
layers are given in Maracaibo-TA Specification, Section 6.1.

=============  =========================  ====================================
Pin index      Port                       Rule
=============  =========================  ====================================
0 to 2239      ``issue_data``             bit 140l + b of lane *l* at 16b + l
2240           ``issue_valid``
2241           ``issue_ready``
2242           ``issue_kind``
2243           ``issue_slot``
2244 to 2251   ``req_valid``,             ``req_valid[q]`` at 2244 + 2q,
               ``req_ready``              ``req_ready[q]`` at 2245 + 2q
2252 to 3531   ``req_data``               bit 80l + b of lane *l* at
                                          2252 + 16b + l
=============  =========================  ====================================

The descriptor of a packet therefore arrives on pins 0 to 511.

4. Port Timing
==============

The port budgets of Maracaibo-TA Interface and Function, Section 10, count
from the mean clock arrival at the block's own registers, at each corner.
A neighbour must clock its port registers at the block's insertion delay,
within the tolerance below. Both figures are planned, and the insertion
delay will be replaced by the value measured after clock tree synthesis.

=====================================  =======  ============================
Figure                                 Planned  Basis
=====================================  =======  ============================
insertion delay, ``clk`` pin to flop   550 ps   350 ps to the tile pin plus
                                                200 ps inside the tile
tolerance on the neighbour's arrival   100 ps   skew limit of the block
=====================================  =======  ============================

Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver. The load is 10 fF
on the shader port and 4 fF on the other ports. A neighbour must drive no
weaker and load no more.

5. Clocking and Reset
=====================

The neighbours must meet these requirements:

* ``clk`` is the memory fabric clock at 1.125 GHz, and the shader issue and
  texture cache port registers are on the same clock, with no divided or
  shifted copy.
* ``rst_n`` is active low and synchronous to ``clk``. It is timed as an
  input with the 445 ps budget of the shader port. The shortest pulse is
  one cycle.
* The neighbours share the reset and count no transfer on either port at
  an edge at which ``rst_n`` is low. The first transfer
  after reset is placed as in Maracaibo-TA Interface and Function,
  Section 9.
* The shader issue source holds an offered item and ``issue_valid``
  unchanged until the edge that transfers it.
* ``scan_en`` is held low in the ``func`` mode.

6. Power
========

The block has one supply, VDD with VSS, and M8 and M9 carry only power over
its area. The SoC must route no signal on M8 or M9 over the block. The grid
is fed at bump sites, one bump for each rail in every 50 um square, on the
M9 straps of the top. The bump sites and the drop budget are listed below,
with x and y from the die's lower left corner.

=====================  =====================================================
Item                   Value
=====================  =====================================================
bump rows              5, at y = 9.99 + 50k um (k = 0 to 4)
VDD bump columns       14, at x = 11.0 + 50k um (k = 0 to 13)
VSS bump columns       14, at x = 36.0 + 50k um (k = 0 to 13)
pad                    16 um wide, over three 3.0 um M9 straps of its rail
feed points            504 for each rail, on the M9 straps under each pad
static drop, tile      0.6% of the supply, from the tile's M5 straps
static drop, top       1.4% of the supply, from the bump sites
=====================  =====================================================

The final stage writes the feed points under each pad for the block's
sign-off. The SoC must hold the supply at the bump sites. Power at the
workload is taken from the sign-off run and is not given here until
measured.

7. Scan
=======

Every flop is a scan flop, and shift runs at up to 100 MHz with
``scan_en`` high. The chains are hooked up as below. Planned lengths are
replaced by the counts of the stitched netlists.

==================  ===================  ======  =========================
Scan inputs         Scan outputs         Chains  Flops per chain, planned
==================  ===================  ======  =========================
``scan_in[7:0]``    ``scan_out[7:0]``    8       700, at most 800
``scan_in[15:8]``   ``scan_out[15:8]``   8       12,200, 16 tile segments
                                                 of at most 800 each
==================  ===================  ======  =========================

``scan_in[15:8]`` enter above tile 0 and ``scan_out[15:8]`` leave above
tile 15. The other scan pins stand beside ``clk`` at the middle of the
north edge. Every scan port is timed at half the 10 ns period in the
``shift`` mode.
