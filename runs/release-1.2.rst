.. ============================================================================
.. release-1.2.rst : the release build of release 1.2
.. ============================================================================

===========
Release 1.2
===========

Release 1.2 is commit 1da20fe. It adds the edge clamp of descriptor bit
396 (Maracaibo-TA Specification, Section 13) as an ECO on release 1.1. It
was built by one ``make signoff`` from a clean checkout of that commit
into an empty build folder, with the thread count that make pins (6 for
each layout and sign-off run, two layout runs side by side). The build
took 76 minutes: release 1.1's layouts, the trials, the ECO, its views and
the tile's sign-off took the first 16, the block's sign-off the next 54,
51 of them in the DRC deck, and the own checks and the hand-off 6 minutes
after it. The tile of this build is run E01 and the
block is run B10-eco.

1. Verdict
==========

The verdict lines that the build wrote at its end are below, as the
excerpts of the release build (``runs/excerpts/release-1.2``) hold them.

.. code-block:: text

   build/eco/ta_tile/logs/signoff.log SIGNOFF PASS ta_tile-eco: 31 passed; not applicable: macros, antenna, levels
   build/eco/maracaibo_ta/logs/signoff.log SIGNOFF FAIL maracaibo_ta-eco (not signed off): 31 passed; failed: frozen; not applicable: antenna, rebuilt
   levels         exit 0 sums: 2 passed, 0 failed
   checks         exit 0 scan_shift: 18 passed, 0 failed scan_shift: 34 passed, 0 failed reset_xcheck: 12 passed, 0 failed flat_timing: 12 passed, 0 failed clock_insertion: 51 passed, 0 failed liberty_vs_flat: 228 passed, 0 failed slvt_share: 6 passed, 0 failed sums: 2 passed, 0 failed sums: 1 passed, 0 failed
   handoff        exit 0
   release: not signed off

Both sign-off runs applied the release bars (``--release``), under which
an open item fails, and compared the project with the locked limits. The
tile is signed off. The block passed 31 checks and failed one, its frozen
check, which stopped with this line:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself

The ECO leaves the block's layout exactly as release 1.1 left it, so the
block's final DEF has the content of its start, release 1.1's final DEF.
The check cannot judge such a level, and the item stands in the pending
list as an item of the sign-off command. Under the release bars it fails.
The project's sum check (``make check-eco-top``) stands in: the block's
final DEF has the SHA-256 sum ``ae3c3fc6...`` of release 1.1's, so ports,
netlist, placement, base layers, clock tree, pins, pin order and outline
are all kept. Release 1.2 is therefore signed off at the tile and not at
the block, for this item alone.

The DEFs of release 1.1 that this build rebuilt from the frozen scripts
have the sums of release 1.1's record (``6a477b87...`` for the tile,
``ae3c3fc6...`` for the block), so the frozen starts are the released
layouts. The ECO's final tile DEF (``8933fe34...``) equals that of the
run that recorded the figures in ``runs/signoff.csv``, and the record
check passed at both levels: 14 of 14 items at the tile and 19 of 19 at
the block lay within 2%. Those figures were written by whole sign-off
runs with ``--record`` of the same layouts in another checkout, before
this build. After the build, ``signoff run --record`` with ``--only
placement,size,slack,exceptions,constrained,sdc,power,routing,bench`` ran
at both levels in the release checkout and wrote the same figures, so
``runs/signoff.csv`` is unchanged by it.

2. Figures
==========

The sign-off figures of releases 1.1 and 1.2 are listed below. Slack is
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
block of release 1.1, with the sign-off parasitics of this build:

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
bad inputs                         5           each check failed on its bad input
=================================  ==========  ==========================================

The bad inputs are those of release 1.1, a tile DEF with one line more
for the sum check, and the ECO's live netlist change against release
1.1's netlist for the netlist comparison. The hand-off wrote its 19 files
and manifest into ``build/eco/handoff``.

4. Not Run or Not Judged
========================

- The block's frozen check, as above.
- The DRC deck ran on the windows that sign-off draws, not on the whole
  die of either level.
- The tile floorplan rules read release 1.1's placed tile, since the
  ECO changes no floorplan and the rules' script reads a placed DEF. The
  ECO's chains are checked by the scan shift check.
- No second release build was made. The ECO's tile DEF of this build
  equals that of the recording runs, and the block's DEF equals release
  1.1's.
- At the tile, 447 of the 18,417 compare points of sign-off's RTL
  comparison rest on random runs rather than a proof, as in release 1.1.
