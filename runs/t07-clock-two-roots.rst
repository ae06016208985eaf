.. ============================================================================
.. t07-clock-two-roots.rst : tile clock tree with two roots
.. ============================================================================

===============================
T07-clock Tile Clock Two Roots
===============================

T07-clock is the third well-founded attempt at the tile's clock insertion
limit of 200 ps, after the LVT trees of T03 and the SLVT tree of T06. It
keeps the SLVT cells, the north ``clk`` pin and the lane band of T06-tile-e,
and changes the tree between the pin and the branch buffers. The timing
views committed with it were written from this run, and the release build
rebuilt them equal.

1. Cause
========

In T06-tile-e the latest flop arrived 210.4 ps after the ``clk`` pin at SS.
Its path ran through the root under the pin, a feed of 116 um down the
middle of the tile, and a spine buffer that drove the whole south quarter:
one trunk of up to 85 um with 12 branch buffers on it. That spine was the
slowest stage of the tree, because one BUFx12 carried the trunk wire and
twelve branch inputs. The feed also carried the inputs of all five spines,
and the clock wires ran at the least spacing on M4 and M5, where most of
their capacitance is coupling to the wires beside them.

2. Changes
==========

The changes are listed below. Each follows from one stage of the path
above.

========================  ====================================================
Change                    Reason
========================  ====================================================
second root, BUFx12 SLVT  the far root's feed carries only the three spines
beside the first          of the south edge, the south outer trunk and the
                          lane band, and the near root feeds the other four
south half in four        each spine drives two of the 16 height steps,
trunks                    about six branch buffers, not twelve
feeds, trunks and band    five times the least spacing on M4 and M5, which
nets spaced wider         the kit's extraction rules give about a third of
                          the coupling at the least spacing
========================  ====================================================

The second root is a BUFx12, not a second BUFx16f, because every fF added
to the ``clk`` pin delays both feeds. Wider wires would not help, since
sign-off extracts every width at the resistance of the least width.

3. Results
==========

The flow's own extraction after the routed repair gave a latest flop of
191.1 ps at SS, against 207.2 ps for T06-tile-e on the same extraction,
with setup +5.3 ps and hold +11.1 ps. The sign-off figures below come from
the release build, whose tile is the layout of this run.

=================================  ===================  ===================
Figure                             T06-tile-e           T07-clock
=================================  ===================  ===================
Setup WNS SS                       +10.7 ps             +11.1 ps
Hold WNS FF                        +8.4 ps              +10.4 ps
Mean clock arrival SS / TT / FF    172 / 140 / 124 ps   162.8 / 130.6 /
                                                        114.4 ps
Latest flop, late arrival SS       210.4 ps             182.0 ps
Skew inside the tile               54 ps                36.8 ps
Port register skew                 32 ps                22.8 ps
Clock pin slew TT                  35 ps                34.5 ps
Static drop, worst rail            0.476%               0.444%
Power, of which clock              3.48, 2.07 mW        3.50, 2.09 mW
Cell area, utilization             4,943 um2, 65.2%     4,990 um2, 65.8%
=================================  ===================  ===================

The sign-off run gave SIGNOFF PASS with 28 checks passed. The mean
insertion fell by 9 ps at SS, so the block's clock tree lost the feed
buffer ahead of its south root, which had been sized to the tiles' former
insertion (block runs of the release).

4. Not Done
===========

The ``clk`` pin stays at the middle of the north edge. A pin at mid-height
read 180 ps at the clock-tree stage in T06-tile-a, and would halve the
feed, but the block's floorplan would have to carry the clock down a gap
to every tile.
