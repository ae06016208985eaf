.. ============================================================================
.. b12-hold.rst : block top rebuilt for hold padding and lane energy
.. ============================================================================

======================================
B12-hold Block Hold Padding Recovery
======================================

B12-hold-a to B12-hold-e rebuilt the block top of release 1.2 from its
unchanged RTL on the tile of release 1.2 (run E01, the ECO's views and
GDS), and B12-hold is the block of release 1.3. The tile is not touched.

1. Hold Cells of Release 1.2
============================

The top of release 1.2 is release 1.1's layout (runs B09-power and
B11-eco). Its final DEF holds 10,448 delay cells, counted by
``scripts/hold_cells.tcl`` by the cell that drives each one and the loads
at the end of its chain:

.. code-block:: text

   driver source               cells drivers      SI       D   logic    tile    port   mixed
   flop   all                   1577    1408     141       3      28       2    1403       0
   port   issue_data            7764    2240       0    7764       0       0       0       0
   port   scan_en                 43       1       0       0      16       9       0      18
   tile   u_tile                 654     243       0     486       4       0       7     157
   logic  all                    397     209       0     393       4       0       0       0
   all    all                  10448    4110     143    8646      60      13    1410     176

   By master: HB1xp67_ASAP7_75t_L 13, HB1xp67_ASAP7_75t_R 5984, HB2xp67_ASAP7_75t_R 2203,
              HB3xp67_ASAP7_75t_R 2130, HB4xp67_ASAP7_75t_R 118

Timed by the flow on its routed database and extraction, each
``issue_data`` input needs 40.5 to 51.4 ps from the port pin to the port
register's D pin at FF before any margin (44.2 ps at the median). For
``issue_data[153]`` the reference register's clock arrives early at
223.0 ps and the port register's late at 260.3 ps, 13 ps apart in nominal
arrival and 24 ps by the derates, with 8.0 ps of uncertainty and 6.2 ps of
hold time. The timer credits no common clock path to an input delay
against a reference pin:

.. code-block:: text

   223.9 v input600/A (HB1xp67_ASAP7_75t_R)
   238.5 v input600/Y (HB1xp67_ASAP7_75t_R)
   273.1 v hold4980/Y (HB3xp67_ASAP7_75t_R)
   299.4 v hold4981/Y (HB2xp67_ASAP7_75t_R)
     8.0   268.3   clock uncertainty
     0.0   268.3   clock reconvergence pessimism
     6.2   274.4   library hold time
          25.1   slack (MET)

The port buffer of every input (``input600`` here) was a ``BUFx3`` LVT at
placement and an ``HB1xp67`` after the clock tree. The same happened to
the 1,284 cache output buffers, whose outputs keep 27 ps of hold slack at
FF: the setup repair's area recovery takes the delay cells as the
smallest buffers once the flow frees them for hold. So 2,240 of the 7,764
input cells and 1,284 of the 1,403 output cells are port buffers, not
padding.

2. Runs
=======

Every run below uses the RTL, constraints, floorplan and tile of release
1.2. Counts are on the named stage's DEF, and the slacks of the routed
runs are sign-off's where a part run was made.

=============  ================================================  =======  ==========  =========  ========
Run            Change                                            Stage    Delay       Setup      Hold
                                                                          cells       ps         ps
=============  ================================================  =======  ==========  =========  ========
B11-eco        release 1.2                                       signoff  10,448      +22.2      +11.5
B12-hold-a     one delay cell an input after the tree            CTS      4,121       +7.8 (f)   +18.0 (f)
B12-hold-b     as a, BUFx2 RVT port buffers                      routed   6,616       +34.7 (f)  +20.2 (f)
B12-hold-c     as b, no hold repair on global routes             signoff  4,004       +23.2      +3.7
B12-hold-d     as c, the margin on the inputs alone              signoff  4,009       +19.3      +3.7
B12-hold-e     as d, lane chains without the 10 ps margin        signoff  3,978       +24.9      +3.2
=============  ================================================  =======  ==========  =========  ========

(f) marks the flow's own figures, with the shader inputs' reduced margin
counted in.

B12-hold-a inserted one delay cell after each input's port buffer, the
smallest of ``HB1xp67`` to ``HB4xp67`` whose delay covered the input's
miss at FF, and took the next size up while the miss remained. 2,203
inputs took ``HB4xp67`` and 37 ``HB3xp67``. The inputs' margin was
applied in the repair stages by moving their minimum input delay by the
difference between the 20 ps margin and their own 5 ps. The first
attempt kept the port buffers from the repairs as placed, in ``BUFx3``
LVT. It also moved the cache outputs' minimum output delay the wrong way,
which made them 15 ps harder in the flow; the outputs were dropped from
the offset, since they need none.

B12-hold-b made the port buffers RVT ``BUFx2``, which costs less energy
than ``BUFx3`` LVT and adds 2 to 3 ps of delay. After routing, the top had
6,616 delay cells. The repair on global routes had added 2,766 for 317
endpoints, 1,673 of them as a second cell on shader inputs, which the
extraction then read up to 31 ps over their margin, and 642 on tile
outputs. On the routed database, the global-route estimate read the
inputs' hold within 4 ps of the extraction, and the quad skid registers'
within 25 ps, so the excess came from that stage's estimate of the
unrouted clock and lane wires. B12-hold-c repairs hold on extracted wires
alone, where the repair added 159 cells: 4,004 in all.

B12-hold-c went through sign-off's timing checks. Its worst hold slack,
3.7 ps at FF, is a shader input. Sign-off's FF extraction and its
effective constraints were read into a one-corner timing session on the
same database, which gave sign-off's five reported paths to 0.1 ps, and
compared with the flow's slack on each input: the flow read them 0.3 to
2.9 ps better (median 1.0 ps). B12-hold-d is the committed flow of c, and
its whole sign-off part run (every check up to DRC) passed but for the
power goal, 89.945 mW against 89.5 mW, with 1.131% static drop. Its inputs
read -0.8 to 2.0 ps apart (median 0.1 ps).

Of B12-hold-d's top power, the hold cells took 1.17 mW against 1.96 mW,
but the 2,240 ``BUFx2`` port buffers, counted as other logic, took
0.43 mW, so the top saved only 0.44 mW. B12-hold-e took the remaining
saving from the lane chains. With the edges that a chain carries and the
routed wire (Maracaibo-TA Specification, Section 5.4), every repeater's
stage is 34 to 36% slower than the model that sizes the chains, the
smaller cells no more than ``BUFx12f``, so the 10 ps that the chain budget
kept for the smaller cells' slower edges was dropped. The chains then
took 490 ``BUFx12f`` where B12-hold-d had 1,165, and the lane repeaters
fell from 32.06 to 31.23 mW. Its inputs read -0.9 to 3.1 ps apart
(median -0.2 ps), which the 5 ps margin covers.

3. Results
==========

The top's delay cells by class in release 1.2 and in B12-hold-e, the
layout of release 1.3, are listed below with each class's need at FF and
its cause.

=================================  =========  =========  =========================================
Class                              1.2        1.3        Need at FF and cause
=================================  =========  =========  =========================================
after the ``issue_data`` inputs    7,764      2,281      40.5 to 51.4 ps behind the port buffer
                                                         (specification,
                                                         Section 14.1); in 1.2 the 2,240 port
                                                         buffers themselves were made ``HB1xp67``
before the ``req_`` outputs        1,403      1,284      none; one ``HB1xp67`` port buffer an
                                                         output, chosen by area recovery, with
                                                         27 ps of hold slack at FF; 1.2 had 119
                                                         hold buffers besides
scan links into SI                 141        129        to the scan links' margin of 12 ps over
                                                         sign-off (specification, Section 9)
other register outputs, such as    33         6          to the 20 ps margin
port registers into the decoder
and the top into tile pins
``scan_en`` and the other inputs   56         59         to the 20 ps margin
tile outputs into block registers  654        174        to the 20 ps margin, which covers
                                                         sign-off's reading of the lanes into
                                                         the quad skid registers
block logic into registers         397        45         to the 20 ps margin
all                                10,448     3,978
=================================  =========  =========  =========================================

The top's power by class at TT on the workload, from sign-off's instance
table (``scripts/power_classes.py``), is listed below for release 1.2
(run B09-power, the same top, with the tiles of release 1.2 from run
B11-eco) and B12-hold-e. Release 1.2's record gives its lane repeaters and
hold cells alone, so the other classes are summed.

==========================  ==========  ==========  ==========  ==========
Class                       Cells 1.2   mW 1.2      Cells 1.3   mW 1.3
==========================  ==========  ==========  ==========  ==========
lane repeaters              11,157      32.16       11,157      31.23
hold cells                  10,448      1.96        3,978       1.16
flops, clock, other logic               10.60                   11.04
top's cells                             44.72                   43.43
16 tiles                                45.66                   45.66
block                                   90.38                   89.09
==========================  ==========  ==========  ==========  ==========

The other classes of B12-hold-e are 6.42 mW of flops, 1.18 mW of clock
gates, 1.55 mW of clock buffers and 1.88 mW of other logic, which holds
the input port buffers' 0.43 mW.

The release build is recorded in the project's run records (Release
1.3), with the figures of B12-hold against those of release 1.2.

4. Not Done
===========

The 1,284 cache output buffers stay ``HB1xp67``: the delay cell costs
about half the energy of ``BUFx2`` at the outputs' high activity, and the
outputs need no padding. The inputs' port buffers cost 0.43 mW; making
them delay cells as well would cost 2,240 more delay cells and break the
count of 6,000. The cause of the global-route repair's excess was not
traced further than the comparison above. The port registers were not
clocked early (Maracaibo-TA Specification, Section 14.1). A lane spacing
of 171.1 um was characterized and not taken (Section 5.4).
