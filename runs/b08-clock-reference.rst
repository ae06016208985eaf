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

===========  ===================================  ===========  ===========
Run          Buffers after the root               Gap SS (est) Gap FF (est)
===========  ===================================  ===========  ===========
B08-clock-a  one BUFx16f                          +26.5 ps     +15.7 ps
                                                  (sign-off)   (sign-off)
B08-clock-b  three BUFx16f                        about -11 ps about -7 ps
B08-clock-c  BUFx16f, BUFx4, BUFx16f              about -14 ps about -7 ps
B08-clock-d  two BUFx16f                          about +5.5   about +2.3
                                                  ps           ps
===========  ===================================  ===========  ===========

The gap is the mean with the views less the flat mean. B08-clock-d's
flow slack was +28.8 ps setup and +20.2 ps hold, against +22.6 ps and
+20.5 ps for B08-clock-a. Its sign-off figures are those of the release
run B08, in the run table.
