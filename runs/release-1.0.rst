.. ============================================================================
.. release-1.0.rst : the release build of release 1.0
.. ============================================================================

===========
Release 1.0
===========

Release 1.0 is commit 34d8090. It was built by one ``make signoff`` from a
clean checkout of that commit into an empty build folder, with the thread
count that make pins (6 for each layout and sign-off run, two layout runs
side by side). The build took 93 minutes: both levels' layouts and the
tile's sign-off ran first, the block's sign-off took about 72 minutes of
it, of which the DRC deck took the last 30, and the own checks and the hand-off
took 8 minutes after it. The tile of this build is run T07-clock and the
block is run B08.

1. Verdict
==========

The verdict lines that the build wrote at its end are below, as the
excerpts of the release build (``runs/excerpts/release-1.0``) hold them.

.. code-block:: text

   ta_tile        SIGNOFF PASS ta_tile: 29 passed; not applicable: frozen,
                  macros, antenna, levels, faults
   maracaibo_ta   SIGNOFF PASS maracaibo_ta: 30 passed; not applicable:
                  frozen, antenna, rebuilt, faults
   levels         exit 0
   checks         exit 0
   handoff        exit 0
   release: every level signed off, every check passed

Both sign-off runs applied the release bars (``--release``), under which
an open item fails, and compared the project with the locked limits
(check ``lock``). The pending lists are empty. The record check passed at
both levels against the figures on record, which a rehearsal build of
the same layouts had written: 17 of 17 items at the block and 14 of 14 at
the tile lay within 2%.

2. Figures
==========

The sign-off figures are listed below. Slack is the worst over both modes,
setup at SS and hold at FF, and power is at TT on the workload.

=============================  =====================  =======================
Figure                         Tile (T07-clock)       Block (B08)
=============================  =====================  =======================
setup / hold slack             +11.1 / +10.4 ps       +16.9 / +17.6 ps
mean clock arrival SS          162.8 ps               369.1 ps
register skew, port skew SS    36.8 ps, 22.8 ps       29.0 ps, 13.3 ps
clock pin slew TT              34.5 ps                34.0 ps
static drop VDD / VSS          0.410% / 0.444%        1.368% / 1.385%
power                          3.50 mW                108.33 mW
synthesized cells, registers   26,445, 6,086          12,428, 5,492
die                            33.102 x 231.930 um    694.494 x 261.900 um
cell area, utilization         4,990 um2, 65.8%       6,681 um2 and 16 tiles,
                                                      72.2%
lines / branches covered       99.75% / 99.37%        99.81% / 99.54%
mutants caught, all / control  96.7% / 100%           93.3% / 100%
DRC markers judged             0                      0
=============================  =====================  =======================

The block's register skew and port skew count the top's own registers,
which the tile views leave visible. The DRC deck ran on 36 of the tile's
96 windows and on 378 of the block's 1,890, as sign-off samples them;
markers of the rules that stock blocks break too (11,428 at the tile and
540,359 at the block) are not judged by sign-off, and were not read here.

3. Own Checks
=============

``make checks`` ran on the same build, and every check passed:

=================================  ==========  ==========================================
Check                              Items       Result
=================================  ==========  ==========================================
tile floorplan rules               9           every west chain pin matched on the east
scan shift, tile                   18          8 chains, 761 or 759 flops, all shift
scan shift, block                  34          16 chains, all shift
reset unknowns                     12          no unknown control output, RTL and netlist
flat timing                        12          func SS setup +16.7 ps, FF hold +10.4 ps
clock insertion and skew           51          tiles 181.8 to 182.0 ps from their clk
                                               pins, block 410.1 ps, block skew 50.9 ps
views against flat timing          228         largest port difference 4.4 ps
SLVT share and outlines            6           SLVT 1.7% of the tile's cells and 8.5%
                                               of the block's; outlines 7.01 and 2.65
bad inputs                         3           each check failed on its bad input
=================================  ==========  ==========================================

The excerpts of the release build hold the check lines. The flat timing
check times both levels together on the sign-off netlists and parasitics,
and its slack differs from the block's sign-off, which times the tiles by
their views.

4. Hand-off
===========

``make handoff`` wrote 19 files into ``build/handoff`` with a manifest of
their sizes and SHA-256 checksums, headed by the commit above. The three
parasitics files of each level are the same file, since the kit's
extraction has one set of RC rules. The manifest's first lines are:

.. code-block:: text

   # Maracaibo-TA hand-off, commit 34d8090b7290f6102ff166bf809f249b71c4f7dd
   maracaibo_ta.gds                137571410  49e8d900...
   ta_tile.lef                        209131  dce11e64...
   ta_tile_ss.lib                    1024176  43f2ac03...

The committed tile LEF and Liberty files equal the ones that this build
wrote (check ``rebuilt`` at the tile).

5. CI
=====

``.ci/run`` ran once on a clean clone of the same commit with an empty
``HOME``, beside the release build's DRC: 7 of 7 steps passed in 780 s,
the block's function check setting the time.

6. Not Run
==========

- The DRC deck ran on the windows that sign-off draws, not on the whole
  die of either level.
- No second release build was made, so the repeatability of the layouts
  at the pinned thread count rests on the rehearsal build of
  B08-clock-d, whose final DEF of the block had the same checksum as this
  build's.
- Glitch power is left out, since the activity comes from a run without
  cell delays (sign-off's note).
- At the tile, 444 of the 18,411 points of sign-off's RTL comparison rest
  on random runs rather than a proof (Maracaibo-TA Specification, Section
  11.6).
