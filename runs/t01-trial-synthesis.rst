.. ============================================================================
.. t01-trial-synthesis.rst : tile cell count and queue depth
.. ============================================================================

=====================================
T01 Tile Trial Synthesis, Queue Depth
=====================================

The first synthesis of the whole tile, at the planned queue depth of 4,
gave 27,238 cells but 6,501 flops. The scan budget is 8 chains of at most
800 flops, so the tile may hold 6,400. The four queue entries held 409
flops each (8 lines of 35 bits, the 28-bit equality matrix, the weight
fields and a valid bit), and the queue was the only unit whose size the
plan leaves open.

At depth 3 the tile synthesized to 26,362 cells and 6,085 flops. The queue
needs at least 3 entries: the two pixels of a beat pair from the credit
loop, and one entry to cover the registered pipeline enable. Depth 2 failed
the tile's own paired-beat and recovery runs. Depth 3 was kept.

The table below compares the counts. Both runs used LVT and RVT cells at
the slow corner, with a synthesis margin of 40 ps.

=======  =======  ======  ========  ======================================
Depth    Cells    Flops   Area um2  Outcome
=======  =======  ======  ========  ======================================
4        27,238   6,501   4,171     101 flops over eight 800-flop chains
3        26,362   6,085   4,010     kept, longest chain 761 flops
=======  =======  ======  ========  ======================================

The tile is therefore 1,638 cells (5.9%) under the planned 28,000. No logic
was added or removed to move that figure. The front half (ingress FIFO to
texel coordinates) holds 2,858 flops, 792 of them in the two descriptor
slots.

Not checked in this run: depth 2 was run only in the tile unit tests, not
synthesized.
