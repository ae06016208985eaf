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
The block top is routed to GDS without router markers, but it misses
setup on the lane nets and has other open items; `signoff/pending` lists
every one with its figure.

## Targets and results

Each figure names the run that gave it. The records are in `runs/`, and
excerpts of the sign-off logs in `runs/excerpts/`. Figures of the tile come
from commit 2fa7759 unless marked.

| Target                                  | Limit                  | Measured                            | Run |
|-----------------------------------------|------------------------|-------------------------------------|-----|
| Throughput, workload run                | at least 8.0 px/cycle  | 8.000                               | bench workload |
| First request after a beat              | at most 24 cycles      | 23, largest over every beat         | bench workload |
| Tile sign-off                           | SIGNOFF PASS           | SIGNOFF PASS, 27 checks             | T04 |
| Tile setup / hold slack                 | at least 0             | +23.4 ps (SS) / +7.4 ps (FF)        | T04 |
| Tile clock insertion                    | at most 200 ps         | mean 213 ps, latest flop 223 ps: **missed** | T03, T04 |
| Tile clock skew                         | at most 80 ps          | 60 ps                               | T04 |
| Tile cells                              | about 28,000           | 26,525 synthesized (5.3% under)     | T04 |
| Tile flops, scan chains                 | 8 chains of at most 800 | 6,086 flops, longest chain 761     | T04 |
| Tile outline, utilization               | about 7:1, 58%         | 33.102 x 231.930 um, 57.9% placed, 64.0% final | T02, T04 |
| Tile static IR drop                     | at most 0.8%           | 0.48%                               | T04 |
| Tile coverage, lines / branches         | at least 90%           | 99.8% / 99.4%                       | T04 |
| Tile mutants, all / control             | 26 of 30 / 14 of 20    | 96.7% / 100%                        | T04 |
| SLVT share, tile and block              | at most 25%            | 0% and 0%                           | own check |
| Block cells, synthesized                | about 16,000           | 12,449, 5,456 flops                 | B01 |
| Block outline                           | about 2.7:1            | 694.548 x 266.490 um, 2.61          | B01 |
| Block setup / hold slack, routed        | at least 0             | -161 ps (SS) / -8.7 ps (FF): **missed** | B03 |
| Block skew                              | at most 100 ps         | 75 ps after the tree; registers 421 to 524 ps routed | B02, B03 |
| Block routing                           | no marker              | 0 router markers, GDS merged with the tile's | B03 |

## Status

The specification, reference model, RTL, benches, constraints and the tile's
whole flow have landed. The RTL was frozen at commit 8c03f05; a later RTL
change needs a reason from a report, a review or a failing test, named in
its commit.

Open, with their figures in `signoff/pending`: the block's setup on the
lane nets, hold on some issue inputs, slew on its scan_en tree, its tile
scan links in the crossing and equivalence checks (B03), the project's own
checks on the routed block (flat timing, block insertion and skew, tile
views against flat timing, scan shift and four-state reset on the block
netlist), and the tile's 200 ps insertion limit.

## Use

The project needs the sign-off command `signoff`, a synthesis tool, a
place-and-route tool that takes OpenROAD's commands, a simulator and an
equivalence checker, all as `tools/README.rst` names them with their
versions and steps.

| Command                | What it does                                           |
|------------------------|--------------------------------------------------------|
| `bash scripts/ci`      | the test command that CI runs: benches, coverage and mutants at both levels, the tile through placement with its equivalence proof and floorplan rules, and early sign-off at both levels |
| `make signoff-tile`    | tile from RTL to GDS and views, then its whole sign-off |
| `make place-top`       | block top through global placement                     |
| `make check-slvt` and the other `check-*` targets | the project's own checks beside sign-off |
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
