.. ============================================================================
.. t06-tile-c-hold-margin.rst : branches spread, lane data hold at sign-off
.. ============================================================================

=====================================
T06-tile-c Spread Branches and Hold
=====================================

T06-tile-c was built by make from a clean build folder at commit 90d706d
and signed off in full. It took two fixes of T06-tile-b: the branch buffers
of one step of the height share the step evenly instead of standing at one
point of the trunk, and the lane data keep 229 ps of their cycle (input
delay 660 ps) and the handshake inputs 309 ps (580 ps).

1. Sign-off
===========

The supply drop now passed, and two checks failed::

    FAIL  slack        28 of 30 items passed, 232 s
            fail hold/func/FF: -0.000345 ns (at least 0), pix_data[35] to
            u_front.u_fifo.g_entry[1].data_q[35]$_DFF_P_/D; 2 of 12657 endpoints miss
    FAIL  record       11 of 14 items passed, 0 s
    SIGNOFF FAIL ta_tile (not signed off): 26 passed; failed: slack, record

The table compares the figures with T06-tile-b.

=================================  ===================  ===================
Figure                             T06-tile-b           T06-tile-c
=================================  ===================  ===================
Setup WNS SS                       -14.6 ps             +5.3 ps
Hold WNS FF                        +2.2 ps              -0.35 ps
Static drop, worst rail            0.697% (VSS)         0.553% (VDD)
Power                              3.38 mW              3.50 mW
Mean clock arrival SS              166 ps               171 ps
Skew, port register skew           50, 28 ps            61, 37 ps
Latest flop, late arrival SS       204.5 ps             213.7 ps
=================================  ===================  ===================

2. Cause and Fix
================

The repairs had padded every lane data bit for hold with a 5 ps margin on
the layout tool's extraction. Sign-off's extraction read the lane band's
clock later at FF, and two bits missed by 0.35 ps. The path read::

    660.0  844.9 v input external delay          (reference register at 184.9)
    102.7  949.6 v hold2474/Y (HB4xp67_ASAP7_75t_R)
     49.3  998.9 v input1534/Y (HB1xp67_ASAP7_75t_R)
           1017.3 ^ u_front.u_fifo.g_entry[1].data_q[26]$_DFF_P_/CLK

at SS, where the same padding left 5.3 ps of setup. The repairs now keep
10 ps of hold, and the lane data 20 ps more of their cycle (input delay
640 ps) for the padding that this adds.

The latest flop moved from 204.5 to 213.7 ps. The placement changed with
the new synthesis, and more gate copies of the south outer quarter hung on
its trunk, whose branches were reached at up to 123 ps against 118 ps in
T06-tile-b. Spreading the branches had cost 1.3 ps at the clock-tree stage.
The record check compares with the figures of T05, and fails until the new
ones are recorded.
