.. ============================================================================
.. release-1.2.rst : the release build of release 1.2
.. ============================================================================

===========
Release 1.2
===========

Release 1.2 is commit 277ba4e. It adds the edge clamp of descriptor bit
396 (Maracaibo-TA Specification, Section 13) as an ECO on release 1.1. It
was built twice, each time by one ``make signoff`` from a clean checkout
into an empty build folder, with the thread count that make pins (6 for
each layout and sign-off run, two layout runs side by side).

- The first build, of commit 1da20fe, signed off the tile and failed the
  block on its frozen check alone (Section 1.2). Its tile is run E01 and
  its block run B10-eco.
- The second build, of commit 277ba4e, whose block configuration has no
  frozen table, signed off both levels. It took 66 minutes: release 1.1's
  layouts, the trials, the ECO, its views and the tile's sign-off the
  first 14, the block's sign-off the next 47 (its DRC check ended 44
  minutes into it), and the own checks and the hand-off 5 minutes after
  it. Its tile is run
  E02 and its block run B11-eco. Both rebuilt the layouts of E01 and
  B10-eco: the ECO's tile DEF has the sum ``8933fe34...`` and the block's
  ``ae3c3fc6...`` in both builds.

Between the two builds, only the block's sign-off configuration, the
pending list, the ECO's check rules (a second bad input for the netlist
comparison) and documents changed (Maracaibo-TA Design Review, Section 3,
item P6).

1. Verdict
==========

1.1 Second build (277ba4e)
--------------------------

The verdict lines that the build wrote at its end are below, as the
excerpts of the release build (``runs/excerpts/release-1.2``) hold them.

.. code-block:: text

   build/eco/ta_tile/logs/signoff.log SIGNOFF PASS ta_tile-eco: 31 passed; not applicable: macros, antenna, levels
   build/eco/maracaibo_ta/logs/signoff.log SIGNOFF PASS maracaibo_ta-eco: 31 passed; not applicable: frozen, antenna, rebuilt
   levels         exit 0 sums: 2 passed, 0 failed
   checks         exit 0 scan_shift: 18 passed, 0 failed scan_shift: 34 passed, 0 failed reset_xcheck: 12 passed, 0 failed flat_timing: 12 passed, 0 failed clock_insertion: 51 passed, 0 failed liberty_vs_flat: 228 passed, 0 failed slvt_share: 6 passed, 0 failed sums: 2 passed, 0 failed sums: 1 passed, 0 failed
   handoff        exit 0
   release: every level signed off, every check passed

Both sign-off runs applied the release bars (``--release``), under which
an open item fails, and compared the project with the locked limits; the
pending list was empty. The block's frozen check reads "the configuration
freezes nothing", since its configuration has no frozen table: the ECO
leaves the block's layout as release 1.1's, and the project's sum check
(``make check-eco-top``) found release 1.1's SHA-256 sum ``ae3c3fc6...``
on the block's final DEF. The tile's frozen check passed 7 of 7 items
against release 1.1's routed tile.

The DEFs of release 1.1 that this build rebuilt from the frozen scripts
have the sums of release 1.1's record (``6a477b87...`` for the tile,
``ae3c3fc6...`` for the block), so the frozen starts are the released
layouts. The record check passed at both levels: 14 of 14 items at the
tile and 19 of 19 at the block lay within 2% of ``runs/signoff.csv``.
After the build, a whole ``signoff run --record`` of the block's
configuration in the release checkout (52 minutes, every check) gave
SIGNOFF PASS with 30 checks passed (record not applicable while
recording) and left ``runs/signoff.csv`` byte for byte as committed, so
the block's recorded figures are those of this build's layouts.

1.2 First build (1da20fe)
-------------------------

The first build took 76 minutes and wrote:

.. code-block:: text

   build/eco/ta_tile/logs/signoff.log SIGNOFF PASS ta_tile-eco: 31 passed; not applicable: macros, antenna, levels
   build/eco/maracaibo_ta/logs/signoff.log SIGNOFF FAIL maracaibo_ta-eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt
   levels         exit 0 sums: 2 passed, 0 failed
   checks         exit 0 (the same summaries as the second build)
   handoff        exit 0
   release: not signed off

Its block configuration held a frozen table against release 1.1's block
layout, which the ECO leaves unchanged, so the table compared the final
DEF with itself. The check stopped with this line:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself

The fault was the configuration's: a frozen table belongs to the level
that the ECO changes, the tile, which has its own. The table was removed
for the second build. The first build's excerpts are kept in
``runs/excerpts/release-1.2/first-build``. Its record figures in
``runs/signoff.csv`` were written by whole sign-off runs with
``--record`` of the same layouts in another checkout, before that build,
and ``signoff run --record`` with ``--only
placement,size,slack,exceptions,constrained,sdc,power,routing,bench`` at
both levels after it wrote the same figures.

2. Figures
==========

The sign-off figures of releases 1.1 and 1.2 are listed below; both
builds of release 1.2 gave the same figures. Slack is
the worst over both modes, setup at SS and hold at FF, and power is at TT
on each level's power run (the tile's basic run, the block's workload
run).

=============================  ==================  ==================  ====================  ====================
Figure                         Tile, 1.1           Tile, 1.2           Block, 1.1            Block, 1.2
=============================  ==================  ==================  ====================  ====================
power                          2.85 mW             2.85 mW             90.26 mW              90.38 mW
setup / hold slack             +7.2 / +10.5 ps     +7.7 / +10.5 ps     +21.8 / +11.5 ps      +22.2 / +11.5 ps
mean clock arrival SS          168.5 ps            168.9 ps            363.2 ps              363.2 ps
register skew, port skew SS    46.7, 31.7 ps       47.0, 31.9 ps       26.0, 14.1 ps         26.0, 14.1 ps
clock pin slew TT              51.5 ps             51.5 ps             32.8 ps               32.8 ps
static drop VDD / VSS          0.42 / 0.37%        0.42% at most       1.11 / 1.13%          1.11 / 1.13%
synthesized cells, registers   26,445, 6,086       26,501, 6,088       12,432, 5,492         12,432, 5,492
ECO cells added, removed       n/a                 342, 0              n/a                   none
nets rerouted                  n/a                 837                 n/a                   none
=============================  ==================  ==================  ====================  ====================

The block's figures are those of release 1.1 but for power, which the new
tiles raise by 0.12 mW. The bench's clamped stream, the workload with the
bit set in both slots, gave 8.000 pixels per cycle and a first request
within 23 cycles, as the workload run did.

3. Own Checks
=============

``make eco-checks`` ran the project's checks on the ECO's tile inside the
block of release 1.1, with the sign-off parasitics of the build. The
figures below are the second build's; the first build's excerpt of the
checks is the same line for line:

=================================  ==========  ==========================================
Check                              Items       Result
=================================  ==========  ==========================================
tile floorplan rules               9           release 1.1's placed tile, which the ECO
                                               does not change
scan shift, tile                   18          8 chains of 761 flops, all shift
scan shift, block                  34          16 chains, tile row chains of 12,176 flops
reset unknowns                     12          no unknown control output, patched RTL and
                                               netlist
flat timing                        12          func SS setup +16.3 ps, FF hold +10.6 ps
clock insertion and skew           51          tiles 189.6 to 189.9 ps from their clk
                                               pins, block 410.3 ps, block skew 54.7 ps
views against flat timing          228         largest port difference 4.8 ps
SLVT share and outlines            6           SLVT 0.4% of the tile's cells and 15.0%
                                               of the block's
starts and block DEF sums          3           release 1.1's two DEFs and the block's
                                               final DEF
bad inputs                         6           each check failed on its bad input
=================================  ==========  ==========================================

The bad inputs are those of release 1.1, a tile DEF with one line more
for the sum check, and two for the netlist comparison: the ECO's live
change against release 1.1's netlist, which ends undecided because the
two new flops have no partner, and, new in the second build, the trial
change with tap 3's keep condition inverted (its NOR2 made an OR2)
against the patched RTL's synthesis, every register paired, which the
checker disproved (33 register inputs differ, the changed cell named as
the suspect). The first build ran only the first of the two. The
hand-off wrote its 19 files and manifest into ``build/eco/handoff``.

4. Not Run or Not Judged
========================

- The block has no frozen check (Section 1.1); the sum check shows its
  layout to be release 1.1's.
- The DRC deck ran on the windows that sign-off draws, not on the whole
  die of either level.
- The tile floorplan rules read release 1.1's placed tile, since the
  ECO changes no floorplan and the rules' script reads a placed DEF. The
  ECO's chains are checked by the scan shift check.
- Each build ran once; the second repeated the first's layouts (equal
  DEF sums), so the figures above come from two builds of the same
  layouts, not from two layouts.
- At the tile, 447 of the 18,417 compare points of sign-off's RTL
  comparison rest on random runs rather than a proof, as in release 1.1.
