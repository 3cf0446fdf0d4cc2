Stream-input ECO on build 4
===========================

Build 5, the mended stream input of 1565455 laid out anew from synthesis, missed the clock budget
by more than build 4, the best routed database of release 1.2: register skew 0.677 and 0.301 ns
against build 4's 0.630 and 0.290 ns, and three SRAMs below the slow window where build 4 had two.
Its tree already missed on its clock nets' global routes (0.547 and 0.305 ns, against build 4's
0.404 and 0.243 ns), because the mended netlist placed differently (runs/stream_pause.rst). The
mend changes two lines of RTL, so it is now an ECO on build 4's database, as the requirements ask of
a change after freeze, and A1 is made again on the result.

Frozen sources and the patch
----------------------------

``rtl/``, the model, the cases, ``design.json`` and the flow were set back to commit 19d9705, and
everything that 1565455 and the commits after it changed there went into ``eco/a0_eco.patch``: the
two RTL lines, the model's pauses, the ``late_beats`` case and the paused ``gaps`` run, the bench's
``CASE_ROOT`` define (moved out of A1's change 1) and the testbench notes. The testbench is the
locked one in both. Applied to a copy, the patch gives 1dc06dd's RTL, model, cases and design file
exactly (``diff -r``). The testbench differs only by the ``CASE_ROOT`` define, and the testbench
notes by that define and the name of the configuration whose mutants they list. The A1 patches apply on
top of it. Build 5's third-round setup buffers stay in
``flow/eco_setup_buffers.tcl``, outside the flow.

Function checks on 07709d5 (``--only lock,design,bench,coverage,mutants``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - configuration
     - result
   * - ``conceal_deblock`` (frozen sources)
     - bench 16 of 16, coverage passes, mutants 28 of 30 (19 of 20 in control logic); survivors 19,
       29 and 107. Mutant 29 (bit 10 of the strong filter's sum) is caught only by the last picture
       of ``late_beats``, which the frozen cases lack
   * - ``conceal_deblock_a0_eco``
     - bench 16 of 16 with ``late_beats`` and its pauses, coverage passes, mutants 29 of 30 (19 of
       20); survivors 19 and 107, as on 1dc06dd
   * - ``conceal_deblock_a1``
     - bench 16 of 16, coverage passes, mutants 29 of 30 (19 of 20); survivors 19 and 107

``make gating-proof`` on the frozen RTL of 07709d5: 7 of 7 units proved, as at 19d9705.

Frozen A0 rebuilt
-----------------

A clone of 19d9705 with an empty build folder and HOME ran ``make gds`` at the default of 7
threads. Every figure that build 4's record gives came out the same:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - build 4 (runs/rel12_tree_groute.rst)
     - this build
   * - worst slack after detailed placement
     - +0.043 ns
     - +0.043 ns
   * - tree on its clock nets' global routes, skew slow and fast
     - 0.404 and 0.243 ns
     - 0.404 and 0.243 ns
   * - SRAM advance after the tree, slow and fast
     - 0.943 to 1.077 and 0.348 to 0.449 ns
     - 0.943 to 1.077 and 0.348 to 0.449 ns
   * - antenna violations after the first detailed route
     - 323
     - 323
   * - flow's worst slack after the three ECO rounds, setup and hold
     - +0.185 and +0.050 ns
     - +0.185 and +0.050 ns
   * - final stage's worst slew and load
     - 2.2548 of 2.5074 ns, 0.2657 of 0.3000 pF
     - 2.2548 of 2.5074 ns, 0.2657 of 0.3000 pF
   * - clock report of the final database, skew slow and fast
     - 0.630 and 0.290 ns
     - 0.630 and 0.290 ns
   * - sign-off record: setup, hold, power, excepted endpoints
     - +0.3175 ns, +0.0656 ns, 94.104 mW, 3,760
     - +0.3175 ns, +0.0656 ns, 94.104 mW, 3,760

Detailed routing took 2 h 20 min. Its second run, after the repair of 323 antenna violations, held
at 80 violations on one busy core from about 02:48 to 03:28 and then ended clean. The clone was
moved to 07709d5 during routing and later to the commits that followed. None of them changes a
file that the A0 stages read, so no stage ran again, and the flow's own logs of this build are
those of 19d9705.

The ECO
-------

``make a0-eco`` (``eco/a0_eco.tcl``, 7 threads) on the frozen final database took 8.6 minutes with
its GDS, of which 5.3 were routing. Its report:

::

   change 1 (picture_last_mb kept at the picture done)
     mux2      last_mb_next         spare_5_9_mux2_1_0             576.48 975.24      85.4
   mb_vec_valid: _079520_, driven by _163132_ (sg13g2_nor4_1)
   change 2 (mb_vec_valid qualified by lost)
     inv       vec_valid_n          spare_6_8_inv_1_1              636.00 873.18      21.1
     nor2      vec_valid            spare_6_8_nor2_1_1             643.68 869.40      20.3
     1 loads of _079520_ moved to vec_valid
   instances after routing: 280396 before, 280396 after, 0 added, moved or resized
   antenna violations: 0
   router violations: 0
   change 1 setup slack, slow corner, routed: 2.257 ns at picture_last_mb$_DFF_PN0_/D
   change 2 setup slack, slow corner, routed: 2.335 ns at u_loss_tracker.g_rec_vector[4].u_gate.u_cell/GATE

The script finds the beat 3 decode by structure, since the netlist has no RTL name for
``mb_vec_valid``: the one ``nor4`` whose inputs include ``beat[2]``, ``beat[3]`` and ``beat[4]``. It
stops unless the decode's register cone is exactly the stream input's ``beat``, ``in_picture``,
``in_valid`` and ``ready_seen``, unless it reaches nothing but the eight vector record clock gates,
and unless the present D of ``picture_last_mb`` is a ``nor2`` of ``picture_done``. The new hold path
of ``picture_last_mb`` through its own mux has +0.346 ns at the fast corner. Worst slack on the
flow's extraction stayed at +0.185 ns setup and +0.050 ns hold.

The clock report of A0 after its ECO (``STAGE=a0_eco/final``) equals build 4's:

::

   clk       slow  registers 12596  insertion 3.262 ns  earliest 2.976  latest 3.607  skew 0.630 ns
   clk       fast  registers 12596  insertion 1.346 ns  earliest 1.209  latest 1.499  skew 0.290 ns
   clock pins: worst slew 0.109 ns at the slow corner, 0 over 0.150 ns, 0 register pins over 0.130 ns
   clk       slow  SRAM pins    18  advance 0.872 to 1.059 ns
   clk       fast  SRAM pins    18  advance 0.360 to 0.424 ns
   FAIL: clk register skew 0.630 ns at the slow corner, over 0.60 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 0.872 ns ahead at the slow corner
   FAIL: u_work_store.u_work3.u_macro/A_CLK is 0.894 ns ahead at the slow corner
   FAIL: u_work_store.u_work3.u_macro/B_CLK is 0.894 ns ahead at the slow corner

.. list-table:: clock report, final databases
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - build 5 (new layout)
     - build 4, frozen A0
     - A0 after its ECO
   * - ``clk`` insertion, slow
     - 3.265 ns
     - 3.262 ns
     - 3.262 ns
   * - register skew, slow and fast
     - 0.677 and 0.301 ns
     - 0.630 and 0.290 ns
     - 0.630 and 0.290 ns
   * - SRAM advance, slow
     - 0.783 to 1.028 ns, three macros under 0.9 ns
     - 0.872 to 1.059 ns, two under
     - 0.872 to 1.059 ns, two under
   * - SRAM advance, fast
     - 0.291 to 0.430 ns, two under 0.3 ns
     - 0.360 to 0.424 ns
     - 0.360 to 0.424 ns

A1 on A0 after its ECO
----------------------

``make a1-eco`` mapped both A1 changes onto spare cells of the ECO's final database, 19 for change
1 and 22 for change 2 with its fanout buffers, and none of them is one that the ECO took. The class
decode of change 1 spans 1,049 um with 5 repeaters. Routing took 17.9 minutes: the net
``a1_class_2`` broke an antenna ratio and was routed again with Metal2 closed, then with Metal2 and
Metal3 closed, and ended with no antenna or router violation and no cell added, moved or resized.
Change 1 leaves 2.402 ns of setup slack at the strength registers (the reserve is 2.0 ns). Change
2's transfer and status flops landed on ``spare_8_10_sdfrbp_1_1`` and ``spare_8_11_sdfrbp_1_0``,
and A1's crossing entry names them (3832b89). The clock report of A1 gives build 4's figures, as
the table above does for A0.

Sign-off record
---------------

The record (44e421b) comes from the commands of ``make signoff-record`` (every check but DRC, with
``--record``), each configuration run on its own in a clone that shares the build folder, so that
the frozen A0's record ran beside the A1 ECO and A1's beside A0's release run. Each clone wrote its
own configuration's rows of ``runs/signoff.csv``, and the committed file joins them. The first
attempt of the frozen A0 and of the ECO stopped at once with ``SIGNOFF ERROR: -D a1: [vars] has no
such entry``, since the recipe gave every configuration every folder; a95e806 gives each only its
own.

::

   SIGNOFF PARTIAL conceal_deblock (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
   figures: bench_cycles_per_macroblock=316 synth_cells=95577 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7528e+06 wire_length_um=6.5945e+06 power_mw=94.104 period_ns=8.23 setup_slack_ns=0.3175 hold_slack_ns=0.065561 timed_endpoints=55670 exceptions=16 excepted_endpoints=3760 max_delays_ns=20.23
   SIGNOFF PARTIAL conceal_deblock_a0_eco (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
   figures: bench_cycles_per_macroblock=316 synth_cells=96199 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7528e+06 wire_length_um=6.5948e+06 power_mw=94.106 period_ns=8.23 setup_slack_ns=0.3175 hold_slack_ns=0.065561 timed_endpoints=55670 exceptions=16 excepted_endpoints=3760 max_delays_ns=20.23
   SIGNOFF PARTIAL conceal_deblock_a1 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
   figures: bench_cycles_per_macroblock=316 synth_cells=95375 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7528e+06 wire_length_um=6.5999e+06 power_mw=94.1 period_ns=8.23 setup_slack_ns=0.31749 hold_slack_ns=0.065561 timed_endpoints=55688 exceptions=16 excepted_endpoints=3772 max_delays_ns=20.23

The frozen A0's figures equal build 4's record of e466105 in every entry. On the ECO, equivalence
proved all 12,245 registers' next states, clocks and resets and all 213 outputs against the
synthesized netlist of the patched RTL (24 of 39,941 compare points rest on random cycles), the
gate-level bench passed every run with ``late_beats``, and the ``[frozen]`` table found no change to
placement, base layers, ports, pins, pin order, outline or clock tree. Its electrical check read the
fast-corner slew at ``u_top_chroma`` ``A_DIN[41]`` as 0.3593 of 0.38 ns, where the flow's own check
read 0.3220 ns.

Sign-off
--------

The release runs used the commands of ``make signoff`` with ``SIGNOFF_FLAGS=--release`` and the
committed record, A0 after its ECO at 8 threads beside A1's record run, then A1 at 10 threads beside
the own scripts of A0. One ``make signoff`` of the final commit was not run; it would run the same
two commands one after the other.

::

   PASS  lvs          12 of 12 items passed, 1100 s
   PASS  drc          3 of 3 items passed, 1146 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock_a0_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  lvs          12 of 12 items passed, 1211 s
   PASS  drc          3 of 3 items passed, 1278 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock_a1: 31 passed; not applicable: rebuilt, levels, faults

The own scripts of the recipe on A0 after its ECO: scan shift PASS (9 chains, 0 mismatches),
floorplan and scan targets PASS (371 spare groups, 7.30%), reset check PASS, XOR against the frozen
GDS "17 front-end layers and Cont identical", spares "change stream input: 3 spare cells, other
rewired cells 2 ... no cell added, removed, moved or resized, fill unchanged". On A1: scan shift
PASS, floorplan and scan targets PASS, reset check PASS, XOR against A0 after its ECO "17 front-end
layers and Cont identical", spares "change 1: 19 spare cells, change 2: 22 spare cells ... no cell
added, removed, moved or resized, fill unchanged". The clock report failed on both with build 4's
figures, so ``make signoff`` would end with ``Error 1``.

``make views views-a1`` (3 threads) wrote the hand-off views of both revisions from these
databases, one corner to a session, and passed its own checks. doc/integration.rst gives their
figures.

Not run
-------

- One ``make signoff`` of the final commit from a clean checkout; the build here is a clean build
  of 19d9705 moved forward, with the ECO, A1 and sign-off run from the commits that followed.
- ``make compare-builds`` against build 4's own folder, which is not on this machine; the
  comparison above is by the figures that build 4's record gives.
- First-picture power, ``make clock-trace``.
