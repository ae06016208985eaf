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

3. Release 1.2 Review
=====================

The specification change of release 1.2 (edge clamp, Maracaibo-TA
Specification, Section 13) was reviewed before its patches were written,
in one pass that read only the requirements and the changed specification
and worked cases through it by hand. Each finding is listed
below with its failing case, its fix and the test or run that covers it.
Rows E1 to E7 are the findings. Rows P1 to P6 are cases of the ECO's plan,
each with the run that covers it; P6 was found in release 1.2's first
build.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - E1
     - Each scan flop inverts, so a chain inverts only at an odd length. Two
       new flops split over two chains of 761 and 759 flops leave two even
       chains that no longer invert, and the chain lengths in the
       specification and the integration notes are wrong for them.
     - medium
     - Both flops join the chain of 759 flops, which holds 17 of word 6's 24
       flops. Every tile chain then has 761 flops and inverts.
     - scan shift check on the ECO's tile and block
   * - E2
     - The first text named a mux on the D pins and an override of the
       route selects, and gave no data for the selects. A +X tap at (-1, 7)
       with w = 16 is +Z (15, 7) in release 1.1 and must become +X (0, 7),
       which no net of the release 1.1 netlist carries. The reset term of
       the new store flops was not stated.
     - medium
     - One circuit is specified, with its conditions per tap, the data of
       each D pin, the reset-masked D of the store flops and the cell count
       of the trial change.
     - trial change and its equivalence proof, ``+test=reset``
   * - E3
     - Every stage 16 path gains a cell, and no slack at these registers was
       given. With every release 1.1 cell locked, a miss could only be
       mended by a pipeline stage, which the change must not add.
     - medium
     - The release 1.1 slack at these registers is stated (107.8 ps setup at
       SS, 31.3 ps hold at FF), with repair on the new cells as fallback.
     - stage 16 slack before and after in the ECO's run record
   * - E4
     - The sign-off table still said no ECO, the bench plan had no run with
       the bit set, and the block-level checks on the new tile and the
       committed views of each release were not stated.
     - medium
     - Verification of release 1.2 and the views of each release are
       specified, and the project's checks run on the ECO's design. The
       trial change with the bit held at 0 is proved equal to release 1.1.
     - ECO sign-off configurations, project checks of the ECO, run E01
       (trial with the bit held at 0)
   * - E5
     - After reset both slots have ``size_log2`` = 0 and ``face_stride``
       = 0, so clamped and seamless taps give the same address. A store
       flop without reset passes every block bench run.
     - low
     - The tile bench loads word 0 alone after a reset and sends taps at a
       face edge, so that a bit left set would show.
     - ``+test=reset`` of the tile bench, and the fault of a store bit kept
       through reset
   * - E6
     - The slot and reset rule of the new field repeated Section 3.1 and
       Section 9 of the interface document.
     - low
     - The field's row refers to Section 3.1. The compatibility note stays
       in both the interface document and the integration notes, which must
       each state it.
     - none needed
   * - E7
     - "Must not rely on bits 397 to 511" gave software no rule for writing
       them.
     - low
     - Bits 397 to 511 are reserved, ignored and written as 0.
     - block ``+test=reload`` with bits 397 to 511 set
   * - P1
     - The release 1.1 layouts could differ when rebuilt beside the ECO, so
       that the frozen starts are not the released layouts.
     - plan
     - The release 1.2 build checks the SHA-256 sums of both final DEFs of
       release 1.1.
     - release build, start check
   * - P2
     - The flat netlist keeps register names but not the seam stage's route
       nets, and some selects that the clamp needs are never driven.
     - plan
     - The change selects ahead of the D pins and finds its inputs by
       function.
     - trial change, its equivalence proof and cell count
   * - P3
     - The released benches fill reserved bits at random, so they would set
       bit 396 on the ECO's RTL.
     - plan
     - The descriptor generators take bit 396 as an argument, 0 in every run
       of release 1.1.
     - release runs of both benches on the ECO's RTL
   * - P4
     - A repair after fill could leave cells overlapping fill or wires
       unrouted.
     - plan
     - Each round removes fill first and fills last, and the placement,
       opens and DRC are checked after the last repair.
     - ECO tile sign-off: placement, routing, drc
   * - P5
     - Added cases could break the bench's limit of twelve runs within
       40 seconds.
     - plan
     - The cases are folded into existing runs.
     - ``--only design,bench`` on both ECO configurations
   * - P6
     - The plan gave the block's configuration a frozen table against
       release 1.1's block layout. The ECO leaves that layout unchanged, so
       the table compares the final DEF with itself, and sign-off refuses
       it ("frozen.start is the final layout itself"): the first build of
       release 1.2 failed its block on that check alone.
     - plan
     - The block's configuration has no frozen table; the tile's, the one
       level that the ECO changes, keeps its own. The build's sum check
       (``make check-eco-top``) shows that the block's final DEF is release
       1.1's.
     - second release build of release 1.2 (Release 1.2 record): block
       sign-off and the sum check

4. Release 1.3 Review
=====================

The plan of release 1.3 (Maracaibo-TA Specification, Section 14) rebuilds
the block top on the tile of release 1.2 to cut its hold padding and lane
repeater energy. Its review findings are listed below, each with the run
or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Item
     - Failing case
     - Severity
     - Fix
     - Cover
   * - H1
     - Clocking the issue port registers early, to cut the shader inputs'
       hold need, moves the block's mean arrival, which a flat analysis
       takes over the tiles' flops as well. The flat and view means split
       by about 20 ps, and the views-against-flat comparison at the ports
       loses its common reference.
     - high
     - The port registers keep their place in the tree. The inputs are
       padded behind the port buffer instead.
     - views against flat and block skew in the release build (Release
       1.3 record)
   * - H2
     - Early port registers make the 512 decoder buffer flops and the scan
       links that they feed the new hold-critical paths, so the padding
       only moves to other classes.
     - high
     - As H1. The padding is counted by class on the final DEF.
     - hold cells by class (Specification, Section 14.3; project check of
       at most 6,000)
   * - H3
     - The plan's longer lane spacing rested on an estimated far-end edge.
       Counted with the edges that a chain carries and the routed wire,
       ``BUFx6f`` at 171.1 um ends at 118 to 123 ps, past the 84 ps for which
       ``BUFx4f`` was ruled out, and the longest chain slows by 19 ps.
     - medium
     - The spacing stays at 128.3 um. The characterization stands in the
       stage table with the decision.
     - stage table (Specification, Section 5.4), power goal in the
       block's sign-off
   * - H4
     - A minimum input delay given as one number per mode cannot hold at
       both corners of the flow's functional mode, since the reference
       arrival differs by about 120 ps between SS and FF.
     - medium
     - The constraints keep the reference-pin form, right at every corner.
       The shader inputs' own margin is applied in the flow's repair
       stages only, by moving their minimum delay, and never in the
       constraints.
     - sign-off's sdc and constrained checks on the release build
   * - H5
     - With the top's scripts changed in place, a build of release 1.2 in
       the new checkout would give a new block, not release 1.2's.
     - medium
     - Release 1.2 builds from its own commit, which the README names. The
       new checkout keeps the sum check of release 1.1's tile, the ECO's
       start.
     - the build's sum check (``make check-eco-starts``)
