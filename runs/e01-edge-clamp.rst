.. ============================================================================
.. e01-edge-clamp.rst : edge clamp ECO on the routed tile
.. ============================================================================

===========================
E01 Edge Clamp ECO (1.2)
===========================

E01 is the functional ECO of release 1.2, which adds non-seamless cube
sampling (Maracaibo-TA Specification, Section 13). It starts from the
routed tile of release 1.1 (T08-power), rebuilt in the same build from the
frozen scripts with the same DEF sums as the release record gives, and
leaves the block's layout (B09-power) as it stands. E01-a to E01-f are the
attempts on the way. E01 itself is E01-f.

1. Trial on the Synthesized Tile
================================

The netlist change (``flow/eco/edge_clamp.tcl``) was first applied to the
synthesized tile of release 1.1 (``make eco-trial``) and proved equal to
the patched RTL's synthesis by the equivalence tool, register by
register. With the two new store flops replaced by ties that hold the bit
at 0 (``make eco-trial-off``), the changed netlist was proved equal to
release 1.1's synthesized tile. The live change against release 1.1's
netlist does not pass (``make bad-eco-trial``: inconclusive, the two new
flops have no partner). Slack is that of the synthesized netlist without
wires, at SS.

=========================  ==============  ==============
Figure                     Before          After
=========================  ==============  ==============
cells                      26,445          26,787
cells added, flops         n/a             342, 2
existing nets reused       n/a             116
stage 16 worst setup       +254.4 ps       +170.6 ps
tile worst setup           +98.1 ps        +98.1 ps
=========================  ==============  ==============

The patched RTL synthesized to 26,501 cells with the settings of release
1.1, 56 more than release 1.1, and every register kept its name, so that
no compare point went undecided.

2. Layout Attempts
==================

Each attempt ran ``flow/eco/tile_eco.tcl`` on the routed tile: fill out,
the netlist change, new cells legalized with every start cell locked,
the changed nets' wires removed, incremental global and detailed routing,
fill back, extraction, and repair rounds on the new cells alone while a
repair adds cells. Slack is the flow's at SS on its own extraction.

The table gives the cells that each attempt added in all, its change and
its repairs together.

===========  ======================================  ======  ===========  ============  ======
Attempt      Change                                  Cells   Round 1      Final         Rounds
===========  ======================================  ======  ===========  ============  ======
E01-a        every existing net of the function      339     -155.3 ps    -65.7 ps      3
E01-b        nets with 80 ps slack, read during      389     not routed   not routed    0
             the change
E01-c        nets with 80 ps slack, read before      405     -105.1 ps    +3.4 ps       3
             the change
E01-d        E01-c with the slot select buffered     342     -71.8 ps     -65.3 ps      2
E01-e        E01-d, new cells placed by their        371     -41.0 ps     +3.7 ps       2
             drivers
E01-f        E01-e, inverted copies for the          342     +3.7 ps      +3.7 ps       1
             conditions
===========  ======================================  ======  ===========  ============  ======

E01-a took every existing net of the wanted function. The true copy of
each face bit, an ``INVx1`` with 4 loads, then drove 20, and the face
paths of release 1.1 through it lost 120 ps at stage 16:

.. code-block:: text

   20   14.3  180.0  101.9  394.8 ^ rebuffer475/Y (INVx1_ASAP7_75t_L)
    ...
    1    2.9   32.2   59.8 1074.1 v eco_clamp.v_6_14/Y (AO222x2_ASAP7_75t_L)
                            -65.7   slack (VIOLATED)

Each face bit got an inverter of its own, and an existing net was taken
only where its driver had 80 ps of setup slack. In E01-b the slack was
read while the change was being made, so that the unplaced new cells
distorted it and 47 more nets were refused (389 cells, over the goal of
350); it was not routed. E01-c read every driver's slack before the
change. It met timing only after 62 repair buffers, because the slot
select, an ``AOI22x1``, drove the 16 condition cells' inputs (39 fF) with a
slew of 619 ps. E01-d buffered the select (``BUFx12f``), and the repair
then found nothing to add at -65.3 ps: the condition cells, placed at the
mean of all their pins, loaded the stage 15 ``outside`` flops' QN pins
with about 8 fF of wire, which cost the paths of release 1.1 about 40 ps
at their start:

.. code-block:: text

    4   13.1  168.7  139.4  332.9 ^ u_taps.outside_u[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   (5.3 fF and 98.7 ps in release 1.1)

E01-e placed each new cell at the flop whose D pin it drives, or by the
cells that drive its inputs, and met timing after 29 repair cells (371).
E01-f took the conditions' inverted inputs from existing copies of the QN
nets instead of the QN pins, so that no flop of release 1.1 took a new
load, and met every margin in its first round with no repair.

3. Before and After
===================

The figures below are sign-off's, from its whole run of the tile
(``ta_tile-eco``) against release 1.1's record (T08-power). Setup is at
SS and hold at FF, power at TT on the tile's basic run, and the clock
figures are at SS.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
cells added, removed, resized   n/a             342, 0, 0
cells moved                     n/a             0
nets rerouted                   n/a             837 (782 by the change)
registers                       6,086           6,088
setup / hold slack              +7.2 / +10.5    +7.7 / +10.5 ps
stage 16 worst setup (flow)     +107.8 ps       +22.4 ps
mean clock arrival              168.5 ps        168.9 ps
register skew, port skew        46.7, 31.7 ps   47.0, 31.9 ps
clock pin slew, TT              51.5 ps         51.5 ps
power                           2.85 mW         2.85 mW
static drop                     0.42%           0.42%
utilization                     63.3%           64.0%
==============================  ==============  ==============

Sign-off counts 837 rerouted nets against the 782 whose pins the change
touched, because the router also moved wires of neighbouring nets. The
clock tree kept every cell and place, and its only new sinks are the two
store flops (``frozen``, 7 of 7 items). The two flops joined tile chain 7,
which held 17 of word 6's 24 flops and had 759 flops, so that every tile
chain now has 761.

4. Block
========

The block of release 1.2 (B10-eco) is the layout of B09-power with the
tiles of E01: its final DEF has the sum of release 1.1's, and its GDS is
merged again with E01's GDS. Its whole sign-off run read the new tile
views, and the project's checks ran on the ECO's tile inside it. Both are
compared below with release 1.1.

==============================  ==============  ==============
Figure                          Release 1.1     Release 1.2
==============================  ==============  ==============
power at the workload, TT       90.26 mW        90.38 mW
static drop                     1.13%           1.13%
setup / hold slack              +21.8 / +11.5   +22.2 / +11.5 ps
mean clock arrival, skew        363.2, 26.0 ps  363.2, 26.0 ps
port skew                       14.1 ps         14.1 ps
flat timing, setup / hold       +17.3 / +10.6   +16.3 / +10.6 ps
tile insertion from its pin     189.1 to 189.3  189.6 to 189.9 ps
block insertion, skew           409.7, 54.4 ps  410.3, 54.7 ps
tile views against flat         4.8 ps at most  4.8 ps at most
SLVT share, tile / block        0.5% / 15.0%    0.4% / 15.0%
throughput, first request       8.0, 23         8.0, 23
clamped stream                  n/a             8.0, 23
==============================  ==============  ==============

The tile's latest flop moved 0.6 ps later, because the router moved
neighbouring wires of the clock tree's leaf nets, and stays 10 ps inside
the limit. The scan shift check shifted every tile chain through its 761
flops and every tile row chain through its 12,176.

The release build of release 1.2 rebuilt E01 and B10-eco with the same
DEF sums and repeated every figure above (the project's run records,
Release 1.2).

5. What Failed or Went Unchecked
================================

- E01-a to E01-e, as above.
- In the first release build (1da20fe) the block's frozen check stopped
  with "frozen.start is the final layout itself", because the block's
  configuration held a frozen table and the block's final DEF has exactly
  the content of release 1.1's. The table was the configuration's fault:
  the second build (277ba4e) signed off the block without it, and the
  project's sum check of the final DEF shows the block's layout to be
  release 1.1's (Release 1.2 record).
- The flow's extraction and sign-off's differ, so the stage 16 slack of
  the flow is not sign-off's. Sign-off reads the whole tile's worst setup
  slack, which stayed at release 1.1's path.
- The tile's rtl check rests 447 of its 18,417 compare points on random
  runs, as release 1.1 did for 448 of 18,411.
