.. ============================================================================
.. b05-block-signoff.rst : block rebuilt from committed stages, full sign-off
.. ============================================================================

=================================
B05 Block Rebuilt and Signed Off
=================================

B05 is the block built by the committed stages after B04, with the M8
group above the tile edge removed, and the first whole sign-off run of
the block on the committed configuration. The stages ran at 6 threads in
a separate checkout of the same files, while the make flow pins 8; the
final stage, the GDS merge and the picture then ran under make. The grid
is the one that B04 introduced, less that group.

Detailed routing closed where B04's had not. The global router's overflow
against the strip's reduced capacity was 61,974 tracks (B04 89,057, B03
58,816), and the router's violations fell to zero in 15 iterations, with
no marker left after the repair rounds. A denser grid, with a second M5
lattice in the strip and three M9 straps under each bump, read 0.94% of
drop when laid on the B03 layout, but its detailed routing still had
9,801 violations after six iterations and was stopped.

The whole sign-off run on the committed configuration ended in SIGNOFF
FAIL, with 19 checks passed. Five checks failed only on their pending
rows, which still named the faults of B03 that B05 no longer has::

    FAIL  equiv        fail pending/*: nothing fails under the pending row maracaibo_ta:equiv: remove the row
    FAIL  crossings    fail pending/*: nothing fails under the pending row maracaibo_ta:crossings: remove the row

The same holds for rtl, clocks and constrained. These rows are gone. The
real misses are::

    OPEN  slack        fail setup/func/SS: -0.1927 ns, u_issue_port.gen_port[6].data_q[62]$_DFF_P_/QN
                       to gen_tile[15].u_tile/pix_data[26]; 1076 of 14777 endpoints miss
    OPEN  electrical   fail slew/func/SS: 2 pins over; worst scan_out_buffer_2/A 0.3597 ns
    OPEN  ir           fail drop/VDD: 3.817 %, 26.7 mV at rebuffer24639 (437.13, 33.75)
                       fail drop/VSS: 3.49 %, 24.4 mV at rebuffer13490 (265.95, 34.02)
    FAIL  drc          fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm'
                       at (445.63, 34.54) in maracaibo_ta
    FAIL  levels       fail ta_tile: no run of its own has judged this GDS

The levels check failed because the tile's GDS was streamed again, with
new time stamps, after the tile's own run T05, when the stream scripts of
the two levels were merged. The tile's whole run was repeated on that GDS
(T05). With the stale rows removed and the tile run repeated, levels,
equiv, rtl, crossings, clocks and constrained were run again on the same
layout with --only, and all six passed::

    PASS  equiv        6 of 6 items passed, 35 s
    PASS  clocks       10 of 10 items passed, 817 s
    PASS  levels       1 of 1 items passed, 0 s

The one DRC marker lies on the tiles' lower edge, where a top
M3 wire meets a tile pin, as the one M3 marker of B03 did. The deck ran on 392
of the die's 1,960 windows, as sign-off samples them.

The table compares the block of B03 with B05. B03 was read with an older
tile view and a configuration that lacked the scan port budgets and had
other power sources.

===============================  ======================  ======================
Figure                           B03                     B05
===============================  ======================  ======================
Setup WNS, func SS               -161 ps, 726 ends       -192.7 ps, 1,076 ends
Hold, func FF                    -8.7 ps, 395 ends       met
Block registers, SS              437 to 542 ps           388 to 417 ps
Port skew at SS                  73.7 ps (limit 44.4)    met
Slew over 320 ps at SS           115 pins, 781 ps        2 pins, 359.7 ps
Static drop VDD / VSS            19.1% / 17.6%           3.82% / 3.49%
Tile scan links                  128 crossings, 128      none
                                 unconstrained ends
Router and checker markers       0 and 0                 0 and 0
DRC deck markers, sampled        223 (222 of M6.W.2)     1 (M3.S.6)
===============================  ======================  ======================

The block's drop is an estimate, because the tiles' power comes from
their timing views. The setup misses grew although the block registers now
launch about 90 ps earlier. The worst path shows why: the lane net from
the issue port register to tile 15 runs through eight small inverters and
a slew buffer (INVx3 and INVx4, one BUFx3) with transitions up to 150 ps,
about 650 ps of wire and repeaters in all. The repair on extracted wires
ended at -167 ps and stopped when a round lost more than it won, and the
denser strip grid takes M6 and M7 tracks from the lane nets, whose
extracted slack before repair read -442 ps against -217 ps on the B03
grid with the same placement flow. Closing these paths needs a planned
repeater chain for each lane net, sized for the wire, rather than the
repairs' own choice.
