.. ============================================================================
.. b06-lanes-repeater-chains.rst : block with planned lane repeater chains
.. ============================================================================

=========================================
B06-lanes Planned Lane Repeater Chains
=========================================

B05 missed setup by 192.7 ps at SS on 1,076 ends, all on the lane nets
between the south port and quad registers and the tiles. The stock repairs
had buffered these nets with small inverters confined to the south strip,
and the worst lane took about 650 ps over 600 um. B06-lanes replaces those
repairs by a planned chain for every lane net (Maracaibo-TA
Specification, Section 5.4) and gives back 8.64 um of strip height.

1. Cause
========

Each lane net runs up to 660 um from the strip to its tile pin. The repairs
saw these nets only after timing-driven placement, whose own buffers the
placer keeps, and then added repeaters where the strip had room. The worst
B05 paths, split by the flow's path report on the B05 databases, show the
block's cells carrying most of the time::

       slack   launch     wire    cells     tile  capture  endpoint
      -221.7    198.0    240.5    565.8    415.1   1197.8  ...gen_group[7].main_q[28]$_DFF_P_/D
      -174.1    532.9    161.5    452.0     64.8   1036.8  gen_tile[12].u_tile/pix_data[16]

The two pins over the slew limit had causes of the same kind.
``rebuffer1083`` was the last inverter of a lane chain that ran 102 um
along the crowded strip from an INVx11. The scan output gate
``scan_out_gate_2`` (AND2x2, RVT) had been placed 83.7 um up the middle
gap and its port buffer at 217.4 um, so that the gate drove 134 um of wire.

2. Fix
======

* A new stage plans the lane chains between the floorplan and placement.
  It comes first because the placer's timing mode buffers long nets with
  cells of its own and keeps them. A first placement shows where the
  logic behind the tile outputs lies. Every lane net longer than 64 um gets
  its own M6 track in the band over the tiles, longest nets lowest, a
  BUFx12f in the strip beside its driver or below the tile's output pin,
  and a BUFx12f in each gap column past which the wire since the last
  driver would exceed 128.3 um. The 3,600 repeaters of the longest chains
  are SLVT and the rest LVT. The repeaters are fixed and kept from the
  repairs with the nets that they drive, and those nets route on M6 and M7.
* Placement holds every movable cell of the block to the strip below the
  pin band with a region, rather than moving drifting registers after
  timing-driven placement. The placer treats a region as a fence, so
  placement is no longer timing-driven, and the region is removed once the
  cells are placed.
* The south strip drops from 34.56 to 25.92 um, and the die from
  187,889 um2 to 181,888 um2 (goal 184,000 um2).
* Power may cross the band only in thin rows of via stacks. In
  B06-lanes-a the band had three fixed power windows, 38.34 to 40.50,
  78.30 to 80.46 and 112.32 to 119.34 um above the tile row, which did not
  match the B05 grid's rows, and the router went round those. The lane
  stage now reads the rows from the floorplan and leaves their tracks out.

The stage reports what it planned::

    lanes: 3584 lane nets, 2909 planned, 675 short, 0 without a driver
    lanes: 1745 tracks, 0.0801 um apart, 80% of the M6 tracks in the band
    lanes: 2909 chains, 11121 repeaters, 3600 of them SLVT
    lanes: strip repeaters moved 1.50 um at the median, 3.11 um at most
    lanes: gap repeaters moved 0.84 um at the median, 1.52 um at most

3. Results
==========

B06-lanes-a was built from the floorplan to the final layout with the
tile views of T05 and the power grid of B05, and signed off for slack and
electrical only. The five worst setup paths at SS, before and after, are
listed below in ps. Placement is timed on estimates with ideal clocks, and
the routed layouts on their own extraction, all by the same path report.

===================================  ======  ======  =====  =====  =====  =======
Path                                 Slack   Launch  Wire   Cells  Tile   Capture
===================================  ======  ======  =====  =====  =====  =======
B05 placed, credit ready_q           -492.9  -232.5  214.9  934.3  387.3  810.8
B05 placed, quad 0 skid_full, 2nd    -448.1  53.5    307.2  896.2  0      808.9
B05 placed, quad 0 skid_full, 5th    -433.8  53.5    295.6  896.2  0      811.6
B05 routed, quad 0 main_q            -221.7  198.0   240.5  565.8  415.1  1197.8
B05 routed, quad 0 skid_q            -195.7  198.0   240.3  533.8  415.1  1191.6
B05 routed, quad 1 main_q            -178.5  197.6   189.1  467.3  521.0  1196.7
B05 routed, tile 12 pix_data         -174.1  532.9   161.5  452.0  64.8   1036.8
B05 routed, tile 11 pix_data         -172.4  517.3   136.0  476.0  80.7   1037.5
B06-lanes-a placed, rst_n to credit  -193.6  445.0   50.5   506.9  0      809.9
B06-lanes-a placed, 2nd              -186.2  445.0   43.1   506.9  0      810.0
B06-lanes-a placed, rst_n to quad    -95.2   445.0   50.9   428.3  0      830.2
B06-lanes-a placed, 5th              -92.8   445.0   50.9   427.4  0      831.6
B06-lanes-a global route, worst      +10.1   400.8   17.4   289.8  0      1164.9
B06-lanes-a routed, worst            +21.9   840.2   15.2   281.6  0      1160.6
===================================  ======  ======  =====  =====  =====  =======

After the change no lane path is among the five worst. The worst paths
run from ``rst_n``, whose input budget is 445 ps, through the reset logic
to the credit and quad valid registers, and the clock tree stage repairs
them. The worst paths through the lane chains are listed below.

=====================================  =====  ======  =====  =====  =====  =======
Path through a lane chain              Slack  Launch  Wire   Cells  Tile   Capture
=====================================  =====  ======  =====  =====  =====  =======
placed, tile 0 req_valid to skid_full  -80.2  -232.5  154.8  499.4  475.4  816.8
routed, pix_credit to credit ready_q   +44.4  197.2   82.7   441.6  399.8  1165.9
routed, req_valid to quad 2 valid_q    +57.2  197.5   102.8  358.5  463.9  1179.8
=====================================  =====  ======  =====  =====  =====  =======

The layout's figures are listed below, from the flow and from sign-off.

=================================  ==================  ==================
Figure                             B05                 B06-lanes-a
=================================  ==================  ==================
Die                                694.494 x 270.540   694.494 x 261.900
Die area                           187,889 um2         181,888 um2
Setup WNS, func SS, sign-off       -192.7 ps, 1,076    +19.2 ps
                                   ends
Hold WNS, func FF, sign-off        +16.1 ps            +18.9 ps
Slew over the limit, sign-off      2 pins, 359.7 ps    none, worst
                                                       210.6 ps
Global route, before repair        n/a                 +8.6 ps
Global route, after repair         n/a                 +10.1 ps
Extracted, after repair (flow)     -60.3 ps            +22.1 ps
Router violations, first pass      n/a                 13,893
Router violations, final           0                   0
Block registers, SS                388 to 417 ps       346.9 to 373.6 ps
Hold buffers at the clock tree     7,919               9,349
=================================  ==================  ==================

Sign-off's own lines for the slack and electrical checks::

    FAIL  electrical   13 of 14 items passed, 180 s
            fail pending/*: nothing fails under the pending row maracaibo_ta:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 181 s
            fail pending/*: nothing fails under the pending row maracaibo_ta:slack: remove the row
    figures: period_ns=0.88889 setup_slack_ns=0.019179 hold_slack_ns=0.018878

Both checks fail only on the pending rows of B05, which name misses that
this layout no longer has. The placement, macros, routing and clocks
checks passed on the same layout, with these figures::

    PASS  routing      6 of 6 items passed, 547 s
    figures: die_area_um2=1.8189e+05 core_area_um2=1.8076e+05 cell_area_um2=6472.7 wire_length_um=1.4982e+06
    PASS  clocks       10 of 10 items passed, 656 s
    pass port_skew/func/SS/clk 0.013632 ns (at most 0.044444), ...; 0 of 3573 port registers over

The block's clock arrives at its registers at 373.5 ps on average at SS,
with 30.8 ps of skew. The slew pins are gone: the region holds the
scan output gate and its port buffer in the strip beside the chain's last
flop, where the repairs buffer the net to the north pin, and the lane
chain that ended in ``rebuffer1083`` is planned.

4. New Tile Views
=================

B06-lanes-b was built the same way with the tile views of T06-tile-d, whose
lane registers stand beside the tile pins. The lane paths gained about
80 ps, and the worst path through a lane chain kept 126.1 ps at SS after
routing. Sign-off then found two new faults::

    fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_out[11], scan_out[12]
    pass hold/func/FF 0.008931 ns (at least 0), gen_tile[14].u_tile/req_data[16] to
         gen_quad[3].u_quad_stage.gen_group[1].skid_q[26]$_DFF_P_/D

The block's constraints now hold the tiles' scan outputs low in the
functional mode, so the port buffering passed over the tile row chains,
which leave tile 15 straight for their ports. Placement now puts a buffer
below each such port. The hold margin of 8.9 ps, against 20.3 ps in the
flow, is on a lane from a tile output, whose tile register now stands
beside the pin. The chain's last net was kept from the repairs, so no hold
buffer could go at the block's register. That net is now left open.
B06-lanes-c, with both changes, gave::

    FAIL  electrical   13 of 14 items passed, 146 s
            fail pending/*: nothing fails under the pending row maracaibo_ta:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 146 s
            fail pending/*: nothing fails under the pending row maracaibo_ta:slack: remove the row
    figures: period_ns=0.88889 setup_slack_ns=0.024159 hold_slack_ns=0.015322

The three runs compare as below. Flow figures are the flow's own, on its
estimates or extraction, and sign-off's are marked.

=================================  ============  ============  ============
Figure                             B06-lanes-a   B06-lanes-b   B06-lanes-c
=================================  ============  ============  ============
Tile views                         T05           T06-tile-d    T06-tile-d
Placement WNS                      -184.5 ps     -158.5 ps     -152.6 ps
Clock tree WNS                     +11.4 ps      +6.4 ps       +7.0 ps
Global route WNS, after repair     +10.1 ps      +11.7 ps      +16.3 ps
Router violations, first pass      13,893        11,757        11,661
Router violations, final           0             0             0
Extracted WNS, after repair        +22.1 ps      +34.1 ps      +36.4 ps
Worst lane chain path, routed      +44.4 ps      +126.1 ps     +97.8 ps
Setup WNS, sign-off                +19.2 ps      +20.9 ps      +24.2 ps
Hold WNS, sign-off                 +18.9 ps      +8.9 ps       +15.3 ps
Electrical misses, sign-off        0             2 ports       0
SLVT cells, final DEF              3,600 of      n/a           3,600 of
                                   38,755                      42,516
=================================  ============  ============  ============

At placement, the worst paths of B06-lanes-c end at the tiles'
``req_accept`` pins and at the credit counters, both behind block logic,
and the clock tree stage repairs them. The worst lane chain after routing
runs from a tile output through the packet decoder's busy logic.

5. Final Grid
=============

B06-lanes-d is the final layout of this record: the T06-tile-d views and
the power grid that crosses the lane band only in its windows. The lane
stage found the grid's rows there and kept its tracks clear of them::

    lanes: 144.58 um of the 151.20 um band between 10 power rows
    lanes: 1744 tracks, 0.0829 um apart, 77% of the M6 tracks in the band
    lanes: 2910 chains, 11163 repeaters, 3600 of them SLVT

The five worst paths, at placement and global route and after routing,
with the worst through a lane chain at each stage, are below in ps.

=========================================  ======  ======  =====  =====  =====  =======
Path (B06-lanes-d)                         Slack   Launch  Wire   Cells  Tile   Capture
=========================================  ======  ======  =====  =====  =====  =======
placed, tiles 0 to 2 ``req_accept``        -198.7  89.7    79.2   414.6  351.6  736.5
                                           to      89.7    64.1   414.6  349.6  736.5
                                           -181.5
placed, ``rst_n`` to credit ``ready_q``    -137.1  445.0   46.5   453.6  0      809.1
placed, ``rst_n`` to credit ``open_q``     -129.0  445.0   38.5   453.6  0      809.2
placed, worst lane chain (credit)          +36.4   -189.4  93.4   563.3  305.4  809.1
global route, ``scan_in[9]`` to tile 0     +13.1   859.7   30.7   27.1   98.5   1037.4
global route, ``rst_n`` to quad 2 valid    +20.0   859.7   43.2   255.1  0      1185.5
global route, ``rst_n`` to credit          +23.3   859.7   46.3   241.5  0      1178.2
global route, ``scan_in[8]`` to tile 0     +33.6   859.7   29.9   36.0   71.1   1037.4
global route, quad 0 to tile 0             +34.9   485.8   75.5   122.3  324.3  1042.8
``req_accept``
global route, worst lane chain (credit)    +63.0   201.2   81.1   530.6  307.4  1183.6
routed, ``scan_in[9]`` to tile 0           +29.9   853.2   26.2   25.4   95.5   1037.7
routed, ``rst_n`` to quad 3 valid          +31.5   853.2   36.9   249.2  0      1177.3
routed, ``rst_n`` to quad 2 valid          +36.9   853.2   36.9   247.8  0      1181.1
routed, ``rst_n`` to credit                +38.6   853.2   39.4   236.7  0      1174.4
routed, ``issue_valid`` to ``port_beat``   +41.0   853.2   7.5    281.2  0      1183.8
routed, worst lane chain (credit)          +77.1   201.2   74.8   519.4  307.2  1179.7
=========================================  ======  ======  =====  =====  =====  =======

Global routing left 38 tracks over the strip's reduced capacity and no
edge short of tracks of its own. The router went from 11,408 violations
after its first pass to none, and the final check of the routed layout
found no violation. Sign-off gave::

    FAIL  electrical   13 of 14 items passed, 91 s
            fail pending/*: nothing fails under the pending row maracaibo_ta:electrical: remove the row
    FAIL  slack        36 of 37 items passed, 91 s
            fail pending/*: nothing fails under the pending row maracaibo_ta:slack: remove the row
    figures: period_ns=0.88889 setup_slack_ns=0.022945 hold_slack_ns=0.004174
    pass setup/func/SS 0.022945 ns (at least 0), scan_in[9] to gen_tile[0].u_tile/scan_in[1]
    pass hold/func/FF 0.004174 ns (at least 0), gen_tile[12].u_tile/req_data[73] to
         gen_quad[3].u_quad_stage.gen_group[7].skid_q[3]$_DFF_P_/D

Every slack and electrical item passes, and both checks failed only on the
B05 rows, which are removed with this record. The layout was built again
from the clock tree stage with the committed settings, with a DEF of the
same size and the same lane picture, and the two checks then passed::

    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        36 of 36 items passed, 122 s
    figures: period_ns=0.88889 setup_slack_ns=0.022945 hold_slack_ns=0.004174

The hold margin at FF is thin. The flow read +20.1 ps on the same layout, so sign-off reads the
lanes from the tile outputs to the quad skid registers about 16 ps worse.
A hold repair margin of 30 ps in place of 20 ps (B06-lanes-e) took the
flow to +30.1 ps, but sign-off only to +5.2 ps, at the cost of about 6,000
more hold buffers, so it was not kept. The cause of the difference was not
found.

=================================  ==================  ==================
Figure                             B05                 B06-lanes-d
=================================  ==================  ==================
Die area                           187,889 um2         181,888 um2
Setup WNS, func SS, sign-off       -192.7 ps           +22.9 ps
Hold WNS, func FF, sign-off        +16.1 ps            +4.2 ps
Slew over the limit, sign-off      2 pins              none, worst
                                                       277.4 ps
Extracted WNS, after repair        -60.3 ps            +29.9 ps
(flow)
Router and check markers           0 and 0             0 and 0
SLVT cells, final DEF              0                   3,600 of 43,174
                                                       (8.3%)
=================================  ==================  ==================

6. Not Checked
==============

B06-lanes-d ran the slack and electrical checks only. Its static drop was
not read, and the grid's own run (B07-power-b) read it on a layout of an
earlier version of this flow. B06-lanes-a
ran the slack, electrical, placement, macros, routing and clocks checks,
with the T05 tile views and the B05 grid. The drop, DRC, LVS
and flat-timing checks were not run on it. The goals check, run with the
clocks check alone, ended in an error, because its figures come from
checks that were not run in that call. The B05 figures at global route were not kept, so that
stage has no before figure. The project's SLVT check and its flat-timing
check were not run, and the GDS merge of these runs used the T05 tile
layout. A strong clock driver beside each tile's ``clk`` pin was not added:
in B06-lanes-a the pins' edges were 17.4 to 18.2 ps at SS with the views,
so a driver there has nothing to sharpen.
