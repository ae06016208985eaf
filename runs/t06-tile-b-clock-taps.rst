.. ============================================================================
.. t06-tile-b-clock-taps.rst : spines tapped by quarter, first full sign-off
.. ============================================================================

==========================================
T06-tile-b Spine Taps and Full Sign-off
==========================================

T06-tile-b was built by make from commit e1fdd11 and signed off in full. It
took the three fixes of T06-tile-a and two changes to the clock tree: the
north outer spine taps the feed at three quarters of the height and the
south outer and lane spines at 0.4, and branches drive at most 12 leaves
instead of 20. At the clock-tree stage the latest flop's late arrival fell
from 224 to 212 ps on the same placement. Lane data kept 189 ps of the
cycle (input delay 700 ps) and lane outputs 209 ps (680 ps).

1. Sign-off
===========

The sign-off command failed three checks::

    FAIL  slack        29 of 30 items passed, 322 s
            fail setup/func/SS: -0.014572 ns (at least 0), pix_data[35] to
            u_front.u_fifo.g_entry[0].data_q[35]$_DFF_P_/D; 93 of 12653 endpoints miss
    FAIL  ir           1 of 2 items passed, 831 s
            fail drop/VSS: 0.697 % (at most 0.6), 4.88 mV at clock_branch_36 (16.308, 195.48)
    FAIL  record       11 of 14 items passed, 0 s
    SIGNOFF FAIL ta_tile (not signed off): 25 passed; failed: ir, slack, record

Every other check passed, DRC, LVS, equivalence, gate-level simulation and
the mutants among them. The record check compares with the figures of T05
and fails for any new layout until they are recorded.

2. Lane Data Setup
==================

The failing paths all run from ``pix_data`` to an ingress FIFO entry. The
worst one, with the layout tool's extraction, read::

    700.0  879.1 v input external delay          (reference register at 179.1)
     54.5  934.7 v hold2614/Y (HB2xp67_ASAP7_75t_R)
     70.7 1005.3 v input1250/Y (HB2xp67_ASAP7_75t_R)
           1036.2 ^ u_front.u_fifo.g_entry[1].data_q[134]$_DFF_P_/CLK
    -27.0 1009.2   clock uncertainty
    -19.2  990.0   library setup time
           -15.8   slack (VIOLATED)

The lane registers' clock tracks the reference register poorly across
corners, because more of their path is wire. At SS they are clocked 15 ps
before it and the derates add 16 ps, at FF up to 23 ps after it. Hold at
FF then needs about 35 ps on every bit, which two hold cells give for
125 ps at SS. That is more than the 189 ps share had allowed for, so the
lane data now keep 229 ps (input delay 660 ps). ``pix_slot`` to the pixel
counters had 5.6 ps left and now keeps 309 ps (580 ps). Lane outputs had
28.4 ps and ``req_accept`` 84.5 ps, and both stay.

3. Supply Drop
==============

The worst VSS drop sat among seven SLVT branch buffers that the tree had
placed at one point of the trunk, in the middle of the tile, 2.75 um from
the nearest straps. Power rose from 2.70 to 3.38 mW against T05, of which
the clock took 1.99 mW. The tree has 481 gate copies and 49 BUFx12
branches, where the LVT tree built on the placement of T06-tile-a had 399
copies and 30 BUFx10 branches. The branch buffers of one step
of the height now share the step evenly, which cost 1.3 ps at the latest
flop at the clock-tree stage.

4. Clock Insertion
==================

On sign-off's parasitics the latest flop's late arrival was 204.5 ps,
under the south outer trunk, 4.5 ps over the 200 ps limit. The clocks
check passed with the figures below.

=================================  ===================  ===================
Figure                             T06-tile-a           T06-tile-b
=================================  ===================  ===================
Mean clock arrival SS / TT / FF    179 / 147 / 130 ps   166 / 135 / 119 ps
Skew                               52 ps                50 ps
Port register skew SS              22 ps                28 ps
Latest flop, late arrival SS       223 ps               204.5 ps
Power                              n/a                  3.38 mW
=================================  ===================  ===================

Spine heights from 0.30 to 0.45, at most 8 or 16 leaves a branch, gate
copies of at most 16 or 20 registers, BUFx16f spines or branches and a
BUFx12 root were tried at the clock-tree stage on this placement, and none
brought the latest flop below 216 ps there, against 216.7 ps for the tree
that was built. The spine buffers and branches sit at the end of 116 um and
about 85 um of least-width M5, which sets a slew of about 90 ps at their
inputs. With the ``clk`` pin at mid-height the same tree read 180 ps, as
Maracaibo-TA Specification, Section 7.1 states.
