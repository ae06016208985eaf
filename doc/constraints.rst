.. ============================================================================
.. constraints.rst : clock, port budgets, exceptions and floorplan sizes
.. ============================================================================

==========================
Maracaibo-TA Constraints
==========================

1. Clock and Modes
==================

Maracaibo-TA has one clock, ``clk``, at 1.125 GHz (888.889 ps), the memory
fabric's clock. Every register of the block and of its 16 lane tiles runs on
it. Timing is closed at the slow corner (SS, 0.63 V, 100 C) with on-chip
variation, and hold is also checked at the fast corner.

Each level has one constraint file, ``constraints/ta_tile.sdc`` for the tile
and ``constraints/maracaibo_ta.sdc`` for the block. The variable ``MODE``
selects the mode in which the file is read.

The two modes are listed below.

=======  ===========  =====================================================
Mode     Period       Use
=======  ===========  =====================================================
func     888.889 ps   functional operation, ``scan_en`` held at 0
shift    10 ns        scan shift at 100 MHz, ``scan_en`` held at 1
=======  ===========  =====================================================

The margins below apply in both modes and at both levels. Times are given in
ps and loads in fF, as the kit's libraries use them.

======================  =========================================
Item                    Value
======================  =========================================
Setup uncertainty       27 ps
Hold uncertainty        8 ps
Derate, cells and nets  0.95 early, 1.05 late
Input driver            ``BUFx4_ASAP7_75t_R``, pin ``Y``, on every input
                        and on ``clk``
======================  =========================================

2. Port Budgets
===============

2.1 Reference
-------------

Every input and output delay counts from the mean clock arrival at the
level's own registers, as Maracaibo-TA Interface and Function, Section 10
states. The constraint files take the reference pin from sign-off's
``at_mean_arrival`` procedure, which gives the plain clock before the clock
tree is built and the register nearest the mean arrival after it. The
budgets therefore assume that the register on the far side of a port is
clocked at the same mean arrival, within the block's skew of 100 ps.

The block's constraints take a named register in place of that choice
when the variable ``port_reference_pin`` is set. Only the project's check
of the tile views against flat timing sets it, so that its two analyses
count from the same register: flat, the register nearest the mean can be a
tile flop, whose clock path the paths to and from that tile's ports share,
and clock reconvergence then credits them by up to 33 ps at SS, which the
views cannot give (run B08-clock-d). The check takes the block's own
register nearest the mean of the block's own registers, and fails unless
that is the register which the constraints choose with the views.

Every minimum delay is 0. A hold check at a port then asks only that the
data leave the near register after the clock edge, and the far register's
early arrival is left to the skew budget.

2.2 Tile
--------

The tile's lane registers stand in a band along its south edge, beside
their pins (Section 4.5), so the tile keeps only what such a register needs
of each lane cycle and the block's lane wires keep the rest. The figures
below are for SS with the 5% derates and were read from the lane paths of
runs T06-tile-b and T06-tile-c.

On the input side the tile's share holds the port buffer, the hold padding,
the flop's setup time, the spread between the lane register's clock and
the reference register, and the setup uncertainty. The hold padding is
needed because every minimum delay is 0 against the reference register. At
FF the lane registers are clocked up to 23 ps after it once the derates
are applied, and with 8 ps of hold uncertainty, 4.5 ps of hold time and the
repair's hold margin of 10 ps each ``pix_data`` bit needs about 45 ps of
delay at FF. The kit's hold cells give that for 150 ps or more at SS, with
the port buffer. At SS the same registers are clocked up to 30 ps before
the reference, which the input path loses. The terms of a lane data input
are listed below.

=======================  =========  =========================================
Term                     ps at SS   Source
=======================  =========  =========================================
port buffer and padding  152        a ``HB4xp67`` and a ``HB1xp67`` cell
setup time               19 to 31   scan flop, D pin
clock spread             30         lane register against the reference
setup uncertainty        27
margin                   about 20
total                    249        input delay 640 ps
=======================  =========  =========================================

On sign-off's parasitics of run T06-tile-e the lane data kept 10.7 ps of
setup at SS and 8.9 ps of hold at FF.

``pix_valid`` and ``pix_slot`` feed the ingress count, the pixel counters
and the pipeline enable before any register, through about 180 ps of logic
at SS. Their share is 309 ps (input delay 580 ps), which left 12.7 ps in
run T06-tile-e.

Every lane output leaves a register of the band through the inverter that
restores its polarity and the port buffer, about 140 ps at SS from the
register's clock pin (request register, 77 ps clock-to-output). With the
setup uncertainty and a margin of about 40 ps the share is 209 ps (output
delay 680 ps), which left 18.3 ps in run T06-tile-e. The lane registers are
clocked before the reference at SS, which helps the outputs.

``req_accept`` comes from the top's skid-empty flop over up to about
420 um, and its budget of 267 ps (0.3 of the period) is set by that wire.
The tile reads it unregistered in the request register's enable and the
picker, about 480 ps of logic, and 95 ps were left in run T06-tile-e. The
descriptor chain and the scan chain run from a register of tile k to a
register of tile k+1 across a gap of 10 um, and each tile takes half the
period, 444 ps, on either side. ``rst_n`` and ``scan_en`` come from the
top's north strip, and keep the former lane budget of 533 ps, since the
reset is registered once at the tile's edge.

Table 1 gives the tile's budgets by port group, in ps for each mode and in
fF for the load.

==========  =====  ======  ======  =====  ============================================
Group       Dir    func    shift   Load   Ports
==========  =====  ======  ======  =====  ============================================
lane        in     640     5000           ``pix_data``
handshake   in     580     5000           ``pix_valid``, ``pix_slot``
accept      in     267     5000           ``req_accept``
north       in     533     5000           ``rst_n``, ``scan_en``
chain       in     444     5000           ``cfg_in_*``, ``scan_in``
lane        out    680     5000    4      ``pix_credit``, ``slot_busy``,
                                          ``req_valid``, ``req_data``
chain       out    444     5000    4      ``cfg_out_*``, ``scan_out``
==========  =====  ======  ======  =====  ============================================

A block path from a port register to the tile pins may therefore take
640 ps with its clock-to-output, and one from the tile pins to a quad
register 680 ps with its setup time. Before run T06-tile-a they had 533 ps
and 489 ps.

2.3 Block
---------

The block's budgets are those of the specification. The shader issue
port is distant and the texture cache port adjacent. Reset and the scan
ports are timed as distant inputs and outputs.

Table 2 gives the block's budgets by port group, in ps for each mode and in
fF for the load.

==========  =====  ======  ======  =====  ============================================
Group       Dir    func    shift   Load   Ports
==========  =====  ======  ======  =====  ============================================
issue       in     445     5000           ``issue_valid``, ``issue_kind``,
                                          ``issue_slot``, ``issue_data``
issue       out    445     5000    10     ``issue_ready``
cache       in     355     5000           ``req_ready``
cache       out    355     5000    4      ``req_valid``, ``req_data``
test        in     445     5000           ``rst_n``, ``scan_en``, ``scan_in``
test        out    445     5000    4      ``scan_out``
==========  =====  ======  ======  =====  ============================================

3. Exceptions
=============

Both levels hold ``scan_en`` by case analysis, and the block also holds the
``scan_out`` pins of its 16 tile instances at 0 in the ``func`` mode. There
are no other exceptions, and no false paths, multicycle paths, clock groups
or disabled arcs.

Table 3 lists the exceptions.

=====  ====================================  ==========================================
Mode   Exception                             Reason
=====  ====================================  ==========================================
func   ``set_case_analysis 0 scan_en``       Functional operation never shifts, so only
                                             the D paths of the scan flops and the
                                             functional clock-gate enables are timed.
func   ``set_case_analysis 0`` on the        Each tile drives ``scan_out`` through an
       ``scan_out`` pins of the 16 tile      AND with its ``scan_en``, which the tile's
       instances (block only)                timing view does not show, so the links
                                             between tiles are held low as flat timing
                                             finds them.
shift  ``set_case_analysis 1 scan_en``       Shift only moves the chains, so every scan
                                             flop is timed through its SI pin with
                                             every clock gate open.
=====  ====================================  ==========================================

The change of ``scan_en`` itself, from shift to capture and back, is timed
in neither mode. The layout's timer passes no rising edge through a clock
gate whose SE pin is held at 1, so the flow's shift-mode reports leave the
registers behind gates untimed, and only sign-off times them.

4. Tile Floorplan
=================

4.1 Outline
-----------

The tile is 7 times as tall as wide at 58% utilization. With the measured
cell area A, every flop counted at the size of its scan twin since the swap
follows, the width is w = sqrt(A / (0.58 x 7)) and the height 7w, rounded
up to whole sites (0.054 um) and whole rows (0.27 um). This gave the
outline of run T04, which the block's floorplan, grid and routing now
stand on. The outline is therefore fixed at that size, and the floorplan
script measures A at every run, reports the outline that A would give and
stops if the utilization of the fixed outline moves more than one point
from 58%.

The tightened lane budgets changed synthesis slightly, and A = 4,460 um2
would now round to 614 sites, which would have moved every pin. The fixed
outline is listed below.

=====================  ==============================
Item                   Value
=====================  ==============================
Width                  33.102 um (613 sites)
Height                 231.930 um (859 rows)
Die area               7,677 um2, 7,750 um2 at most
Utilization            58.1% before taps and buffers
Routing layers         M2 to M5 for signals, M4 to M5 for the clock
=====================  ==============================

4.2 Pins
--------

Pins are found by query and placed at fixed locations, each with a shape
0.192 um deep. Table 4 gives their edges and layers.

=====  ====  =========  ================================  ==============================
Edge   Pins  Layer      Ports                             Placement
=====  ====  =========  ================================  ==============================
south  227   M3, M5     ``pix_valid``, ``pix_slot``,      west to east as listed, buses
                        ``pix_data``, ``pix_credit``,     lowest bit first, layers
                        ``slot_busy``, ``req_valid``,     alternate
                        ``req_accept``, ``req_data``
west   69    M4         ``cfg_in_*``                      south to north: valid, slot,
                                                          word, data
east   69    M4         ``cfg_out_*``                     at the heights of ``cfg_in_*``
west   8     M4         ``scan_in[k]``                    middle of chain k's band
east   8     M4         ``scan_out[k]``                   at the height of ``scan_in[k]``
north  1     M5         ``clk``                           middle of the edge
north  2     M5         ``rst_n``, ``scan_en``            2 um west and east of ``clk``
=====  ====  =========  ================================  ==============================

The 227 south pins are spread evenly over the width less 1 um at each end,
outside the power straps. The descriptor chain's 69 pins stand 0.192 um
apart (four M4 tracks) about the middle of the height, where the descriptor
store sits. Tile k's east pins face tile k+1's west pins at the same heights.

4.3 Power
---------

Every row has VDD and VSS rails on M1 and M2. Straps on M5 run from the
south to the north edge and are the tile's power pins, to which the block's
grid drops its via stacks. Each strap is 0.12 um wide, and a VDD and a VSS
strap stand 0.072 um apart as a pair. The pairs stand in the middle of an
even number of equal columns, about 5.4 um wide, so that the middle of the
tile stays free for the clock trunk on M5 and no strap comes near the west
and east pins. The tile has 6 pairs at a pitch of 5.520 um. No pin lies
within 0.15 um of a strap.

4.4 Rows, Taps and Scan
-----------------------

Rows are 0.27 um tall and end in tap cells (``TAPCELL_ASAP7_75t_L``), with
more taps every 25 um, so every cell lies within 17 um of a tap.

Every flop is replaced by its scan twin after the floorplan, under the same
instance name. The kit's scan flops have only QN, as the functional flops
do, so each chain inverts at every stage. After a first global placement
the flops are split by height into 8 bands of equal count, one per chain,
and each band is walked in columns 2 um wide from west to east, up and down
in turn. Chain k runs from ``scan_in[k]`` on the west edge to
``scan_out[k]`` on the east edge, and no chain may exceed 800 flops.

4.5 Placement
-------------

Placement aims at a density of 0.66. Before the timed placement the lane
registers are fenced into a band along the south edge. They are found by
query as the registers that a lane input reaches through logic alone, and
those that reach a lane output in the same way: 388 in all, the two
ingress FIFO entries, the request register, the ingress and pixel counters,
the pipeline enable and the credit and busy flags. The band is as tall as
their area and one ``BUFx2`` per lane pin need at a density of 0.6, which
gives 30 rows (8.10 um). The lane port buffers join the band once they are
inserted, because legalization keeps every other cell out of it.

The ports are buffered after global placement, ``scan_en`` by name since it
is constant under case analysis, and design rules are repaired before
detailed placement. Repair may size the scan flops within their own
threshold, because a flop that drives a wide select (the ingress FIFO's
read pointer, about 150 loads) needs more than the single drive that
synthesis gave it.
