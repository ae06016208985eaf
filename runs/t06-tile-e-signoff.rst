.. ============================================================================
.. t06-tile-e-signoff.rst : the handed-over tile and its sign-off
.. ============================================================================

==========================
T06-tile-e Tile Sign-off
==========================

T06-tile-e is the tile that is handed over. It was built by make from a
clean build folder at commit 9e56156, where the lane band's gate copies
and branch buffers stand inside the band. The sign-off command ran in full
twice on it: once with ``--record``, which wrote the tile's figures into
the run table of the sign-off configuration, and once by ``make
signoff-tile``, which judged the record against them. The views were
written by make with the view rules of the views work and committed from
this run.

1. Sign-off
===========

Both runs gave SIGNOFF PASS. The second read::

    PASS  slack        30 of 30 items passed, 82 s
    PASS  ir           2 of 2 items passed, 588 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS ta_tile: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults

The lock check had no locked limits to compare with in the build's
checkout, and was not judged.

The supply drop was 0.476% on VDD and 0.414% on VSS, worst at the south
outer and north inner spines, where T06-tile-d had read 0.825% at the lane
band's edge. The table compares the handed-over tiles.

=================================  ===================  ===================
Figure                             T05                  T06-tile-e
=================================  ===================  ===================
Outline                            33.102 x 231.930 um  33.102 x 231.930 um
Setup WNS SS                       +23.4 ps             +10.7 ps
Hold WNS FF                        +7.4 ps              +8.4 ps
Lane data input budget             356 ps               249 ps (data),
                                                        309 ps (handshake)
Lane output budget                 400 ps               209 ps
Mean clock arrival SS / TT / FF    213 ps               172 / 140 / 124 ps
Latest flop, late arrival SS       223 ps               210.4 ps
Skew, port register skew           60, 25 ps            54, 32 ps
SLVT cells                         0                    562 (1.8%)
Static drop, worst rail            0.48%                0.476%
Power, of which clock              2.70 mW              3.48, 2.07 mW
Cell area, utilization             4,849 um2, 64.0%     4,943 um2, 65.2%
Synthesized cells                  26,525               26,445
=================================  ===================  ===================

The lane budgets count as the share of the cycle that the tile keeps. On
sign-off's parasitics the lane data kept 10.7 ps of setup and 8.9 ps of
hold, the handshake inputs 12.7 ps, the lane outputs 18.3 ps and
``req_accept`` 95.4 ps.

2. Still Open
=============

The latest flop's late arrival of 210.4 ps misses the 200 ps limit inside
the tile by 10.4 ps, and the tile's insertion stays on the pending list. The
mean arrival fell by 41 ps, but the far ends of the tile stay about 230 um
of least-width M5 from the north ``clk`` pin, through a feed of 116 um to
the spines and a trunk of up to 85 um. With the pin at mid-height the same
tree read 180 ps at the clock-tree stage (run T06-tile-a). The tile pins
are fixed by the block's floorplan, and were not moved. The power rose
from 2.70 to 3.48 mW, of which the clock tree now takes 2.07 mW with its
491 gate copies and 51 branches, all SLVT.

The DRC deck ran on the windows that sign-off samples, as in every run.
The project's own checks at the block level were not run on this tile.
