.. ============================================================================
.. README.rst : patch set of the edge clamp ECO
.. ============================================================================

=======================
Edge Clamp ECO (1.2)
=======================

This folder holds the functional ECO of release 1.2, which adds
non-seamless cube sampling per descriptor (Maracaibo-TA Interface and
Function, Sections 5.2 and 6.8, and Maracaibo-TA Specification, Section
13). Descriptor bit 396 becomes ``edge_clamp``. The change came after
release 1.1 was signed off, so the released RTL, bench, model, constraints,
layout scripts and tile views stay as they are and the build still
reproduces release 1.1's layouts. ``make eco-sources`` copies ``rtl/``,
``tb/`` and ``model/`` into ``build/eco/src`` and applies the patches below
in this order.

=================  ===========================================================
Patch              Change
=================  ===========================================================
``rtl.patch``      ``edge_clamp`` in the descriptor type, 13 bits kept of word
                   6, the slot select and the route override of the seam
                   remap stage, and the tile's connection between them
``model.patch``    the reference model reads bit 396 and clamps the taps of a
                   slot that has it set
``bench.patch``    the descriptor generators of both benches take bit 396 as
                   an argument, 0 in every run of release 1.1, and the clamp
                   cases are folded into the tile and block runs
=================  ===========================================================

The netlist change itself is the script ``flow/eco/edge_clamp.tcl``, which
the trial applies to the synthesized tile of release 1.1 and the layout ECO
(``flow/eco/tile_eco.tcl``) to its routed tile. ``views/`` holds the tile
views written from the ECO's routed tile. Only the ECO's block, its
sign-off configurations and the hand-off read them.
