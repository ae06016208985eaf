.. ============================================================================
.. integration.rst : hand-off and hookup of the address generator
.. ============================================================================

================================
Maracaibo-TA Integration Notes
================================

1. Block
========

Maracaibo-TA is the cube-array texel address generator of one compute
unit, and the SoC carries 60 copies. It takes beats of 16 shader lanes from
shader issue and sends line requests to the texture cache, both on its
south edge, and it runs on the memory fabric clock of 1.125 GHz, as do
both neighbours. The block is a hardened top ``maracaibo_ta`` with 16
instances of the lane tile ``ta_tile`` in one row, on a die of 694.494 um
by 261.900 um (181,888 um2). The ports and transfer rules are specified in
Maracaibo-TA Interface and Function, and the floorplan, clocking and power
grid in Maracaibo-TA Specification.

Every figure below that was measured names its run. The release runs are
recorded in the project's run records, with the commit that they were
built from.

2. Hand-off Views
=================

``make handoff`` writes every view below into ``build/handoff`` from the
routed databases and the sign-off parasitics of one build. A manifest in
the same folder lists each file with its size and SHA-256 checksum and the
commit of the build. Only the tile's LEF and Liberty files are also
committed, because the block is built against them. The tile's sign-off
checks that they are rebuilt equal.

Release 1.2 hands over the same files, written by ``make eco-handoff``,
which its ``make signoff`` runs at its end, into ``build/eco/handoff``. Its
tile views are those of the ECO's tile and are committed under
``eco/views``. The views under ``views`` stay those of release 1.1. The
block's netlists, parasitics and constraints of release 1.2 are those of
release 1.1, because the ECO leaves the block's layout as it stands, and
its GDS holds the ECO's tile.

====================================  =====  ===========  ==========================================
File                                  Level  Corners      Contents
====================================  =====  ===========  ==========================================
``ta_tile.lef``                       tile   none         abstract with pins, M5 straps as power
                                                          pins, obstruction on M1 to M5 only
``ta_tile.gds``                       tile   none         layout
``ta_tile_{ss,tt,ff}.lib``            tile   SS, TT, FF   timing of every tile port, one file per
                                                          corner
``ta_tile.v``                         tile   none         final netlist with the scan chains
``ta_tile_{ss,tt,ff}.spef``           tile   SS, TT, FF   sign-off extraction of the final layout,
                                                          one extraction for all three
``ta_tile_{func,shift}.sdc``          tile   none         constraints of each mode
``maracaibo_ta.gds``                  top    none         layout merged with the tile layout
``maracaibo_ta.v``                    top    none         final netlist without physical-only cells
``maracaibo_ta_physical.v``           top    none         final netlist with fill, tap and decap
                                                          cells
``maracaibo_ta_{ss,tt,ff}.spef``      top    SS, TT, FF   sign-off extraction of the final layout,
                                                          one extraction for all three
``maracaibo_ta_{func,shift}.sdc``     top    none         constraints of each mode
``manifest.txt``                      both   none         sizes, checksums and commit
====================================  =====  ===========  ==========================================

Each Liberty file is written from the sign-off extraction of the tile, with
one corner loaded and with no driving cell on ``clk``, so its arcs contain
no clock driver delay. The written SDC files hold plain delay values, the
port budgets of Maracaibo-TA Constraints counted from the reference
register that the release build chose.

2.1 View accuracy
-----------------

The block was timed on the tile's Liberty views and flat, with the tile
netlist and its extraction under every instance, at every tile port in both
modes, at SS, TT and FF, for setup and hold. The table gives the largest
difference of port slack and the number of ports beyond 10 ps, from run
B09-power, the block of release 1.1.

=====  ======  ======  =======  ====================  =========================================
Mode   Corner  Check   Ports    Largest difference    At
=====  ======  ======  =======  ====================  =========================================
func   SS      setup   5,799    1.3 ps                tile 7 ``cfg_out_data[52]``
func   SS      hold    5,799    2.3 ps                tile 11 ``req_valid``
func   TT      setup   5,799    2.8 ps                tile 11 ``req_valid``
func   TT      hold    5,799    3.1 ps                tile 11 ``req_valid``
func   FF      setup   5,799    3.8 ps                tile 11 ``req_valid``
func   FF      hold    5,799    3.2 ps                tile 11 ``req_valid``
shift  SS      setup   6,047    4.8 ps                tile 15 ``scan_out[1]``
shift  SS      hold    6,047    2.3 ps                tile 11 ``req_valid``
shift  TT      setup   6,047    2.8 ps                tile 11 ``req_valid``
shift  TT      hold    6,047    3.1 ps                tile 11 ``req_valid``
shift  FF      setup   6,047    3.8 ps                tile 11 ``req_valid``
shift  FF      hold    6,047    3.2 ps                tile 11 ``req_valid``
=====  ======  ======  =======  ====================  =========================================

No port differs by more than 10 ps. The ports that neither analysis
constrains (329 in ``func``, 81 in ``shift``) are left out, and no port is
constrained in one analysis only.

Both analyses count the port budgets from the same register, the block's
own register nearest the mean clock arrival of the block's registers,
which is the one the constraints choose with the views. Flat, the mean
over all 102,868 flops lies 3.3 ps (SS), 0.4 ps (TT) and 1.1 ps (FF)
after the mean over the block's own registers in release 1.1, where it
lay 7.8, 7.0 and 3.9 ps before it in release 1.0, because the tile of
release 1.1 clocks its flops 5.7 ps later at SS. An integrator who times the block flat
against the delivered constraints therefore sees the reference register
of the views, and one who lets ``at_mean_arrival`` choose again on a flat
design may get a tile flop, whose shared clock path credits that tile's
port paths with clock reconvergence that the views do not give (up to
33 ps at SS in the rehearsal build, Maracaibo-TA Constraints, Section
2.1).

3. South Edge Pin Order
=======================

The south edge holds 3,532 pins in the order that the shader and cache
neighbours already use. Bit *b* of all 16 lanes stands on 16 adjacent
pins. Pins are numbered from 0 at the west end as below. Their pitch and
layers are given in Maracaibo-TA Specification, Section 6.1.

=============  =========================  ====================================
Pin index      Port                       Rule
=============  =========================  ====================================
0 to 2239      ``issue_data``             bit 140l + b of lane *l* at 16b + l
2240           ``issue_valid``
2241           ``issue_ready``
2242           ``issue_kind``
2243           ``issue_slot``
2244 to 2251   ``req_valid``,             ``req_valid[q]`` at 2244 + 2q,
               ``req_ready``              ``req_ready[q]`` at 2245 + 2q
2252 to 3531   ``req_data``               bit 80l + b of lane *l* at
                                          2252 + 16b + l
=============  =========================  ====================================

The descriptor of a packet therefore arrives on pins 0 to 511.

Release 1.2 reads descriptor bit 396 as ``edge_clamp``, which selects
non-seamless cube sampling for its slot, and still ignores bits 397 to 511.
Release 1.1 ignores bit 396, so a descriptor with the bit set is sampled
seamlessly there and with clamped edges in release 1.2. Software must write
bit 396 as 0 for seamless sampling (Maracaibo-TA Interface and Function,
Sections 5.2 and 6.8).

4. North Edge Pins
==================

The north edge holds 35 pins on M7 at a pitch of 0.64 um, as below. Each x
is the pin's placement point from the die's west edge, read from the final
layout of run B08, and every pin stands on the north edge at
y = 261.804 um.

=====================  =====  ===================  ==============================
Ports                  Pins   x, um                Placement
=====================  =====  ===================  ==============================
``scan_in[8:15]``      8      24.272 to 28.752     above tile 0, from bit 8
``scan_in[7:0]``       8      341.456 to 345.936   beside ``clk``, from bit 7
``rst_n``              1      346.576
``clk``                1      347.216              middle of the edge
``scan_en``            1      347.856
``scan_out[0:7]``      8      348.496 to 352.976   beside ``clk``, from bit 0
``scan_out[8:15]``     8      665.744 to 670.224   above tile 15, from bit 8
=====================  =====  ===================  ==============================

The east and west edges carry no pins. The block's floorplan check holds
the final layout of every release build to the order of Section 3 and to
these places.

5. Port Timing
==============

The port budgets count from the mean clock arrival at the block's own
registers, at each corner (Maracaibo-TA Interface and Function, Section
10). A neighbour must therefore clock its port registers at the block's
insertion delay, within the tolerance below. The insertion delay is the
mean arrival at the block's registers from the ``clk`` pin, measured on the
sign-off extraction of run B09-power, the block of release 1.1, and the
tolerance is half the block's skew limit of 100 ps.

=======  ================================  ===========
Corner   Insertion delay, ``clk`` to flop  Tolerance
=======  ================================  ===========
SS       363.2 ps                            50 ps
TT       286.9 ps                            50 ps
FF       242.9 ps                            50 ps
=======  ================================  ===========

The budgets are listed below in ps. Each input is timed with a
``BUFx4_ASAP7_75t_R`` driver, and each output with the load given. A
neighbour must drive no weaker and load no more. Every minimum delay is 0.

==========  =====  ======  ======  =====  ============================================
Group       Dir    func    shift   Load   Ports
==========  =====  ======  ======  =====  ============================================
issue       in     445     5000           ``issue_valid``, ``issue_kind``,
                                          ``issue_slot``, ``issue_data``
issue       out    445     5000    10 fF  ``issue_ready``
cache       in     355     5000           ``req_ready``
cache       out    355     5000    4 fF   ``req_valid``, ``req_data``
test        in     445     5000           ``rst_n``, ``scan_en``, ``scan_in``
test        out    445     5000    4 fF   ``scan_out``
==========  =====  ======  ======  =====  ============================================

6. Clocking and Reset
=====================

The neighbours must meet these requirements:

* ``clk`` is the memory fabric clock at 1.125 GHz, and the shader issue and
  texture cache port registers are on the same clock, with no divided or
  shifted copy.
* ``rst_n`` is active low and synchronous to ``clk``. It is timed as an
  input with the 445 ps budget of the shader port. The shortest pulse is
  one cycle.
* The neighbours share the reset and count no transfer on either port at
  an edge at which ``rst_n`` is low. The first transfer
  after reset is placed as in Maracaibo-TA Interface and Function,
  Section 9.
* The shader issue source holds an offered item and ``issue_valid``
  unchanged until the edge that transfers it.
* ``scan_en`` is held low in the ``func`` mode.

Reset behaves as Maracaibo-TA Interface and Function, Section 9, states.
``issue_ready`` and ``req_valid`` are low from the first edge at which
``rst_n`` is sampled low, and ``issue_ready`` rises at the fourth edge
after ``rst_n`` is sampled high again. Reset discards every beat, packet,
pixel and request held in the block, and both descriptor slots of every
tile read as all zeros afterwards. No control output is unknown after
reset in simulation of the RTL or of the final netlists from unknown flop
states (run B08).

7. Power
========

The block has one supply, VDD with VSS, and M8 and M9 carry only power over
its area. The SoC must route no signal on M8 or M9 over the block. The grid
is fed at bump sites, one bump for each rail in every 50 um square, on the
M9 straps of the top. The bump sites and the drop budget are listed below,
with x and y from the die's lower left corner.

=====================  =====================================================
Item                   Value
=====================  =====================================================
bump rows              5, at y = 9.99 + 50k um (k = 0 to 4)
VDD bump columns       14, at x = 11.0 + 50k um (k = 0 to 13)
VSS bump columns       14, at x = 36.0 + 50k um (k = 0 to 13)
pad                    16 um wide, over three 3.0 um M9 straps of its rail
feed points            504 for each rail, on the M9 straps under each pad
static drop, tile      0.6% of the supply, from the tile's M5 straps
static drop, top       1.4% of the supply, from the bump sites
=====================  =====================================================

The final stage writes the feed points under each pad for the block's
sign-off. The SoC must hold the supply at the bump sites. The tile's drop
is measured from its own straps and adds to the top's.

The power at the workload and the static drop are listed below, as the
sign-off runs of the release build read them at TT and 0.7 V. The block's
power counts each tile with the power of the tile's own sign-off run.

=========================  ================  ==================================
Figure                     Tile              Block
=========================  ================  ==================================
power at the workload      2.85 mW           90.26 mW
of which the tiles                           45.54 mW, 16 times the tile's run
of which the top's cells                     44.72 mW
clock network              1.44 mW           2.74 mW in the top's cells
static drop, VDD           0.42%, 2.92 mV    1.11%, 7.78 mV, limit 1.4%
static drop, VSS           0.37%, 2.60 mV    1.13%, 7.90 mV, limit 1.4%
=========================  ================  ==================================

These are the figures of release 1.1 (runs T08-power and B09-power). The
tile's drop is measured from its own M5 straps (limit 0.6%). The block's
worst points are the load points of tiles 6 (VDD) and 9 (VSS), so a
tile's flops can see both shares, up to 1.55% in all.

8. Scan
=======

Every flop is a scan flop, and shift runs at up to 100 MHz with
``scan_en`` high. Every clock gate is open while ``scan_en`` is high. The
chains are listed below with the flop counts of the final netlists of run
B09-power. Inside each chain the flops follow the clock tree's leaves, so
the order of a chain's flops differs from release 1.0.

==================  =====================  ========================  ================  =========
Chains              In                     Out                       Flops             Inverts
==================  =====================  ========================  ================  =========
top, 0 to 7         ``scan_in[7:0]``       ``scan_out[7:0]``         687 (six),        yes
                                                                     685 (two)
tile row, 8 to 15   ``scan_in[15:8]``      ``scan_out[15:8]``        12,176 (seven),   no
                                                                     12,144 (one)
==================  =====================  ========================  ================  =========

A tile row chain is 16 segments of 761 flops, or 759 for chain 15, one in
each tile from tile 0 to tile 15. In release 1.2 chain 15 also has 761
flops, because the two new descriptor flops of every tile join it. Chain
*k* of the top is bit *k* of both ports.

``scan_in[15:8]`` enter above tile 0 and ``scan_out[15:8]`` leave above
tile 15. A tile row chain runs through chain *k* of every tile, from tile 0
to tile 15, for ``scan_in[8 + k]``. The scan flops have only an inverted
output, so the top's chains invert, and a tile row chain, which passes 16
inverting tile segments, does not: the pattern at ``scan_out`` after *n*
shifts is the one shifted in, inverted as the table gives. Every scan port is timed at half the 10 ns period in
the ``shift`` mode.

9. Open Items
=============

Release 1.1 passed both sign-off runs with the release bars and every own
check (runs T08-power and B09-power). Release 1.2 (commit 277ba4e) did the
same in its release build (runs E02 and B11-eco); its block configuration
has no frozen table, since the block's layout is release 1.1's, which the
build shows by the SHA-256 sum of the block's final DEF. Release 1.3
(commit 50a1903), a new top on release 1.2's tile, did the same in its
release build (runs E05 and B14), with the block's floorplan rules. Nothing is waived or pending. What an integrator should know of its margins and limits is
listed below; the figures are release 1.1's, and those that release 1.2
changes are given in its own rows.

=====================================  =====================================================
Item                                   State
=====================================  =====================================================
block static drop                      1.13% on VSS against 1.4%; the SoC's supply at the
                                       bump sites must match the ideal sources that
                                       sign-off assumed
block setup and hold                   +21.8 ps setup at SS and +11.5 ps hold at FF on the
                                       views
tile clock                             latest flop 189.3 ps after the tile's clk pin
                                       against 200 ps, clock pin slew 51.5 ps against
                                       60 ps
extraction corners                     the kit gives one set of RC rules, so the SS, TT and
                                       FF parasitics files are the same extraction
port reference                         the delivered constraints name the reference
                                       register; a flat analysis that lets
                                       ``at_mean_arrival`` choose again may count from a
                                       tile flop (Section 2.1)
block power                            44.72 mW in the top's own cells, 32.2 mW of it in
                                       the lane repeaters, most of that the lane wires'
                                       own switching; 7,764 hold buffers after the
                                       ``issue_data`` inputs
chain data outputs while not valid     ``cfg_out_slot``, ``cfg_out_word`` and
                                       ``cfg_out_data`` keep the last word, which the
                                       interface leaves open (tile mutant 8 survives on it)
release 1.2 figures                    block setup +22.2 ps and hold +11.5 ps; tile latest
                                       flop 189.9 ps after its clk pin; block power
                                       90.38 mW at the workload; descriptor bit 396 must
                                       be 0 for seamless sampling (Section 3)
release 1.3 figures                    the top rebuilt on the tile of release 1.2; block
                                       setup +24.9 ps; hold +3.2 ps at FF, on a shader
                                       input, which keeps a hold margin of 5 ps in the
                                       flow against sign-off's reading; block power
                                       89.09 mW at the workload; 3,978 delay cells in the
                                       top
=====================================  =====================================================
