.. ============================================================================
.. interface.rst : ports, registers and arithmetic of Maracaibo-TA
.. ============================================================================

==============================================
Maracaibo-TA Interface and Function
==============================================

1. Function
===========

Maracaibo-TA takes one beat of 16 shader lanes per transfer and turns each
lane's cube-array texture coordinate into trilinear line requests for the
texture cache. Each lane is served by its own tile, and the lanes never
interact: two lanes that need the same line both request it. Every value in
this document is exact. A testbench that follows it reproduces every bit
of every request, and the order of each lane's requests.

All state is clocked by ``clk`` on its rising edge. Edges are numbered, and
cycle *c* is the interval between edge *c* and edge *c* + 1. A transfer on a
valid/ready pair takes place at an edge at which both are sampled high.

2. Ports
========

2.1 Block ports
---------------

The block ``maracaibo_ta`` has the ports below. Buses are lane-major: lane
*l* of ``issue_data`` is bits [140l+139:140l] and lane *l* of ``req_data``
is bits [80l+79:80l].

=================  ====  =====  ===============================================
Port               Dir   Width  Description
=================  ====  =====  ===============================================
``clk``            in    1      core clock, 888.889 ps
``rst_n``          in    1      reset, active low, synchronous to ``clk``
``scan_en``        in    1      scan shift enable
``scan_in``        in    16     scan inputs; [7:0] block chains, [15:8] tile row
``scan_out``       out   16     scan outputs, as ``scan_in``
``issue_valid``    in    1      beat or packet offered
``issue_ready``    out   1      transfer accepted at the next edge; registered
``issue_kind``     in    1      0 pixel beat, 1 descriptor packet
``issue_slot``     in    1      descriptor slot used by the beat or written
``issue_data``     in    2240   16 lanes of 140 bits
``req_valid``      out   4      request of quad *q* (lanes 4q to 4q+3) offered
``req_ready``      in    4      cache accepts quad *q*
``req_data``       out   1280   16 lanes of 80 bits
=================  ====  =====  ===============================================

2.2 Tile ports
--------------

The tile ``ta_tile`` serves one lane. Its ports are listed below. Every
input except ``req_accept`` and ``rst_n`` is registered at the tile edge,
and every output is driven by a register. ``rst_n`` comes from a register
of the block and is registered once more at the tile's edge, so the tile's
registers are cleared from the second edge at which ``rst_n`` is sampled
low, and the tile takes a pixel again from the edge after the first at which
``rst_n`` is sampled high.

=====================  ====  =====  ===========================================
Port                   Dir   Width  Description
=====================  ====  =====  ===========================================
``clk``                in    1      core clock
``rst_n``              in    1      reset from the block's reset pipeline
``scan_en``            in    1      scan shift enable
``scan_in``            in    8      scan chain inputs, west edge
``scan_out``           out   8      scan chain outputs, east edge
``pix_valid``          in    1      a beat for this lane
``pix_slot``           in    1      descriptor slot of the beat
``pix_data``           in    140    the lane's 140 bits
``pix_credit``         out   1      one-cycle pulse per ingress entry freed
``slot_busy``          out   2      a pixel of slot *s* is inside the tile
``req_valid``          out   1      request register full
``req_data``           out   80     request register
``req_accept``         in    1      the block takes the request (unregistered)
``cfg_in_valid``       in    1      descriptor chain word valid, west edge
``cfg_in_slot``        in    1      slot written
``cfg_in_word``        in    3      word index, 0 to 7
``cfg_in_data``        in    64     word
``cfg_out_valid``      out   1      chain, registered, east edge
``cfg_out_slot``       out   1      chain
``cfg_out_word``       out   3      chain
``cfg_out_data``       out   64     chain
=====================  ====  =====  ===========================================

3. Transfers
============

3.1 Issue port
--------------

The source raises ``issue_valid`` with an item and holds the item and
``issue_valid`` unchanged until the edge that transfers it. ``issue_ready``
is a register whose next value depends on the item offered in the current
cycle, so an item that is withdrawn or changed before its transfer can be
accepted under the wrong conditions. Outside reset, with ``issue_valid``
low, ``issue_ready`` is high when every tile can take a beat and no packet
is being loaded, and low otherwise, so an item offered to an idle block is
accepted at the next edge. A beat (``issue_kind`` = 0) carries one pixel
per lane and names the descriptor slot that it uses. A descriptor packet
(``issue_kind`` = 1) writes slot ``issue_slot``. A packet is being loaded
from the edge that transfers it until its load is complete.

The block accepts items under these rules:

* A beat is accepted only when every tile can take it. The sustained rate is
  one beat every two cycles.
* A packet is accepted only while no other packet is being loaded. It takes
  no beat credit. A packet first offered in cycle *c* while no other packet
  is being loaded is transferred at edge *c* + 1 or *c* + 2, whatever the
  tiles hold.
* While a packet for slot *s* is being loaded, a beat for slot *s* is not
  accepted. It is accepted no earlier than the cycle after the load is
  complete, so its latency counts from then.
* While a packet is being loaded, ``issue_ready`` is raised only after the
  offered item has been seen in an earlier cycle, and falls again after each
  transfer. Beats for the other slot therefore pass at one every two cycles.

A packet's load starts once no beat for its slot has been forwarded to the
tiles in the last four cycles and no tile reports the slot busy. Its eight
words then pass once along the row of tiles, and the load is complete two
edges after tile 15 has written the last word. With the tiles idle, a beat
for the loaded slot offered right after the packet is accepted 28 cycles
after the packet. A second packet offered right after a packet is accepted
28 cycles after it in the same way. A beat for the other slot offered right
after the packet is accepted 2 cycles after it.

A beat always uses the descriptor of the last packet accepted before it for
its slot. A slot that has not been written since reset reads as all zeros.

3.2 Request port
----------------

Quad *q* carries lanes 4q to 4q+3. While ``req_valid[q]`` is high the four
lanes' requests are held on ``req_data`` until the edge at which
``req_ready[q]`` is high. While ``req_valid[q]`` is high the quad's whole
``req_data`` is held, so a lane without a request gains none before the
transfer. ``req_valid[q]`` is high only while at least one lane of the quad
holds a request. A lane with no request in that transfer shows a tap map of
zero, and its other bits are then undefined. The cache may hold
``req_ready[q]`` low for any number of cycles. The quads are independent.

Every request of a lane appears in exactly one transfer, in the order of
Section 6.10. Requests of different lanes have no order between them.

4. Lane Format
==============

A lane's 140 bits are laid out as follows.

=========  =======  ==========================================================
Bits       Field    Format
=========  =======  ==========================================================
[31:0]     x        binary32
[63:32]    y        binary32
[95:64]    z        binary32
[127:96]   index    binary32, array layer before rounding
[139:128]  lod      unsigned, 4 integer and 8 fraction bits
=========  =======  ==========================================================

5. Descriptor
=============

5.1 Packet
----------

A descriptor packet carries the 512-bit descriptor in the x fields of the
16 lanes: lane *l* bits [31:0] hold descriptor bits [32l+31:32l]. All other
bits of the packet are ignored. The block sends the descriptor to every tile
as eight 64-bit words, word *w* being descriptor bits [64w+63:64w].

5.2 Fields
----------

The descriptor fields below are used, each held per slot as Section 3.1
states. Bits 397 to 511 are reserved and ignored, and software should
write them as 0. Offsets and the base are counted in 4 KB tiles.

==========  ===============  =================================================
Bits        Field            Meaning
==========  ===============  =================================================
[29:0]      ``base``         byte address [41:12] of level 0, layer 0, face 0
[53:30]     ``face_stride``  distance between faces, in 4 KB tiles
[57:54]     ``size_log2``    level 0 face width is 2^size_log2 texels
[61:58]     ``last_mip``     last mip level
[64:62]     ``bpp_log2``     bytes per texel is 2^bpp_log2; 5 to 7 read as 4
[75:65]     ``last_layer``   last array layer
[76+20k+19  ``mip_offset``   offset of level *k* within a face, *k* = 0 to 15
:76+20k]
[396]       ``edge_clamp``   1: a tap past a face edge is clamped to the major
                             face (Section 6.8); 0: seamless sampling
==========  ===============  =================================================

``edge_clamp`` is new in release 1.2 and is not a compatible change.
Release 1.1 ignores bit 396, so a descriptor with the bit set gives
seamless requests there and clamped requests in release 1.2. Software must
write bit 396 as 0 for seamless sampling.

6. Arithmetic of a Lane
=======================

6.1 Special values
------------------

A component whose exponent field is zero (zero or denormal) is read as a
zero of the same sign. If any of x, y and z is infinite or NaN, or all three
read as zero, the direction is replaced by (+0, +0, +1.0). Such a pixel
therefore samples the centre of face +Z.

The index is read as follows: an exponent field of zero reads as +0; a set
sign bit (negative values, -0, -infinity and any NaN with the sign set) gives
layer 0; a NaN with the sign clear gives layer 0; +infinity gives
``last_layer``.

6.2 Major axis and face
-----------------------

Magnitudes are compared as the 31-bit unsigned integers formed by the
exponent and fraction fields. A denormal can decide the order only when all
three components read as zero, and that direction is replaced. Z is the major axis if \|z\| >= \|x\| and
\|z\| >= \|y\|; otherwise Y if \|y\| >= \|x\|; otherwise X. Ties thus go to
Z, then Y. The face and the coordinates sc, tc and ma follow the table
below.

======  ====  =========  ======  ======
Axis    Sign  Face       sc      tc
======  ====  =========  ======  ======
X       +     0 (+X)     -z      -y
X       -     1 (-X)     +z      -y
Y       +     2 (+Y)     +x      +z
Y       -     3 (-Y)     +x      -z
Z       +     4 (+Z)     +x      -y
Z       -     5 (-Z)     -x      -y
======  ====  =========  ======  ======

The sign is the sign bit of the major component. ma is its magnitude.

6.3 Reciprocal
--------------

Let ma have biased exponent *E* and 24-bit significand *M* (hidden bit set),
so ma = M x 2^(E-150). Let *i* be fraction bits [22:14] of ma. The
reciprocal of M x 2^-23 is formed in three truncated products:

======  ==========================================  =========================
Step    Integer result                              Value
======  ==========================================  =========================
seed    R0 = floor(4194304 / (1025 + 2i))           R0 x 2^-12
m r0    P = floor(M x R0 / 2^12)                    P x 2^-23
2 - m   D = 2^24 - P                                D x 2^-23
r1      R1 = floor(R0 x D / 2^11)                   R1 x 2^-24
======  ==========================================  =========================

The seed table has 512 entries of 12 bits. Over every M, P lies between
8,378,736 and 8,396,783, so D fits in 24 bits, and R1 is at most
16,777,200.

6.4 Projection
--------------

For sc (and alike for tc) with biased exponent *Es* and significand *Ms*, the
quotient with 24 fraction bits is

    Q = min(floor(Ms x R1 / 2^(23 + E - Es)), 2^24)

with Q = 0 when sc reads as zero. The limit is reached: when \|sc\| equals
ma, the product comes to 2^24 + 1 for many significands. The face coordinate with 24 fraction bits,
in [0, 1], is

    S = (2^24 + Q) >> 1 when sc is positive, and S = (2^24 - Q) >> 1 when it
    is negative.

T is formed from tc in the same way.

6.5 Layer
---------

For a positive finite index with biased exponent *Ei* and significand *Mi*,
the layer is floor(index + 0.5) = (floor(Mi x 2^(Ei - 149)) + 1) >> 1,
limited to ``last_layer``. An index of 2^12 or more gives ``last_layer``.

6.6 Mip levels
--------------

Let *n* = lod[11:8] and *f* = lod[7:0]. If *n* < ``last_mip``, the two
levels are m0 = *n* and m1 = *n* + 1, and the LOD fraction is *f*.
Otherwise m0 = m1 = ``last_mip`` and the LOD fraction is 0. The width of
level *m* is 2^wm texels with wm = max(``size_log2`` - *m*, 0).

6.7 Texel coordinates
---------------------

For each of the two levels, the texel coordinates with 8 fraction bits are
signed integers:

    U = ((S << wm) >> 16) - 128, V = ((T << wm) >> 16) - 128

The tap origin is u0 = U >> 8 (arithmetic shift) and v0 = V >> 8. The
fractions are U[7:0] and V[7:0].

6.8 Taps and seam remap
-----------------------

Tap *t* = 4m' + 2dy + dx (m' = 0 for m0, 1 for m1) is the texel
(u0 + dx, v0 + dy) of its level, on the major face. Let w = 2^wm. A tap
with 0 <= u < w and 0 <= v < w stays on the major face. A tap outside in
one coordinate moves to the adjacent face by the table below, where *k* is
its coordinate that is in range. A tap outside in both coordinates lies past
a cube vertex, and repeats the major-face tap: its face is the major face
and its coordinates are u and v each limited to [0, w - 1].

When the beat's slot has ``edge_clamp`` set, every tap outside the face in
either coordinate is handled as a vertex tap: its face is the major face,
and u and v are each limited to [0, w - 1]. The coordinate that is in range
is kept, and the one outside becomes 0 below the face and w - 1 at w. Taps
inside the face are not changed, and the line merge, the request order and
the request format are those of Sections 6.9 to 6.11. At a level of width
1 every tap lies at (0, 0). With ``edge_clamp`` clear, the table below
applies.

======  ======  ====  =========  =========
Face    Edge    New   u'         v'
======  ======  ====  =========  =========
+X      u < 0   +Z    w-1        k
+X      u >= w  -Z    0          k
+X      v < 0   +Y    w-1        w-1-k
+X      v >= w  -Y    w-1        k
-X      u < 0   -Z    w-1        k
-X      u >= w  +Z    0          k
-X      v < 0   +Y    0          k
-X      v >= w  -Y    0          w-1-k
+Y      u < 0   -X    k          0
+Y      u >= w  +X    w-1-k      0
+Y      v < 0   -Z    w-1-k      0
+Y      v >= w  +Z    k          0
-Y      u < 0   -X    w-1-k      w-1
-Y      u >= w  +X    k          w-1
-Y      v < 0   +Z    k          w-1
-Y      v >= w  -Z    w-1-k      w-1
+Z      u < 0   -X    w-1        k
+Z      u >= w  +X    0          k
+Z      v < 0   +Y    k          w-1
+Z      v >= w  -Y    k          0
-Z      u < 0   +X    w-1        k
-Z      u >= w  -X    0          k
-Z      v < 0   +Y    w-1-k      0
-Z      v >= w  -Y    w-1-k      w-1
======  ======  ====  =========  =========

6.9 Addresses
-------------

Let b = min(``bpp_log2``, 4). A 4 KB tile holds 2^(12-b) texels, in a block
2^tw texels wide and 2^th tall, with tw = ceil((12 - b) / 2) and
th = floor((12 - b) / 2). For a tap on face *f*, layer *L*, level *m*, at
(u, v):

* tile index: ((v >> th) << max(wm - tw, 0)) + (u >> tw)
* Morton offset: bit 2j of the offset is u[j] and bit 2j+1 is v[j], for
  j < th; when tw > th, bit 2th is u[th]. The offset has 12 - b bits.
* tile address, modulo 2^30:
  ``base`` + (6L + f) x ``face_stride`` + ``mip_offset``\ [m] + tile index
* byte address, 42 bits: tile address x 4096 + (Morton offset << b)

The line of a tap is its byte address [41:7], and its offset in the line is
bits [6:0].

6.10 Line merge and request order
---------------------------------

A pixel's eight taps form its requests. Starting with all eight taps
remaining, the lowest remaining tap *i* opens a request. The request's tap
map holds every remaining tap whose line equals tap *i*'s, and those taps
are removed. This repeats until no tap remains. A lane's requests leave in
pixel order, and within a pixel in the order formed here.

6.11 Request format
-------------------

The 80-bit request is laid out as follows. The mip of a request is that of
its opening tap *i* (level m0 for *i* < 4, m1 otherwise).

=========  ===========  =====================================================
Bits       Field        Value
=========  ===========  =====================================================
[79:45]    line         byte address [41:7] of the line
[44:37]    tap map      bit *t* set for each tap *t* in the line
[36:29]    u fraction   U[7:0] of the request's mip
[28:21]    v fraction   V[7:0] of the request's mip
[20:13]    LOD          LOD fraction (Section 6.6)
[12:6]     offset       byte offset of tap *i* in the line
[5:2]      tag          beats before this one since reset, mod 16, a count,
                        not an identifier: a lane can owe requests of more
                        than 16 pixels at once
[1]        mip          0 when tap *i* < 4, else 1
[0]        last         the pixel has no further request
=========  ===========  =====================================================

7. Flow Control and Performance
===============================

7.1 Throughput
--------------

Each tile issues at most one request per cycle. A pixel with *k* requests
takes *k* cycles of its tile. With one line per mip, every pixel takes two
cycles, and the block sustains one beat every two cycles, 8 pixels per
cycle. A footprint that crosses into another line costs one cycle for each
extra line.

7.2 Latency
-----------

A beat accepted at edge *a*, with every tile idle and ``req_ready`` high,
shows every lane's first request on ``req_data`` from edge *a* + 22. The
bound is 24 cycles. It holds for every beat of a stream whose pixels each
need at most one line per mip, at any rate that the port accepts, with
``req_ready`` high.

A lane can fall behind this schedule when ``req_ready`` is low or when a
pixel needs more than one line per mip. While a pixel waits in its ingress
FIFO and its queue holds a pixel that waits behind one not yet started, or
three pixels, the tile stops its pipeline. That withholds beat credits, so
the block accepts fewer beats until the queue has drained. Beats in flight at that time may exceed the
bound. Every beat accepted 64 or more cycles after the last such event, with
the conditions of the previous paragraph holding since, meets it. An event
is an edge at which ``req_valid[q]`` is high and ``req_ready[q]`` low, or
the edge that transfers the last request of a pixel with more than one line
per mip.

7.3 Tile timing
---------------

A tile that samples ``pix_valid`` at edge *e*, with its picker idle and its
pipeline not stopped, shows the pixel's first request in its request register from edge
*e* + 20. A pixel that reaches the queue while the picker still works on an
earlier pixel waits for it. The credit loop admits beats in pairs on
consecutive edges, so the second pixel of a pair normally shows its first
request from edge *e* + 21, and its block latency is 23 cycles. The
request leaves at the first edge at which ``req_valid`` and ``req_accept``
are both high. ``pix_credit`` pulses for one cycle for each ingress entry
freed. The tile holds two ingress entries, and the block never sends a
beat to a tile without a free entry.

``slot_busy[s]`` is high from the edge after the ingress write of a pixel of
slot *s* until the edge after that pixel's last request leaves. The tile
registers the descriptor chain once: a word sampled on ``cfg_in_*`` at edge
*e* appears on ``cfg_out_*`` from edge *e*, and is written into the slot at
edge *e* + 1.

While ``cfg_out_valid`` is low, the values of ``cfg_out_slot``,
``cfg_out_word`` and ``cfg_out_data`` are not specified. These registers
have no reset and may hold an earlier word or a value loaded during reset.
The next tile and the decoder must read them only with ``cfg_out_valid``
high.

8. Shared Resources
===================

This section gives the outcome wherever two requests meet on one address or
resource.

==============================================  ================================
Case                                            Outcome
==============================================  ================================
Taps of one pixel in one line                   one request, all taps in its map
Taps of both mips in one line                   one request, taps of both mips
Two lanes need one line                         each lane requests it
Two pixels of a lane need one line              one request for each pixel
Packet for slot *s*, beat for slot *s* offered  beat waits for the load
Packet for slot *s*, beat for the other slot    beat proceeds
Packet for *s* with beats of *s* in flight      load starts after they leave
Two packets back to back                        second waits for the first
==============================================  ================================

9. Reset
========

``rst_n`` is synchronous and resets the whole block, which has one clock
domain. The shortest pulse is one cycle. Let *r* be the first edge at which
``rst_n`` is sampled high after being sampled low.

* ``issue_ready`` and ``req_valid`` are low from the first edge at which
  ``rst_n`` is sampled low.
* No transfer takes place on either port at an edge at which ``rst_n`` is
  low. The neighbours share the reset.
* At an edge at which ``rst_n`` is sampled low, the source may withdraw or
  change its item.
* ``issue_ready`` rises at edge *r* + 4, so the first transfer can take place
  at edge *r* + 5.
* Reset discards every beat, packet, pixel and request held in the block,
  and any load in progress. Both descriptor slots of every tile read as all
  zeros afterwards, and pixel tags restart at 0.

10. Port Timing
===============

The port budgets count from external registers clocked at this block's
insertion delay. Input and output delays are referenced to the mean clock
arrival at the block's own registers, at each corner. The neighbours must
therefore clock their port registers within the block's insertion delay and
its tolerance, which the integration notes state.

============  =========  ====================================================
Port group    Budget     Reference
============  =========  ====================================================
``issue_*``   445 ps     mean clock arrival at the block's registers
``req_*``     355 ps     mean clock arrival at the block's registers
``rst_n``     445 ps     mean clock arrival at the block's registers
============  =========  ====================================================

11. Scan
========

Every flip-flop is a scan flip-flop. ``scan_en`` high shifts every chain by
one flop per edge. Each tile has 8 chains from ``scan_in`` to ``scan_out``,
and the tiles' chains are joined in a row from tile 0 to tile 15 between
``scan_in[15:8]`` and ``scan_out[15:8]``. The block's own registers form 8
chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. No chain segment
holds more than 800 flops. Clock gates are forced open while ``scan_en`` is
high. In the RTL, ``scan_out`` is driven low, and the chains are stitched
after synthesis.
