Design review
=============

The plan was reviewed before design work by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards. Each finding below gives the failing case, the fix that the specification
now carries, and the test or run that covers it. Findings R1 to R17 come from the first review of
the plan, S1 to S6 from a second review, D1 to D4 from the review of later architecture changes, G1 to G5
from the review of the release 1.1 clock-gating plan, and C1 to C10 from the review of its gate list
and gated RTL, which worked a missed write, a synchronous clear, the first cycle after each reset,
scan shift and capture, enable timing at the gate and the A1 changes through it. H1 to H6 come from
the review of the release 1.2 plan (clock closure and an exact rebuild), N1 to N8 from the review
of its tree and routed-ECO steps as built, which worked register, gate and SRAM cases through them,
and N9 from a build that the final stage's electrical check stopped.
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
   * - G1
     - The plan said the strength and filter units load nothing on a received macroblock, but every macroblock is filtered and only temporal concealment goes idle. The clean run is one small picture beside a register sweep, so its power is mostly an idle core.
     - serious
     - The saving comes from groups that load in a small fraction of cycles. Power is measured over the whole workload run and over its first picture (96 received macroblocks), the same on 1.0 and 1.1.
     - sign-off power check, both windows, on the 1.0 and 1.1 final databases (runs/power_release_1_1.rst)
   * - G2
     - Keeping clock routes through repair forbids the routed ECO's SRAM branch sizing and clock-pin buffers. ``sg13g2_slgcp_1`` has drive 1, 0.163 ns of slew into eight flop pins with no wire, above the 150 ps bar.
     - serious
     - Each gate drives its registers through a subtree that the tree builder makes. Clocks are routed first, and the ECO re-routes only the clock nets that it edits and measures each gated subtree again.
     - clock report and clock-pin slew on the final database
   * - G3
     - The plan called the clock budget met, but 1.0 misses it after routing (skew 0.789 ns, SRAM advance 0.785 to 1.197 ns). Taps come in steps of about 0.24 ns, and the 1.0 corrections treat only subtrees of 64 registers or more.
     - serious
     - The budget stays listed as missed until a run meets it. The early and late corrections cover every gated subtree.
     - clock report on the final database, with each gated subtree's landing
   * - G4
     - A gate's enable loses the gated-subtree delay, the uncertainty and the derate, about 6.6 ns against 7.5 ns for a hold-multiplexer select, so a select path with under 0.9 ns of slack can fail once gated.
     - minor
     - The 1.0 select paths under 1 ns were listed before the RTL work, and their groups stay enable flops (specification, Clock gating).
     - placed timing of the gated RTL, gate enable pins in the worst-path list
   * - G5
     - Two thirds of the flops behind gates was a figure that nobody had counted.
     - minor
     - The gated fraction is counted by rule on the 1.0 netlist (7,577 flops, 61.9%) and on the 1.1 netlist (7,431 flops, 60.7%).
     - ``scripts/enable_groups.py`` on both netlists, gate table in the specification
   * - C1
     - A gate enable that drops a term of the old load condition leaves the group with a stale value. Sign-off proves the netlist against the gated RTL, not against 1.0, and the locked bench sees the miss only if a run reaches that condition and the value reaches an output. Coverage no longer counts the load conditions, which moved from branches into enable expressions.
     - serious
     - Closed by a proof. With ``scan_en`` at 0 and each gate taken as a load enable, every changed unit of 1.1 gives the outputs of its 1.0 version in every cycle after reset (``equiv_induct`` on registers paired by name, and a reset check for the first cycles). A gate enable with one term dropped fails it. Scan capture, the gate cell itself and differences that show only through an unknown value are outside it.
     - ``make gating-proof`` (runs/gating_proof.rst: 7 of 7 units proved), with the 12 bench runs and sign-off's mutants check
   * - C2
     - The select-slack screen timed 5,443 hold-multiplexer selects, not every enable. Synchronous clears now join the gate enable, and the largest groups (156 to 310 bits) need more than 0.8 ns of subtree, which leaves about 6.1 to 6.3 ns.
     - serious
     - Every gate's enable is timed on the placed, the clock-tree and the routed database with its own early clock. A gate that fails gets its group back as enable flops.
     - placed timing with the gate enable pins listed; sign-off slack on the final database
   * - C3
     - A gate with eight flops and a wire gives 0.26 to 0.3 ns of slew, and the corrections of the 1.0 tree leave gated subtrees under 64 registers alone.
     - serious
     - Every gated net gets a tree from the tree builder, and the gate taps are chosen and corrected for every gated subtree.
     - clock report (each gated subtree's landing) and sign-off clock-pin slew
   * - C4
     - An enable built from a register without reset leaves the gate's latch unknown after reset, and a four-state simulator then loads the group in every cycle, where 1.0's hold multiplexer held.
     - minor
     - Enables are built from reset registers and inputs held in reset. The four-state reset check runs on the gated RTL.
     - ``scripts/reset_xcheck.py`` on the 1.1 RTL (PASS)
   * - C5
     - Capture through the gates is not timed, since the limits have only ``func`` and ``shift``, and ``scan_en`` now drives 169 test-enable pins.
     - minor
     - The mode names are the locked limits'. Capture uses the functional enables at the 40 ns test period, well inside the functional timing. ``scan_en`` is buffered by the flow's repair like any other input.
     - scan shift check on the final database; shift-mode timing in sign-off
   * - C6
     - The 1.0 group list did not match what the gated RTL does: a 144-bit lane group that loads in 68% of cycles was gated, and the counts differed.
     - minor
     - The lane group is an enable flop again, and the gate table of the specification is written from the 1.1 netlist.
     - ``scripts/enable_groups.py --table``
   * - C7
     - The workload run has no spatial concealment, so the saving on the 810 gated flops of that unit is not measured, and the gates' own clock pins toggle in every cycle.
     - minor
     - Both are counted as they fall: sign-off's power check includes the gates and their subtrees. The spatial units are measured only where a run conceals spatially.
     - sign-off power check, both windows
   * - C8
     - A1 on the gated A0: neither change touches a gated group or needs a gate enable changed, but the cells move, so the respin must be done again, and no later fix can split a gate's group, since the spare groups hold no clock gate.
     - note
     - The A1 patches are brought onto the gated RTL and the metal-only ECO runs again on the new final database.
     - A1 sign-off, A1 XOR and spare-cell check on the 1.1 databases
   * - C9
     - The gated RTL gives a new mutant draw, and the locked bench cannot be changed to kill a new survivor.
     - minor
     - A survivor that the new RTL brings is listed in signoff/pending with the test that would catch it.
     - sign-off's mutants check on the 1.1 RTL (three survivors, none in gating code)
   * - C10
     - Packed arrays and generate blocks rename flops, so lookups by register name in constraints, the ECO and the report scripts can match nothing.
     - minor
     - The flow stops on an SDC name that matches nothing, and the A1 patches and ECO lookups are run on the 1.1 netlist.
     - flow through placement (``make place``), A1 ECO
   * - H1
     - The tree trial's skew grew from 0.526 and 0.220 ns at the tree to 0.717 and 0.336 ns routed with no ECO buffer, so a tree that meets 0.60 and 0.30 ns on its own estimate still misses after routing, and no tree on record was below 0.477 and 0.220 ns.
     - serious
     - The growth was traced register by register (runs/clock_growth.rst): the wires above the leaves add about 0.15 ns to every register, since the estimate counted no via resistance, and the clock gates, of drive strength 1, add the spread where they drive long wires (the four ``g_hold`` gates, +0.37 to +0.46 ns). The clock wire is now estimated with the routed figures, and a gate with a load more than 50 um away drives it through an ``sg13g2_buf_16``. The tree aims at 0.40 and 0.18 ns on its own estimate, and the final database is what the budget holds.
     - clock report at the tree stage and on the final database; ``make clock-trace``
   * - H2
     - Clock-pin slew was to be checked before the subtrees were balanced, but delay stages, subtree moves and retaps follow, and the trial's repair still left a 0.163 ns pin. Forbidding the ECO's clock-pin buffers would leave a pin over sign-off's 150 ps unrepaired.
     - serious
     - The slew repair is the tree stage's last clock edit and is checked on the database that the stage writes, and register retaps refuse taps that break 0.13 ns. The routed ECO keeps its clock-pin buffering as a safety net, and its count is a release figure with a target of none.
     - clock report of the tree stage (register pins over 0.13 ns), ``eco_summary.txt`` of the final stage, sign-off's clocks check
   * - H3
     - One size step of an SRAM branch moves it by up to 0.19 ns against a usable band of about 0.17 ns, a new size is timed only by the next extraction, and release 1.0's worst setup endpoint was an SRAM input, against the premise of about 5 ns of input slack.
     - serious
     - The branches are set at the tree stage with taps and delay stages, and the ECO keeps a new size only after timing it on its own route. Each SRAM's paths were listed at both corners on release 1.1's run 4 (Clock structure, SRAM paths): the window of 0.9 to 1.1 ns holds for every macro, the worst input is ``u_fetch1`` ``A_MEN`` (+0.275 ns), and long SRAM input wires take strong drivers at placement.
     - ``make sram-paths``, clock report SRAM lines, sign-off slack
   * - H4
     - The record needs a build that repeats bit for bit: the tree stage parted at its first gate retap between runs 3 and 4, the Makefile's default was 4 threads while the record came from 8, and a log comparison would part first at a run-time line.
     - serious
     - Loops whose order decides a tap are taken in name order, the thread count is 7 by default and records are made at it, and two complete builds of one commit are compared stage by stage with run times, dates and paths left out of the logs.
     - the tree stage twice on one placement database; ``make compare-builds`` on two clean builds
   * - H5
     - The 5% electrical margin was not checked after the last change: the ECO repaired only nets already over, before its own routing and diodes (381.4 fF on run 3 after a later route, 300.5 fF on the tree trial at sign-off).
     - serious
     - The ECO repairs every pin over 90% of its own limit at both corners, and the final stage fails where a pin is over 95% after the last antenna diodes. The plan held that no size can cure a load because every size has the same 300 fF limit; the kit's output limit in fact doubles with each drive size (300 fF for ``sg13g2_buf_1``, 1.2 pF for ``sg13g2_buf_4``), so sizing comes first and a net that no size clears is split halfway along its routed wire.
     - final stage's 95% check (``flow/electrical_margin.tcl``), sign-off's electrical check
   * - H6
     - The clock report holds gated subtrees to 0.30 ns slow and 0.15 ns fast, but the plan's target named only 0.30 ns.
     - minor
     - The release target names the report's bounds.
     - clock report
   * - N1
     - On the first tree run with the measured clock wire (trial t2 of runs/tree_rel12.rst), ``u_side_row`` and ``u_error_map0`` left the tree stage at 0.817 and 0.774 ns slow, and no pair of buffer sizes at the tap and the macro reached the window, since the branch's tap had been chosen without its long wire and a late branch had no way back.
     - serious
     - The tap is chosen with the branch's wire counted as a register's, and a branch still late with the largest buffer at its tap loses a delay stage or moves to an earlier tap. On the next run every SRAM clock pin was within 0.980 to 1.086 ns slow and 0.347 to 0.465 ns fast at the tree stage. A miss at the tree stage is shown by the stage's clock report and does not stop the flow, since the budget binds on the final database.
     - clock report of the tree stage (trial t3r onwards)
   * - N2
     - The final slew repair's second and third rounds buffered pins on nets that its first round had made, so a register could end behind three slew buffers in series (+0.212 ns), and nothing after the repair balances the tree again.
     - serious
     - A pin still slow behind a slew buffer takes ``sg13g2_buf_16`` for that buffer instead of a second one in series. The repair stays the stage's last clock edit, as the plan requires; the global route's repair times hold and setup with the added buffers.
     - tree stage log (slew buffers resized), clock report of the tree stage
   * - N3
     - The tree ended at 0.585 and 0.304 ns on its own estimate (t2), against the aim of 0.40 and 0.18 ns, with registers 0.31 ns early that the retaps within 150 um could not take and the hold buffers' legalization after every correction.
     - serious
     - A register more than 0.2 ns ahead of the mean after the retaps gets a buffer of its own group, and the retaps and this delay run once more after timing repair, before the last edit. The aim stays open in signoff/pending with the best figure.
     - clock report of the tree stage, final clock report
   * - N4
     - An SRAM clock buffer that the second ECO round restores has a new route that no round times, since the third round ran only on electrical, slew or timing misses.
     - serious
     - The third round also runs when the second restored any SRAM clock buffer. With ``ECO_ROUNDS=1`` a first-round size is not judged on its route, which the specification notes.
     - ``round.txt`` of the second and third rounds, final clock report
   * - N5
     - The final stage's 95% check stops the build before GDS, and ``.DELETE_ON_ERROR`` removes the final database with it, so a pin at 96%, still inside sign-off's limit, leaves no database to sign off or inspect.
     - minor
     - Kept: the plan asks for a failing stage where a net is over 95% after the last antenna step, so that no release is built on a database without the margin. The ECO database before the final stage remains for inspection.
     - final stage's check on a copy of release 1.1's run 4 (12 pins over 95%, failed)
   * - N6
     - The fast-corner clock capacitance (0.120 fF/um) does not follow the extraction's corner factors (0.171 times 0.88 over 1.12 is 0.134 fF/um), and the measured figures may reach leaf nets, which route on Metal2 and Metal3.
     - minor
     - Kept: both figures are what the fast and slow extractions of the tree trial gave per um above the leaves, coupling included. The placement estimate gives the clock wire only to clock nets that clock no register, so leaf nets keep the signal wire (runs/clock_growth.rst).
     - ``make clock-trace`` on the release build
   * - N7
     - The strong drivers on long SRAM input wires also speed those paths at the fast corner, where the inputs' hold slack on run 4 was only +0.051 to +0.275 ns, and they are sized on macros with 3.3 ns of setup slack as well.
     - minor
     - Kept: the flow's hold repair times those inputs after the tree and in every routed round, and the driver's size is set for the wire and the slew limit at the macro pin as much as for setup.
     - sign-off slack and electrical checks on the release build, ``make sram-paths``
   * - N8
     - The tree stage's log and its clock report can disagree on the count of register clock pins over 0.13 ns (1 against 0 on t2), and the stage does not fail on such a pin.
     - minor
     - The log counts before the stage's last estimate and the report after the constraints are read again; the report is the figure of record. The stage does not fail, since the budget binds on the final database and sign-off's limit is 150 ps.
     - clock report of the tree stage
   * - N9
     - The routed ECO counted antenna diodes as loads when it split a net for its driver's own limit. On build 4 an ``sg13g2_mux4_1`` drove one gate 405 um away and two diodes beside that gate; each round's buffer took one diode as the "far half", the gate stayed on the driver's wire, and the final stage failed at 323 fF against 300 fF (with an SRAM data input at 102.5% of its slew limit).
     - serious
     - Each diode now goes with the gate nearest to it, the far half is counted in gates, and a diode named by a slew item stands for its gate. Destroying the diodes instead was tried first and made ``repair_antennas`` segfault in the same round.
     - final stage's 95% check on build 4 rebuilt from its routed database (runs/rel12_tree_groute.rst)
