Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding below gives the failing case, the fix that the specification
now carries, and the test or run that covers it. Findings R1 to R17 come from the first review of
the plan, S1 to S6 from a second review, and D1 to D4 from the review of later architecture changes.
Whether each covering test or run has passed is recorded in the runs table in runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 35 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - A lost row needs about 100 reads a macroblock, one for each block row. With four reads in flight at 100 cycles of latency the chain alone takes about 900 cycles against the 400-cycle target.
     - serious
     - The frame-store port keeps 32 reads in flight, with landing space reserved at issue. 32 outstanding reads are an integration requirement on the DRAM controller.
     - workload run, ``bench_cycles_per_macroblock`` at most 400
   * - R2
     - Matching and interpolation read the left neighbour's right column while the filter rewrites it, so at 100 cycles of latency they see unfiltered pixels and at 300 cycles filtered ones.
     - serious
     - Both boundaries are fixed by the specification (Boundaries): T after the row above is filtered, L as received or concealed.
     - gaps run (300 cycles, random gaps) against the model's pictures of the scattered run
   * - R3
     - A four-line chroma segment spans two luma block rows. A coded block above an uncoded one needs strength 2 on chroma lines 0 and 1 and 0 on lines 2 and 3, but one strength a segment was planned.
     - serious
     - Chroma line k takes luma line 2k's strength, and the strength unit gives two strengths for a chroma segment.
     - chroma_split run
   * - R4
     - Side information of seven waiting macroblocks in flops needs about 5,000 flops, half the cell budget.
     - serious
     - Side words live in each working-store slot (Working-store layout).
     - first synthesis, cell count against 31,000 in the runs table
   * - R5
     - After a status read the ring's toggle is 1. ``ring_rst_n`` alone drops it to 0 and the core sees a false event. A ring reset inside the configuration handshake tears the word.
     - serious
     - Each reset is synchronized into the other domain and blocks that end of every crossing, with two more stages on every event path than on the block. Held crossing data has no reset.
     - ring_reset and core_reset runs
   * - R6
     - ``rst_n`` after beat 10 of a macroblock leaves the upstream holding beat 11, which becomes beat 0. Outstanding reads return into a port that no longer expects them.
     - serious
     - Stream input drops beats until ``picture_start``. ``rst_n`` is applied with the frame-store controller's port reset (Interface, Frame store, Reset).
     - core_reset run
   * - R7
     - The last macroblock of a row was released only by a right neighbour that never comes, and its winner was fetched by that neighbour. A slot leaks each row and reception deadlocks.
     - serious
     - The last macroblock of a row is released after its own edges, every lost macroblock fetches its own winner, and the last row is written on release.
     - full_row run
   * - R8
     - A vector of (-64, -32) at macroblock (0, 1) gives an address before the reference picture. Error responses had no defined handling.
     - serious
     - Coordinates are clamped and edge pixels replicated. A failed candidate is dropped, a failed winner falls back to spatial concealment, and write errors are counted.
     - edges run
   * - R9
     - A sticky bit set between a status snapshot and its clear was cleared unseen.
     - serious
     - Replaced by the fix of S3.
     - status run
   * - R10
     - The macro-row gaps gave about 270 and 360 tracks for about 420 and 470 nets.
     - serious
     - The error maps stand back to back at the west end of row S1, which leaves 440 um and 120 um gaps, each planned at half its tracks or less.
     - global route of the placed floorplan, overflow in each gap (runs table)
   * - R11
     - SRAM input hold is up to 1.05 ns at the slow corner, and SRAMs clocked 0.4 ns early leave about -0.45 ns.
     - serious
     - The SRAM clock branch is 0.9 to 1.1 ns early at the slow corner and at least 0.3 ns at the fast corner, with delay cells for the rest.
     - post-tree hold at SRAM pins at both corners, and the SRAM clock advance script
   * - R12
     - The locked size bar of 62,000 cells passes up to 93,000.
     - serious
     - None: the bar is a ceiling. The planned 31,000 sets ``FILTER_LANES``, and every synthesis is reported against it.
     - runs table
   * - R13
     - No corner was locked.
     - minor
     - The three kit corners are locked with their roles and RC.
     - lock check
   * - R14
     - The ``clk`` pin fell on an SRAM edge without Metal2 or Metal4 access.
     - minor
     - ``clk`` sits in the south-edge pin gap of row S0.
     - floorplan check script
   * - R15
     - The example outline gave 52.1% utilization, not 52%.
     - minor
     - The outline is derived from the synthesized area at RTL freeze.
     - outline figures at RTL freeze
   * - R16
     - A lost macroblock (0, 0) in the first picture divides by zero, and an intra neighbour had no vector.
     - minor
     - Spatial concealment uses one boundary when only one exists and 128 with none. Intra and spatially concealed neighbours offer no vector.
     - first_lost run
   * - R17
     - In a wholly lost picture every candidate is zero and every strength 0, so the workload tests neither matching nor filtering.
     - minor
     - The workload loses whole rows beneath clean rows with distinct vectors.
     - workload run
   * - S1
     - A two-beat row read at line 2, column 248 of a plane on a 4 KB boundary covers bytes 4,088 to 4,103 and crosses 4,096, which AXI4 forbids. A flat memory model returns the right pixels.
     - serious
     - A two-beat read that would cross 4 KB is issued as two one-beat reads. The bench's frame-store model fails a crossing burst.
     - edges run (stride and bases chosen so that rows cross)
   * - S2
     - A lost macroblock's QP is whatever the stream sends. With 0 against a neighbour at 30 the index is 15, below which alpha and beta are 0, so concealed edges are never filtered.
     - serious
     - A concealed macroblock takes its left neighbour's QP, else its top neighbour's, else ``DEFAULT_QP``.
     - scattered run, whose lost macroblocks carry QPs of 0 and 51
   * - S3
     - A bit already 1 in the snapshot is set again by a second event before the clear returns, and the clear then drops the second event.
     - serious
     - The core clears the events that it sends in the cycle that it captures them, and the ring clears ``STATUS`` in the cycle that it is read. An event in either cycle is kept.
     - status run
   * - S4
     - Macroblock 0 clean, 1 lost, 2 clean: the one left-boundary register takes 2's column while 1 still waits for its fetches.
     - serious
     - Every macroblock's right column is kept in its own slot until its right neighbour is concealed.
     - gaps run and scattered run (adjacent lost and clean macroblocks)
   * - S5
     - A picture starts between the two byte writes of a stride change and takes 0x0700.
     - serious
     - Configuration registers are staging registers. ``COMMIT`` moves the whole set, and a picture takes the last complete set.
     - ring_reset and full_row runs (configuration changed between pictures)
   * - S6
     - ``ring_rst_n`` clears the core end of a crossing asynchronously and tears a load, or enters through two flops and arrives after the toggle it reset.
     - serious
     - The other domain's reset is synchronized and used as a synchronous block, and each event and request path has two more stages than the block.
     - ring_reset run
   * - D1
     - Picture N + 1 starts while the bottom rows of picture N are still in flight, and its candidates read stale reference rows.
     - serious
     - The first beat of a picture is accepted only after the previous picture is done.
     - workload run (the lossy picture follows its reference directly)
   * - D2
     - Firmware rewrote buffer bases before every picture over a 50 MHz ring, racing the stream.
     - minor
     - Two buffers are configured once and alternate by hardware. The first picture after ``rst_n`` has no reference.
     - every multi-picture run
   * - D3
     - Write bursts that gather rows would need a staging area for rows that are 1,920 bytes apart.
     - minor
     - Every write is one 16-byte row of a macroblock, and each location is written once a picture, so write order is free.
     - every run (the bench fails a second write to a location)
   * - D4
     - The left candidate of a lost macroblock depends on the left neighbour's winner, which may still fall back to spatial concealment after its candidates were fetched.
     - serious
     - The left candidate's reads may be issued early, but the decision waits for the left neighbour to be final, and a withdrawn vector drops the candidate.
     - edges run (a failed winner next to a lost macroblock)
