.. ============================================================================
.. r01-mutants-ci.rst : credit term, bench package and CI time
.. ============================================================================

=====================================
R01 Credit Term, Bench Package and CI
=====================================

1. Block Mutant 102
===================

The block's function check of run B05 left three survivors, and a repeat
on the commit before this work drew the same three::

    PASS  mutants      2 of 2 items passed, 992 s
        note: survivor 11 (all): rtl/ta_front.sv:124: ... in the logic of gen_tile[5].u_tile.u_front.g_gate[11].u_gate.enable
        note: survivor 15 (all): rtl/ta_pixel_queue.sv:73: ... in the logic of gen_tile[15].u_tile.u_queue.g_entry[2].u_gate.enable
        note: survivor 102 (control): rtl/ta_credit_ctrl.sv:81: '&(credit_two_q & pix_credit)' stuck at 0, in the logic of u_credit_ctrl.room_after_beat

The term of mutant 102 is the room left after this cycle's forward and the
next one, which needs a full counter and a returning credit in the same
cycle. A counter is full only while its tile's ingress FIFO is empty, and
an empty FIFO has nothing to free, so the term is always 0 and no test can
reach it. An immediate assertion was added to ``ta_credit_ctrl`` that
``credit_two_q & pix_credit`` is zero at every edge after the control
leaves reset. All 11 block runs passed with it, and on a copy whose counter
jumps from one credit to two on a single return, every run stopped at it::

    [64000] %Error: ta_credit_ctrl.sv:86: Assertion failed in maracaibo_ta_tb.dut.u_credit_ctrl: 'assert' failed.

The term was then removed. Every run of the block bench prints the same
log as before the change, figures included. The block's function check
was run again in the CI run of Section 3, where mutant 102 is now drawn on
a chain output of tile 12 and caught by the one-cycle reset run. The
figures before and after the change are listed below.

===========================  ==============  ==============
Block figure                 Before          After
===========================  ==============  ==============
mutants caught, all          28 of 30        28 of 30
mutants caught, control      19 of 20        20 of 20
survivors                    11, 15, 102     11, 15
line coverage                99.814%         99.815%
branch coverage              99.539%         99.539%
cells after synthesis        12,462          12,444
===========================  ==============  ==============

Survivors 11 and 15 of the block and 8 of the tile stay, with their
reasons in the specification's verification plan.

2. Bench Package
================

The random, floating-point, descriptor and lane generators stood in both
benches as the same 219 lines. They moved to ``tb/ta_bench_pkg.sv``, which
both bench file lists name after the model. Every run of both benches
gives the same log as before.

3. CI Time
==========

Before the change the seven CI steps ran in series. The block's function
check alone took 17 of the 26 minutes. Its bench and coverage models were
compiled side by side in 290 s, the mutant model in 160 s more, and the
proof and runs of each mutant took 410 s for all 50, with the survivors'
analysis adding about 110 s at the end. The bench runs take 2 s in all,
so shorter runs would gain nothing. Both levels' function
checks now run in the background beside the layout steps. Block synthesis
takes the committed tile Liberty as it stands, because make dated it
before the new tile databases in a fresh checkout and rebuilt the tile
through routing to its views first.

The times of each step are listed below, in seconds. Each sign-off run
had 4 cores. Both columns were measured on the shared machine while other
layout and sign-off runs used 12 to 19 of its 15 cores, so they vary by
some tens of seconds between runs.

===============  ========  ========
Step             Before    After
===============  ========  ========
tile-function    192       236
block-function   996       922
tile-layout      41        49
tile-floorplan   0         1
tile-early       110       110
block-synthesis  153       5
block-early      66        75
CI in all        1,558     923
===============  ========  ========

The before column was taken from two runs on the commit before this work,
one of the block's function check and one of the other six steps, and its
total is their sum. The after column is one run of ``.ci/run`` on a clean
clone with an empty ``HOME``, whose total is its wall time. There the
layout steps took 240 s in all and the tile's function check 236 s, both
inside the block's 922 s, so the block's function check alone now sets
the CI time. It passed with 7 of 7 steps.

4. Not Checked
==============

The CI times were measured once each, on a loaded machine. The gate-level
and equivalence checks of the changed top RTL run only in ``make
signoff``, which was not run here.
