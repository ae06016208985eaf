.. ============================================================================
.. t03-tile-clock-route.rst : tile clock tree, routing and sign-off
.. ============================================================================

=====================================
T03 Tile Clock Tree, Route, Sign-off
=====================================

The tile was taken from its placed database to GDS and hand-off views, and
the sign-off command ran in full on the result. Three clock trees were
tried, because the tile's 200 ps insertion limit binds at 232 um of height
with 6,085 flops behind 42 clock gates.

The table below compares the trees. Insertion is given at the slow corner
from the clk pin to the flops, with 5% OCV where marked derated.

=====  ===========================================  ==============  ==========  =====================
Tree   Structure                                    Insertion ps    Skew ps     Outcome
=====  ===========================================  ==============  ==========  =====================
1      stock builder, LVT, max skew 40              289 to 304      n/a         dropped
2      designed, 0.12 um wide M5 trunk              137 to 205      68          hold -13.8 ps at sign-off
3      designed, least-width M5 trunk, 4 spines     155 to 223      52          kept
=====  ===========================================  ==============  ==========  =====================

The stock builder gave each clock gate a tile-high subtree, because the
flops behind one gate spread over most of the height. The designed tree
puts a root buffer under the clk pin, an M5 trunk down the middle with four
spine buffers and BUFx10 branches, and copies every clock gate per cluster
of at most 24 flops (380 copies). The wide trunk of tree 2 was read by
sign-off at the resistance of the least width::

    clock_feed    sign-off 2,542 ohm 12.2 fF    flow extraction 770 ohm 21.9 fF

so its far branches arrived 33 ps later than the flow saw, and hold failed
on 271 ingress inputs. Tree 3 draws the trunk at the least width.

Two more faults were fixed before the final build. Detailed routing left 5
markers in the south 20 um, where 705 hold buffers padded the pix_data
inputs, and freeing the kit's hold buffers (HB1 to HB4) brought the hold
buffers from 2,171 to 1,852 and the markers to 0. One DRC marker
(V0.M1.AUX.3) came from an M1 jog over a pin via, and routing now starts
at M2.

The figures of the final build are listed below, from the whole sign-off
run unless marked.

===============================  ===================  ====================
Figure                           Placed (T02)         Routed (T03)
===============================  ===================  ====================
Cells (no fill, no taps)         27,568               30,056
Cell area, utilization           4,653 um2, 60%       4,840 um2, 63.7%
Setup WNS SS / TT / FF           -35.4 (estimate)     +0.7 / +85.8 / +127.9
Hold WNS FF / TT / SS            +6.2 (estimate)      +5.2 / +12.0 / +17.4
Mean insertion SS / TT / FF      ideal                206 / 164 / 141 ps
Skew, port skew, clock slew TT   n/a                  52, 26, 39 ps
IR drop, power                   n/a                  0.46%, 2.66 mW
Router and DRC markers           n/a                  0 and 0
===============================  ===================  ====================

Sign-off passed 27 checks and failed one (record, since the run table had
no row for the tile). The DRC deck ran on 36 of the die's 96 windows, and a
second seed on another 36 was also clean. The insertion limit of 200 ps
inside the tile is missed at the latest flop (223 ps by the timing model,
206 ps mean), after the three trees above. It stands in the pending list
with that figure. The setup paths with the least slack all started at
rst_n, which reached the clock-gate enables without a register.
