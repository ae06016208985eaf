.. ============================================================================
.. design_review.rst : faults found in the plan and their fixes
.. ============================================================================

===========================
Maracaibo-TA Design Review
===========================

1. Review
=========

The plan was reviewed against the requirements before design work began,
by reading and arithmetic alone. Concrete cases were worked through it in
three passes: ordinary traffic, limits with errors and mode changes, and
the budgets. Only faults that could be shown with a failing case were
kept, and the plan was fixed for each of them. A second review of the fixed
plan added three cases. Near misses without a failing case are kept as
risks.

2. Findings
===========

Each finding is listed below with its failing case, severity, the fix taken
into the plan and the test or run that covers it. Rows R1 to R8 come from
the first review, S1 to S3 from the second, and K1 to K5 are the risks.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - The tile registered ``req_accept``, which put two registers in the
       accept loop against one skid entry. With ``req_ready[0]`` low for
       cycles 10 to 12, one request was lost or another captured twice.
     - high
     - ``req_accept`` is the top's skid-empty flop and drives the tile's
       request register enable and picker unregistered. A request moves
       when ``req_valid`` and ``req_accept`` are both high.
     - ``+test=stalls``
   * - R2
     - With ``issue_ready`` computed from credits alone, a beat offered in
       the cycle after an accepted packet was written over the packet in
       the port register. Packets taking credits instead left every counter
       at zero after two reloads.
     - high
     - A 512-bit decoder buffer takes the packet at the next edge. Packets
       take no credits. The next ``issue_ready`` uses the item offered in
       the current cycle.
     - ``+test=reload``
   * - R3
     - ``issue_ready`` stayed high for a cycle after ``rst_n`` fell, so a
       beat was accepted and dropped. After a 2-cycle reset a tile popped
       its FIFO after the top had left reset, and a counter rose to 3 with
       two free entries.
     - high
     - ``issue_ready`` and ``req_valid`` take ``rst_n`` from the pin. The
       top control stays in reset until the last tile stage has acted and
       ignores tile outputs for one cycle more. The shortest pulse is one
       cycle.
     - ``+test=reset_mid``, ``+test=reset_short``
   * - R4
     - After 30 cycles of ``req_ready[0]`` low the stage gates were shut,
       and a 3-cycle reset never clocked the held valid bits. Pixels from
       before the reset left as requests after it.
     - high
     - Every functional gate enable is ORed with the level's reset, and
       valid bits are on ungated clocks.
     - ``+test=reset_stall``
   * - R5
     - With an ingress FIFO of 3 entries, beats accepted at edges 0, 1, 2,
       4 and 5 gave the fifth beat 25 cycles to its first request. A bench
       timing only the first beat would not see it.
     - high
     - The FIFO depth is fixed at 2. The bound is stated for streams with
       one line per mip and the cache ready, and an extra line counts as
       back-pressure.
     - ``+test=workload``, largest latency over every beat, locked goal of
       24 cycles
   * - R6
     - With the packet held in the port register, a reload of slot 1
       during a slot 0 stream closed the port for about 30 cycles, about
       224 pixels.
     - medium
     - The decoder buffer of R2 frees the port at once. Only beats for the
       slot being loaded wait.
     - ``+test=reload``, cycles lost reported
   * - R7
     - A queue entry holds at least 356 bits, so a depth of 5 needs about
       6,456 flops against the 6,400 of eight 800-flop chains.
     - medium
     - Depth is 2 to 4, and 5 only if trial synthesis leaves 400 flops
       spare. The store and queue keep only the bits that are read.
     - trial-synthesis flop count in the run records, chain-length check
       in CI
   * - R8
     - The mesh reached only the tile straps and the strip rails, so the
       repeaters and clock buffers in the gaps sat on floating rails.
     - medium
     - Each gap gets a VDD and VSS strap pair tied to the mesh.
     - early and full sign-off grid checks of the top
   * - S1
     - A beat for the slot being loaded, accepted into the port register,
       waited for the eight chain words to cross 16 tiles and return,
       about 47 cycles from acceptance to its first request.
     - high
     - During a load ``issue_ready`` rises only after the offered item has
       been seen and can proceed. Such a beat is accepted after the load
       ends, and its latency counts from acceptance.
     - ``+test=reload``, 24 cycles for that beat
   * - S2
     - The port delays stated no clock latency reference, so the budgets
       could be met against the wrong edge.
     - medium
     - Port budgets count from the mean clock arrival at the block's own
       registers at each corner. The integration notes give the
       neighbours the block's insertion delay and its tolerance as a
       requirement.
     - sign-off timing check of the port budgets, integration notes
   * - S3
     - After three pixels with an extra line, or one four-cycle
       ``req_ready`` low, a lane stayed behind schedule while full-rate
       input continued, and beats thousands of cycles later exceeded 24
       cycles.
     - high
     - A tile stops its pipeline while its queue is behind schedule and so
       withholds credits until the backlog drains. The bound holds for
       beats accepted 64 or more cycles after the last disturbance.
     - ``+test=backlog``
   * - K1
     - The tile clock insertion in RVT cells comes to about 210 ps against
       200 ps.
     - risk
     - LVT clock cells on the tile trunk.
     - per-instance insertion and skew script, sign-off clock check
   * - K2
     - The path from ``issue_valid`` to ``issue_ready`` is about 325 ps
       against about 350 ps available.
     - risk
     - Credit terms reduced a cycle early, ``issue_ready`` flop at the
       control pins.
     - sign-off slack at SS
   * - K3
     - The top may reach about 20,000 cells with repeaters against the
       planned 16,000.
     - risk
     - Cells counted at first placement and reported.
     - run record of the first placement, sign-off size check
   * - K4
     - The slot-busy wait after the last beat of a slot had three register
       cycles and no margin.
     - risk
     - One cycle of margin, stated in the specification.
     - ``+test=reload``, packet right after a beat of its slot
   * - K5
     - The longest lane nets may route to about 900 to 980 um, about
       460 ps.
     - risk
     - Repeaters only in the strips and gaps.
     - sign-off slack of the top, flat timing script
