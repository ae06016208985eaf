.. ============================================================================
.. runs.rst : table of the decisive runs
.. ============================================================================

==================
Maracaibo-TA Runs
==================

1. Run Table
============

Each decisive run of either level is listed below, with a record of its
own beside this table. Slack is at the slow corner (setup) and the fast
corner (hold) with 5% OCV and the specification's uncertainties. Figures
marked (est) come from placement estimates with ideal clocks, and the
others from extracted parasitics. DRC counts are the router's and the
sign-off deck's markers.

===========  ==========  ===============  ========  =========  ========  ==========  =======  ==========
Run          Level       Stage reached    WNS ps    TNS ps     Hold ps   Overflow    DRC      Area um2
===========  ==========  ===============  ========  =========  ========  ==========  =======  ==========
T01          tile        synthesis        n/a       n/a        n/a       n/a         n/a      4,010
T02          tile        placement        -35.4     -388       +6.2      n/a         n/a      4,653
T03          tile        sign-off         +0.7      0          +5.2      0           0        4,840
T04          tile        sign-off         +23.4     0          +7.4      0           0        4,849
T05          tile        sign-off         +23.4     0          +7.4      0           0        4,849
B01          block       placement        +39.3     0          +7.6      0           n/a      127,191
B02          block       detailed route   -524.0    -200,031   n/a       0           5,509    n/a
B03          block       sign-off         -161.0    -38,713    -8.7      58,816 (s)  223      n/a
B04          block       detailed route   n/a       n/a        n/a       89,057 (s)  1,306    n/a
B05          block       sign-off         -192.7    -106,794   +16.1     61,974 (s)  1        127,463
T06-tile-a   tile        detailed route   -44.2     -4,863     +2.5      n/a         n/a      n/a
T06-tile-b   tile        sign-off         -14.6     -614       +2.2      1           0        4,884
T06-tile-c   tile        sign-off         +5.3      0          -0.4      3           0        4,896
T06-tile-d   tile        sign-off         +12.2     0          +10.1     1           0        4,948
T06-tile-e   tile        sign-off         +10.7     0          +8.4      2           0        4,943
B06-lanes-a  block       final, slack     +19.2     0          +18.9     44 (s)      0 (r)    130,226
B06-lanes-d  block       final, slack     +22.9     0          +4.2      38 (s)      0 (r)    130,497
B07-power-d  block       final            +26.5     0          +20.2     35 (s)      0 (r)    n/a
T07-clock    tile        sign-off         +11.1     0          +10.4     2           0        4,990
B08-clock-a  block       sign-off, part   +22.6     0          +20.5     n/a         0 (r)    130,487
B08-clock-b  block       final            +31.8     0          +20.2     n/a         n/a      n/a
B08-clock-c  block       final            +44.3     0          +20.2     n/a         n/a      n/a
B08-clock-d  block       final            +28.8     0          +20.2     n/a         0 (r)    130,419
B08          block       sign-off         +16.9     0          +17.6     35 (s)      0        129,518
T08-power-b  tile        sign-off, part   -9.0      -9         +9.6      n/a         n/a      n/a
T08-power-c  tile        sign-off, part   +7.7      0          +10.3     n/a         n/a      n/a
T08-power-d  tile        sign-off, part   +6.9      0          +8.5      n/a         n/a      n/a
T08-power-e  tile        sign-off, part   +2.1      0          +6.7      n/a         n/a      n/a
T08-power    tile        sign-off         +7.2      0          +10.5     n/a         0        4,798
B09-power-a  block       clock tree       +8.8      0          +14.2     n/a         n/a      n/a
B09-power-b  block       clock tree       +37.3     0          +13.9     n/a         n/a      n/a
B09-power-c  block       clock tree       +11.4     0          +14.6     n/a         n/a      n/a
B09-power-d  block       clock tree       -21.6     -32        +19.4     n/a         n/a      n/a
B09-power-e  block       clock tree       +4.7      0          +19.8     n/a         n/a      n/a
B09-power-f  block       sign-off, part   met       0          met       n/a         n/a      n/a
B09-power    block       sign-off         +21.8     0          +11.5     n/a         0        127,925
E01-a        tile        ECO, repair      -65.7     -2,389     +10.6     n/a         0 (r)    n/a
E01-c        tile        ECO, repair      +3.4      0          +10.6     n/a         0 (r)    n/a
E01-d        tile        ECO, repair      -65.3     n/a        +10.6     n/a         0 (r)    n/a
E01-e        tile        ECO, repair      +3.7      0          +10.6     n/a         0 (r)    n/a
E01          tile        sign-off         +7.7      0          +10.5     n/a         0        4,847
B10-eco      block       sign-off         +22.2     0          +11.5     n/a         0        127,925
E02          tile        sign-off         +7.7      0          +10.5     n/a         0        4,847
B11-eco      block       sign-off         +22.2     0          +11.5     n/a         0        127,925
B12-hold-a   block       clock tree       +7.8      0          +18.0     n/a         n/a      n/a
B12-hold-b   block       detailed route   +34.7     0          +20.2     n/a         n/a      n/a
B12-hold-c   block       sign-off, part   +23.2     0          +3.7      n/a         0 (r)    n/a
B12-hold-d   block       sign-off, part   +19.3     0          +3.7      n/a         0 (r)    127,715
B12-hold-e   block       sign-off, part   +24.9     0          +3.2      n/a         0 (r)    127,632
E03          tile        sign-off         +7.7      0          +10.5     n/a         0        4,847
B12-hold     block       sign-off         +24.9     0          +3.2      n/a         0        127,632
E04          tile        sign-off         +7.7      0          +10.5     n/a         0        4,847
B13          block       sign-off         +24.9     0          +3.2      n/a         0        127,632
E05          tile        sign-off         +7.7      0          +10.5     n/a         0        4,847
B14          block       sign-off         +24.9     0          +3.2      n/a         0        127,632
===========  ==========  ===============  ========  =========  ========  ==========  =======  ==========

T05 was the first tile handed over: the layout of T04 with timing views
that keep the scan arcs. Both whole sign-off runs gave SIGNOFF PASS. B01's
slack was read with the tile as a black box, B02 was stopped in detailed
routing, and B03 is the first routed block. B04 is the first block built by
make from committed files, and failed in detailed routing. B05 is the block
of the last whole sign-off run. B06-lanes-a has planned lane repeater
chains and the smaller outline, and B06-lanes-d adds the new tile views and
power grid. Both went through sign-off's slack and electrical checks only,
so their DRC counts (r) are the router's. For B03 and B05 the TNS is the flow's own,
and WNS and hold are the sign-off command's; DRC counts the sign-off deck's
markers in its sampled windows, and B04's count is the router's. Block
overflow (s) counts against the reduced capacity that the global router
is given in the south strip, so that lane nets run over the tiles, and is
not a routing fault by itself. Block area counts the outlines of the 16
tiles and the top's own cells.

T06-tile-a to T06-tile-e rebuilt the tile with the lane registers beside
their pins, tighter lane budgets and an SLVT clock tree. T06-tile-e
replaced T05, and T07-clock, with a clock tree of two roots, replaced
T06-tile-e as the tile that is handed over. T06-tile-a was routed, and
only its clock tree was judged by sign-off, so its slack, TNS and hold are
the flow's own. For the other four the TNS is the flow's and WNS and hold
are the sign-off command's. Tile overflow is the global router's last
count, which detailed routing cleared in every run.

B07-power-a to B07-power-d sized the block's power grid for the lane band,
and their slack and hold are the flow's own. T07-clock and B08 are the
tile and block of the release build of release 1.0, one
``make signoff`` from a clean checkout, and their figures are the sign-off
command's. B08 is the first block whose whole sign-off run passed, and
its area counts the 16 tile outlines and the top's cells as sign-off
reads them.

T08-power-b to T08-power-e and T08-power rebuilt the tile's clock leaves
and scan order for power, and B09-power-a to B09-power-f and B09-power the
block's lane repeaters, scan order and hold padding. T08-power and
B09-power are the tile and block of release 1.1. The tile runs marked
part went through sign-off's slack, power, clocks and drop checks only,
and their TNS is the flow's. The block runs at the clock tree are judged
on the flow's placement estimates. B09-power-f passed every check of its
whole sign-off run up to DRC, which was stopped once its drop had missed
the goal, and its slack figures were not kept with the stopped run.

E01-a to E01-e are the attempts of the edge clamp ECO of release 1.2 on
the routed tile of release 1.1, and E01 (E01-f of its record) is the tile
of release 1.2. The attempts' slack, TNS and hold are the flow's own after
its last repair round, and their DRC counts the router's. E01-b was not
routed. B10-eco is the block of release 1.2: the layout of B09-power with
the tiles of E01, whose figures are those of its whole sign-off run. Its
area counts the same outlines and cells as B09-power's. E02 and B11-eco are the
second release build of release 1.2, which rebuilt the layouts of E01 and
B10-eco (equal DEF sums) and signed off the block with a configuration
that has no frozen table (Release 1.2 record).

B12-hold-a to B12-hold-e rebuilt the block top of release 1.2 on the tile
of E01 for its hold padding and lane energy. B12-hold-a and B12-hold-b are
the flow's own figures, at the clock tree and after routing. B12-hold-c
went through sign-off's timing checks, and B12-hold-d and B12-hold-e
through every check up to DRC, whose counts (r) are the router's.
B12-hold-d passed all but the power goal. E03 and B12-hold are the tile
and block of the release build of release 1.3: E03 rebuilt E01's layout
and B12-hold that of B12-hold-e (equal DEF sums), and both whole sign-off
runs passed with the release bars. E04 and B13 are the second release
build of release 1.3, which rebuilt the same layouts (equal DEF sums) with
the block's floorplan rules added to the project checks (R03), and E05
and B14 the third, once no rule passed with nothing to judge.

B08-clock-a to B08-clock-d balanced the block's clock tree for the port
reference. B08-clock-a is a rehearsal build of the commit before that
change, whose whole sign-off run at the block was stopped in its DRC step
with every earlier check passed, so its DRC count is the router's. Its
slack and hold, like those of B08-clock-b to B08-clock-d, are the flow's
own. B08-clock-b and B08-clock-c were judged on the flow's extraction
alone, and B08-clock-d is the layout that B08 rebuilt.

2. Records
==========

Each record is titled by its run, as listed below.

=================================================  =========================
Record                                             Runs
=================================================  =========================
T01 Tile Trial Synthesis, Queue Depth              T01
T02 Tile Placement Timing                          T02
T03 Tile Clock Tree, Route, Sign-off               T03
T04 Tile Sign-off Pass                             T04
T05 Tile Views with Scan Arcs                      T05
B01 Block Placement, Strips                        B01
B02 Block Clock Tree, Route                        B02
B03 Block Routed to GDS                            B03
B04 Block with the Dense Strip Grid                B04
B05 Block Rebuilt and Signed Off                   B05
T06-tile-a to T06-tile-e, five records             T06-tile-a to T06-tile-e
B06-lanes Planned Lane Repeater Chains             B06-lanes-a to B06-lanes-d
B07-power Block Grid Through the Windows           B07-power-a to B07-power-d
T06-views Tile Views Against Flat Timing           T06-views on B05
R01 Credit Term, Bench Package and CI              benches, mutants and CI
T07-clock Tile Clock Two Roots                     T07-clock
B08-clock Block Clock and Port Reference           B08-clock-a to B08-clock-d
Release 1.0                                        T07-clock and B08
T08-power Tile Clock and Scan Power                T08-power-a to T08-power
B09-power Block Power Recovery                     B09-power-a to B09-power
R02 Tile Equivalence Coverage                      release 1.0 netlists
Release 1.1                                        T08-power and B09-power
E01 Edge Clamp ECO (1.2)                           E01-a to E01, B10-eco
Release 1.2                                        E01 and B10-eco
B12-hold Block Hold Padding Recovery               B12-hold-a to B12-hold
R03 Block Floorplan Rules                          B13, B14 and their final
                                                   DEF
Release 1.3                                        E03 and B12-hold, E04 and
                                                   B13, E05 and B14
=================================================  =========================
