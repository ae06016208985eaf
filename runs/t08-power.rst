.. ============================================================================
.. t08-power.rst : tile clock tree and scan chains for power
.. ============================================================================

=====================================
T08-power Tile Clock and Scan Power
=====================================

T08-power-a to T08-power-e rebuilt the tile's clock tree and scan chains
to cut its power, and T08-power is the tile of release 1.1. Each run
starts from the placed tile of release 1.0 (T07-clock), so placement and
synthesis are the same in all of them.

1. Where the Power Went
=======================

Sign-off's power check of T07-clock (TT, workload activity) gave 3.50 mW.
Summed by class from its instance table with ``scripts/power_classes.py``:

.. code-block:: text

   class              cells  internal mW  switching mW  total mW
   clock gates          491         0.53          0.09      0.65
   clock buffers         74         0.58          0.86      1.44
   hold buffers       4116         0.08          0.09      0.16
   flops              6086         0.69          0.07      0.77
   other logic       21547         0.17          0.30      0.47
   all                                                      3.50

The clock buffers' switching is mostly the clock inputs of the 491 gate
copies (2.35 fF each, about 0.63 mW at the clock's two edges a cycle). The
copies' internal power is spent on every clock edge, gated or not. With a
reach of 20 um a copy served 12 registers on average, since the tile is
33 um wide and most clusters were cut in two across it. Fewer, larger
copies cut both, and LVT copies halve the internal part. A what-if on the
routed tile swapped the masters alone: ``ICGx5`` SLVT to LVT saved
0.25 mW, ``BUFx12`` SLVT to LVT 0.13 mW and to ``BUFx8`` 0.17 mW, while
``ICGx5`` to ``ICGx2`` saved only 0.03 mW, since every size of the gate
has the same clock input and latch. The gates keep ``ICGx5``.

Of the 4,116 hold buffers, 2,890 padded scan links. Chains were stitched
by location before the clock tree, so that neighbouring flops often sat
on different gate copies and branches.

2. Runs
=======

The runs below differ in the leaf clusters, the threshold of the gate
copies and the scan order. Power is sign-off's at TT. The latest flop is
its late rising arrival at SS with the 5% derate, read from the tile's
``clk`` port with the constraints' driver on sign-off's extraction, which
reads about 8.6 ps more than the project's insertion check does on the
flat block (190.6 ps against 182.0 ps for T07-clock). Figures marked (est)
are the clock-tree stage's placement estimates.

=============  ===========  =======  ==========  ========  ========  =====  ===========
Run            Leaves       Copies   Power       Setup     Hold      Skew   Latest flop
=============  ===========  =======  ==========  ========  ========  =====  ===========
T07-clock      24, 20 um    491 SL   3.50 mW     +11.1 ps  +10.4 ps  37 ps  190.6 ps
T08-power-a    24, 34 um    397 SL   3.18 (est)  n/a       n/a       n/a    n/a
T08-power-b    24, 34 um    397 L    3.03 mW     -9.0 ps   +9.6 ps   43 ps  201.9 ps
T08-power-c    32, 34 um    342 L    2.80 mW     +7.7 ps   +10.3 ps  50 ps  204.5 ps
T08-power-d    as c, scan   342 L    2.86 mW     +6.9 ps   +8.5 ps   56 ps  207.1 ps
T08-power-e    as d         342 SL   3.01 mW     +2.1 ps   +6.7 ps   50 ps  196.6 ps
T08-power      as d         267 L,   2.85 mW     +7.2 ps   +10.5 ps  47 ps  197.9 ps
                            75 SL
=============  ===========  =======  ==========  ========  ========  =====  ===========

T08-power-a stopped at the clock-tree stage, where its estimate put the
latest flop 3 ps after that of T07-clock. "scan" marks the chains put in
clock-leaf order after the tree. In
T08-power-d that cut the hold buffers at the clock-tree stage from 2,431 to
816, 161 of them on scan links, and only 516 of the 6,086 links join two
leaves. T08-power-b missed setup by 9.0 ps, on one path, and was not taken
further.

LVT copies cost about 10 ps at SS with 32 registers each. In T08-power-d
the latest flops per trunk were 207.1 ps under the south edge, 204.5 ps
under the south outer quarter and 199.6 ps under the north inner quarter.
T08-power keeps SLVT for the 75 copies under the two outer trunks of the
far feed and LVT for the other 267:

.. code-block:: text

   clock_spine_south_centre     n  1013 latest 190.9 mean 181.0
   clock_spine_north_inner      n  1533 latest 197.9 mean 189.5
   clock_spine_north_outer      n  1646 latest 197.4 mean 184.2
   clock_spine_south_inner      n   375 latest 189.1 mean 179.6
   clock_spine_south_edge       n   434 latest 195.1 mean 184.4
   clock_spine_south_outer      n   699 latest 190.7 mean 179.2
   clock_spine_lane             n   386 latest 191.9 mean 186.7

The first T08-power build also moved the chains' first flops, and the
block's ``scan_in[0]`` path into tile 0 then missed setup by 21 ps at the
block's clock-tree stage. The chains now keep the leaves of their first
and last flop at the ends.

3. Results
==========

Sign-off of T08-power, one whole run with ``--record``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 393 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS ta_tile: 28 passed; not applicable: frozen, macros, antenna, levels, faults, record

The figures before and after are listed below.

==================================  ================  ================
Figure                              T07-clock         T08-power
==================================  ================  ================
power at TT, workload               3.50 mW           2.85 mW
clock power                         2.09 mW           1.44 mW
gate copies                         491               342
branch buffers                      51                39
hold buffers                        4,116             1,937
hold buffers before SI pins         2,890             467
hold buffers before D pins          1,032             1,314
cell area                           4,990 um2         4,798 um2
utilization                         65.8%             63.3%
setup / hold slack                  +11.1 / +10.4 ps  +7.2 / +10.5 ps
mean clock arrival, SS              162.8 ps          168.5 ps
skew inside the tile                36.8 ps           46.7 ps
port register skew                  22.8 ps           31.7 ps
clock pin slew, TT                  34.5 ps           51.5 ps
static drop                         0.444%            0.417%
==================================  ================  ================

The hold buffers by class come from ``scripts/hold_cells.tcl`` on the
final DEF of each run. The insertion delay of each tile inside the block
is judged by the project's check on the block (Maracaibo-TA
Specification, Section 7): 189.1 to 189.3 ps in B09-power, against 181.8
to 182.0 ps in B08 and a limit of 200 ps.

4. Not Done
===========

A ``clk`` pin at mid-height, which halves the far feed and would let the
whole tree go LVT, needs new pins and a clock drop down the gaps at the
block, and was not tried. Spines and branches stay SLVT ``BUFx12``: an
LVT tree measured 0.13 mW less on the routed T07-clock tile, but each
stage is slower at SS, and the project's insertion check reads the latest
flop of T08-power at 189.3 ps on the block, 11 ps inside the 200 ps
limit. The clock pin slew rose to 51.5 ps (limit
60 ps), because each copy drives up to 32 registers.
