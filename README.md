# Maracaibo-TA

Maracaibo-TA is the cube-array texel address generator of a console GPU's
texture processor. It takes a beat of 16 shader lanes (a direction, an
array index and a LOD per lane), and each lane's tile picks the cube face,
projects the direction through a table-and-Newton reciprocal, finds the
bilinear footprint in two mip levels, moves taps that fall past a face edge
onto the adjacent face, and merges its eight texel addresses into 128-byte
line requests for the texture cache. A descriptor bit can instead clamp
such taps to the edge of their own face (non-seamless sampling, from
release 1.2). The block is built in ASAP7 for 1.125 GHz: a top
`maracaibo_ta` places 16 copies of one hardened lane tile `ta_tile` in a
row.

<img src="doc/images/maracaibo_ta_overview.png" width="640" alt="Block at the clock-tree stage: the 16 tiles in blue, the strip logic in cyan, the lane repeaters in green in the gap columns and the strip, the clock tree in red">

The block at its clock-tree stage (release 1.3, run B12-hold): tiles in
blue, the top's logic in cyan, lane repeaters in green and the clock tree
in red, with power and signal routing hidden. The routed block and its
lane band are in `doc/images/maracaibo_ta_final.png` and
`doc/images/maracaibo_ta_lanes.png`, from the same run.

## Releases

Release 1.3 is commit 50a1903, signed off at both levels. It rebuilds the block
top from its unchanged RTL on the tile of release 1.2, whose views, GDS
and sign-off configuration stay as they are, to cut the top's hold
padding and power. Each shader input now gets one delay cell of the size
that it needs behind an RVT `BUFx2` port buffer, with a hold margin of its
own (5 ps, measured against sign-off), where release 1.2 strung three or
four of the smallest cells. Hold is repaired on extracted wires only, and
the lane chains drop a 10 ps budget margin that real-edge timing showed
unneeded. The top's delay cells fell from 10,448 to 3,978 and the block's
power from 90.38 to 89.09 mW. A lane spacing of four tile pitches was
characterized and not taken (specification, Section 5.4). The record is
`runs/release-1.3.rst`, the run's own record `runs/b12-hold.rst`, and
excerpts are in `runs/excerpts/release-1.3/`.

One `make signoff` from a clean checkout of 50a1903, at the pinned thread
count, gave the verdicts below in 88 minutes (run E05 for the tile, B14
for the block); the block's sign-off took 63 minutes of it.

```
build/eco/ta_tile/logs/signoff.log SIGNOFF PASS ta_tile-eco: 31 passed; not applicable: macros, antenna, levels
build/maracaibo_ta/logs/signoff.log SIGNOFF PASS maracaibo_ta: 31 passed; not applicable: frozen, antenna, rebuilt
levels         exit 0 sums: 1 passed, 0 failed
checks         exit 0 check_floorplan ta_tile: 9 passed, 0 failed check_floorplan maracaibo_ta: 15 passed, 0 failed scan_shift: 18 passed, 0 failed scan_shift: 34 passed, 0 failed reset_xcheck: 12 passed, 0 failed flat_timing: 12 passed, 0 failed clock_insertion: 51 passed, 0 failed liberty_vs_flat: 228 passed, 0 failed slvt_share: 6 passed, 0 failed hold_cells: 1 passed, 0 failed sums: 1 passed, 0 failed
handoff        exit 0
release: every level signed off, every check passed
```

The block's floorplan rules hold its final DEF to the south pin order and
north pin places of the integration notes, its tiles to their row,
orientation and keep-outs, its wires to M7 and its scan chains (record
`runs/r03-block-floorplan.rst`). The release record also gives the
earlier builds of the same layouts.

The block keeps the same figures as release 1.2 but for those in the
table's last column: 3,978 delay cells in the top, 89.1 mW, and hold slack
of 3.2 ps at FF on a shader input, which the flow now pads to its own
5 ps margin. The commits after 50a1903 change documents and records
only.

Releases 1.2 and earlier build from their own commits: release 1.2's
block was release 1.1's layout, which this checkout's top scripts no
longer make.

Release 1.2 is commit 277ba4e, signed off at both levels. It adds the
edge clamp of descriptor bit 396 as an ECO on release 1.1: the RTL, bench
and model changes are patches in `eco/` that the build applies to a copy,
the frozen scripts rebuild both layouts of release 1.1 with their recorded
DEF sums, and a script (`flow/eco/`) adds 342 cells to the routed tile,
with 2 scan flops, and reroutes the changed nets with every cell of
release 1.1 locked in place. The block keeps release 1.1's layout with
the new tile's views (`eco/views/`) and GDS. Bit 396 is an interface
change: release 1.1 ignores it, so software must write it as 0 for
seamless sampling. One `make signoff` from a clean checkout of 277ba4e, at
the pinned thread count, gave the verdicts below in 66 minutes (run E02
for the tile, B11-eco for the block; the record is
`runs/release-1.2.rst`, excerpts are in `runs/excerpts/release-1.2/`, and
the ECO's own record is `runs/e01-edge-clamp.rst`).

```
build/eco/ta_tile/logs/signoff.log SIGNOFF PASS ta_tile-eco: 31 passed; not applicable: macros, antenna, levels
build/eco/maracaibo_ta/logs/signoff.log SIGNOFF PASS maracaibo_ta-eco: 31 passed; not applicable: frozen, antenna, rebuilt
levels         exit 0
checks         exit 0
handoff        exit 0
release: every level signed off, every check passed
```

The block's configuration has no frozen table: the ECO leaves the block's
layout exactly as release 1.1 left it, and `make check-eco-top`, part of
the build's checks, finds release 1.1's SHA-256 sum on the block's final
DEF. The tile's configuration keeps its frozen table against release
1.1's routed tile (7 of 7 items passed). Release 1.2's first build, of
commit 1da20fe (runs E01 and B10-eco, with the same layouts), signed off
the tile and failed the block on the frozen table that its configuration
then held, which compared the unchanged layout with itself; the record
gives both builds.

The commits after 277ba4e change documents and records only.

The ECO's cells (red) beside the stage 15 (green) and stage 16 (blue)
registers, in the rows of the tile that hold them (run E01):

<img src="doc/images/ta_tile_eco.png" width="360" alt="Part of the routed tile with the ECO's cells in red beside the stage 15 registers in green and the stage 16 registers in blue">

Release 1.1 is commit 6293b85. It keeps the RTL, floorplan and
every target of release 1.0 and cuts the block's power at the workload
from 108.3 to 90.3 mW: lane repeaters sized for each net, fewer and mostly
LVT clock gate copies in the tile, scan chains in clock-leaf order, and
scan links padded for sign-off's hold rather than for the flow's lane
margin. One `make signoff` from a clean checkout of that commit, at the
pinned thread count, gave the verdicts below (run B09-power for the block,
T08-power for the tile; the record is `runs/release-1.1.rst`, and excerpts
of the logs are in `runs/excerpts/release-1.1/`).

```
ta_tile        SIGNOFF PASS ta_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
maracaibo_ta   SIGNOFF PASS maracaibo_ta: 30 passed; not applicable: frozen, antenna, rebuilt, faults
levels         exit 0
checks         exit 0
handoff        exit 0
release: every level signed off, every check passed
```

The commits after 6293b85 change documents and records, and let the
overview picture's script draw the placed block's picture too, in place of
a script of its own; no file of the design or its constraints changed,
and no stage that builds a layout.

Release 1.0 is commit 34d8090, whose record is `runs/release-1.0.rst`.
Releases 1.0 and 1.1 stay buildable from their commits with `make
signoff`, which there builds and signs off the release of that commit.

## Targets and results

Every figure of release 1.3 comes from its release build of 50a1903:
the sign-off runs E05 (tile, the layout of E01) and B14 (block) and the
project's own checks in the same build. Every figure of release 1.2
comes from its release build of 277ba4e: the
sign-off runs E02 (tile) and B11-eco (block) and the project's own checks
in the same build, with the ECO's cell count from the tile's frozen check;
its first build (E01, B10-eco) gave the same figures. Every figure
of release 1.1 comes from its release build: the sign-off runs T08-power
(tile) and B09-power (block) and the project's own checks in the same
build. Those of release 1.0 come from its release build (runs
T07-clock and B08). The power and drop goals of release 1.1 stand in the
project's sign-off configurations as goals.

| Target                                  | Limit or goal          | Release 1.0                  | Release 1.1                   | Release 1.2                   | Release 1.3                   |
|-----------------------------------------|------------------------|------------------------------|-------------------------------|-------------------------------|-------------------------------|
| Block power at the workload, TT         | at most 89.5 mW (1.3), 92 mW (1.1) | 108.3 mW                     | 90.3 mW                       | 90.4 mW                       | 89.1 mW                       |
| Tile power at the workload, TT          | at most 3.1 mW (1.1)   | 3.50 mW                      | 2.85 mW                       | 2.85 mW                       | 2.85 mW                       |
| Static drop, top share                  | at most 1.30% (1.1), limit 1.4% | 1.385% (VSS)        | 1.13% (VSS), 1.11% (VDD)      | 1.13% (VSS), 1.11% (VDD)      | 1.13% (VSS), 1.11% (VDD)      |
| Static drop, tile                       | at most 0.6%           | 0.444%                       | 0.42%                         | 0.42%                         | 0.42%                         |
| Throughput, workload run                | at least 8.0 px/cycle  | 8.000                        | 8.000                         | 8.000, clamped stream 8.000   | 8.000, clamped stream 8.000   |
| First request after a beat              | at most 24 cycles      | 23                           | 23                            | 23, clamped stream 23         | 23, clamped stream 23         |
| Tile sign-off                           | SIGNOFF PASS           | PASS, 29 checks, release bars | PASS, 29 checks, release bars | PASS, 31 checks, release bars | PASS, 31 checks, release bars |
| Block sign-off                          | SIGNOFF PASS           | PASS, 30 checks, release bars | PASS, 30 checks, release bars | PASS, 31 checks, release bars | PASS, 31 checks, release bars |
| Tile setup / hold slack                 | at least 0             | +11.1 / +10.4 ps             | +7.2 / +10.5 ps               | +7.7 / +10.5 ps               | +7.7 / +10.5 ps               |
| Block setup / hold slack                | at least 0             | +16.9 / +17.6 ps             | +21.8 / +11.5 ps              | +22.2 / +11.5 ps              | +24.9 / +3.2 ps               |
| Tile clock insertion, from its clk pin  | at most 200 ps         | 181.8 to 182.0 ps            | 189.1 to 189.3 ps             | 189.6 to 189.9 ps             | 189.5 to 189.8 ps             |
| Block clock insertion                   | at most 590 ps         | 410.1 ps                     | 409.7 ps                      | 410.3 ps                      | 411.1 ps                      |
| Skew, block / inside a tile             | at most 100 / 80 ps    | 50.9 / 41.4 ps               | 54.4 / 52.8 ps                | 54.7 / 53.1 ps                | 54.9 / 53.1 ps                |
| Block port skew                         | within 44.4 ps of the mean | 13.3 ps                  | 14.1 ps                       | 14.1 ps                       | 11.4 ps                       |
| Tile views against flat timing          | within 10 ps           | 4.4 ps at most               | 4.8 ps at most                | 4.8 ps at most                | 5.0 ps at most                |
| Hold buffers, tile / top                | none                   | 4,116 / 17,499               | 1,937 / 10,448                | 1,937 / 10,448 (ECO: none)    | 1,937 / 3,978 (at most 6,000) |
| Tile cells                              | about 28,000           | 26,445 synthesized           | 26,445 synthesized            | 26,501 synthesized, 342 added by the ECO (at most 350) | as release 1.2                |
| Block cells                             | about 16,000           | 12,428 synthesized           | 12,432 synthesized            | 12,432 synthesized            | 12,432 synthesized            |
| Tile outline and utilization            | at most 7,750 um2, 66% | 7,677 um2, 65.8%             | 7,677 um2, 63.3%              | 7,677 um2, 64.0%              | 7,677 um2, 64.0%              |
| Block outline                           | at most 184,000 um2    | 181,888 um2, 2.65:1          | 181,888 um2, 2.65:1           | 181,888 um2, 2.65:1           | 181,888 um2, 2.65:1           |
| SLVT share, tile / block                | at most 25%            | 1.7% / 8.5%                  | 0.5% / 15.0%                  | 0.4% / 15.0%                  | 0.4% / 14.6%                  |
| DRC                                     | no marker              | 0 in the sampled windows     | 0 in the sampled windows      | 0 in the sampled windows      | 0 in the sampled windows      |
| Block floorplan rules (pin order and places, tile row and keep-outs, layers, chains) | as the specification, Section 11.2, lists them | not run | not run | not run | 15 of 15 passed |
| Scan chains                             | at most 800 flops a segment | tile 761, top 687       | tile 761, top 687             | tile 761 (every chain), top 687 | tile 761 (every chain), top 687 |
| Coverage, lines / branches              | at least 90%           | tile 99.75 / 99.37%, block 99.81 / 99.54% | the same       | tile 99.75 / 99.38%, block 99.82 / 99.54% | passed, benches of 1.2        |
| Mutants caught, all / control           | 85% / 70%              | tile 96.7 / 100%, block 93.3 / 100% | the same                | tile 96.7 / 100%, block 93.3 / 100% | tile 96.7 / 100%, block 93.3 / 100% |

## Status

Both levels of release 1.3 are signed off with the release bars, with
every project check and the hand-off from one clean build of 50a1903.
Nothing is pending. After the build, `signoff run --record` of the
block's configuration, with every check but coverage, mutants, gate-level
runs, equivalence and the decks, left `runs/signoff.csv` byte for byte as
committed. The hold and power work is recorded in `runs/b12-hold.rst`.

Both levels of release 1.2 are signed off with the release bars, with
every project check and the hand-off from one clean build of 277ba4e.
Nothing is pending. Its RTL change is a patch in `eco/`
with its reason in the specification, Section 13, so that the frozen RTL
of release 1.1 (commit 8c03f05, with the two changes that the
specification's Section 12 gives) is still what `rtl/` holds. The ECO's
attempts and their causes are recorded in `runs/e01-edge-clamp.rst`: the
first ones slowed release 1.1's seam paths by loading its nets, and the
kept one places each new cell by the cells that drive it and takes only
nets with slack to spare, so that it needed no repair round. Both trial
proofs passed: the change on the synthesized tile against the patched
RTL's synthesis, and the same change with the bit held at 0 against
release 1.1's synthesized tile. Two bad inputs do not pass: the live
change against release 1.1's tile ends undecided (two flops without a
partner), and the change with one tap's keep condition inverted is
disproved with every register paired.

Both levels of release 1.1 are signed off with the release bars, with
every project check and the hand-off from one clean build. Release 1.1
changed no RTL.

The power work is recorded in `runs/t08-power.rst` and
`runs/b09-power.rst`, with the power and hold buffers by class before and
after and the attempts that did not pay. Open from it: the `issue_data`
inputs still carry 7,764 hold buffers, which follow from the locked zero
minimum input delay against a reference register on another branch of
the south tree, and moving the issue ports' gates up the tree removed
only 3% of them. The tile's gate copies are LVT except under the far
feed, and its latest flop reads 189.3 ps against the 200 ps limit.

Margins worth knowing: the block's drop leaves 0.27% of its 1.4% share,
setup and hold keep 7 to 22 ps at both levels, and the tile's clock pin
slew is 51.5 ps against 60 ps. The three extraction corners of the kit
share one set of RC rules, so the hand-off's SS, TT and FF parasitics are
one extraction. Block mutants 11 and 15 and tile mutant 8 survive, with
their reasons in the specification, Section 11.4. At the tile, 448 of the
18,411 compare points of sign-off's RTL comparison rest on random runs
rather than a proof (specification, Section 11.6). The integration notes
list these for chip integration.

Not run: the DRC deck covers the windows that sign-off samples (36 of 96
at the tile, 378 of 1,890 at the block), not the whole die, and each
release was built once; the release records say what else was read and
what was not. Both constraint files still source sign-off's helper by its
install path, because release 1.2 must keep release 1.1's constraints as
they are.

## Use

The project needs the sign-off command `signoff`, a synthesis tool, a
place-and-route tool that takes OpenROAD's commands, a simulator and an
equivalence checker, all as `tools/README.rst` names them with their
versions and steps. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command                | What it does                                           |
|------------------------|--------------------------------------------------------|
| `bash scripts/ci`      | the test command that CI runs: benches, coverage and mutants at both levels, the tile through placement with its equivalence proof and floorplan rules, and early sign-off at both levels |
| `make signoff`         | the release build of release 1.3: release 1.1's tile from RTL to GDS with its DEF sum checked, the ECO's tile and views, the block top on them, the tile's whole sign-off with release 1.2's configuration and the block's with release 1.3's, both with the release bars, the own checks, then the hand-off views; the verdict lines end `build/release/verdict.log` |
| `make eco-trial`, `make eco-trial-off` | the ECO's netlist change on the synthesized tile of release 1.1, proved against the patched RTL's synthesis, and with the new bit held at 0 against release 1.1 |
| `make eco-build`       | release 1.1's tile, the trials, and the ECO's tile with its views and picture |
| `make signoff-eco-tile` | the ECO tile's whole sign-off, into `build/eco/signoff` |
| `make eco-checks`, `make eco-handoff` | the own checks and the hand-off on the ECO's tile inside the block |
| `make signoff-tile`    | tile from RTL to GDS and views, then its whole sign-off |
| `make signoff-top`     | block top to GDS on the ECO's tile views and GDS, then its whole sign-off, into `build/eco/signoff` |
| `make place-top`       | block top through global placement                     |
| `make checks` and the single `check-*` targets | the project's own checks beside sign-off, after both sign-off runs |
| `make handoff`         | the views, netlists, parasitics and constraints for chip integration in `build/handoff`, with a manifest |
| `scripts/bench`        | both benches in the simulator, outside sign-off        |
| `python3 scripts/model_crosscheck.py` | the lane model against an independent Python model on random pixels; `--edge-clamp --model build/eco/src/model/ta_model_pkg.sv` sets bit 396 in every second pixel for the patched model |
| `python3 scripts/power_classes.py build/signoff/LEVEL/power/instances.tsv` | a sign-off run's power by class (lane repeaters, clock gates and buffers, hold buffers, flops) and by cell |
| `openroad -exit scripts/hold_cells.tcl` with `TECH_LEF`, `CELL_LEFS`, `DEF_IN` and `TABLE` set | hold buffers of a final DEF by driver and by load (scan input, D pin, logic, tile, output port), and with `LIMIT` a PASS or FAIL line |
| `python3 scripts/lane_stages.py` with `PLATFORM_DIR` set | the lane repeater stage table, delay at SS and energy at TT, from the kit's Liberty; `--compare BUFx6f/LVT --r R --c C --lengths 750` sets repeaters side by side at two spacings with real edges |
| `python3 scripts/lane_rc.py DEF SPEF` | the routed resistance and capacitance per um of the lane stages |
| `python3 scripts/delay_cells.py` with `PLATFORM_DIR` set | the kit's delay cells at FF and SS, with area and energy at TT |
| `make check-hold-cells` | the block's delay cells by class on its final DEF, against at most 6,000 |
| `make check-floorplan-top` | the block's floorplan and scan rules on its final DEF; `make bad-floorplan-top` runs them on four faulty copies |

## Documents

| Document                   | Contents                                      |
|----------------------------|-----------------------------------------------|
| `doc/spec.rst`             | specification, floorplan, clocking, power, scan |
| `doc/interface.rst`        | ports, transfers and the exact arithmetic      |
| `doc/constraints.rst`      | port budgets and exceptions                    |
| `doc/design_review.rst`    | review findings and their covers               |
| `doc/integration.rst`      | hand-off views and integration requirements    |
| `runs/runs.rst`            | run table and records                          |
