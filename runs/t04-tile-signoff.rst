.. ============================================================================
.. t04-tile-signoff.rst : the handed-over tile and its sign-off
.. ============================================================================

========================
T04 Tile Sign-off Pass
========================

Three faults of the T03 tile were fixed before it was handed over.

* The worst setup paths started at rst_n, which reached the clock-gate
  enables and the FIFO control without a register. The tile now registers
  rst_n once at its edge (RTL change, reason from the T03 timing report).
* The scan outputs came from flops that may have no reset, so they stayed
  unknown after reset in the four-state run. Each chain now ends in an AND
  with scan_en and a port buffer, which hold scan_out low outside shift.
* Sign-off read slew over the 320 ps limit on 34 pins after the hold
  repair, then on 6 pins by 0.4 ps, then on two clock-gate SE pins by 1 ps.
  Design-rule repair now runs after hold repair, keeps 10% below the limit
  and lifts the scan_en case analysis so that the scan_en tree is repaired.

The first gate-level sign-off of the new tile failed every run at the
first reset edge (req_valid high in reset), because the bench took a reset
as already seen before the first edge. The bench now starts with no reset
seen, and the whole sign-off run passed::

    PASS  slack        30 of 30 items passed, 546 s
    PASS  gatesim      14 of 14 items passed, 671 s
    PASS  drc          3 of 3 items passed, 812 s
    PASS  mutants      2 of 2 items passed, 814 s
    SIGNOFF PASS ta_tile: 27 passed; not applicable: frozen, macros, antenna, levels, goals, faults, record

The table compares T03 with the handed-over tile.

===============================  ======================  ========================
Figure                           T03                     T04
===============================  ======================  ========================
Setup WNS SS / TT / FF ps        +0.7 / +85.8 / +127.9   +23.4 / +128.5 / +164.5
Hold WNS FF / TT / SS ps         +5.2 / +12.0 / +17.4    +7.4 / +14.2 / +24.5
Mean insertion SS / TT / FF ps   206 / 164 / 141         213 / 170 / 146
Clock skew, port skew ps         52, 26                  60, 25
Cell area, utilization           4,840 um2, 63.7%        4,849 um2, 64.0%
Outline                          33.156 x 232.200        33.102 x 231.930 um
IR drop, power                   0.46%, 2.66 mW          0.48%, 2.70 mW
Coverage, lines and branches     n/a                     99.8%, 99.4%
Mutants, all and control         n/a                     96.7%, 100%
===============================  ======================  ========================

The record check was not judged in this run, which wrote the run table.
Still open: the 200 ps insertion limit inside the tile is missed at the
latest flop. The sign-off mean is 213 ps at the slow corner, and T03 gives
the trees that were tried. The DRC deck ran on 36 of the die's 96 windows.
