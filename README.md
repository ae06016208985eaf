# Maracaibo-TA

Maracaibo-TA is the cube-array texel address generator of a console GPU's
texture processor. It takes a beat of 16 shader lanes (a direction, an
array index and a LOD per lane), and each lane's tile picks the cube face,
projects the direction through a table-and-Newton reciprocal, finds the
bilinear footprint in two mip levels, moves taps that fall past a face edge
onto the adjacent face, and merges its eight texel addresses into 128-byte
line requests for the texture cache. The block is built in ASAP7 for
1.125 GHz: a top `maracaibo_ta` places 16 copies of one hardened lane tile
`ta_tile` in a row.

<img src="doc/images/maracaibo_ta_final.png" width="640" alt="Routed block: 16 tiles in a row between the north and south strips">

## Release 1.0

Release 1.0 is commit 34d8090. One `make signoff` from a clean
checkout of that commit, at the pinned thread count, gave the verdicts
below (run B08 for the block, T07-clock for the tile; the record is
`runs/release-1.0.rst`, and excerpts of the logs are in `runs/excerpts/`).

```
ta_tile        SIGNOFF PASS ta_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
maracaibo_ta   SIGNOFF PASS maracaibo_ta: 30 passed; not applicable: frozen, antenna, rebuilt, faults
levels         exit 0
checks         exit 0
handoff        exit 0
release: every level signed off, every check passed
```

Both sign-off runs applied the release bars (`--release`) against the
locked limits, with nothing pending. The hand-off folder `build/handoff`
and its manifest come from the same build. The commits after 34d8090
change documents, run records, the stand-alone bench script and two new
actions of the simulator hook in `tools/`, and no file of the design, its
constraints or its flow.

## Targets and results

Every figure comes from the release build of commit 34d8090: the
sign-off runs T07-clock (tile) and B08 (block), and the project's own
checks in the same build.

| Target                                  | Limit                  | Measured                            | Run |
|-----------------------------------------|------------------------|-------------------------------------|-----|
| Throughput, workload run                | at least 8.0 px/cycle  | 8.000                               | B08 bench |
| First request after a beat              | at most 24 cycles      | 23, largest over every beat         | B08 bench |
| Tile sign-off                           | SIGNOFF PASS           | SIGNOFF PASS, 29 checks, release bars | T07-clock |
| Block sign-off                          | SIGNOFF PASS           | SIGNOFF PASS, 30 checks, release bars | B08 |
| Tile setup / hold slack                 | at least 0             | +11.1 ps (SS) / +10.4 ps (FF)       | T07-clock |
| Block setup / hold slack                | at least 0             | +16.9 ps (SS) / +17.6 ps (FF)       | B08 |
| Tile clock insertion, from its clk pin  | at most 200 ps         | 181.8 to 182.0 ps, latest flop in each of the 16 tiles | own check, B08 |
| Block clock insertion                   | at most 590 ps         | 410.1 ps, latest flop               | own check, B08 |
| Skew, block / inside a tile             | at most 100 ps / 80 ps | 50.9 ps / 41.4 ps                   | own check, B08 |
| Block port skew                         | within 44.4 ps of the mean | 13.3 ps                         | B08 |
| Tile views against flat timing          | within 10 ps           | 4.4 ps at most over every constrained tile port, both modes, SS, TT and FF | own check, B08 |
| Tile cells                              | about 28,000           | 26,445 synthesized, 6,086 flops     | T07-clock |
| Block cells                             | about 16,000           | 12,428 synthesized, 5,492 flops     | B08 |
| Tile outline                            | about 7:1, at most 7,750 um2 | 33.102 x 231.930 um, 7,677 um2 | T07-clock |
| Block outline                           | about 2.7:1, at most 184,000 um2 | 694.494 x 261.900 um, 181,888 um2, 2.65:1 | B08 |
| Static drop, tile / top share           | at most 0.6% / 1.4%    | 0.444% / 1.385% (VSS, worse rail)   | T07-clock, B08 |
| Power at the workload, TT               | none                   | 3.50 mW a tile, 108.3 mW the block  | T07-clock, B08 |
| SLVT share, tile / block                | at most 25%            | 1.7% / 8.5% of cells                | own check, B08 |
| DRC                                     | no marker              | 0 in the sampled windows at both levels | T07-clock, B08 |
| Scan chains                             | at most 800 flops a segment | tile 761, top 687; 8 tile chains and 16 block chains shift | own check, B08 |
| Four-state reset                        | no unknown control output | none in RTL and netlists         | own check, B08 |
| Coverage, lines / branches              | at least 90%           | tile 99.75% / 99.37%, block 99.81% / 99.54% | T07-clock, B08 |
| Mutants caught, all / control           | 85% / 70%              | tile 96.7% / 100%, block 93.3% / 100% | T07-clock, B08 |

## Status

Both levels are signed off: release 1.0 passed the tile's and the block's
whole sign-off runs with the release bars, every project check, and the
hand-off, from one clean build. The pending lists are empty. The RTL was
frozen at commit 8c03f05; two changes have been made since, each with its
reason in its commit and in the specification, Section 12.

Closed for this release, with their records in `runs/`: setup on the lane
nets (planned repeater chains, B06-lanes), the tile's clock insertion (a
clock tree of two roots, T07-clock), the block's static drop (a grid sized
for the lane band, B07-power), and the agreement of the tile views with
flat timing (a block clock tree balanced for the port reference, and one
reference register in both analyses, B08-clock).

Margins worth knowing: the block's drop leaves 0.015% of its 1.4% share
on VSS, and setup and hold at both levels keep 10 to 18 ps. The three
extraction corners of the kit share one set of RC rules, so the hand-off's
SS, TT and FF parasitics are one extraction. Block mutants 11 and 15 and
tile mutant 8 survive, with their reasons in the specification, Section
11.4. The integration notes list these for chip integration.

Not run: the DRC deck covers the windows that sign-off samples (36 of 96
at the tile, 378 of 1,890 at the block), not the whole die, and the
release was built once; `runs/release-1.0.rst` says what else was read
and what was not.

## Use

The project needs the sign-off command `signoff`, a synthesis tool, a
place-and-route tool that takes OpenROAD's commands, a simulator and an
equivalence checker, all as `tools/README.rst` names them with their
versions and steps. Only SIGNOFF PASS from `signoff` counts as signed off.

| Command                | What it does                                           |
|------------------------|--------------------------------------------------------|
| `bash scripts/ci`      | the test command that CI runs: benches, coverage and mutants at both levels, the tile through placement with its equivalence proof and floorplan rules, and early sign-off at both levels |
| `make signoff`         | the release build: both levels from RTL to GDS, each level's whole sign-off with the release bars, the own checks, then the hand-off views; the verdict lines end `build/release/verdict.log` |
| `make signoff-tile`    | tile from RTL to GDS and views, then its whole sign-off |
| `make signoff-top`     | block top to GDS with the tile as a hardened block, then its whole sign-off |
| `make place-top`       | block top through global placement                     |
| `make checks` and the single `check-*` targets | the project's own checks beside sign-off, after both sign-off runs |
| `make handoff`         | the views, netlists, parasitics and constraints for chip integration in `build/handoff`, with a manifest |
| `scripts/bench`        | both benches in the simulator, outside sign-off        |

## Documents

| Document                   | Contents                                      |
|----------------------------|-----------------------------------------------|
| `doc/spec.rst`             | specification, floorplan, clocking, power, scan |
| `doc/interface.rst`        | ports, transfers and the exact arithmetic      |
| `doc/constraints.rst`      | port budgets and exceptions                    |
| `doc/design_review.rst`    | review findings and their covers               |
| `doc/integration.rst`      | hand-off views and integration requirements    |
| `runs/runs.rst`            | run table and records                          |
