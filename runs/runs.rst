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
===========  ==========  ===============  ========  =========  ========  ==========  =======  ==========

T05 is the tile that is handed over: the layout of T04 with timing views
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
replaces T05 as the tile that is handed over. T06-tile-a was routed, and
only its clock tree was judged by sign-off, so its slack, TNS and hold are
the flow's own. For the other four the TNS is the flow's and WNS and hold
are the sign-off command's. Tile overflow is the global router's last
count, which detailed routing cleared in every run.
