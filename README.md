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

![Routed block](doc/images/maracaibo_ta_final.png)

**The block is not signed off.** The tile passes its whole sign-off run.
The block top is rebuilt by the committed stages and routed to GDS without
router markers. Its whole sign-off run and a re-run of the checks that
had failed on stale pending rows pass every check but slack (setup on the
lane nets), electrical (two slew misses), ir (static drop) and drc (one
marker); `signoff/pending` lists these and the misses of the project's
own checks, each with its figure.

## Targets and results

Each figure names the run that gave it. The records are in `runs/`, and
excerpts of the sign-off logs in `runs/excerpts/`. Tile figures come from
commit fe42b41 (run T05), block figures from commit c05e715 (run B05),
unless marked. Block drop figures are estimates, because the tiles' power
comes from their timing views.

| Target                                  | Limit                  | Measured                            | Run |
|-----------------------------------------|------------------------|-------------------------------------|-----|
| Throughput, workload run                | at least 8.0 px/cycle  | 8.000                               | bench workload |
| First request after a beat              | at most 24 cycles      | 23, largest over every beat         | bench workload |
| Tile sign-off                           | SIGNOFF PASS           | SIGNOFF PASS, 28 checks             | T05 |
| Tile setup / hold slack                 | at least 0             | +23.4 ps (SS) / +7.4 ps (FF)        | T05 |
| Tile clock insertion                    | at most 200 ps         | mean 213 ps, latest flop 223 ps alone, 260 ps in the block: **missed** | T03, T05, B05 |
| Tile clock skew                         | at most 80 ps          | 60 ps alone, 68 ps in the block     | T05, B05 |
| Tile cells                              | about 28,000           | 26,525 synthesized (5.3% under)     | T05 |
| Tile flops, scan chains                 | 8 chains of at most 800 | 6,086 flops, longest chain 761     | T05 |
| Tile outline, utilization               | about 7:1, 58%         | 33.102 x 231.930 um, 57.9% placed, 64.0% final | T02, T05 |
| Tile static IR drop                     | at most 0.8%           | 0.48%                               | T05 |
| Tile coverage, lines / branches         | at least 90%           | 99.8% / 99.4%                       | T05 |
| Tile mutants, all / control             | 26 of 30 / 14 of 20    | 96.7% / 100%                        | T05 |
| Tile views against flat timing          | within 10 ps           | up to 25.7 ps apart: **missed**     | B05 |
| SLVT share, tile and block              | at most 25%            | 0% and 0%                           | own check, B05 |
| Block cells, synthesized                | about 16,000           | 12,466, 5,492 flops                 | B05 |
| Block outline                           | about 2.7:1            | 694.494 x 270.540 um die, 2.57      | B05 |
| Block setup / hold slack, routed        | at least 0             | -192.7 ps (SS): **missed** / met (FF) | B05 |
| Block clock insertion / skew            | at most 590 ps / 100 ps | 454.9 ps / 72.8 ps                 | B05 |
| Block port skew                         | within 44.4 ps of the mean | met                             | B05 |
| Block static IR drop (estimate)         | at most 1.2%           | 3.82% VDD, 3.49% VSS: **missed**    | B05 |
| Block routing                           | no marker              | 0 router markers, GDS merged with the tile's | B05 |
| Scan shift, both levels                 | every chain            | 8 tile chains, 16 block chains shift | B05 |
| Four-state reset                        | no unknown control output | none in RTL and netlist          | B05 |

## Status

The specification, reference model, RTL, benches, constraints and both
levels' flows have landed. The RTL was frozen at commit 8c03f05; a later
RTL change needs a reason from a report, a review or a failing test, named
in its commit, as the top's join of the tile scan chains has.

Open, with their figures in `signoff/pending`: setup on the lane nets
between the port and quad registers and the tiles, two slew misses, the
static drop and one DRC marker of the block, the tiles' insertion limit of
200 ps, and the agreement of the tile's timing views with flat timing.

## Use

The project needs the sign-off command `signoff`, a synthesis tool, a
place-and-route tool that takes OpenROAD's commands, a simulator and an
equivalence checker, all as `tools/README.rst` names them with their
versions and steps.

| Command                | What it does                                           |
|------------------------|--------------------------------------------------------|
| `bash scripts/ci`      | the test command that CI runs: benches, coverage and mutants at both levels, the tile through placement with its equivalence proof and floorplan rules, and early sign-off at both levels |
| `make signoff`         | both levels from RTL to GDS, each level's whole sign-off, then the own checks |
| `make signoff-tile`    | tile from RTL to GDS and views, then its whole sign-off |
| `make signoff-top`     | block top to GDS with the tile as a hardened block, then its whole sign-off |
| `make place-top`       | block top through global placement                     |
| `make checks` and the single `check-*` targets | the project's own checks beside sign-off |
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
