.. ============================================================================
.. release-1.1.rst : the release build of release 1.1
.. ============================================================================

===========
Release 1.1
===========

Release 1.1 is commit 6293b85. It was built by one ``make signoff`` from a
clean checkout of that commit into an empty build folder, with the thread
count that make pins (6 for each layout and sign-off run, two layout runs
side by side). The build took 59 minutes: both levels' layouts and the
tile's sign-off took the first 10, the block's sign-off the next 44, of
which the DRC deck took the last 16, and the own checks and the hand-off 5
minutes after it. The tile of this build is run T08-power and the block is
run B09-power. Release 1.1 keeps the RTL, the floorplan and the limits of
release 1.0 and cuts the block's power at the workload from 108.3 to 90.3
mW (runs T08-power and B09-power).

1. Verdict
==========

The verdict lines that the build wrote at its end are below, as the
excerpts of the release build (``runs/excerpts/release-1.1``) hold them.

.. code-block:: text

   ta_tile        SIGNOFF PASS ta_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   maracaibo_ta   SIGNOFF PASS maracaibo_ta: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   levels         exit 0
   checks         exit 0 scan_shift: 18 passed, 0 failed scan_shift: 34 passed, 0 failed reset_xcheck: 12 passed, 0 failed flat_timing: 12 passed, 0 failed clock_insertion: 51 passed, 0 failed liberty_vs_flat: 228 passed, 0 failed slvt_share: 6 passed, 0 failed
   handoff        exit 0
   release: every level signed off, every check passed

Both sign-off runs applied the release bars (``--release``), under which
an open item fails, and compared the project with the locked limits
(check ``lock``), which now include the testbench. The pending lists are
empty. The goals of release 1.1 passed at both levels: tile power at most
3.1 mW, block power at most 92 mW and block static drop at most 1.30%. The
record check passed at both levels against the figures that the whole
sign-off runs of T08-power and B09-power had written with ``--record``
from a build of the same layouts: 17 of 17 items at the block and 14 of 14 at the tile lay within 2%.

2. Figures
==========

The sign-off figures of both releases are listed below. Slack is the
worst over both modes, setup at SS and hold at FF, and power is at TT on
the workload.

=============================  ==================  ==================  ====================  ====================
Figure                         Tile, 1.0           Tile, 1.1           Block, 1.0            Block, 1.1
=============================  ==================  ==================  ====================  ====================
power                          3.50 mW             2.85 mW             108.33 mW             90.26 mW
setup / hold slack             +11.1 / +10.4 ps    +7.2 / +10.5 ps     +16.9 / +17.6 ps      +21.8 / +11.5 ps
mean clock arrival SS          162.8 ps            168.5 ps            369.1 ps              363.2 ps
register skew, port skew SS    36.8, 22.8 ps       46.7, 31.7 ps       29.0, 13.3 ps         26.0, 14.1 ps
clock pin slew TT              34.5 ps             51.5 ps             34.0 ps               32.8 ps
static drop VDD / VSS          0.410 / 0.444%      0.42 / 0.37%        1.368 / 1.385%        1.11 / 1.13%
synthesized cells, registers   26,445, 6,086       26,445, 6,086       12,428, 5,492         12,432, 5,492
cell area, utilization         4,990 um2, 65.8%    4,798 um2, 63.3%    6,681 um2, 72.2%      5,088 um2, 71.3%
lines / branches covered       99.75 / 99.37%      99.75 / 99.37%      99.81 / 99.54%        99.81 / 99.54%
mutants caught, all / control  96.7 / 100%         96.7 / 100%         93.3 / 100%           93.3 / 100%
DRC markers judged             0                   0                   0                     0
=============================  ==================  ==================  ====================  ====================

The block's cell area and utilization count the top's own cells with the
16 tiles' outlines as sign-off reads them. The block's synthesis gave 4
more cells than in release 1.0, because it reads the tile's new timing
views. The DRC deck ran on 36 of the tile's 96 windows and on 378 of the
block's 1,890, as sign-off samples them.

3. Own Checks
=============

``make checks`` ran on the same build:

=================================  ==========  ==========================================
Check                              Items       Result
=================================  ==========  ==========================================
tile floorplan rules               9           every west chain pin matched on the east
scan shift, tile                   18          8 chains, 761 or 759 flops, all shift
scan shift, block                  34          16 chains, all shift
reset unknowns                     12          no unknown control output, RTL and netlist
flat timing                        12          func SS setup +17.3 ps, FF hold +10.6 ps
clock insertion and skew           51          tiles 189.1 to 189.3 ps from their clk
                                               pins, block 409.7 ps, block skew 54.4 ps
views against flat timing          228         largest port difference 4.8 ps
SLVT share and outlines            6           SLVT 0.5% of the tile's cells and 15.0%
                                               of the block's; outlines 7.01 and 2.65
bad inputs                         3           each check failed on its bad input
=================================  ==========  ==========================================

Every check passed. The excerpts of the release build hold the check
lines. Against release 1.0 the tiles spend 7 ps more inside the tile and
the block's SLVT share rose from 8.5% to 15.0% with the SLVT lane
repeaters, both within their limits.

The pictures in ``doc/images`` come from this build: the block and tile
as routed and the lane band (drawn by the flow's picture steps), the
block at its clock-tree stage (``flow/top/overview_picture.tcl``) and the
drop map of both rails (``scripts/drop_map.py``).

4. Hand-off
===========

``make handoff`` wrote 19 files into ``build/handoff`` with a manifest of
their sizes and SHA-256 checksums, headed by the commit above. The
manifest's first lines are:

.. code-block:: text

   # Maracaibo-TA hand-off, commit 6293b8595919712734fc9b23e9a1750e0bcabb60
   maracaibo_ta.gds                132087070  c6ed0ecf...
   maracaibo_ta.v                    4495481  39fb3c4a...

The committed tile LEF and Liberty files equal the ones that this build
wrote (check ``rebuilt`` at the tile).

5. CI
=====

``.ci/run`` ran on a clean clone of commit a629f36, whose design, flow
and constraints are those of the release commit, with an empty ``HOME``,
beside the whole sign-off run of B09-power: 7 of 7 steps passed in 679 s,
the block's function check setting the time.

6. Not Run
==========

- The DRC deck ran on the windows that sign-off draws, not on the whole
  die of either level.
- Glitch power is left out, since the activity comes from a run without
  cell delays (sign-off's note).
- At the tile, 448 of the 18,411 points of sign-off's RTL comparison rest
  on random runs rather than a proof (Maracaibo-TA Specification, Section
  11.6).
- No second release build was made. The final DEFs of this build have the
  same SHA-256 checksums as those of T08-power and B09-power, which were
  built in another checkout at the same thread count (``6a477b87...`` for
  the tile, ``ae3c3fc6...`` for the block).
