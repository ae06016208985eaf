.. ============================================================================
.. b09-power.rst : block lane repeaters and hold padding for power
.. ============================================================================

================================
B09-power Block Power Recovery
================================

B09-power-a to B09-power-e rebuilt the block top to cut its own power,
and B09-power is the block of release 1.1, built on the tile of run
T08-power. The RTL, synthesis and floorplan are those of release 1.0
(run B08).

1. Where the Power Went
=======================

Sign-off's power check of B08 (TT, workload activity) gave 108.3 mW, of
which 56.0 mW for the 16 tiles and 52.3 mW for the top's own cells.
Summed by class from its instance table with ``scripts/power_classes.py``:

.. code-block:: text

   class              cells  internal mW  switching mW  total mW
   lane repeaters     11104        15.00         23.27     38.46
   clock gates          257         0.39          0.79      1.18
   clock buffers        118         0.71          0.84      1.55
   hold buffers       17499         1.13          1.52      2.65
   flops              5492         5.74          0.73      6.48
   other logic        7689         0.61          1.36      1.97
   all                                                     52.29

Every lane repeater was a ``BUFx12f``, 3,600 of them SLVT, because the
chains were sized for the longest lane. A what-if on the routed B08 with
the masters swapped gave 43.6 mW for the top with every repeater a
``BUFx6f`` and 49.9 mW with every SLVT repeater LVT, which set the size
of the prize. The lane wire's own switching, about 43 fJ per transition
and mm, stays whatever the repeater (Maracaibo-TA Specification,
Section 5.4).

The hold buffers were counted by class with ``scripts/hold_cells.tcl`` on
B08's final DEF: 9,221 after the 2,240 ``issue_data`` inputs, 5,657 before
scan inputs (3,007 behind the quad stages' registers, 1,950 behind the
issue port registers and 640 behind the decoder buffer), 1,490 before the
``req_`` outputs and 592 behind tile outputs.

2. Runs
=======

Each run below was judged at the clock-tree stage, with the flow's own
placement estimates. B09-power-a to -c were built on the tile views of
release 1.0, B09-power-d and -e on those of a T08-power build whose scan
chains had moved their first flops.

=============  ==========================================  =========  ========  ============
Run            Change                                      Setup      Hold      Hold buffers
=============  ==========================================  =========  ========  ============
B08            release 1.0, at the clock-tree stage        +6.6 ps    +19.7 ps  n/a
B09-power-a    lane chains sized per net, SLVT to 3,600    +8.8 ps    +14.2 ps  n/a
B09-power-b    as a, SLVT to 5,400                         +37.3 ps   +13.9 ps  11,895
B09-power-c    as b, scan chains in clock-leaf order       +11.4 ps   +14.6 ps  12,343
B09-power-d    as c, scan links timed in shift alone       -21.6 ps   +19.4 ps  8,300
B09-power-e    as d, issue port gates one level up         +4.7 ps    +19.8 ps  8,468
=============  ==========================================  =========  ========  ============

B09-power-a took the cheapest repeater whose chain delay at SS stays
within that of the longest chain in ``BUFx12f`` SLVT less 10 ps
(Maracaibo-TA Specification, Section 5.4). It estimated the top's cells
at 41.5 mW against 49.4 mW for B08 at the same stage, but the 3,600 SLVT
repeaters ran out on the longer middle chains, which then fell back to
``BUFx12f`` LVT (1,793 repeaters). With 5,400 allowed, B09-power-b used
5,048 SLVT repeaters, mostly ``BUFx6f``, and only 345 ``BUFx12f`` LVT.

In B09-power-b, 4,805 hold buffers padded scan links. B09-power-c put the
chains in clock-leaf order, which left 538 of 5,492 links between leaves,
and the count stayed at 4,828. The links were not padded for skew. A link
between two quad stage registers on one gate copy read, at FF:

.. code-block:: text

   242.3 ^ gen_quad[0].u_quad_stage.gen_group[0].main_q[4]$_DFF_P_/CLK
   273.2 v gen_quad[0].u_quad_stage.gen_group[0].main_q[4]$_DFF_P_/QN
    17.4   290.6 v hold9781/Y (HB1xp67_ASAP7_75t_R)
     8.0   285.9   clock uncertainty
   -35.0   250.9   clock reconvergence pessimism
     7.0   257.9   library hold time
          32.8   slack (MET)

Without the buffer the link keeps about 16 ps, less than the flow's hold
margin of 20 ps, which serves the lane paths from the tiles' outputs,
where sign-off reads hold up to 16 ps worse than the flow (run
B06-lanes-d). B09-power-d times the scan links' hold in the shift mode
alone, with no hold uncertainty, so the flow keeps 12 ps over sign-off on
them. Setting the uncertainty alone changed nothing (4,872 buffers),
because the functional mode times the same links, and with both changes
120 remained. Its setup miss of 21.6 ps was the block's ``scan_in[0]``
path into tile 0, whose first scan flop the tile's chain order had moved,
which the tile's chains now keep (run T08-power).

The 6,756 buffers after the ``issue_data`` inputs in B09-power-d follow
from the locked minimum input delay of 0 at the port reference. At FF,
for ``issue_data[153]`` into ``u_issue_port.gen_port[3].data_q[5]`` in B08,
the reference register's clock arrives early at 229.9 ps and the port
register's late at 266.8 ps, 12 ps apart in nominal arrival and 25 ps by
the 5% derates on separate branches below the south root. With 8 ps of
uncertainty, 6.5 ps of hold time and the flow's 20 ps margin, each input
needs about 70 ps. B09-power-e hung the issue ports' 105 gate copies one
level up the south tree, which moved their registers to 29 ps before the
mean at SS. The reference register moved with them, since the ports hold
41% of the block's registers, and only 198 of the 6,756 buffers went,
for 5.8 ps of setup. It was not kept.

3. Results
==========

B09-power-f took B09-power-d's flow on the tile of T08-power and passed
sign-off up to its DRC step, at 90.3 mW. Its static drop on VDD was 1.34%,
over the 1.30% goal: the ``BUFx6f`` strip repeaters had packed into the
two cell rows below the pin band, which then carried 3.7 mW against
3.0 mW in B08 (Maracaibo-TA Specification, Section 8.6). B09-power pads
them to the footprint of ``BUFx12f`` while the chains are legalized, and
the worst points are again the tiles' load points.

Sign-off of B09-power, one whole run with ``--record``:

.. code-block:: text

   PASS  power        3 of 3 items passed, 958 s
   PASS  ir           2 of 2 items passed, 1517 s
   PASS  drc          3 of 3 items passed, 3411 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS maracaibo_ta: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check passed on the same build (floorplan 9, scan shift 18 and
34, reset 12, flat timing 12, insertion 51, views against flat 228, SLVT
6). The figures before and after are listed below. Power is sign-off's at
TT on the workload, the hold buffers are counted on each final DEF, and
the insertion and skew figures are the project's insertion check.

=====================================  ==============  ==============
Figure                                 B08             B09-power
=====================================  ==============  ==============
block power                            108.33 mW       90.26 mW
of which the 16 tiles                  56.05 mW        45.54 mW
of which the top's cells               52.29 mW        44.72 mW
lane repeaters                         38.46 mW        32.16 mW
hold buffers                           2.65 mW         1.96 mW
hold buffers                           17,499          10,448
after ``issue_data`` inputs            9,221           7,764
before scan inputs                     5,657           143
before ``req_`` outputs                1,490           1,410
top cell area                          6,681 um2       5,088 um2
SLVT share of the top's cells          8.5%            15.0%
setup / hold slack                     +16.9 / +17.6   +21.8 / +11.5
                                       ps              ps
block insertion                        410.1 ps        409.7 ps
block skew                             50.9 ps         54.4 ps
port register skew                     13.3 ps         14.1 ps
views against flat, largest            4.4 ps          4.8 ps
static drop VDD / VSS                  1.37 / 1.38%    1.11 / 1.13%
=====================================  ==============  ==============

Hold at FF fell by 6 ps, as planned, since the scan links now keep 12 ps
over sign-off where they kept 20.

4. Not Done
===========

The ``issue_data`` inputs keep 7,764 hold buffers, three or four a bit.
Their requirement comes from the locked minimum input delay of 0 against
a reference register on another branch of the south tree, with 5% derates
on about 250 ps of FF insertion on either side. Moving the port
registers' gates one level up the tree removed 3% of them (B09-power-e),
and a lower flow margin for input paths alone was not tried. The lane
repeaters keep the 128.3 um spacing. ``BUFx6f`` at 171.1 um would save
about 6% of a chain's energy at about the same delay per um, with slower
edges, and was not tried. The top's clock tree was not changed.
