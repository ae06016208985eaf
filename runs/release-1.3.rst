.. ============================================================================
.. release-1.3.rst : the release build of release 1.3
.. ============================================================================

===========
Release 1.3
===========

Release 1.3 is commit 50a1903. It rebuilds the block top from its
unchanged RTL on the tile of release 1.2 to cut its hold padding and power
(Maracaibo-TA Specification, Section 14, and run record B12-hold). It was
built three times by ``make signoff``, each time from a clean checkout into
an empty build folder, with the thread count that make pins (6 for each
layout and sign-off run, two layout runs side by side).

- The first build, of da98bf9 (tile run E03, block run B12-hold), took
  132 minutes: the layouts the first 7, the tile's sign-off about 20, the
  block's about 100 (its DRC step 90 of them), and the own checks and the
  hand-off the last 7. For its first 22 minutes it shared the machine
  with a CI run. Every part passed, but its checks did not yet run the
  block's floorplan rules.
- The second build, of 6158416 (tile run E04, block run B13), adds those
  rules to the checks (run record R03) and took 77 minutes: the layouts
  3, the tile's sign-off 13, the block's 55, and the own checks and the
  hand-off 7. For its first 14 minutes it shared the machine with a CI
  run. Every part passed, but some of the rules then passed where they
  found nothing to judge.
- The third build, of 50a1903 (tile run E05, block run B14), where every
  rule fails with nothing to judge, took 88 minutes: the layouts 3, the
  tile's sign-off 15, the block's 63, and the own checks and the hand-off
  7. For 14 minutes it shared the machine with a CI run of the same
  commit.

All three builds rebuilt release 1.1's tile with the sum of its record
(``6a477b87...``) and the ECO's tile with that of release 1.2
(``8933fe34...``), so the tile is release 1.2's. All three gave the
block's final DEF the sum ``4caa881f...``, the same as run B12-hold-e, whose
whole sign-off part run wrote the block's record figures before the
first build.

1. Verdict
==========

The verdict lines that the third build wrote at its end are below, as the
excerpts of that build (``runs/excerpts/release-1.3``) hold them. The
second build wrote the same lines.

.. code-block:: text

   build/eco/ta_tile/logs/signoff.log SIGNOFF PASS ta_tile-eco: 31 passed; not applicable: macros, antenna, levels
   build/maracaibo_ta/logs/signoff.log SIGNOFF PASS maracaibo_ta: 31 passed; not applicable: frozen, antenna, rebuilt
   levels         exit 0 sums: 1 passed, 0 failed
   checks         exit 0 check_floorplan ta_tile: 9 passed, 0 failed check_floorplan maracaibo_ta: 15 passed, 0 failed scan_shift: 18 passed, 0 failed scan_shift: 34 passed, 0 failed reset_xcheck: 12 passed, 0 failed flat_timing: 12 passed, 0 failed clock_insertion: 51 passed, 0 failed liberty_vs_flat: 228 passed, 0 failed slvt_share: 6 passed, 0 failed hold_cells: 1 passed, 0 failed sums: 1 passed, 0 failed
   handoff        exit 0
   release: every level signed off, every check passed

The first build's lines were the same but for its checks line, which had
no floorplan summary: the block's rules were not run, and the verdict did
not yet read the tile's summary, whose rules passed 9 of 9.

Both sign-off runs applied the release bars (``--release``), under which
an open item fails, and compared the project with the locked limits; the
pending list was empty. The block's configuration sets the goals of
release 1.3, at most 89.5 mW at the workload and 1.30% static drop. The
tile's is release 1.2's, with its frozen table against release 1.1's
routed tile. The record check passed at both
levels in every build (14 of 14 items at the tile, 19 of 19 at the
block). After the first build, ``signoff run --record`` of the block's configuration with every
check but coverage, mutants, gate-level runs, equivalence and the decks
(17 checks passed) left ``runs/signoff.csv`` byte for byte as committed.

2. Figures
==========

The sign-off figures of the block in releases 1.2 and 1.3 are listed
below, the same in every build of release 1.3; the tile's are release
1.2's in every figure. Slack is the worst
over both modes, setup at SS and hold at FF, and power is at TT on the
workload run.

==============================  ====================  ====================
Figure                          Block, 1.2            Block, 1.3
==============================  ====================  ====================
power                           90.38 mW              89.09 mW
setup / hold slack              +22.2 / +11.5 ps      +24.9 / +3.2 ps
mean clock arrival SS           363.2 ps              367.4 ps
register skew, port skew SS     26.0, 14.1 ps         28.3, 11.4 ps
clock pin slew TT               32.8 ps               32.8 ps
static drop VDD / VSS           1.11 / 1.13%          1.11 / 1.13%
synthesized cells               12,432                12,432
top cell area                   5,088 um2             4,795 um2
delay cells in the top          10,448                3,978
==============================  ====================  ====================

Both block hold figures are a shader input, which the flow now pads to
5 ps over its own reading where it padded 20 ps. The bench's clamped
stream gave 8.000 pixels per cycle and a first request within 23 cycles,
as the workload run did.

Close margins that the plan named, read by the flow on the final
database and extraction:

=============================================  ==============  ==============
Path                                           Slack           Corner
=============================================  ==============  ==============
``scan_in[9]`` into tile 0, functional mode    +97.6 ps setup  SS
``scan_in[8]`` into tile 0, the worst scan     +35.1 ps setup  SS
input
tile outputs into the quad skid registers      +20.2 ps hold   FF
port registers into the tile lane pins         +41.1 ps hold   FF
padded shader inputs                           +156.8 ps       SS
                                               setup
=============================================  ==============  ==============

3. Own Checks
=============

``make eco-checks`` ran the project's checks on the ECO's tile inside the
block of release 1.3, with the sign-off parasitics of the third build:

.. code-block:: text

   check_floorplan ta_tile: 9 passed, 0 failed
   check_floorplan maracaibo_ta: 15 passed, 0 failed
   scan_shift: 18 passed, 0 failed
   scan_shift: 34 passed, 0 failed
   reset_xcheck: 12 passed, 0 failed
   flat_timing: 12 passed, 0 failed
   clock_insertion: 51 passed, 0 failed
   liberty_vs_flat: 228 passed, 0 failed
   slvt_share: 6 passed, 0 failed
   hold_cells: 1 passed, 0 failed
   sums: 1 passed, 0 failed

The clock insertion check gave 189.5 to 189.8 ps inside the tiles against
200 ps, 411.1 ps from the block's clk pin against 590 ps, and a block
skew of 54.9 ps against 100 ps. The views agreed with flat timing within
5.0 ps at every tile port, both modes, SS, TT and FF. The SLVT share is
0.4% of the tile's cells and 14.6% of the block's. The hold cell check
counted 3,978 delay cells in the top against 6,000. The block's floorplan
rules (run record R03) held its pins to the order and places of the
integration notes, its tiles to their row, orientation and keep-outs, its
wires to M7 and its chains. Each bad input failed its check: the block's
DEF with its ``BUFx6f`` lane repeaters made delay cells (13,996 counted),
and four copies of the block's DEF with a north pin on the south edge, a
pin on M8, two lanes' pins swapped and a tile keep-out dropped. The first
build gave the same lines but for the block's floorplan rules and their
bad inputs, which it did not run, and the second build the same lines as
the third. The hand-off wrote its files
and manifest into ``build/eco/handoff``.

4. Not Run or Not Judged
========================

- The DRC deck ran on the windows that sign-off draws, not on the whole
  die of either level.
- The tile floorplan rules read release 1.1's placed tile, since the ECO
  changes no floorplan and the rules' script reads a placed DEF.
- The layouts were built in three release builds and in the checkout of
  run B12-hold-e, each time with the same DEF sums.
- The shader inputs' margin rests on three routed trees of release 1.3
  (runs B12-hold-c to B12-hold-e), where sign-off read their hold at FF
  at most 3.1 ps worse than the flow; a later tree may differ.
- At the tile, 447 of the 18,417 compare points of sign-off's RTL
  comparison rest on random runs rather than a proof, as in release 1.2.
