.. ============================================================================
.. spec.rst : specification of the cube-array texel address generator
.. ============================================================================

==========================
Maracaibo-TA Specification
==========================

1. Design
=========

Maracaibo-TA turns the cube-array texture coordinates of 16 shader lanes
into 128-byte line requests for the texture cache. Each lane is handled by
its own tile, which selects the cube face, projects the direction, rounds
the array layer, finds the bilinear footprint in two mip levels, moves taps
that fall past a face edge onto the adjacent face, and merges the eight
texel addresses into line requests. One block serves one compute unit.

The block runs on the memory fabric clock of 1.125 GHz (888.889 ps), which
is the 18 Gb/s GDDR6 pin rate divided by 16, so requests reach the cache
without a clock crossing. It is built in ASAP7 and closed at SS, 0.63 V and
100 C, with hold also closed at FF.

The design has two levels. The lane tile is hardened once and placed 16
times in one row. The top holds the port registers, the packet decoder, the
descriptor chain driver, the input credit counters, the request quad stage,
reset control and the scan ports. The ports, the arithmetic of a lane and
the transfer rules are specified in Maracaibo-TA Interface and Function.
Port budgets and timing exceptions are given in Maracaibo-TA Constraints.

The names below are fixed, because the locked sign-off limits refer to them.

======================  ===================================================
Item                    Name
======================  ===================================================
Top module              ``maracaibo_ta``
Tile module             ``ta_tile``
Clock                   ``clk``, the only clock
Reset                   ``rst_n``, active low, synchronous to ``clk``
Modes                   ``func`` (888.889 ps), ``shift`` (10 ns)
Clock gate wrapper      ``ta_clock_gate``
Shader port prefix      ``issue_``
Cache port prefix       ``req_``
======================  ===================================================

2. Units
========

The RTL is SystemVerilog with one module per file. The clock gate is the
only cell wrapper, and the design contains no SRAM and no synchronizer. The
units of each level are listed below.

=====  ========================  ==============================================
Level  Unit                      Function
=====  ========================  ==============================================
top    issue port stage          registers the issue inputs below their pins
                                 and drives ``issue_ready``
top    packet decoder            holds a descriptor packet in a 512-bit
                                 buffer and sequences its load
top    chain driver              sends eight 64-bit words to tile 0 and takes
                                 them back from tile 15
top    credit counters           one per tile, gate the forwarding of beats
top    request quad stage        main and skid register for each lane, one
                                 skid-empty flop per quad
top    reset control             ``rst_n`` pipeline and hold of the top control
top    scan ports                8 top chains, ends of the tile row chains
tile   ingress FIFO              two entries, returns ``pix_credit``
tile   descriptor store          two slots of the 397 descriptor bits read
tile   major-axis select         magnitude compare, face, sc, tc and ma,
                                 special values
tile   reciprocal                512-entry seed table and one Newton step
tile   projection                sc and tc times r1, face coordinates S and T
tile   layer and LOD split       layer rounding and clamp, mip pair, layer
                                 product
tile   texel coordinates         U and V with 8 fraction bits in both mips
tile   taps and seam remap       eight taps, edge flags, adjacent face,
                                 vertex repeat, edge clamp
tile   address generation        tile index, Morton offset, 42-bit address
tile   line merge                28 pairwise line compares, request count
tile   pixel queue and picker    pixels waiting to send, next line each cycle
tile   request egress            request register, ``slot_busy``, pipeline
                                 enable
=====  ========================  ==============================================

The descriptor store and the queue entries keep only the bits that are read
later, because the tile's flop count is bounded by its scan chains
(Section 9).

3. Pipeline
===========

A beat is accepted into the issue port register at edge 0. The stages below
place the first request of every lane on ``req_data`` after edge 22, which
is two cycles inside the bound of Maracaibo-TA Interface and Function,
Section 7.2.

========  ======================================================  =====
Edge      Stage                                                   Level
========  ======================================================  =====
0         issue port register                                     top
1         ingress FIFO write, after a full cycle of wire          tile
2 to 3    magnitude compare, major axis, face, layer, LOD split   tile
4 to 9    seed table, then the Newton step in three truncated     tile
          products
10 to 11  sc and tc times r1                                      tile
12        face coordinates S and T                                tile
13 to 14  texel coordinates in both mips                          tile
15        taps and edge flags                                     tile
16        seam remap, edge clamp and vertex repeat                tile
17 to 19  tile index, Morton offset and 42-bit address adds       tile
20        pairwise line compare and queue write                   tile
21        line picker into the tile request register              tile
22        quad main register at the pins                          top
========  ======================================================  =====

The layer product (6L + f) x ``face_stride`` is formed in edges 4 to 9,
beside the reciprocal. The line merge stage stores a 28-bit equality matrix
and the number of requests with each pixel. The picker then works only on
the 8-bit mask of taps still to send and that matrix, so choosing the next
line and clearing the taps it covers is one short loop that closes in a
cycle.

A pixel with *k* lines occupies its picker for *k* cycles. Two lines per
pixel give one pixel per lane every two cycles, 8 pixels per cycle for the
block. In a full-rate stream a beat can wait one cycle in the ingress FIFO
or the queue, which the two spare cycles absorb.

4. Flow Control
===============

4.1 Input credits
-----------------

The top keeps a credit counter for each tile, loaded with the ingress FIFO
depth of 2 at reset. A beat is forwarded to the tiles only when every
counter is above zero, and forwarding takes one credit from each. A tile
pulses ``pix_credit`` when it pops its FIFO. An entry popped at one edge
can be written again three edges later, so each entry carries a beat at
most every fourth cycle and two entries carry one beat every two cycles,
the planned rate. A third entry would let beats wait behind the picker and
push a full-rate stream past 24 cycles, so the depth is fixed at 2.

``issue_ready`` is a register. Its next value is computed from the counters
as they will stand after this cycle's forward and returns, from the decoder
state, and from the item offered in this cycle, so the item that the port
register takes at the next edge can always move on. The path from
``issue_valid`` has only about 350 ps after the 445 ps input delay. The
per-tile credit terms are therefore reduced a cycle early, and the
``issue_ready`` flop is placed at the control pins.

The compute pipeline of a tile advances under one registered enable, which
drives the stage clock gates. The queue raises its almost-full flag one
entry early to cover the register.

4.2 Output quad stage
---------------------

Each lane has a main register at its ``req_data`` pins and a skid register
beside it. The main registers of quad *q* load when they are empty or when
``req_ready[q]`` is high. ``req_ready[q]`` reaches the enables of the quad's
640 main and skid flops through clock gates.

The skid-empty flop of quad *q* drives ``req_accept`` of its four tiles. A
request leaves a tile at an edge at which the tile's ``req_valid`` and
``req_accept`` are both high, and at that edge the tile advances its picker
and the top loads the request into the main or the skid register. Because
both sides act on the same flop in the same cycle, one skid entry per lane
is enough for a stall of any length. The tile uses ``req_accept`` without a
register, so the path from the skid-empty flop to the tile's request
register enable is one cycle across up to about 420 um of wire.

4.3 Descriptor loads
--------------------

A descriptor packet is accepted only while the decoder buffer is free. It
takes no credit and moves from the port register into the buffer at the
next edge, which frees the port.

The decoder then waits until no tile asserts ``slot_busy`` for the
packet's slot. It disregards ``slot_busy`` for 4 cycles after the last beat
of that slot was forwarded, because the forward, the FIFO write and the
busy register take 3 cycles to show the beat, and one cycle is kept as
margin. It then sends the eight 64-bit words down the chain, one per cycle.
Each tile registers the chain once and writes each word into the slot as
it passes. The output of tile 15 returns to the decoder, which frees the
buffer when the last word has arrived, about 24 cycles after the first
word left.

Beats for the other slot flow on during a load. From the edge that
transfers a packet until its load is complete, ``issue_ready`` is raised
only for an item that has been offered for a cycle and can proceed, and it
is lowered after each transfer. A beat for
the slot being loaded is therefore not accepted before the load ends, and
its latency is counted from its acceptance. Taking it into the port
register early would cost it about 47 cycles.

4.4 Recovery from a backlog
---------------------------

A lane falls behind its schedule when ``req_ready`` is low or when a pixel
needs more than one line per mip. Without correction, the lag persists as
long as input continues at the full rate, and beats accepted much later
exceed 24 cycles.

The credit loop admits beats in pairs on consecutive edges, so the queue
of a tile on schedule can hold two pixels, the second waiting one cycle
for the first. A tile is behind schedule when, after the next edge, a
queued pixel would wait behind one that the picker has not started, or the
queue would hold three pixels. While it is behind and a pixel waits in its
ingress FIFO, the pipeline enable is low, so the compute stages hold and
the FIFO is not popped. No credit returns, and the
top accepts fewer beats until the queue has drained. Each held cycle delays
later pixels by one cycle, which is the cost of one extra line or of one
cycle of ``req_ready`` low. The bound is stated for beats accepted 64 or
more cycles after the last such event. An event is an edge at which
``req_valid[q]`` is high and ``req_ready[q]`` low, or the edge that
transfers the last request of a pixel with more than one line per mip.

4.5 Reset
---------

The ``issue_ready`` and ``req_valid`` registers take ``rst_n`` directly
from the pin, so no port accepts a transfer while logic behind it is in
reset. ``rst_n`` is also registered twice near the middle of the south
strip, once more in the strip for each tile, and again inside each tile. The top control stays in reset until the last
tile reset stage has acted, and it ignores credits, busy flags and requests
from the tiles for one cycle after that, so nothing from before the reset
survives.

Every functional clock-gate enable is ORed with the reset of its level,
and valid bits are on ungated clocks. A synchronous reset cannot reach a
flop whose clock gate is shut. Reset clears every valid bit, the credit
counters to 2, the FIFOs, the queues, the decoder with its buffer, the
chain, both descriptor slots and the pixel tags. The shortest pulse and the
cycle at which ``issue_ready`` rises are given in Maracaibo-TA Interface
and Function, Section 9.

5. Floorplan
============

5.1 Sizes
---------

A tile is about seven times as tall as wide at 58% utilization. With the
tile's placed cell area *A*, its width and height are

    w = sqrt(A / (0.58 x 7)), h = 7w

The block holds 16 tiles with a gap *g* between neighbours and a margin *e*
at the west and east ends, and its aspect ratio is 2.7:

    W = 16w + 15g + 2e, H = W / 2.7

The height left above and below the tiles, H - 7w, is divided between a
south strip *S* and a north strip *N*.

The first estimate counts 6,100 flops of 0.36 um2 and 22,000 logic cells of
0.07 um2, about 3,740 um2, and adds 12% for buffers and the clock tree,
about 4,200 um2. It is rounded up to A = 4,400 um2. The planned sizes
follow from it with g = e = 10 um. Each figure is planned, and will be
replaced when trial synthesis gives the measured tile cell area.

=====================  ===========  ==========================================
Size                   Planned      Derivation
=====================  ===========  ==========================================
Tile cell area A       4,400 um2    first estimate
Tile width w           33 um        sqrt(4,400 / 4.06) = 32.9
Tile height            231 um       7 x 33
Gap g, margin e        10 um        at most 10 um apart
Block width W          698 um       16 x 33 + 15 x 10 + 2 x 10
Block height H         258 um       698 / 2.7 = 258.5
South strip S          20 um        port, skid and quad registers
North strip N          7 um         258 - 231 - 20
Die area               180,000 um2  698 x 258
=====================  ===========  ==========================================

Tile width and height are snapped to the placement site and row grid of the
kit. The measured sizes are listed below, each with the run that gave it.

=====================  ===================  ===========  ================================
Size                   Measured             Run          Note
=====================  ===================  ===========  ================================
Tile cell area A       4,454 um2            T02          synthesized, flops as scan flops
Tile outline           33.102 x 231.930 um  T04          64.0% after the clock tree and
                                                         repair
Tile pitch, gap g      42.768 um, 9.612 um  B01          on the tracks of M3 and M5
Block outline          694.494 x 261.900    B06-lanes-a  aspect 2.65, 181,888 um2
South strip S          25.92 um             B06-lanes-a  lane repeaters in the gaps
North strip N          4.05 um              B01          clock trunk
=====================  ===================  ===========  ================================

The block is 2.65 times as wide as tall, not 2.7, because the tile row and
the north strip's least height of 4.05 um leave no room to lower it. The
outline must stay within 184,000 um2, or 264.9 um at this width. The tile
origin steps by 4.32 um in y, so the strip may be 25.92 or 30.24 um, and
30.24 um would give 184,889 um2. It is 25.92 um, which the lane repeaters
allow once they stand in the gaps (Section 5.4).

5.2 Placement
-------------

Tiles stand in one row, all in R0, with tile *k* west of tile *k* + 1. The
regions of the planned die are listed below, with x from the west edge and
y from the south edge.

===================  =====================  ===========  ====================
Region               x (um)                 y (um)       Contents
===================  =====================  ===========  ====================
south strip          0 to 698               0 to 20      port, skid, credit,
                                                         quad, decoder, reset
                                                         pipeline
tile *k*             10 + 43k to 43 + 43k   20 to 251    lane *k*
gap after tile *k*   43 + 43k to 53 + 43k   20 to 251    repeaters, clock
                                                         buffers, straps
north strip          0 to 698               251 to 258   clock trunk
===================  =====================  ===========  ====================

In the south strip each port register stands below its own pin and each
skid register beside its main register. The block's other cells are held
to the strip below the pin band by a placement region. The credit and quad logic sits at
the middle, next to the handshake pins. The decoder and chain driver sit at
the west end, under the pins that carry the descriptor. The gap between
tiles 7 and 8 (x from 344 to 354 um) carries the clock branch to the south
strip. Gap cells have their own rails.

Inside a tile, data enters at the south edge, flows north through the
compute stages and returns south through address generation and the queue.
The descriptor store sits at mid-height, where its fields are read.

5.3 Routing
-----------

Tiles route on M1 to M5 and obstruct only those layers. The top routes on
M1 to M7, and M8 and M9 carry power only. The lane nets run from the strip
over the tiles on M6 with M7 climbs and drops, up to about 690 um each, and
their repeaters stand in the strip and in the gaps (Section 5.4).

The bit-major pin order spreads every lane across the south edge. At the
middle of the block about 1,780 lane nets cross one north-south cut, and at
the 64 nm M6 pitch they need about 114 um of track height. The south strip
is far lower than that, so the lane nets run in a band over the tiles.

5.4 Lane nets
-------------

A lane net joins one pin on a tile's south edge to a register or logic of
the block in the south strip. Each net longer than 64 um gets a planned
repeater chain before placement, and the shorter nets are left to the
repairs. The chain starts in the strip, with a repeater beside the block's
driver or just below the tile's output pin, runs up on M7 to the net's own
M6 track in the lane band, along the row with repeaters in the gap columns,
and down on M7 to the tile pin or to the block's logic. The first repeater
below a tile output is needed because the tile's view allows 23.04 fF on its
outputs, about 110 um of M6.

The band is defined as below, with heights above the tile row's foot
(y = 25.92 um). Power crosses it on M6 and M7 only in its three windows,
where rows of via stacks feed the middle of each tile and the gap straps
that supply the repeaters. The lane stage reads these rows from the
floorplan and places no track within one M6 pitch of them.

=====================  ============================================
Item                   Value
=====================  ============================================
band                   0 to 151.2 um, the full width of the die
power windows          38.34 to 40.50, 78.30 to 80.46 and 112.32 to
                       119.34 um
layers                 M6 along the row, M7 to the strip and the
                       tile pins
track order            longest net first, each on the lowest track
                       that is free over its span
repeater columns       the 15 gaps and the two margins
largest wire between   128.304 um (three tile pitches)
repeaters
=====================  ============================================

Taking the longest nets first puts them lowest, so they climb least from
the strip. Packed this way, the nets need as many tracks as cross the
busiest cut. Spread evenly over the 144.6 um of the band that the grid
leaves free, 1,744 tracks stand 0.083 um apart and take 77% of the M6
tracks (run B06-lanes-d).

The repeater is sized from the layer values that the layout tool uses for
the kit's estimates.

=====  =============  ===============
Layer  Resistance     Capacitance
=====  =============  ===============
M6     11.86 ohm/um   0.176 fF/um
M7     12.53 ohm/um   0.147 fF/um
=====  =============  ===============

A repeater with drive resistance *R*, input capacitance *Cin* and intrinsic
delay *d0* drives a wire of length *L* (resistance *r*, capacitance *c* per
um) into the next repeater in about

    t(L) = d0 + R (c L + Cin) + 0.38 r c L^2 + 0.69 r L Cin

From the slow Liberty at a 20 ps input slew and loads of 23 to 92 fF,
BUFx12f has R = 0.384 kohm, Cin = 2.34 fF and d0 = 17 ps in SLVT, and
R = 0.450 kohm, Cin = 2.26 fF and d0 = 19 ps in LVT. The stage delay on M6
and the resulting delay of 690 um are listed below for spacings of one to
four tile pitches.

===========  ============  ============  ============  ============
Spacing      SLVT stage    SLVT 690 um   LVT stage     LVT 690 um
===========  ============  ============  ============  ============
42.8 um      23.1 ps       372 ps        27.8 ps       448 ps
85.5 um      31.1 ps       251 ps        36.4 ps       294 ps
128.3 um     42.1 ps       226 ps        47.9 ps       258 ps
171.1 um     55.9 ps       226 ps        62.3 ps       251 ps
===========  ============  ============  ============  ============

The delay per um no longer falls beyond about 128 um, while the repeater
count keeps falling with the spacing. Three tile pitches is chosen, which
keeps each stage's load near 25 fF and its output edge under 50 ps, and
leaves room for the coupling of the dense band. Walking along the track
from the strip, a repeater goes into each column past which the wire since
the last driver would exceed 128.3 um, counting the climb from the strip
and the drop to the sink.

Each chain's repeater is sized for that net alone. The lane nets switch
their whole wire on every transition, so the repeater's share of the
energy is its internal energy and the input of the next stage. The table
below gives, at a 128.3 um spacing, the stage delay at SS and the energy
per transition and mm of lane at TT (internal energy at both rails, the
next input and the wire, at 0.7 V). The wire alone accounts for 43.1 fJ/mm
whatever the repeater. The figures come from the project's stage script
(``scripts/lane_stages.py``), which fits each repeater from the Liberty
tables as above and reproduces the LVT values of ``BUFx12f`` within 1%.

=====================  ========  ==========  =========  ==========  ===========
Repeater               R, kohm   Cin, fF     d0, ps     Stage, ps   fJ/mm
=====================  ========  ==========  =========  ==========  ===========
``BUFx4f`` LVT         1.279     0.98        19.8       64.0        53.5
``BUFx6f`` LVT         0.860     1.16        19.1       53.7        57.4
``BUFx6f`` SLVT        0.730     1.20        15.5       47.2        59.8
``BUFx12f`` LVT        0.449     2.26        19.2       46.4        70.4
``BUFx12f`` SLVT       0.384     2.34        15.8       41.5        74.6
=====================  ========  ==========  =========  ==========  ===========

``R`` and ``d0`` are the rising-edge fit, the slower of the two edges on a
long stage. ``BUFx6f`` in SLVT is nearly as fast as ``BUFx12f`` in LVT
for 15% less energy. ``BUFx4f`` saves another 7%, but its far-end edge of
about 84 ps at SS slows the next stage beyond what the model counts, so it
is not used.

A longer spacing of four tile pitches was characterized for release 1.3
with the edges that a chain really carries and the routed wire. Each stage
is driven by its twin, so its input edge is the far-end edge of the stage
before, and the Liberty tables give the driver's delay and edge at that
input edge and the stage's whole load. The wire is that of run B09-power's
routed lane stages of 100 um or more, 70% on M6 and 30% on M7, read from
its DEF and extracted parasitics (``scripts/lane_rc.py``): 13.71 ohm/um
and 0.204 fF/um, 16% above the estimates in both. The table below gives
the stage at SS and a 750 um chain, the longest lane, with its energy at
TT (``scripts/lane_stages.py --compare``).

=====================  ========  ==========  ========  ==========  =========  =========
Repeater               Spacing   Stage, ps   ps/um     Far edge,   750 um     750 um
                                                       ps          chain, ps  chain, fJ
=====================  ========  ==========  ========  ==========  =========  =========
``BUFx6f`` LVT         128.3 um  72.4        0.564     81.0        423.3      48.5
``BUFx6f`` LVT         171.1 um  97.8        0.572     123.2       432.8      46.8
``BUFx6f`` SLVT        128.3 um  63.2        0.492     76.0        368.9      50.5
``BUFx6f`` SLVT        171.1 um  87.8        0.513     117.9       385.9      48.6
``BUFx12f`` SLVT       128.3 um  56.0        0.436     68.3        326.6      61.9
``BUFx12f`` SLVT       171.1 um  78.9        0.461     110.6       345.9      58.2
=====================  ========  ==========  ========  ==========  =========  =========

At 171.1 um every chain saves 3 to 6% of its energy, but its far-end
edges of 111 to 123 ps lie well past the 84 ps for which ``BUFx4f`` was
ruled out above, its delay per um rises by 1 to 6%, and the longest
chain, which keeps ``BUFx12f`` SLVT, becomes 19 ps slower. That delay
would come out of the lane budget below, whose worst lane path keeps
about 23 ps at sign-off. The spacing therefore stays at 128.3 um.

Every chain takes the first repeater of ``BUFx6f`` LVT, ``BUFx6f`` SLVT,
``BUFx12f`` LVT and ``BUFx12f`` SLVT whose chain delay, summed over the
chain's own stage lengths with the model above, stays within the delay of
the longest chain in ``BUFx12f`` SLVT. The longest chains keep ``BUFx12f``
SLVT as before, and SLVT stops at 5,400 repeaters, which keeps the top's
SLVT share well under its 25% limit. Releases 1.1 and 1.2 took 10 ps off
that delay for the slower edges of the smaller cells, and run B09-power
placed 795 ``BUFx12f`` SLVT, 370 ``BUFx12f`` LVT, 4,459 ``BUFx6f`` SLVT
and 5,533 ``BUFx6f`` LVT in 2,909 chains. The characterization with real
edges above shows every repeater's stage 34 to 36% slower than the model,
the smaller cells no more than the largest, so release 1.3 keeps no such
margin. Its top (run B12-hold) places 340 ``BUFx12f`` SLVT, 150
``BUFx12f`` LVT, 4,170 ``BUFx6f`` SLVT and 6,497 ``BUFx6f`` LVT in 2,910
chains, which saves 0.8 mW at the workload. The strip repeaters are padded to the 18-site footprint
of ``BUFx12f`` while the chains are legalized. Packed without it into the
two rows below the pin band, they set the block's worst VDD drop (run
B09-power-f). Every repeater is fixed after
legalization and is kept from the repairs, as are the nets that the chain
drives. The chains of release 1.0 all used ``BUFx12f``, 3,600 of them in
SLVT, and burned 38.5 mW of the top's 52.3 mW at TT.

The cycle of 888.9 ps at SS is split as below for the longest lane, about
750 um of wire with the climbs, counted from the mean clock arrival at the
block's registers. The tile's own share is set by its port budgets, given
in Maracaibo-TA Constraints.

=====================================  ===========  ===========
Share                                  Lane input   Lane output
=====================================  ===========  ===========
setup uncertainty                      27 ps        27 ps
block register clock-to-output         55 ps
strip repeater and six SLVT stages     252 ps       252 ps
on-chip variation, 5% of the above     15 ps        13 ps
block logic and register setup                      200 ps
planned top share                      322 ps       465 ps
left to the tile                       540 ps       397 ps
=====================================  ===========  ===========

For an input, the tile's share is the time from its pin to the setup of its
first register, and for an output, from its clock pin to its output pin.

6. Pin Plan
===========

6.1 Block pins
--------------

The block pins are placed as below. The order of the south edge is given in
Maracaibo-TA Integration Notes, Section 3.

=====  =======================  =====  ======  ================================
Edge   Ports                    Pins   Layer   Placement
=====  =======================  =====  ======  ================================
south  ``issue_*``, ``req_*``   3,532  M5, M7  0.192 um mean pitch from x =
                                               8.268 to 686.224 um, layers
                                               alternate from M5
north  ``clk``                  1      M7      middle of the edge, x = 347.216
                                               um
north  ``rst_n``, ``scan_en``   2      M7      beside ``clk``
north  ``scan_in[7:0]``,        16     M7      beside ``clk``
       ``scan_out[7:0]``
north  ``scan_in[15:8]``        8      M7      above tile 0
north  ``scan_out[15:8]``       8      M7      above tile 15
=====  =======================  =====  ======  ================================

The north pins stand at a pitch of 0.64 um. Their exact places are listed
in Maracaibo-TA Integration Notes, Section 4.

Each south pin stands on its own layer's tracks, so neighbours are 0.188 or
0.196 um apart. Their mean of 0.192 um is four M5 tracks or three M7
tracks, and alternating layers leave exactly 0.384 um between pins on each
layer. The row is centred on the edge and overhangs the tile row by 1.7 um
at each end. The east and west edges carry no pins.

6.2 Tile pins
-------------

The tile pins are placed as below. West and east pins stand at matching
offsets on the same layer, so the pins of tile *k* + 1 face those of tile
*k* across the gap.

=====  =================================  ====  ======  ============================
Edge   Ports                              Pins  Layer   Placement
=====  =================================  ====  ======  ============================
south  ``pix_valid``, ``pix_slot``,       227   M3, M5  spread between the power
       ``pix_data``, ``pix_credit``,                    straps in this order,
       ``slot_busy``, ``req_valid``,                    layers alternate
       ``req_accept``, ``req_data``
north  ``clk``, ``rst_n``, ``scan_en``    3     M5      ``clk`` at the middle, the
                                                        others 2 um to either side
west   ``cfg_in_*``                       69    M4      0.192 um pitch, centred at
                                                        mid-height
west   ``scan_in[k]``                     8     M4      middle of band *k* of eight
                                                        equal bands of the height
east   ``cfg_out_*``, ``scan_out``        77    M4      as the west pins
=====  =================================  ====  ======  ============================

The south pins follow the grouping of the block's south edge and are
spread evenly over the stretches of the edge that the power straps leave
free.

7. Clock Plan
=============

The clock enters at the middle of the north edge. The top tree runs a trunk
along the north strip to the ``clk`` pin of each tile, at the middle of its
north edge, and one branch down the gap between tiles 7 and 8 to an H-tree
along the south strip. Each tile builds its own tree from its ``clk`` pin
(Section 7.1). The top's own registers are balanced to the tile flops, so
paths between the levels see only the block skew, and the mean arrival
over all the block's registers is the same whether the tiles are timed by
their views or flat. Two buffers after the root delay the north trunk, and
so every tile ``clk`` pin, until the tiles' flops and the top's registers
share their mean arrival at the sign-off extraction. With one buffer they
were 28 ps apart at SS (run B08-clock-a).

The budgets and the figures measured by the project's insertion check on
the sign-off extraction of runs B08 (release 1.0) and B09-power (release
1.1) are listed below, at SS, as late arrivals with the 5% derate; a range
runs over the 16 tiles.

=================================  =======  ==================  ==================  =======
Budget                             Planned  B08                 B09-power           Limit
=================================  =======  ==================  ==================  =======
block ``clk`` pin to tile ``clk``  350 ps   218.8 to 220.5 ps   219.0 to 220.6 ps
tile ``clk`` pin to tile flop      200 ps   181.8 to 182.0 ps   189.1 to 189.3 ps   200 ps
block ``clk`` pin to any flop      550 ps   410.1 ps            409.7 ps            590 ps
skew across the block                       50.9 ps             54.4 ps             100 ps
skew inside a tile                          41.3 to 41.4 ps     52.7 to 52.8 ps     80 ps
=================================  =======  ==================  ==================  =======

The tile of release 1.1 spends 7 ps more inside the tile, because its gate
copies are fewer, larger and mostly LVT (Section 7.1), and 11 ps of the
200 ps limit remain.

Clock gates are instances of ``ta_clock_gate``. In the tile they gate the
pipeline stages under the pipeline enable, and in the top they gate the
quad stage under ``req_ready``. Every functional enable is ORed with the
level's reset (Section 4.5), and ``scan_en`` drives the test enable. The
``shift`` mode uses the same tree at 10 ns.

7.1 Tile clock tree
-------------------

The tile's tree is placed by its own script on the placed tile. Its
buffers are SLVT, and its gate copies LVT except under the two outer
trunks of the far feed. A flop is four cells from the ``clk`` pin. The
stages are listed below.

======  ========================  =====  ===================================
Stage   Cell                      Count  Placement and load
======  ========================  =====  ===================================
root    ``BUFx16f_ASAP7_75t_SL``  1      under the ``clk`` pin, drives the
                                         far feed down the middle of the
                                         tile to three spines
root    ``BUFx12_ASAP7_75t_SL``   1      beside the first, drives the near
                                         feed to four spines
spine   ``BUFx12_ASAP7_75t_SL``   7      on a feed, one trunk each: two
                                         height steps of the south edge,
                                         two of the south outer quarter,
                                         two of the south inner quarter,
                                         two of the centre, four of the
                                         north inner and four of the north
                                         outer quarter, and the lane band
branch  ``BUFx12_ASAP7_75t_SL``   39     on a trunk, spread evenly over each
                                         of 16 steps of the height, at most
                                         12 leaves each (10 in the lane
                                         band)
leaf    ``ICGx5_ASAP7_75t_L``,    267,   at the centre of a cluster of at
        ``ICGx5_ASAP7_75t_SL``,   75,    most 32 registers within 34 um,
        ``BUFx4_ASAP7_75t_SL``    12     the tile's width (12 in the lane
                                         band), SLVT copies under the
                                         trunks of the south edge and the
                                         south outer quarter
======  ========================  =====  ===================================

The far feed serves the spines of the south edge, the south outer quarter
and the lane band, and the near feed the other four. The spines of the
south half stand at 0.4 and 0.5 of the height, that of the north inner
quarter at 0.5 and that of the north outer quarter at 0.75, so that no
trunk runs down to the middle and back. A leaf is a copy of a stage clock
gate, which shares the gate's enable, or a buffer for registers on the
free-running clock. Every wire of the tree runs on M4 and M5 at the least
width, because sign-off extracts a wider wire with the resistance of the
least width. The feeds, the trunks and the band's nets are spaced at five
times the least spacing, where the kit's extraction rules give M5 about a
third of the coupling at the least.

The choices follow from the paths of runs T06-tile-a to T06-tile-e and
T07-clock. SLVT cells are faster than LVT at SS. The spines and branches
are ``BUFx12``, whose input is half that of ``BUFx16f`` or ``BUFx24``,
because the wire of the feed and of the trunks sets the slew at their far
ends. In T06-tile-e one spine drove the whole south quarter, a trunk of up
to 85 um with 12 branch buffers, and it was the slowest stage of the tree.
The second root is a ``BUFx12``, since every fF added on the ``clk`` pin
delays both feeds.

Release 1.1 cut the tree's power, which was 2.1 mW of the tile's 3.50 mW
in T07-clock. Most of it was the 491 gate copies: each input of a copy
costs the branches its switching, and each copy its internal power,
whether or not it gates. With a reach of 20 um a copy served 12 registers
on average, because the 33 um width of the tile split most clusters in
two. A reach of 34 um and up to 32 registers give 342 copies on 39
branches. The copies are LVT, which halves their internal power at TT
(0.25 mW for the tile), but an LVT copy driving 32 registers is about
10 ps slower at SS. Under the far feed's outer trunks the flops are the
latest of the tile, and there the copies stay SLVT (runs T08-power-a to
T08-power-e). The lane band has a trunk of its own with lighter
branches and leaves, so that the lane registers are clocked at about the
mean arrival, which the port budgets assume (Maracaibo-TA Constraints,
Section 2.2). The band's branches and leaves are members of the band's
placement group and stand inside it.

The measured figures are listed below, at SS unless named, from the
sign-off command's parasitics of each run. The latest flop is given as
its late rising arrival with the 5% derate, as the project's insertion
check reads it.

==================================  ========  ===================  ===================  ===================  =======
Figure                              T05       T06-tile-e           T07-clock            T08-power            Limit
==================================  ========  ===================  ===================  ===================  =======
mean clock arrival SS / TT / FF     213 ps    172 / 140 / 124 ps   162.8 / 130.6 /      168.5 / 133.3 /
                                                                   114.4 ps             115.1 ps
latest flop, late arrival           223 ps    210.4 ps             182.0 ps             189.3 ps             200 ps
skew inside the tile                60 ps     54 ps                36.8 ps              46.7 ps              80 ps
port register skew SS               25 ps     32 ps                22.8 ps              31.7 ps              44 ps
clock pin slew TT                             35 ps                34.5 ps              51.5 ps              60 ps
==================================  ========  ===================  ===================  ===================  =======

The T07-clock and T08-power figures come from the release builds of
release 1.0 and 1.1, whose tiles are the layouts of those runs.

8. Power Plan
=============

The static drop of a tile adds to that of the top, so the 2% limit per rail
is shared between the levels as below. Sign-off takes the power of the
workload at TT, where the supply is 0.7 V.

=====  =====  ========  ===================================  ==================
Level  Share  At 0.7 V  Grid                                 Fed at
=====  =====  ========  ===================================  ==================
tile   0.6%   4.2 mV    M1 and M2 rails, M5 straps           its M5 straps,
                                                             which are its
                                                             power pins
top    1.4%   9.8 mV    M8 and M9 mesh, via stacks down to   bump sites, one
                        the tile straps, the strip's M5      for each rail in
                        lattice and the gap straps           every 50 um square
=====  =====  ========  ===================================  ==================

8.1 Grid
--------

The M1 and M2 rails of the block's rows are tied to M5 straps. In the
south strip the M5 pairs repeat at a quarter of the tile pitch (10.692 um).
Each gap and margin has a 0.12 um pair down its middle and three 0.312 um
pairs on either side of it, 1.319 um apart, which carry the current of the
lane repeaters along the lane band. M8 groups alternate VDD and VSS straps
of 0.544 um, 0.5 um apart, because the M6 pads of the via stacks below take
the strap's width and the kit allows M6 no wider than 0.544 um. The stacks
up from M5 have one column of cuts, because the kit's deck wants each V6
cut as wide as its M7 pad.

Inside the lane band, M6 and M7 power may stand only in the band's three
power windows (Section 5.4), so the stacks down to the tile straps and gap
straps stand there, in the strip and above the band. The M8 groups are
listed below, with y from the die's lower edge on the die of run B07-power.

=====================  ==========  =====  ======================================
Group                  Centre y    Pairs  Reason
=====================  ==========  =====  ======================================
strip, lower           5.006 um    4      lower end of the strip's cell rows
strip, upper           14.974 um   4      upper end of the strip's cell rows
first window           65.340 um   1      gap straps, bump row at 59.99 um
second window          105.300 um  1      gap straps, bump row at 109.99 um
tile middle window     141.885 um  3      tile current, centred on the tile
                                          middle
band edge              179.458 um  2      gap straps above the band
bump row               209.990 um  2      bump row above the band
=====================  ==========  =====  ======================================

A window holds the most pairs whose straps fit inside it: one in each
2.16 um window and three in the 7.02 um window. M9 runs in columns at the
bump pitch, three 3.0 um straps to a column under each 16 um pad. They
stand 3.0 um apart, because the grid generator drops an M9 strap that
lies within about 2 um of one drawn by an earlier call.

8.2 Loads
---------

The currents below come from the sign-off power of run B07-power-b at the
workload. Each tile's 2.70 mW comes from its own run (T05), and sign-off
draws it on the tile's straps at the middle of the tile.

=========================  =========  ============  =============================
Region                     Power      Current/rail  Note
=========================  =========  ============  =============================
south strip                22.9 mW    32.7 mA       port, quad, credit, decoder
                                                    and reset logic, lane drivers
gap rows in the lane band  29.4 mW    42.0 mA       lane repeaters, up to 4.4 mA
                                                    in one gap
north strip and the rest   0.4 mW     0.6 mA        clock trunk
16 tiles                   43.2 mW    61.7 mA       3.86 mA each, at the middle
=========================  =========  ============  =============================

8.3 Wire Values
---------------

Sign-off takes the kit's resistances: 1.268, 0.832, 0.463 and 0.401 ohm a
square on M1, M2, M5 and M8 to M9, and 11.8, 8.2, 8.2 and 6.3 ohm a cut on
V5, V6, V7 and V8. The wires of the grid follow from them.

=========================================  ============
Wire                                       Resistance
=========================================  ============
M1 and M2 rails together, 0.018 um each    27.9 ohm/um
M5 strap, 0.12 um                          3.86 ohm/um
M5 strap, 0.312 um                         1.48 ohm/um
gap straps of one rail (0.12 + 6 x 0.312)  0.233 ohm/um
six tile straps of one rail                0.643 ohm/um
M8 strap, 0.544 um                         0.737 ohm/um
three M9 straps of one column, 3.0 um      0.0446 ohm/um
=========================================  ============

8.4 Drop Calculation
--------------------

The top's drop builds on three paths. The grid is sized so that each stays
near 9 mV against the 9.8 mV of the top's share.

Gap repeaters. A gap's repeaters spread over the 151.2 um of the band, and
the gap straps are fed only where an M8 group crosses them. A span of
length *L* between two feeds, carrying a current *j* per um on straps of *r*
ohm per um, drops by j r L^2 / 8 at its middle. The longest span runs from
the strip's upper group (18.9 um) to the first window, 46.4 um. With 4.4 mA
in the busiest gap, j = 0.029 mA/um, and the span drops 4.9 mV with one
0.312 um pair on either side of the middle pair (0.622 ohm/um), 2.7 mV
with two (0.338 ohm/um) and 1.8 mV with three (0.233 ohm/um). The rest of
the path, about 6 mV in sign-off's reading, is the window's one narrow M8 pair,
which brings every gap's current from the M9 columns, the stacks of one
column of cuts at its crossings, and the rails of the gap rows, which run
at most 0.7 um to a strap.

Tile middles. Each tile's 3.86 mA enters its straps at its middle, so the
tile middle window carries the whole tile row, 61.7 mA for each rail. The
shares of its path are listed below.

=============================================  ========
Share                                          Drop
=============================================  ========
M9, 18.1 um from the bump row at 159.99 um     2.3 mV
and 31.9 um from the one at 109.99 um
(0.52 ohm), 4.4 mA a column
M8, three straps of the rail (0.246 ohm/um),   3.4 mV
0.089 mA/um over the 35 um between two
columns' straps
via stacks, 18 of seven cuts a level for each  0.9 mV
tile (about 4.0 ohm each)
tile straps, 0.52 um from the load point to    1.3 mV
the nearest M8 strap of the rail
total                                          7.9 mV
=============================================  ========

The window's height bounds its M8 width, so more pairs do not fit there.

South strip. The strip's rails run at most 5.35 um to a lattice strap. At
32.7 mA over 694 um and 33 rails, a rail carries 1.4 uA/um on average,
which drops 0.6 mV in the rails, and rows of port registers draw several
times that. The two groups of four pairs at the ends of the cell rows keep
the M5 runs to M8 under 2 um.

8.5 Bumps and Feed Points
-------------------------

The bumps stand in rows 50 um apart, the first at the middle of the south
strip's cell rows (y = 9.99 um), with VDD columns from x = 11.0 um and VSS
columns 25 um east of them. A row stands wherever a pad still lies below
the top of the tile row, five rows of 14 bumps for each rail. The final
stage writes a feed point on each M9 strap under a pad where it crosses an
M8 strap of its own net, because the pad joins that length of the strap.
A pad over the lane band with no M8 strap under it (the row at 159.99 um)
is fed at its centre. These points are the power sources of the top's
sign-off configuration, 504 for each rail.

8.6 Measured Drop
-----------------

The drop of both rails as sign-off read it on the routed block is listed
below.

===========  ================================  ==============  ==============
Run          Grid                              VDD             VSS
===========  ================================  ==============  ==============
B05          before the lane band              3.82%, 26.7 mV  3.49%, 24.4 mV
B07-power-a  one side pair in each gap         1.68%, 11.8 mV  1.69%, 11.8 mV
B07-power-b  two side pairs                    1.18%, 8.29 mV  1.26%, 8.83 mV
B07-power-c  two side pairs, one cut column    1.24%, 8.68 mV  1.33%, 9.30 mV
B07-power-d  three side pairs, one cut column  1.08%, 7.58 mV  1.14%, 7.98 mV
B08          as B07-power-d, release build     1.37%, 9.58 mV  1.38%, 9.69 mV
B09-power-f  as B08, lane chains resized       1.34%, 9.40 mV  1.13%, 7.89 mV
B09-power    as B09-power-f, strip padded      1.11%, 7.78 mV  1.13%, 7.90 mV
===========  ================================  ==============  ==============

In B05 the worst cells were repeaters in the gap rows beside the pin band,
at the top of the only 0.12 um strap pair of their gap. In every run of
B07-power they are lane repeaters in the gaps of the middle tiles, between
two feeds of the gap straps (lane_705_2 at y = 83.97 um on VDD and
lane_1442_3 at y = 84.24 um on VSS in B07-power-d). The tiles' load points
read 1.07% on VDD and 1.09% on VSS there (7.5 and 7.6 mV, against the 7.9
mV of the calculation). In B08 the worst points of both rails are the
load points of tiles 6 (VDD) and 9 (VSS), and the worst cells read 1.08%.
B08 counts each tile with the 3.50 mW of the tile's own sign-off run,
56.0 mW for the 16 tiles against the 43.2 mW of the loads above, and the
drop at the load points grew about as that current did (7.9 mV of the
calculation times 56.0 / 43.2 gives 10.2 mV). The limit of 1.4% was met
with 0.015% to spare on VSS.

Release 1.1 cut the tiles to 2.85 mW each (45.5 mW for the 16) and the
top's cells from 52.3 to 44.7 mW, and the load points of the tiles fell by
about a fifth. In B09-power-f the smaller strip repeaters had packed into
the two cell rows below the pin band, whose rails then carried 3.7 mW
against 3.0 mW in B08, and the worst VDD drop moved to those rows under
tiles 7 and 8 (``lane_2452_0`` at y = 18.63 um, 9.40 mV). Padded to the
footprint of ``BUFx12f`` (Section 5.4), they spread as before, and in
B09-power the worst points are again the tiles' load points, with 0.17%
of the 1.30% goal and 0.27% of the 1.4% limit to spare. The map below is
drawn by scripts/drop_map.py from the voltages of B09-power in the release
build of release 1.1, with the worst drop of each square micron and each
tile's load point as a square.

.. figure:: images/maracaibo_ta_drop.png

   Static drop of VDD (above) and VSS (below) in run B09-power, from blue
   (none) to red (1.4%), generated by scripts/drop_map.py.

9. Scan Plan
============

Every flop is a scan flop. The chains inside each tile and the top's own
chains are stitched after the floorplan, and the top's RTL joins the tile
chains into row chains, so that equivalence checks see the same links in
the RTL and the netlist. ``scan_en`` forces every clock gate open, and
shift runs at 100 MHz. The chains are listed below with the flop counts
that the project's scan shift check read from the final netlists of run
B08, the release build.

===========  ======  ==============================  =======  =============  ======
Chain        Count   Path                            Planned  Measured       Limit
===========  ======  ==============================  =======  =============  ======
tile         8       ``scan_in`` on the west edge    763      761 (seven),   800
                     to ``scan_out`` on the east              759 (one)
tile row     8       ``scan_in[15:8]``, tiles 0 to   12,200   12,176         12,800
                     15, ``scan_out[15:8]``                   (seven),
                                                              12,144 (one)
top          8       ``scan_in[7:0]`` to             700      687 (six),     800
                     ``scan_out[7:0]``                        685 (two)
===========  ======  ==============================  =======  =============  ======

Every tile chain inverts, because the scan flops have only an inverted
output; a tile row chain passes 16 of them and does not invert. The top's
chains invert. In release 1.2 the last tile chain takes the two new flops
of the descriptor store (Section 13.2), and every tile chain has 761 flops.

Each chain is first stitched by location after a first placement, and put
in clock-leaf order once the clock tree is built. The chain keeps its
flops, and the leaves of its first and last flop stay at its ends, so
that the links to the scan ports keep their length. The other leaves
follow each other by the mean place of their flops in the stitched order,
and flops on one leaf keep that order. A link between two flops on one
gate copy shares the whole clock path and needs no hold padding. In the
tile this left 516 of 6,086 links between leaves, and the hold buffers on
scan links fell from 2,890 in release 1.0 to 467 (run T08-power). At the
top, the scan links had been padded for the flow's 20 ps hold margin
rather than for skew, and the flow now times them in the shift mode alone
with 12 ps over sign-off (run B09-power-d).

A tile row chain joins the same chain of every tile, and each of its 16
segments is held to the 800-flop limit. A tile therefore holds at most
6,400 flops, which bounds the pixel queue depth (Section 10).

10. Budgets
===========

The budgets that the RTL and floorplan must hold are listed below. Clock
and supply budgets are in Sections 7 and 8, and port budgets in
Maracaibo-TA Interface and Function, Section 10. A planned figure is
replaced by the measured value from the run named in the last column.

=============================  ===================  ============  ===================
Budget                         Limit                Planned       Measured at
=============================  ===================  ============  ===================
tile cells                                          28,000        trial synthesis
tile flops                     6,400                6,100         trial synthesis
pixel queue depth              2 to 4, 5 with 400   4             trial synthesis
                               flops spare
tile utilization                                    58%           tile placement
top cells                                           16,000        first placement
top flops                      6,400                5,600         synthesis
block cells                                         460,000       first placement
setup, hold uncertainty        27 ps, 8 ps                        sign-off
on-chip variation              5%                                 sign-off
top register to tile register  one cycle            690 um wire   top routing
SLVT share                     25% of cells, per                  each level
                               level
tile south pins                                     227 on 33 um  tile floorplan
block south pins                                    3,532 on      block floorplan
                                                    678 um
first request latency          24 cycles            22 cycles     workload run
=============================  ===================  ============  ===================

The top may reach about 20,000 cells with repeaters, which is counted at
first placement.

Of each lane cycle, the tile keeps 249 ps for ``pix_data`` inputs, 309 ps
for ``pix_valid`` and ``pix_slot``, and 209 ps for every lane output, with
its lane registers in a band along the south edge. The rest belongs to the
block's lane wires. Maracaibo-TA Constraints, Section 2.2 derives these
shares.

11. Verification
================

11.1 Benches
------------

The specification and a bit-exact reference model come before the RTL. The
model is untimed SystemVerilog and serves the benches as their scoreboard.
The tile has its own bench. The top bench is written from the
specification by an author other than the RTL's, and its runs are listed
below. Together they must finish within 40 seconds, because gate-level
simulation and the mutant runs repeat them.

=====================  =====================================================
Run                    Stimulus and checks
=====================  =====================================================
``+test=workload``     sustained single-line footprints with the cache
                       ready, prints ``FIGURE pixels_per_cycle`` (steady
                       state) and ``FIGURE first_request_cycles`` (largest
                       over every beat), gives the activity for power
``+test=seams``        directions at face edges and cube vertices on all
                       six faces, and the special values
``+test=reload``       a packet followed in the next cycle by a beat of the
                       same and of the other slot, back-to-back packets, a
                       packet right after a beat of its slot, a reload of
                       slot 1 in a slot 0 stream with the cycles lost, and
                       24 cycles for a beat of the slot being loaded
``+test=stalls``       ``req_ready`` low on one quad for 1, 2, 3 and 30
                       cycles, every request once and in order
``+test=reset_mid``    reset in mid-traffic, a transfer offered in every
                       cycle around reset and in the first cycle after
                       ``issue_ready`` rises
``+test=reset_stall``  reset during a 30-cycle stall, no request from
                       before the reset appears
``+test=reset_short``  a one-cycle reset, then an access in the first
                       cycle allowed
``+test=reset_load``   resets of one or two cycles at each step of a
                       descriptor load, both slots zero afterwards
``+test=crossing``     footprints that need more than one line per mip,
                       one cycle per extra line
``+test=backlog``      three pixels with an extra line and one four-cycle
                       ``req_ready`` low in a full-rate stream, 24 cycles
                       for beats accepted 64 or more cycles later
``+test=random``       random directions, indices, LODs, descriptors,
                       slots and ``req_ready``
=====================  =====================================================

11.2 Project scripts
--------------------

The sign-off command does not judge flat timing, the tile Liberty against
its layout, or the insertion delay of each tile instance. The project's own
scripts cover these and the other targets that the command does not
measure. Each is listed below with its pass rule.

================================  ==========================================
Script                            Pass rule
================================  ==========================================
scan shift simulation             a pattern shifted through each of the 16
                                  block chains on the final netlist returns
                                  intact after its chain length
four-state reset simulation       ``issue_ready`` and ``req_valid`` are
                                  known from the first edge with ``rst_n``
                                  sampled low, from an unknown start
flat timing                       the final netlists of both levels linked
                                  with their parasitics meet setup and hold
                                  in both modes at SS and FF
insertion and skew                each tile instance within 590 ps from the
                                  block pin and 200 ps inside, skew within
                                  100 ps and 80 ps
west-east pin match               every west tile pin has its east partner
                                  at the same offset and layer
tile Liberty                      top timing with the SS, TT and FF models
                                  within 10 ps of flat timing at every tile
                                  port
SLVT share                        cells of the ``_SL`` flavour at most 25%
                                  of each level
tile floorplan and scan check     on the placed tile: pins on their sides
                                  and at most M5, aspect 7 +- 0.7,
                                  utilization 50 to 66%, the west-east pin
                                  match above, the flow's routing layers up
                                  to M5, every flop a scan flop, 8 chains
                                  of at most 800 flops
block floorplan and scan check    on the final DEF: the 3,567 pins on their
                                  sides and at most M7, the south edge in
                                  the order of Maracaibo-TA Integration
                                  Notes, Section 3, with the pitch and
                                  layers of Section 6.1, the north pins at
                                  the places of Section 4 of those notes,
                                  aspect 2.7 +- 0.27 within 184,000 um2,
                                  16 tiles in R0, fixed, in lane order and
                                  at most 10 um apart, each under a hard
                                  placement blockage with no cell over it
                                  and no top wire on M1 to M5 more than
                                  1 um inside it, no wire above M7, every
                                  flop a scan flop, 8 chains of at most 800
                                  flops and 8 row chains through the tiles
                                  from tile 0 to tile 15
hold cell count                   at most 6,000 delay cells in the block's
                                  final DEF (Section 14.3)
starting layouts                  release 1.1's routed tile, which the ECO
                                  changes, has its recorded SHA-256 sum
                                  (Section 13.5)
================================  ==========================================

The tile's rules read the placed tile, which has no wires yet, so for its
routing layers they judge the flow's setting, and sign-off's routing check
judges the routed tile's. The block has no utilization target of its own,
so its rules hold the outline instead. The floorplan, insertion, tile
Liberty and hold cell scripts and the starting sums are each run in every
release build on a bad input that they must reject.

The tile Liberty views are written with one corner per timing session and
without a driving cell on ``clk``, because the model writer otherwise adds
the clock driver's delay to every arc and the slow clock-to-output to
every view. Until sign-off, each miss stands in ``signoff/pending`` with
its figure, under a key without a colon for a project script.

11.3 Continuous integration
---------------------------

Every landing runs the lock, design and bench checks, the mutants from the
first landing whose bench passes, and coverage from RTL freeze on. The flow
then runs the tile through global placement and fails on an unconstrained
endpoint, a constraint that matches nothing or an unconnected supply, and
an equivalence check proves the netlist of that flow equal to the RTL. The
early sign-off run holds the tile's placed database and the top's
synthesized netlist to their constraints. The floorplan and scan check
closes the list. The aim is 20 minutes.

The block's mutant runs take longer than every other step together, so
the function checks of both levels run in the background beside the
layout steps, with their logs printed at the end. The block is synthesized
against the committed tile Liberty, without rebuilding the tile's views.

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs
the sign-off command and the project scripts. The design is signed off when
one such run passes at both levels with the scripts passing.

11.4 Mutants
------------

The sign-off command draws 30 mutants over all modules and 20 more in
control logic at each level, and the benches must catch 26 and 14 of them.
Each survivor of the last full draw is listed below with the reason that
no bench can catch it. Each changes only register contents that no output
shows, or outputs while the interface leaves them open.

=====  ======  ======================================  ==================================
Level  Mutant  Change                                  Reason
=====  ======  ======================================  ==================================
tile   8       ``~reset_n`` stuck at 0 in the chain    the chain data registers keep
               gate enable (``ta_tile``)               their value through reset, and
                                                       ``cfg_out_slot``, ``cfg_out_word``
                                                       and ``cfg_out_data`` are not
                                                       specified while ``cfg_out_valid``
                                                       is low
block  11      reset term of a stage gate enable       the stage data registers skip
               stuck off (``ta_front``, tile 5)        their load during reset, but they
                                                       have no reset, are read only under
                                                       a stage valid bit that reset
                                                       clears, and are written at the
                                                       edge that sets that bit
block  15      reset term of a queue entry gate        as for mutant 11, for a queue
               enable stuck off (``ta_pixel_queue``,   entry, which is read only while
               tile 15)                                the queue count covers it
=====  ======  ======================================  ==================================

The reset terms stay in the gate enables, because Section 4.5 requires
every functional clock-gate enable to be ORed with the reset of its level.

Block mutant 102 stuck the term ``&(credit_two_q & pix_credit)`` of
``room_after_beat`` in ``ta_credit_ctrl`` at 0 and survived, because the
term is always 0. A tile's counter is full only while its ingress FIFO is
empty, and an empty FIFO has no entry to free, so ``credit_two_q[k]`` and
``pix_credit[k]`` are never high together once the block control has left
reset. An immediate assertion in ``ta_credit_ctrl`` holds this at every
edge of every bench run, and it fires on a copy of the RTL whose counter
jumps from one credit to two on a single return. The term was then
removed, so ``room_after_beat`` is low in a cycle that follows a forward.
Two beats on consecutive edges are still always followed by a cycle with
``issue_ready`` low, as before.

11.5 Sign-off checks
--------------------

Each level has its own sign-off configuration, which includes its locked
limits. The tile is run first, then the top. The checks apply as below.

==========================================  =====  =====  ======================
Check                                       Tile   Top    Note
==========================================  =====  =====  ======================
lock, design, bench, coverage, mutants      yes    yes    tile with its own
                                                          bench
gatesim, size, equiv, rtl, structure        yes    yes
crossings                                   yes    yes    none listed, one
                                                          clock
placement, grid, routing, power, ir         yes    yes    drop 0.6% tile,
                                                          1.4% top
macros                                      n/a    yes    the 16 tile instances
drc, lvs                                    yes    yes
corners, parasitics, slack, clocks,         yes    yes    both modes
electrical, sdc, constrained, exceptions
levels                                      n/a    yes    tile run must pass
goals                                       n/a    yes    8 pixels per cycle,
                                                          24 cycles
record                                      yes    yes
antenna                                     n/a    n/a    no antenna rules in
                                                          the kit
rebuilt                                     yes    n/a    tile LEF and Liberty
frozen                                      n/a    n/a    release 1.2's tile only
                                                          (Section 13.5)
faults                                      n/a    n/a    release 1.2 only
                                                          (Section 13.5)
==========================================  =====  =====  ======================

11.6 Equivalence Coverage
-------------------------

Four checks compare the tile's netlists with the RTL or with one another,
and none of them alone proves the final tile equal to the RTL at every
point. Sign-off's checks and the project's proof hold ``scan_en`` at 0 and
leave out the ``scan_out`` ports, so scan shift rests on the scan shift
simulation (Section 11.2). The figures are those of the release build,
run T07-clock for the tile and run B08 for the block.

The checks and what each decided at the tile are listed below.

=====================  ==================  ============================  ======================
Check                  Compares            Proved                        Not proved
=====================  ==================  ============================  ======================
synthesis self-check   its own steps,      all hierarchy, word, logic,   7 of the 10 register
                       RTL to synthesized  arithmetic, cell and          checks, on power-up
                                           netlist checks, and 3         values, only simulated
                                           register checks
sign-off ``equiv``     final, synthesized  153 outputs, and the next     none
                                           state, clock and reset of
                                           6,086 registers
sign-off ``rtl``       final, RTL          153 outputs, 5,642 next       444 next states, on
                                           states, 6,086 clocks and      random runs only
                                           resets
project's proof        placed, RTL         153 outputs, with registers   no register on its own
                                           unpaired
=====================  ==================  ============================  ======================

The synthesis tool's self-check covers the tool's own steps from the
design as read to the netlist, and does not compare the netlist with the
RTL. Of the 10 checks of its register part, 7 were only simulated, all
of them on the power-up values of registers. They are not the 444 points
below.

Sign-off's ``rtl`` check counts 18,411 compare points, which are the 153
outputs and the next state, clock and reset of each of the 6,086
registers. Its proof left 444 next states undecided, and these rest on 64
random runs of 20,000 cycles, which showed no difference from the RTL. The
undecided bits are listed below by register. All but four are bits of the
truncated products or of the address sum. The other four are three bits of
the picker's mask of remaining taps and the control's ``advance``.

=======================================  =====  =========
Register                                 Bits   Undecided
=======================================  =====  =========
``u_front.u_recip.seed_low_q``           24     24
``u_front.u_recip.seed_high_q``          30     26
``u_front.u_recip.newton_low_q``         24     24
``u_front.u_recip.newton_high_q``        30     25
``u_front.u_project_s.partial_low_q``    24     24
``u_front.u_project_s.partial_q``        90     78
``u_front.u_project_s.scaled_q``         25     25
``u_front.u_project_t.partial_low_q``    24     24
``u_front.u_project_t.partial_q``        90     78
``u_front.u_project_t.scaled_q``         25     25
``u_layer_base.partial_low_q``           28     23
``u_layer_base.partial_mid_q``           25     21
``u_layer_base.partial_high_q``          21     9
``u_addr_gen.tile_partial_18_q``         240    34
``u_picker.remaining_q``                 8      3
``u_ctrl.advance``                       1      1
total                                           444
=======================================  =====  =========

The project's equivalence proof (Section 11.3) compares the placed tile
with the RTL at its 153 outputs. It does not pair registers, and it takes
every start state of the netlist to act as some start state of the RTL.
An unknown value of the RTL may match any value of the netlist. The RTL
holds such values, for example the pixel queue's head read
(``entry[read_pointer]``) for a pointer value past its three entries. On
the placed netlist of the release build the proof passed, with every
output proved and no difference. What the 444 registers do at an output of
the placed tile is therefore proved, but none of their next states is
proved on its own.

No chain of proofs joins the final tile to the RTL at the 444 points.
Sign-off's ``equiv`` proves the final netlist equal to the synthesized
one, the project's proof covers the placed netlist, and no check compares
the synthesized netlist with the placed one. The project's proof with the
same settings on the final netlist of the release 1.0 build ended after
709 s with neither a verdict nor a difference (run R02). That netlist held
491 clock gates where the placed one held 42.

The tile of release 1.1 (run T08-power) has the same netlist from
synthesis, and there 448 points rest on random runs, in the same
registers: three more bits of ``u_addr_gen.tile_partial_18_q`` and one
more of ``u_layer_base.partial_high_q``. Which bits the proof settles
within its conflict limit differs between the two netlists.

At the block (run B08) both sign-off checks proved every point: 1,285
outputs, the next state, clock and reset of 5,492 registers, and 3,568
inputs of the tile instances. The tiles are compared there at their pins,
so the points inside a tile rest on the tile's own checks. The block's
synthesis self-check proved every step.

12. Status
==========

The RTL was frozen at the commit that registers rst_n at the tile edge,
after the first pass to GDS. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Two changes have
been made since. The top's RTL joins the tile row chains, because the
equivalence checks of run B03 found the 128 tile ``scan_in`` pins rewired
by the scan stitching and so unequal to the RTL. The term
``&(credit_two_q & pix_credit)`` of ``room_after_beat`` was removed after
block mutant 102 showed it to be always 0, with an assertion that holds
this over every bench run (Section 11.4).

Release 1.0 is the build of run B08 for the block and T07-clock for the
tile, one ``make signoff`` from a clean checkout. Its verdicts and the own
checks are recorded in the project's run records (Release 1.0).

Release 1.1 is the build of run B09-power for the block and T08-power for
the tile, with the same RTL. It cut the block's power at the workload from
108.3 to 90.3 mW and the tile's from 3.50 to 2.85 mW, against goals of
92 mW and 3.1 mW, and the top's static drop to 1.13% against a goal of
1.30% (Sections 5.4, 7.1, 8.6 and 9). Its verdicts and the own checks are
recorded in the project's run records (Release 1.1).

Release 1.2 adds the edge clamp of Section 13 as an ECO on release 1.1.
The RTL change is a patch that the build applies to a copy, so the RTL of
release 1.1 stays as frozen and its layouts are rebuilt unchanged. The
ECO's tile is run E01, which added 342 cells to the routed tile of release
1.1 and kept its slack, clock and power (the project's run records, E01
Edge Clamp ECO). The block keeps release 1.1's layout with the new tile.
The release build of release 1.2 (commit 277ba4e) signed off both levels
with the release bars and passed every project check and the hand-off.
Its first build (commit 1da20fe) failed the block on a frozen table that
compared the unchanged block layout with itself; the block's configuration
now has none, and the SHA-256 sum of the block's final DEF shows that its
layout is release 1.1's (the project's run records, Release 1.2).

Release 1.3 rebuilds the block top of Section 14 on the tile of release
1.2, from the same RTL. Its top scripts changed in place, so release 1.2
and the earlier releases build from their own commits. The release build
of release 1.3 (commit 50a1903, run B14 for the block) is recorded in
the project's run records (Release 1.3).

13. Release 1.2: Edge Clamp
===========================

13.1 Function
-------------

Release 1.2 adds non-seamless cube sampling per descriptor. Descriptor bit
396 becomes ``edge_clamp`` (Maracaibo-TA Interface and Function, Sections
5.2 and 6.8). With it set in the beat's slot, a tap outside the face in
either coordinate stays on the major face, with its outside coordinate set
to 0 below the face and to w - 1 at w, and its other coordinate kept. With
it clear, every request is that of release 1.1. The latency, the pipeline
depth, the ports and every other stage are unchanged.

13.2 Logic
----------

The top already holds all 512 packet bits and sends word 6 (bits 384 to
447) down the chain to every tile, so the top's RTL, netlist and layout
stay those of release 1.1. In the tile the change is confined to two
units, as below.

==================  ==========================================================
Unit                Change
==================  ==========================================================
descriptor store    word 6 keeps 13 bits instead of 12. Bit 12 of word 6 is
                    ``edge_clamp``, one flop in each slot on word 6's clock
                    gate of that slot, loaded with the reset-masked data like
                    every other bit of the store, so reset clears it.
seam remap          the stage 15 slot bit selects the slot's ``edge_clamp``.
                    When it is set, the route of every tap outside in u or v
                    is replaced by the major face, ``SEL_ZERO`` or
                    ``SEL_LAST`` by the tap's side for the outside coordinate,
                    and ``SEL_K`` for the other.
==================  ==========================================================

A tap outside in both coordinates takes the vertex branch, which already
gives the clamped result, so the override changes only taps outside in
exactly one coordinate. The descriptor store holds 397 bits in each slot,
and the tile 6,088 flops. Both new flops join the tile chain that holds 17
of word 6's 24 flops, which had 759 flops. Every tile chain then has 761
flops and inverts, and every tile row chain has 12,176.

13.3 Netlist Change
-------------------

No net of the release 1.1 netlist carries the clamped face or
coordinates, because that netlist never forms a route with the major face
at an edge. The change therefore adds one select ahead of the D pin of
each of the 264 stage 16 registers of the taps' face, u and v (3 + 15 + 15
bits for each of the 8 taps). For tap *t*, with the slot's ``edge_clamp``
as *c* and the tap's outside flags as *ou* and *ov*:

====================  ========================================================
Signal                Function
====================  ========================================================
inside u              *c* and *ov* and not *ou*: u kept, v clamped
inside v              *c* and *ou* and not *ov*: v kept, u clamped
keep                  neither of the two: the release 1.1 D value
face bit              major face bit under either condition
u bit, first tap      u under inside u, 0 under inside v
u bit, second tap     u under inside u, w - 1 under inside v
v bit, first tap      v under inside v, 0 under inside u
v bit, second tap     v under inside v, w - 1 under inside u
====================  ========================================================

Each D pin takes one AO22 or AO222 cell, and each tap three condition
cells. The slot select is one AOI22 cell and a buffer, which drives the 16
condition cells. The bits of w - 1 and the true and inverted values of the
stage 15 registers come from existing nets where the netlist has them,
found by their logic function, and from one new cell each otherwise. An
existing net is taken only where its driver has 80 ps of setup slack or
more before the change, because the new loads slow the paths of release
1.1 through it, and each face bit gets an inverter of its own for its 16
loads. On the synthesized tile of release 1.1 this comes to 342 cells, 2
of them flops, with 116 existing nets taken, and on the routed tile to
342 cells with 133 nets taken.

13.4 Timing
-----------

The select adds one cell to every stage 16 path. In the routed tile of
release 1.1 the worst setup slack at these registers is 107.8 ps at SS and
the worst hold slack 31.3 ps at FF, against 40 to 70 ps for an AO22 or
AO222 with its load. The conditions fan out to up to 33 pins each from
stage 15 registers. Each new cell is placed by the cells that drive its
inputs, or at the flop whose D pin it drives, so that the pins of release
1.1 that it loads see a short wire. After the ECO the worst setup slack at
these registers is 22.4 ps at SS in the flow, and the tile's worst setup
and hold slack are those of release 1.1. Should a path miss, the new
cells are resized or given a lower threshold; no cell of release 1.1 is
changed.

13.5 Implementation
-------------------

The change is made as an ECO on the routed tile of release 1.1, whose
RTL, bench, model, constraints, layout scripts and views stay as they are,
so that the build still reproduces both released layouts. The patches to
the RTL, the model and the benches are kept apart from the sources and
applied to a copy at build time. The patched RTL is synthesized with the
settings of release 1.1 as the equivalence reference. The netlist change is
a script that finds the registers above by name and is tried first on the
synthesized tile of release 1.1, where its result is proved equal to the
patched RTL's synthesis. The layout ECO places the new cells in free sites
near their loads with every cell of release 1.1 locked, repairs timing on
the new cells only, and routes the changed nets again. It writes the
tile's GDS, LEF, netlist, parasitics and SS, TT and FF Liberty again. The
ECO's views are kept apart from those of release 1.1, which stay the
committed views of release 1.1. The block's database is that of release
1.1, timed with the new tile views, and its GDS is merged with the new
tile's GDS.

Both levels of release 1.2 have sign-off configurations of their own, with
the same locked limits and the goals of release 1.1. The tile's has a
frozen table against release 1.1's routed tile. The block's has none: the
ECO leaves the block's layout as release 1.1's, which the build shows by
the SHA-256 sum of the block's final DEF, and a frozen table there would
compare the layout with itself. The tile configuration runs the patched
benches and model. The project's own checks of Section 11.2 run on the
ECO's tile inside the block of release 1.1.

13.6 Verification
-----------------

The benches' descriptor generators take bit 396 as an argument. The
runs of Section 11.1 keep it at 0 and draw bits 397 to 511 at random, and
pass on the ECO's RTL as on release 1.1's. The clamp cases are folded into
the tile bench's seam, reload and reset runs, so that the run limit and
the workload of release 1.1 hold. They cover every face with a tap past
each edge at both mips with the bit set and clear, vertex taps, levels of
width 1 and 2, beats alternating between slots with the bit set and
clear, a packet that changes only bit 396 while beats of both slots are in
flight, reserved bits set, and a reset in mid-traffic after which the bit
reads as 0 until word 6 is loaded again. A packet loads all eight words,
so only the tile bench, which drives the chain port, can load word 0
alone after a reset and show that the bit was cleared. The workload with
the bit set in both slots runs apart from the workload run and prints its
own figures.

14. Release 1.3: Block Top Hold Padding
=======================================

Release 1.3 rebuilds the block top from its unchanged RTL on the tile of
release 1.2, whose views, GDS and sign-off configuration stay as they
are. Its aim is the top's hold padding, which in release 1.2 took 10,448
delay cells against 12,432 synthesized cells, and its power.

14.1 Shader Input Hold
----------------------

Each ``issue_data`` input runs from its port buffer to one issue port
register. Its minimum input delay of 0 counts from the register nearest
the mean clock arrival, which stands on another branch of the south tree.
At FF the input must therefore be delayed by the capture register's late
clock arrival less the reference register's early one, plus 8 ps of
uncertainty and about 6 ps of hold time. The timer gives an input delay
against a reference pin no credit for the clock path that the two
registers share (0.0 ps, where an output path of the same tree is
credited 11.7 ps), so the 5% derates fall on the whole of the roughly
230 ps of FF insertion on both sides. Measured in release 1.2's routed
block from the port pin to the register's D pin, the inputs need 40.5 to
51.4 ps at FF, 44.2 ps at the median, before any margin.

The issue port registers are not clocked early to reduce this. That
would move the need onto the 512 decoder buffer flops and the scan links
that they feed, split the flat and view means by about 20 ps, and bring
the block skew to about 90 of its 100 ps.

14.2 Delay Cells
----------------

Each shader input gets one delay cell of the size it needs behind its
port buffer, in place of the strings of the smallest cells that the
repair builds. The kit's delay cells are listed below in RVT at a 15 ps
input edge and a 1 fF load (``scripts/delay_cells.py``), with the faster
edge at FF under the early derate and the slower at SS under the late
derate, and the energy of one transition at TT, internal and input.

=============  =========  ==========  =========  ==========  ========  ======
Cell           FF, ps     FF early,   SS, ps     SS late,    Area,     Energy,
                          ps                     ps          um2       fJ
=============  =========  ==========  =========  ==========  ========  ======
``HB1xp67``    17.6       16.4        33.7       36.2        0.0583    0.30
``HB2xp67``    25.9       23.5        51.2       58.0        0.0729    0.36
``HB3xp67``    34.8       30.9        70.9       82.8        0.0875    0.40
``HB4xp67``    44.6       38.9        92.4       109.7       0.1021    0.45
``BUFx2``      15.5       14.3        28.1       31.2        0.0729    0.62
=============  =========  ==========  =========  ==========  ========  ======

After the clock tree, each input's port buffer is made an RVT ``BUFx2``
and kept from the repairs, whose area recovery would otherwise make it a
delay cell too. The input's hold slack at FF is read, and the smallest
delay cell whose delay covers the miss is inserted after the buffer and
taken one size up while the miss remains. In release 1.3, 2,232 of the
2,240 inputs take ``HB4xp67`` and 8 ``HB3xp67``, and the repair on
extracted wires adds a second, small cell to 41 of them.

The shader inputs keep a hold margin of their own, 5 ps, where the
repairs keep 20 ps elsewhere (Section 9 and the block settings). On the
routed trees of runs B12-hold-c to B12-hold-e, sign-off read the inputs'
hold at FF at most 3.1 ps worse than the flow, with medians of -0.2 to
1.0 ps, so the margin leaves about 2 ps over the largest difference. The flow
applies it by moving the inputs' minimum input delay in the repair stages
by the difference of the two margins. The padded inputs keep at least
156 ps of setup slack at SS.

Hold is repaired on extracted wires only. On global routes the repair
added 2,766 delay cells for 317 endpoints, most of them on inputs and
lanes that the extraction then read well over their margin, where the
repair on extracted wires needed 159.

14.3 Hold Cells by Class
------------------------

The top's delay cells are counted on the final DEF by the project's hold
cell script, by the cell that drives each one and the loads at the end of
its chain. The count must stay at 6,000 or fewer, which the project's
checks hold. Release 1.2's top had 10,448 and release 1.3's has 3,978.
Each class with its need at FF and its cause is tabulated in the project's
run records (B12-hold Block Hold Padding Recovery).

The output port buffers are left as delay cells, because ``HB1xp67``
costs half the energy of ``BUFx2`` at the outputs' high activity. The
tile-output and logic classes fell once hold was no longer repaired on
global routes, whose estimate read their hold up to 25 ps worse than the
extraction.
