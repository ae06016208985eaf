.. ============================================================================
.. r03-block-floorplan.rst : block floorplan rules on release 1.3
.. ============================================================================

==========================
R03 Block Floorplan Rules
==========================

The floorplan and scan check had a block half since the first block runs,
but only the tile's target called it, so no build had judged the block's
pin sides, pin layers, tile keep-outs or chains, and no rule held the
south edge's pin order. R03 adds the block's target to the project checks
and runs it on release 1.3's block. The rules are listed in Maracaibo-TA
Specification, Section 11.2.

1. First Run
============

The block half was first run on the final DEF of release 1.3's block,
rebuilt from the release's scripts (SHA-256 ``4caa881f...``, the same as
run B12-hold). As it stood it could not judge that DEF:

- The routing-layer rule asked the wire object for a list of shapes,
  which it does not have, and stopped with an error. On the placed tile,
  where it had always run, no net had a wire, so it never reached that
  line and judged only the flow's setting.
- The tile row chains were followed across direct connections only. The
  block's ``scan_in[15:8]`` reach tile 0 through port buffers, so each row
  chain stopped before its first tile (``row chain 8 stops after 0
  tiles``, seen on the placed block).
- No rule held the pin order, the north pins' places, the outline's area,
  the tiles' lane order or the top's wires over the tiles, and the pin
  rules held no count, so a DEF without pins would have passed them.

The wires are now read through a shape iterator, the row chains are
followed through buffers and inverters as the block's own chains are, and
the rules of the specification's list were added. With those changes
every rule passed on the DEF of release 1.3, so no layout change was
needed. The lines below are those of the third release build of Section
3, whose pin rules also give the count they judged:

.. code-block:: text

   PASS  pins_placed                  3567 placed of 3567 planned, 0 without a shape
   PASS  pin_sides                    3567 judged, 0 off their side
   PASS  pin_layers                   3567 judged, 0 above M7
   PASS  south_pin_order              3532 south pins against 3532, 0 out of order
   PASS  south_pin_pitch              3532 pins from 8.268 to 686.224 um, centre -0.001 um off the edge's, 0 faults
   PASS  north_pin_places             35 of 35 north pins found, 0 off their place
   PASS  aspect                       2.65 (2.7 +- 0.27), 694.494 x 261.900 um, 181888 um2 (184,000 at most)
   PASS  tile_count                   16 tiles
   PASS  tile_orientation             0 not R0, fixed and in lane order
   PASS  tile_gaps                    0 gaps outside 0 to 10 um
   PASS  tile_keepouts                16 of 16 tiles under a hard blockage, 0 cells over a tile
   PASS  routing_layers               flow top layer M7, 35602 routed signal nets, 0 above M7
   PASS  tile_route_keepouts          35602 routed signal nets, 0 with M1 to M5 wires inside a tile
   PASS  all_scan_flops               5492 scan flops, 0 plain flops
   PASS  scan_chains                  lengths 687 687 687 685 687 687 687 685, row chains through 16 16 16 16 16 16 16 16 tiles, 0 flops on no chain, 0 on several
   check_floorplan maracaibo_ta: 15 passed, 0 failed

The south row as laid runs from 8.268 to 686.224 um, centred on the edge,
with neighbours 0.188 or 0.196 um apart on their own layer's tracks. The
specification had kept the planned row (10.0 to 688.0 um, "exactly the
tile row"), and now gives the row as laid.

2. Bad Inputs
=============

``make bad-floorplan-top``, part of ``make bad-inputs``, makes four copies
of the block's final DEF with one fault each and passes only on the
expected FAIL line. Five more copies were run by hand once, outside the
build, to see the other new rules fail. The first four lines below are
from the third release build, the others from the runs by hand.

==========================================  ====================  =========
Fault                                       Rule that failed      Where
==========================================  ====================  =========
``rst_n`` moved to the south edge           pin_sides (and the    build
                                            order, pitch and
                                            north place rules)
``clk`` on M8                               pin_layers,           build
                                            north_pin_places
lanes 0 and 2 of ``issue_data`` bit 0       south_pin_order       build
swapped
first tile's hard keep-out removed          tile_keepouts         build
an M4 wire 5 um long inside tile 0          tile_route_keepouts   by hand
an M8 wire on a signal net                  routing_layers        by hand
tile 3 mirrored (MY)                        tile_orientation      by hand
tiles 0 and 1 swapped                       tile_orientation,     by hand
                                            scan_chains
one ``req_data`` pin moved 4 nm east        south_pin_pitch       by hand
==========================================  ====================  =========

.. code-block:: text

   FAIL  pin_sides                    3567 judged, 1 off their side {rst_n on south}
   FAIL  pin_layers                   3567 judged, 1 above M7 {clk on M8}
   FAIL  south_pin_order              3532 south pins against 3532, 2 out of order {0 issue_data[280] for issue_data[0]} {2 issue_data[0] for issue_data[280]}
   FAIL  tile_keepouts                15 of 16 tiles under a hard blockage, 0 cells over a tile
   FAIL  tile_route_keepouts          35602 routed signal nets, 1 with M1 to M5 wires inside a tile {scan_in[8]}
   FAIL  routing_layers               flow top layer M7, 35602 routed signal nets, 1 above M7 {scan_in[8]}
   FAIL  tile_orientation             1 not R0, fixed and in lane order {gen_tile\[3\].u_tile MY}
   FAIL  scan_chains                  ... {row chain 8 visits 16 tiles out of order} ...
   FAIL  south_pin_pitch              3532 pins from 8.268 to 686.224 um, centre -0.001 um off the edge's, 4 faults {req_data[500] 0.192 um from its neighbour} ...

3. Release Build
================

One ``make signoff`` from a clean checkout of commit 6158416, which adds
the block's target to ``make checks`` and its bad inputs to ``make
bad-inputs``, rebuilt both layouts of release 1.3 (block DEF
``4caa881f...``, ECO tile ``8933fe34...``) and ran the block's rules in
its checks (tile run E04, block run B13). They gave the 15 lines of
Section 1 to the letter, and each of the four bad inputs failed its
rule.

A reading of the script after that build found rules that passed with
nothing to judge: ``pin_sides`` and ``pin_layers`` with no placed pin
(only ``pins_placed`` failed then), ``scan_chains`` with a chain of no
flop from ``scan_in`` to ``scan_out``, and ``tile_route_keepouts`` with no
tile. Each now fails in those cases. On a copy of the block's DEF with
every pin shape removed, ``pins_placed``, ``pin_sides``, ``pin_layers``,
``south_pin_order``, ``south_pin_pitch`` and ``north_pin_places`` failed
(9 passed, 6 failed), run once by hand. The third release build, of
50a1903 (tile run E05, block run B14), gave the same 15 passes, the pin
rules now with the count they judged (``3567 judged, 0 off their side``),
and the same four failures of the bad inputs. Its verdict is in the
Release 1.3 record. Its checks line now
carries both floorplan summaries:

.. code-block:: text

   checks         exit 0 check_floorplan ta_tile: 9 passed, 0 failed check_floorplan maracaibo_ta: 15 passed, 0 failed scan_shift: 18 passed, 0 failed ...

The release verdict had read only summaries of the form ``name: N passed``
and so had never shown the tile's floorplan summary either. It now also
reads ``name level: N passed``.

4. Not Judged
=============

- The block has no utilization target, so its rules hold the outline's
  aspect and area instead.
- Each pin's place is read from its first shape. A second shape on
  another layer would not be seen.
- The tile's rules still read release 1.1's placed tile in the release
  build, since the ECO changes no floorplan; the ECO's chains are checked
  by the scan shift simulation.
- The rules read the final DEF only. The block's placed and routed stages
  before it are not checked.
