.. ============================================================================
.. t06-tile-a-lane-band.rst : lane band, lane budgets and SLVT clock tree
.. ============================================================================

========================================
T06-tile-a Lane Band and SLVT Clock Tree
========================================

T06-tile-a is the first tile built with the tightened lane port budgets,
the lane band along the south edge and a clock tree of SLVT cells. It was
routed and extracted, and the sign-off command ran its clocks check on the
result. The run was decisive for three faults, each fixed before
T06-tile-b.

1. Clock Tree at the Clock-Tree Stage
=====================================

The trees below were compared on the placed tile of this run, with the
layout tool's estimates and the 5% derates, before any repair. M4 and M5
were given the resistance and capacitance that sign-off extracted for the
feed of T03 (21.9 ohm and 0.105 fF per um). Each figure is the late rising
arrival at the flops.

=====================================================  ========  =======  ==========
Tree                                                   Mean ps   Max ps   Lane band
=====================================================  ========  =======  ==========
T05 cells: LVT root, BUFx24 spines, BUFx10 branches    222.9     253.5    236.8
the same in SLVT                                       192.6     219.4    205.1
SLVT, BUFx12 spines and branches                       181.9     204.9    195.5
as above, with a trunk of its own for the lane band    183.4     209.2    177.3
=====================================================  ========  =======  ==========

The BUFx12 cells halve the input load at the end of the feed and of each
trunk, where the wire already sets a slow slew. The lane band's own trunk brought
its registers from 14 ps after the mean to 6 ps before it. The fourth tree
was built.

2. Faults Found
===============

Setup failed on the lane data inputs after the repairs. The routed tile
read::

    eco: routed tile after repair
    worst slack max -44.2
    tns max -4862.9
    worst slack min 2.5

Every ``pix_data`` bit carried four hold cells, about 123 ps at SS, and
missed setup by up to 35 ps. The port budgets count from a reference
register near the mean clock arrival, and each stage read its constraints
before the tree's wires were estimated, so the register was chosen from
arrivals without wires. At FF it was clocked 10 ps earlier than the one
chosen on estimated wires, which the hold repair paid for. Every stage now
reads its constraints again once its wires are estimated or extracted.

The finishing stage stopped with::

    [ERROR DPL-0050] No fillers found for SLVTN.

The SLVT clock cells need fillers of their own implant beside them, so
``FILLER_ASAP7_75t_SL`` and ``FILLERxp5_ASAP7_75t_SL`` joined the fill
list. SLVT decaps were left out, because they leak the most.

Synthesis with the new budgets gave a cell area of 4,453 um2, which would
round the outline up to 614 sites and move every pin that the block stands
on. The outline is now fixed at 613 sites by 859 rows, and the floorplan
stops if its utilization leaves 57% to 59%.

3. Clock Insertion
==================

The finishing stage was run again by hand with the SLVT fillers, and the
sign-off command's clocks check passed on the result. Its figures are
compared with T05 below.

=================================  ========  ===================
Figure                             T05       T06-tile-a
=================================  ========  ===================
Mean clock arrival SS / TT / FF    213 ps    179 / 147 / 130 ps
Skew                               60 ps     52 ps
Port register skew SS              25 ps     22 ps
Clock pin slew TT                  n/a       34 ps
Latest flop, late arrival SS       223 ps    223 ps
=================================  ========  ===================

The latest flop was read on sign-off's parasitics with the 5% late
derate, as the project's insertion check reads it. The mean fell by 34 ps,
but the latest flop did not move: it sat at the far end of the north outer
quarter, whose path ran 116 um down the feed to the spines at half height
and 95 um back up, behind a branch with 16 leaves. Run T06-tile-b moved the
north spine up the feed.

Only the clocks check was run. Slack, electrical and the rest were not
judged on this layout.
