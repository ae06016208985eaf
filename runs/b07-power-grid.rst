.. ============================================================================
.. b07-power-grid.rst : block grid fed through the lane band's windows
.. ============================================================================

=========================================
B07-power Block Grid Through the Windows
=========================================

B05 read a static drop of 3.82% on VDD and 3.49% on VSS against the top's
share of 1.4%. The lane nets then moved into a band of M6 tracks over the
tiles (B06-lanes), which no power wire on M6 or M7 may cross outside its
power windows. B07-power sizes the block's grid for that floorplan. Its
four runs (a to d) were built by make from floorplan to the final stage at
6 threads, on the lane floorplan of B06-lanes (strip 25.92 um, die
694.494 x 261.900 um), and their drop was read by sign-off's ir check.

1. Cause
========

Sign-off's ir check was repeated on the B05 layout with the tiles loaded
with their own run's power (2.70 mW each), and it gave the same figures::

    fail drop/VDD: 3.8179 % (at most 1.4), 26.7 mV at rebuffer24639 (437.13, 33.75)
    fail drop/VSS: 3.491 % (at most 1.4), 24.4 mV at rebuffer2562 (266.004, 34.02)

Its voltages show where the drop builds. The repeaters of the lane nets
drew 25.7 of the top's 39.6 mW, and the 9 um below the tile edge drew
10.6 mW of it. The gap rows beside the pin band were fed by one 0.12 um M5
pair down the middle of each gap. In gap 9 that VDD strap carried 530 uA
up from the strip's upper M8 group and 141 uA down from the bump row at
64 um, so the cells read about 3 mV at the group, 14 mV at the foot of the
pin band and 20 mV beside the strap in its top row. The rails of that row
added 7 mV over the 4.5 um to the row's end. Away from the pin band the
drop stayed under 12 mV.

The lane band changed the problem. With the repeaters in the gap rows at
the height of their tracks, the gaps draw their current inside the band,
and a grid that kept every via stack out of it would have fed the gap
straps only from the strip and from above the band. OpenROAD's drop
analysis, run outside the flow on that grid with B05's power moved into
the gaps, read about 340 mV. Sign-off
also draws each tile's current at the tile's middle, which lies inside the
band. The band was therefore given three power windows, free of lane
tracks, at the tile middle and at two heights between it and the strip
(Maracaibo-TA Specification, Section 5.4).

2. Fix
======

The grid and its calculation are in Maracaibo-TA Specification, Section 8.
In short:

* Each window holds the most M8 pairs that fit in it: one pair in each
  2.16 um window, and three pairs centred on the tile middle in the 7.02 um
  window. A check of the floorplan found no M6 or M7 power shape inside
  the band outside the windows, and no M6 pad taller than 0.534 um.
* The strip keeps two groups of four pairs at the ends of its cell rows.
  Above the band there is a group at its edge and one at the bump row.
* Each bump pad covers three 3.0 um M9 straps instead of two of 1.6 um,
  because the tile middle window has no bump and is fed along M9.
* A bump over the band with no M8 strap under its pad is fed at its
  centre, and the sign-off sources are the final stage's 504 points a rail.
* Each gap has 0.312 um M5 pairs beside its 0.12 um middle pair, one on
  either side in B07-power-a, two in B07-power-b and B07-power-c, and three
  in B07-power-d.
* From B07-power-c on, the stacks up from M5 have one column of cuts
  (Section 4).

3. Results
==========

B07-power-a routed, but its drop missed::

    fail drop/VDD: 1.6806 % (at most 1.4), 11.8 mV at lane_268_2 (389.988, 46.71)
    fail drop/VSS: 1.692 % (at most 1.4), 11.8 mV at lane_269_2 (261.684, 46.98)

The band's gap rows now drew 29.4 of the top's 52.6 mW, up to 4.4 mA a rail
in one gap, and the worst repeaters sat halfway up the 46.4 um of gap
straps between the strip and the first window. The calculation gives 4.9
mV for that span with one side pair on either side and 2.7 mV with two.
Trial grids were compared with OpenROAD's drop analysis, run outside the
flow on the power of B07-power-a, which read the same 11.80 mV as sign-off: two side
pairs gave 8.8 mV, a fourth window near the strip 10.1 mV, and an M8 group
in the pin band 10.4 mV. Two side pairs needed no change of the band, so
B07-power-b took them::

    pass drop/VDD: 1.1839 % (at most 1.4), 8.29 mV at lane_267_2 (389.988, 46.71)
    pass drop/VSS: 1.262 % (at most 1.4), 8.83 mV at lane_708_2 (261.684, 84.24)
    fail pending/*: nothing fails under the pending row maracaibo_ta:ir: remove the row

B07-power-b passed, but the DRC run started on it found a class of marker
that B05 did not have, in the first 48 of its windows::

    V6.M7.AUX.2   4,676 markers: V6 must exactly be the same width as M7
                  along the direction perpendicular to the M7 length

All of them lay on the stacks of the 0.312 um gap straps, whose M7 pads
were 0.272 um wide over four columns of cuts. A stack on a 0.12 um strap
has one column and an M7 pad as wide as its cut (0.032 um). B07-power-c
held every stack up from M5 to one column, which cost margin::

    pass drop/VDD: 1.2401 % (at most 1.4), 8.68 mV at lane_268_2 (389.988, 46.71)
    pass drop/VSS: 1.3291 % (at most 1.4), 9.3 mV at lane_709_2 (261.684, 84.24)

B07-power-d added a third side pair on either side of each gap's middle
pair::

    pass drop/VDD: 1.0833 % (at most 1.4), 7.58 mV at lane_705_2 (389.988, 83.97)
    pass drop/VSS: 1.1404 % (at most 1.4), 7.98 mV at lane_1442_3 (261.684, 84.24)
    fail pending/*: nothing fails under the pending row maracaibo_ta:ir: remove the row

The runs are compared below. Global route overflow counts tracks over the
strip's reduced capacity, and every such gcell edge of B07-power still had
free tracks. Router gives the router's violations after its first pass and
at the end. Setup and hold are the flow's own, on extracted wires after
repair, and the router's check of the final stage found no marker in any
run.

===========  ==========  ==============  ==============  ============  =========  ========  ========
Run          Side pairs  VDD             VSS             Overflow (s)  Router     Setup     Hold
===========  ==========  ==============  ==============  ============  =========  ========  ========
B05          none        3.82%, 26.7 mV  3.49%, 24.4 mV  61,974        n/a, 0     -60.3 ps  +12.0 ps
B07-power-a  1           1.68%, 11.8 mV  1.69%, 11.8 mV  43            10,914, 0  +26.3 ps  +20.1 ps
B07-power-b  2           1.18%, 8.29 mV  1.26%, 8.83 mV  37            11,333, 0  +26.4 ps  +20.1 ps
B07-power-c  2 (1)       1.24%, 8.68 mV  1.33%, 9.30 mV  39            11,058, 0  +22.2 ps  +20.2 ps
B07-power-d  3 (1)       1.08%, 7.58 mV  1.14%, 7.98 mV  35            12,384, 0  +26.5 ps  +20.2 ps
===========  ==========  ==============  ==============  ============  =========  ========  ========

(1) with one column of cuts in the stacks up from M5. The top drew 39.6 mW
in B05 and 52.6 to 52.7 mW in B07-power, and its tiles' load points read
1.26% and 1.30% in B05 and 1.07% and 1.09% in B07-power-d. At global route,
B07-power-b read +3.6 ps of setup before repair and +8.6 ps after it. The
router reported two lane nets that leave the layers set for them (first
``lane_391_4``). The drop map of B07-power-d is in Maracaibo-TA
Specification, Section 8.6.

4. Not Checked
==============

* Sign-off's gatesim, which the power and ir checks need, could not read
  the final netlist of any of these runs. The lane stage names each
  repeater after the net that it drives, and the netlist then declares one
  name for both. The ir check was run on a copy of each final DEF with the
  repeater instances renamed (a suffix ``_r``), which changes no shape or
  connection. The instance names above are given without the suffix.
* Sign-off's grid and routing checks passed on B07-power-b::

      PASS  grid         7 of 7 items passed, 167 s
      PASS  routing      6 of 6 items passed, 478 s

  They were not repeated on B07-power-c or B07-power-d, whose grids differ
  only in the gap straps and the cut columns of the stacks.
* The DRC run on B07-power-b was stopped after 48 of its 378 windows,
  because it would not have ended in time, and no DRC run was made on
  B07-power-c or B07-power-d. Apart from V6.M7.AUX.2, those windows showed
  only classes that B05 also had, and the V6 vias of B07-power-c and
  B07-power-d are of the kind that B05 carried without that class. LVS,
  timing and the rest of sign-off were not run on any of them.
* The drop counts the power of one workload at TT, and the tiles' power as
  their own run states it. The tile's M5 straps are not part of the tile's
  own drop, which its check feeds over their whole length, so their share
  is counted here, at the top.
