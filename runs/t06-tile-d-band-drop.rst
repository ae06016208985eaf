.. ============================================================================
.. t06-tile-d-band-drop.rst : hold met, supply drop at the lane band's edge
.. ============================================================================

=======================================
T06-tile-d Hold Met, Drop at Lane Band
=======================================

T06-tile-d was built by make from a clean build folder at commit 468cdff,
with the view rules of the views work merged, and signed off in full with
the figures recorded. The repairs kept 10 ps of hold and the lane data
249 ps of their cycle (input delay 640 ps).

1. Sign-off
===========

Slack now passed at every corner, and the supply drop failed::

    PASS  slack        30 of 30 items passed, 168 s
    FAIL  ir           1 of 2 items passed, 700 s
            fail drop/VDD: 0.82486 % (at most 0.6), 5.77 mV at clock_branch_49 (15.714, 8.37)
    SIGNOFF FAIL ta_tile (not signed off): 26 passed; failed: ir

The VSS drop was 0.509%, also worst at a branch buffer of the lane band
(``clock_branch_0`` at 8.64 um). The table compares the figures with
T06-tile-c.

=================================  ===================  ===================
Figure                             T06-tile-c           T06-tile-d
=================================  ===================  ===================
Setup WNS SS                       +5.3 ps              +12.2 ps
Hold WNS FF                        -0.35 ps             +10.1 ps
Static drop VDD / VSS              0.553% / 0.398%      0.825% / 0.509%
Power, clock power                 3.50, 2.03 mW        3.46, 2.06 mW
Mean clock arrival SS / TT / FF    171 / 135 / 119 ps   171 / 139 / 123 ps
Skew, port register skew           61, 37 ps            53, 30 ps
Latest flop, late arrival SS       213.7 ps             208.7 ps
Cell area                          4,896 um2            4,948 um2
=================================  ===================  ===================

2. Cause and Fix
================

The lane band is a fence, and legalization keeps every cell that is not a
member out of it. The band's 33 gate copies and its four branch buffers
were placed at the middle of the band and then pushed out along its upper
edge, where the hold cells of the lane data inputs also stand, so the
band's clock cells stood together in a few rows at the middle of the tile. The band's leaves and branches now join the band's group and stand
inside it, beside the registers that they clock. At the clock-tree stage
this left the latest flop at 215.3 ps, against 216 to 218 ps before.
