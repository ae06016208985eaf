.. ============================================================================
.. r02-equivalence.rst : what the tile's equivalence checks decide
.. ============================================================================

================================
R02 Tile Equivalence Coverage
================================

R02 reads the equivalence results of the release 1.0 build (T07-clock and
B08) and runs the project's equivalence proof once more on two netlists
of that build, to state which points of the tile rest on a proof. The
specification's account is Maracaibo-TA Specification, Section 11.6.

1. Report Lines
===============

Sign-off's ``equiv`` and ``rtl`` checks at the tile, from its report:

.. code-block:: text

   6086 of 6086 registers' next states proved equal to the synthesised netlist
   5642 of 6086 registers' next states proved equal to the RTL
   0 differences from the RTL in 64 random runs of 20000 cycles
   not a full proof: 444 of 18411 compare points rest on 20000 random cycles
   (u_addr_gen.tile_partial_18_q[102], ... and 441 more)

The synthesis log of the tile:

.. code-block:: text

   self-check: simulated, not a proof; proved: hierarchy, words, logic,
   arithmetic, cells, netlist; only simulated: registers (7 of 10)

The seven simulated register checks are power-up checks, as a rerun of the
tile's synthesis with the self-check's step report showed (the same
netlist, by its hash).

2. The Project's Proof
======================

The project's proof (``make equiv-tile``) compares the placed tile with the
RTL with ``scan_en`` held at 0 and ``scan_out`` left out, registers free
rather than paired, and a budget of 1,800 s.

==========================  ===========  ==================================
Netlist of the release      Time         Result
==========================  ===========  ==================================
placed                      14 s         equivalent, 279 of 279 points
                                         (153 outputs, 126 register inputs)
final                       709 s        no verdict (exit 2): 8,682
                                         registers without partner
==========================  ===========  ==================================

The final netlist holds 491 gate copies where the placed one holds 42, and
the proof found no relation between the registers. Its hint was to name
the reset, which the project's proof does not do. This was not pursued.

3. Not Done
===========

No check compares the synthesized netlist with the placed one, so no chain
of proofs joins the routed tile to the RTL at the 444 points that sign-off
left to random runs. Those points were not attacked with a larger proof
budget.
