# Maracaibo-TA

Maracaibo-TA is the cube-array texel address generator of a console GPU's
texture processor. Each cycle it can take a beat of 16 shader lanes (a
direction, an array index and a LOD per lane), and every lane's tile picks
the cube face, projects the direction through a table-and-Newton
reciprocal, finds the bilinear footprint in two mip levels, moves taps that
fall past a face edge onto the adjacent face, and merges its eight texel
addresses into 128-byte line requests for the texture cache. The block is
built in ASAP7 for 1.125 GHz: a top `maracaibo_ta` that places 16 copies of
one hardened lane tile `ta_tile` in a row.

![Placed block](doc/images/maracaibo_ta_placed.png)

The design is **not signed off**. The tables below give its status.

## Targets and results

Each figure names the run that gave it; the run records are in `runs/`.

| Target                                   | Limit              | Measured                          | Run      |
|------------------------------------------|--------------------|-----------------------------------|----------|
| Sustained throughput (workload run)      | at least 8.0 px/cycle | 8.000                          | bench workload |
| First request after a beat               | at most 24 cycles  | 23 (largest over every beat)      | bench workload |
| Tile cells                               | about 28,000       | 26,362 synthesized (5.9% under)   | T01      |
| Tile flops                               | at most 6,400 (8 x 800) | 6,085, longest chain 761     | T01, T02 |
| Tile outline                             | 7:1 at 58%         | 33.156 x 232.200 um, 57.9%        | T02      |
| Tile placed setup slack, SS, 5% OCV      | at least -44 ps at placement | -35.4 ps                | T02      |
| Block cells (synthesized)                | about 16,000       | 12,449, 5,456 flops               | B01      |
| Block outline                            | about 2.7:1        | 694.548 x 266.490 um, 2.61        | B01      |

## Status

The specification, reference model, RTL of both levels and both benches
have landed, and both levels are placed on their designed floorplans. What
is open is listed in `signoff/pending` and `tb/pending`, each with its
figure.

## Use

The project needs the sign-off command `signoff`, a synthesis tool, a
place-and-route tool that takes OpenROAD's commands, a simulator and an
equivalence checker. `tools/README.rst` names the tools, their versions and
the step each runs.

| Command               | What it does                                             |
|-----------------------|----------------------------------------------------------|
| `bash scripts/ci`     | the test command: benches, mutants, the tile through placement, equivalence, floorplan rules and early sign-off at both levels |
| `make place-tile`     | tile from RTL to a placed database                       |
| `make place-top`      | block top through global placement                       |
| `scripts/bench`       | both benches in the simulator, outside sign-off          |

## Documents

| Document                         | Contents                                           |
|----------------------------------|----------------------------------------------------|
| `doc/spec.rst`                   | specification, floorplan, clocking, power, scan     |
| `doc/interface.rst`              | ports, transfers and the exact arithmetic           |
| `doc/constraints.rst`            | port budgets and exceptions                          |
| `doc/design_review.rst`          | review findings and their covers                     |
| `doc/integration.rst`            | hand-off views and integration requirements          |
| `runs/`                          | run table and records                               |
