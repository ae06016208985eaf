.. ============================================================================
.. b08-clock-reference.rst : block clock balanced for the port reference
.. ============================================================================

=========================================
B08-clock Block Clock and Port Reference
=========================================

B08-clock-a to B08-clock-d balance the block's clock tree so that the mean
clock arrival at its registers, from which the port budgets count, is the
same when the tiles are timed by their Liberty views and when they are
timed flat. B08-clock-a is the rehearsal build of the release commit
before this change, B08-clock-b to B08-clock-d are block layouts that
differ only in the buffers after the root, and B08-clock-d went into the
release.

1. Report Lines
===============

In B08-clock-a the tile and the block passed sign-off's slack, clocks and
electrical checks, and every own check passed but the comparison of the
views with flat timing. It failed on the port reference at every corner:

.. code-block:: text

   FAIL  func SS port reference   mean clock arrival 344.4 ps flat, 370.9 ps
                                  with the model, which moves the paths to
                                  and from block ports by 26.5 ps
   FAIL  func TT port reference   ... 272.3 ps flat, 293.6 ps with the model
   FAIL  func FF port reference   ... 233.4 ps flat, 249.1 ps with the model
   FAIL  func SS setup            ... largest difference 27.1 ps at
                                  gen_tile[0].u_tile/scan_in[1]

Every port beyond 10 ps was a ``scan_in`` pin of tile 0, whose paths start
at block ports. The ports between registers of the two levels differed by
2.1 ps at most.

2. Cause
========

The views hide the tiles' 97,376 flops, so with the views the mean runs
over the top's 5,492 registers alone. Flat, it runs over all 102,868. On
the sign-off extraction at SS the top's registers averaged 370.9 ps and the
tiles' flops 342.9 ps, which is the tiles' ``clk`` pins at 187.4 ps plus
155.5 ps inside the tile. The clock-tree stage reads both on placement
estimates, where the top's registers averaged 351.2 ps against about
352 ps for the tiles' flops. It does not see the routed wires, and which
stages of the two trees account for the 28 ps that the extraction shows
was not traced.

3. Change and Results
=====================

The tiles' flops are the ones to move, because the tile-to-block paths had
106 ps of setup slack at SS and the block-to-tile paths 53 ps of hold slack
at FF on the sign-off extraction, while the block's own registers sit on
the port paths. Each buffer added after the root delays every tile
``clk`` pin. The estimate below takes the block's layout with the flow's
own extraction, and adds the offsets of B08-clock-a between that
extraction and sign-off's (+4.4 ps for the top's mean and -2.3 ps for the
tile pins at SS, +4.6 ps and -1.0 ps at FF).

===========  =========================  ====================  ====================
Run          Buffers after the root     Gap SS                Gap FF
===========  =========================  ====================  ====================
B08-clock-a  one BUFx16f                +26.5 ps (sign-off)   +15.7 ps (sign-off)
B08-clock-b  three BUFx16f              about -11 ps (est)    about -7 ps (est)
B08-clock-c  BUFx16f, BUFx4, BUFx16f    about -14 ps (est)    about -7 ps (est)
B08-clock-d  two BUFx16f                about +5.5 ps (est)   about +2.3 ps (est)
===========  =========================  ====================  ====================

The gap is the mean with the views less the flat mean, and (est) marks
the estimate above. B08-clock-d's
flow slack was +28.8 ps setup and +20.2 ps hold, against +22.6 ps and
+20.5 ps for B08-clock-a. Its sign-off figures are those of the release
run B08, in the run table.

4. Reference Register
=====================

With the means 7.8 ps apart in B08-clock-d, the functional mode passed at
every port, but the shift mode still failed at the ``scan_out`` pins of
tile 15, whose paths end at the block's ``scan_out[15:8]`` ports:

.. code-block:: text

   FAIL  shift SS hold   ... largest difference 40.1 ps at
                         gen_tile[15].u_tile/scan_out[7] (flat 176.5,
                         model 136.4)
   FAIL  shift SS setup  ... largest difference 26.6 ps at
                         gen_tile[15].u_tile/scan_out[6]

B08-clock-a had failed there as well, by up to 43.3 ps, behind the
functional misses. The two hold paths of ``scan_out[15]``, taken term by
term, launch from the same flop through the same clock buffers and differ
in the capture clock. Flat, the register nearest the mean arrival was a
flop inside tile 15, whose clock path shares the block's north trunk and
the tile's own root and spine with the launch, so clock reconvergence
credited the path with 38.4 ps. With the views the reference was a
register of the block, sharing only the root, and the credit was 5.3 ps.
The views were not at fault: the two analyses counted the port budgets
from different registers.

The comparison now takes the same register in both analyses: the block's
own register nearest the mean arrival of the block's own registers. The
check fails unless that is the register which the constraints choose
with the views, and it compares the two means as before. On the rehearsal
build of B08-clock-d all 228 items passed, with the largest port
difference 4.4 ps (tile 15 ``scan_out[1]``, shift mode, setup at SS).
