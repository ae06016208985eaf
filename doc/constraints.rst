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

Every minimum delay is 0. A hold check at a port then asks only that the
data leave the near register after the clock edge, and the far register's
early arrival is left to the skew budget.

2.2 Tile
--------

The budgets of the tile follow from the wire that each port group crosses
at the top, as Maracaibo-TA Specification, Sections 4 and 5 place it. The figures
used are a clock-to-output of about 70 ps for the kit's scan flop at SS, a
setup time of about 30 ps, and about 0.48 ps per um of repeated wire, taken
from the longest lane nets (900 to 980 um of routed wire for 690 um of
distance, about 460 ps).

* A lane input crosses up to 690 um from a port register of the top. Its
  outside delay is 70 + 460 = 530 ps, rounded to 0.6 of the period
  (533 ps), which leaves the tile 889 - 533 - 27 = 329 ps to its first
  register.
* A lane output crosses the same distance to a register of the top. Its
  outside delay is 460 + 30 = 490 ps, 0.55 of the period (489 ps), which
  leaves the tile 373 ps from its register to the pin.
* ``req_accept`` comes from the top's skid-empty flop over up to about
  420 um, 70 + 0.48 x 420 = 272 ps, taken as 0.3 of the period (267 ps). It
  is read unregistered by the request register's enable and the picker,
  which keep 889 - 267 - 27 = 595 ps.
* The descriptor chain and the scan chain run from a register of tile k to
  a register of tile k+1 across a gap of 10 um. Each tile takes half the
  period, 444 ps, on either side.

Table 1 gives the tile's budgets by port group, in ps for each mode and in
fF for the load.

==========  =====  ======  ======  =====  ============================================
Group       Dir    func    shift   Load   Ports
==========  =====  ======  ======  =====  ============================================
lane        in     533     5000           ``pix_valid``, ``pix_slot``, ``pix_data``,
                                          ``rst_n``, ``scan_en``
accept      in     267     5000           ``req_accept``
chain       in     444     5000           ``cfg_in_*``, ``scan_in``
lane        out    489     5000    4      ``pix_credit``, ``slot_busy``,
                                          ``req_valid``, ``req_data``
chain       out    444     5000    4      ``cfg_out_*``, ``scan_out``
==========  =====  ======  ======  =====  ============================================

``rst_n`` is counted with the lane inputs because the top's last reset
stage reaches the tiles over the same kind of wire. Both ``rst_n`` and
``pix_valid`` must be registered at the tile edge, as every tile input but
``req_accept`` is, since 329 ps leaves no room for the reset's fan-out or
for logic behind the pin.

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

Both levels hold ``scan_en`` by case analysis and have no other exception.
There are no false paths, multicycle paths, clock groups or disabled arcs.

Table 3 lists the exceptions.

=====  ====================================  ==========================================
Mode   Exception                             Reason
=====  ====================================  ==========================================
func   ``set_case_analysis 0 scan_en``       Functional operation never shifts, so only
                                             the D paths of the scan flops and the
                                             functional clock-gate enables are timed.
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
follows, the width is w = sqrt(A / (0.58 x 7)) and the height 7w. The width
is rounded up to whole sites (0.054 um) and the height to whole rows
(0.27 um). The floorplan script measures A from the netlist at every run.

At the latest synthesis the tile held 26,362 cells and 6,085 flops in
4,010 um2, which the scan flops raise to A = 4,454 um2.

The resulting tile is listed below.

=====================  ==============================
Item                   Value
=====================  ==============================
Width                  33.156 um (614 sites)
Height                 232.200 um (860 rows)
Utilization            57.9% before taps and buffers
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

Placement aims at a density of 0.66. The ports are buffered after global
placement, ``scan_en`` by name since it is constant under case analysis,
and design rules are repaired before detailed placement. Repair may size
the scan flops within their own threshold, because a flop that drives a
wide select (the ingress FIFO's read pointer, about 150 loads) needs more
than the single drive that synthesis gave it.
