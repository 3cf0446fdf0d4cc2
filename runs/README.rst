Runs
====

Each row is one run of the flow on the full design. Slack is at the slow corner for setup and the
fast corner for hold, in mode ``func``, with 5% derates and 0.25 ns setup uncertainty. Clocks are
ideal and parasitics estimated from placement up to the clock tree; from there clocks are
propagated, global-route rows use global-route parasitics, and routed rows give the sign-off
command's figures on its own extraction. Cells are counted as the size check counts them, without
buffers and ties.

.. list-table::
   :header-rows: 1
   :widths: 12 12 9 10 9 12 8 12 16

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - cells
   * - `place_first`_
     - detailed placement
     - -5.549
     - -5165.6
     - -0.685
     - not routed
     - not run
     - 1.517 mm2 cells, 61.7% of the L
     - 52,690 synthesized (56,842 placed)
   * - `place_first`_, repair trial
     - detailed placement, setup repair
     - -1.500
     - -353.1
     - not reported
     - not routed
     - not run
     - design area +0.1%
     - 446 resized, 226 buffers added

   * - `place_repair`_
     - detailed placement, setup repair in the stage
     - -0.602
     - -87.0
     - -0.690
     - not routed
     - not run
     - 1.515 mm2 cells, 61.7% of the L
     - 52,850 synthesized

   * - `cts_groute`_
     - clock tree, setup and hold repair; global route not finished
     - -0.302
     - -4.33
     - 0.030
     - not finished (overflow repair running)
     - not run
     - 2.968 mm2 with macros, 48% of the core
     - 52,850 synthesized, 3,021 clock buffers (12 for the SRAMs) and 576 repair buffers added

   * - `groute_trial`_
     - global route of the cts_groute tree, 8 congestion iterations
     - not timed
     - not timed
     - not timed
     - 5,219 (largest 7 tracks), mostly in channel A
     - not run
     - as cts_groute
     - as cts_groute

   * - `place_timing`_, run 1
     - detailed placement, RTL timing changes
     - -0.674
     - not recorded
     - -0.667
     - not routed
     - not run
     - 2.932 mm2 with macros
     - 54,701 synthesized

   * - `place_timing`_, run 3
     - detailed placement, lane decision as parallel sums
     - -0.171
     - -0.78
     - -0.663
     - not routed
     - not run
     - 1.597 mm2 cells, 62.3% of the L
     - 55,101 synthesized

   * - `place_timing`_, run 2
     - detailed placement, repair of every endpoint
     - -0.429
     - not recorded
     - -0.667
     - not routed
     - not run
     - as run 1
     - 54,701 synthesized

   * - `cts_tuned`_
     - clock tree, SRAM branches sized, setup and hold repair
     - -0.263
     - -1.11
     - 0.025
     - not routed
     - not run
     - 3.050 mm2 with macros
     - 55,101 synthesized, 2,804 clock buffers
   * - `groute_clean`_
     - global route, repair on its parasitics
     - -0.459
     - -3.82
     - -0.985
     - 0
     - not run
     - as cts_tuned, 270 buffers added
     - as cts_tuned
   * - `route_signoff`_, first ECO round
     - detailed route, ECO, GDS, full sign-off
     - -3.129
     - -396.4
     - -0.035
     - 0 (router: 0 markers)
     - not finished (run stopped for the next)
     - 3.074 mm2 cells and macros, 65.3% of the L
     - as cts_tuned, 545 hold buffers
   * - `route_signoff`_, sizing round
     - ECO sizing, GDS, full sign-off
     - -1.699
     - -40.5
     - -0.034
     - 0 (router: 0 markers)
     - 776 (NW.b1 at one SRAM pair); 2 extra decks unfinished
     - as above
     - as above

   * - `route_run3`_, clock tree
     - synthesis keeping register names, mended clock tree, repair
     - -0.341
     - -1.76
     - 0.030
     - not routed
     - not run
     - as below
     - 55,751 synthesized, 12,245 flops
   * - `route_run3`_, global route
     - global route, repair 250 ps beyond zero, full route again
     - -2.355
     - -754.9
     - -1.181
     - 1 gcell, in gap 2
     - not run
     - 587 buffers and 553 resized cells added
     - as above
   * - `route_run3`_, detailed route
     - detailed route, GDS of that database, full sign-off; routed ECO stopped (GRT-0232)
     - -5.407
     - -930.6
     - -0.594
     - router: 0 markers
     - 0 (all decks; density not checked)
     - 65.4% of the L without fill
     - as above
   * - `route_run4`_, global route after repair
     - global route, repair on its own routes
     - -0.248
     - -8.38
     - 0.065
     - 0 gcells after the last incremental route
     - not run
     - 9.13 m of global routes
     - 55,751 synthesized
   * - `route_run4`_, one ECO round
     - one routed ECO round, sign-off
     - -0.782
     - -1.36 (8 endpoints)
     - met
     - router: 0 markers
     - not run (stopped)
     - 66.1% of the L without fill
     - as above
   * - `route_run4`_, final database
     - two routed ECO rounds, sign-off
     - +0.229
     - 0
     - +0.064
     - router: 0 markers
     - see the record
     - 66.1% of the L without fill
     - as above
   * - `route_run5`_, global route after repair
     - global route, repair on its own routes
     - -0.531
     - -0.97
     - +0.057
     - 0 gcells after the last incremental route
     - not run
     - 9.12 m of global routes
     - 55,751 synthesized
   * - `route_run5`_, final database
     - make signoff from a clean checkout, two routed ECO rounds, sign-off
     - -0.089
     - -0.12 (2 endpoints)
     - +0.064
     - router: 0 markers
     - clean on every deck, LVS clean
     - 7.15 m of wire
     - as above
   * - `route_run6`_, global route after repair
     - global route, repair on its own routes
     - -0.534
     - -0.95
     - +0.073
     - 0 gcells after the last incremental route
     - not run
     - 539 port buffers more than run 5
     - 55,751 synthesized
   * - `route_run6`_, final database
     - make signoff from a clean checkout, two routed ECO rounds, sign-off of A0 and A1
     - +0.274
     - 0
     - +0.069
     - router: 0 markers
     - clean on every deck, LVS clean
     - 7.18 m of wire
     - as above
   * - `route_run7`_, final database
     - make signoff from a clean checkout of the release tree, A0 sign-off
     - +0.263
     - 0
     - +0.067
     - router: 0 markers
     - clean on every deck, LVS clean
     - 7.18 m of wire
     - as above
   * - `rel11_run1`_, global route after repair
     - release 1.1, gated RTL, clock nets routed first
     - -0.752
     - -4.67
     - -0.050
     - 0 gcells after the last incremental route
     - not run
     - not measured
     - 45,279 synthesized
   * - `rel11_run1`_, detailed route
     - two antenna rounds, routed extraction; the routed ECO stopped (DRT-1231)
     - -0.207
     - -0.45
     - -0.794
     - router: 0 markers
     - not run
     - 1,744,742 um2 of cells
     - as above
   * - `rel11_run2`_, global route after repair
     - release 1.1, corrected gated tree
     - -0.445
     - -2.10
     - -0.058
     - 0 gcells after the last incremental route
     - not run
     - not measured
     - 45,279 synthesized
   * - `rel11_run3`_, global route after repair
     - release 1.1 from a clean checkout of e6c8733, corrected gated tree at 8 threads
     - -0.546
     - -11.53
     - -0.042
     - 0 gcells after the last incremental route
     - not run
     - not measured
     - 45,279 synthesized
   * - `rel11_run3`_, final database
     - three routed ECO rounds (e30b7e6, 2ec50d1), A0 sign-off
     - +0.272
     - 0
     - +0.014
     - router: 0 markers
     - clean on every deck, LVS clean
     - 1,756,230 um2 of cells, 6.69 m of wire
     - 45,279 synthesized
   * - `unit_sides`_, global route after repair
     - trial placement: S1 gaps kept empty and the filter's working-store port registers held at the
       wide gap (off by default)
     - -1.659
     - -34.42
     - -0.035
     - 0 gcells after the last incremental route, 46 after the first route
     - not run
     - not measured
     - 45,279 synthesized

   * - `rel11_run4`_, global route after repair
     - release 1.1 from a clean checkout of 2d98070, the release's run
     - -0.686
     - -4.27
     - -0.004
     - 0 gcells after the last incremental route
     - not run
     - not measured
     - 45,279 synthesized
   * - `rel11_run4`_, final database
     - three routed ECO rounds, ``make signoff`` of A0 and A1, then ``signoff run --release``
     - +0.274
     - 0
     - +0.042
     - router: 0 markers
     - clean on every deck, LVS clean
     - 1,754,995 um2 of cells, 6.68 m of wire
     - 45,279 synthesized
   * - `tree_slew`_, final database
     - trial: clock-pin slew repaired at the tree stage (c84725b, taken out again), from run 3's
       placement; sign-off's timing and electrical checks only
     - +0.378
     - 0
     - +0.057
     - router: 0 markers
     - not run
     - not measured
     - 45,279 synthesized
   * - `rel12_build`_, global route after repair
     - release 1.2 build 1 (11511c4), the same in build 2
     - -0.546
     - -5.379
     - +0.056
     - 0 gcells; S1 gaps 92% and 111% of Metal2
     - not run
     - not measured
     - 45,279 synthesized
   * - `rel12_build`_, final database
     - three routed ECO rounds, A1 at 10c6150, ``signoff run --release`` of A0 and A1 on the
       committed record
     - +0.410
     - 0
     - +0.072
     - router: 0 markers
     - clean on every deck, LVS clean
     - 1,747,670 um2 of cells, 6.59 m of wire
     - 45,279 synthesized
   * - `rel12_tree_groute`_, final database
     - release 1.2 build 4 (10e88d8's tree, de463a3's ECO), A1 by its script, ``make
       signoff-record`` of A0 and A1 (every check but DRC)
     - +0.318
     - 0
     - +0.066
     - router: 0 markers
     - DRC not run in the record run; LVS clean
     - 1,752,790 um2 of cells, 6.59 m of wire
     - 45,279 synthesized

   * - `stream_pause`_, final database
     - build 5: the mended stream input (1565455) on release 1.2's flow with the third round's
       setup buffers (32f1c08), A1 by its script, ``make signoff-record`` of A0 and A1, then
       ``make signoff SIGNOFF_FLAGS=--release``
     - +0.346
     - 0
     - +0.068
     - router: 0 markers
     - clean on every deck, LVS clean
     - 1,751,700 um2 of cells, 6.61 m of wire
     - 45,590 synthesized
   * - `stream_eco`_, final database
     - the frozen A0 rebuilt from 19d9705 (build 4's databases), the stream-input mend as an ECO
       on three spare cells, A1 again on its result, ``make signoff-record`` of the three
       configurations, then ``signoff run --release`` of A0 after its ECO and of A1
     - +0.318
     - 0
     - +0.066
     - router: 0 markers
     - clean on every deck, LVS clean
     - 1,752,790 um2 of cells, 6.59 m of wire
     - 45,279 synthesized (frozen A0)

   * - `gds_antenna`_, final database
     - the frozen A0 rebuilt from 19d9705 (build 4's databases), the A0 ECO with seven nets routed
       again for the antenna check, A1 again on its result, ``signoff run --release`` of both
     - +0.318
     - 0
     - +0.066
     - router: 0 markers
     - clean on every deck, LVS clean
     - 1,752,790 um2 of cells, 6.59 m of wire
     - 45,279 synthesized (frozen A0)

.. _place_first: place_first.rst
.. _place_repair: place_repair.rst
.. _cts_groute: cts_groute.rst
.. _groute_trial: groute_trial.rst
.. _place_timing: place_timing.rst
.. _cts_tuned: cts_tuned.rst
.. _groute_clean: groute_clean.rst
.. _route_signoff: route_signoff.rst
.. _route_run3: route_run3.rst
.. _route_run4: route_run4.rst
.. _route_run5: route_run5.rst
.. _route_run6: route_run6.rst
.. _route_run7: route_run7.rst
.. _rel11_run1: rel11_run1.rst
.. _rel11_run2: rel11_run2.rst
.. _rel11_run3: rel11_run3.rst
.. _unit_sides: unit_sides.rst
.. _rel11_run4: rel11_run4.rst
.. _rel12_build: rel12_build.rst
.. _tree_slew: tree_slew.rst
.. _rel12_tree_groute: rel12_tree_groute.rst
.. _stream_pause: stream_pause.rst
.. _stream_eco: stream_eco.rst
.. _gds_antenna: gds_antenna.rst

Records
-------

- `place_first <place_first.rst>`_: first placement of the RTL.
- `place_repair <place_repair.rst>`_: setup repair in the placement stage, scan ports at 4 ns in ``func``.
- `pdn_metal5 <pdn_metal5.rst>`_: why Metal5 carries no stripes over the standard cells.
- `cts_groute <cts_groute.rst>`_: clock tree with the SRAM branch and the clock gate moved onto the
  register tree, timing after repair, and a global route that did not finish.
- `groute_trial <groute_trial.rst>`_: global route of the trial tree, overflow by region.
- `place_timing <place_timing.rst>`_: the RTL and flow changes that brought placed timing to the
  5% bar, and the strength reserve.
- `own_checks <own_checks.rst>`_: the scan shift simulation and the four-state reset check.
- `lanes <lanes.rst>`_: the filter lane count.
- `a1_dry_run <a1_dry_run.rst>`_: the A1 changes mapped onto spare cells.
- `cts_tuned <cts_tuned.rst>`_: the clock tree on the current placement, SRAM branches sized into
  their window.
- `groute_clean <groute_clean.rst>`_: global route without overflow, gap table and congestion map,
  and repair on global-route parasitics.
- `route_signoff <route_signoff.rst>`_: detailed route, the two routed ECO rounds, and the first
  full sign-off run in both modes.
- `clock_rework <clock_rework.rst>`_: clock arrivals after global routing, the clock tree mended
  across the macro rows, the routed extraction at the sign-off corners, and synthesis that keeps
  register names.
- `route_run3 <route_run3.rst>`_: run 3 to detailed route with the new synthesis and clock tree,
  the ECO that stopped in its incremental route, and sign-off of the detailed-route database.
- `correlation <correlation.rst>`_: the worst 100 endpoints through every stage of runs 3 and 4, and
  the capacitance scaling of the estimates.
- `place_run4 <place_run4.rst>`_: timing-driven global placement, placement coloured by unit, and
  the unit region that the placer could not take.
- `route_run4 <route_run4.rst>`_: run 4 from the fixed outline to sign-off, with repair on the
  global routes and one routed ECO round.
- `a1_function <a1_function.rst>`_: the A1 RTL, model and bench patches, and their bench, coverage
  and mutant results.
- `a1_eco <a1_eco.rst>`_: the A1 metal-only ECO on spare cells, the XOR and spare checks.
- `route_run5 <route_run5.rst>`_: split SRAM clock branches, late subtrees moved, electrical repair
  from the extracted timing, and one make signoff of both revisions from a clean checkout.
- `route_run6 <route_run6.rst>`_: run 5's ECO loss traced to the SRAM clock sizing of the second
  round, fanout counted as sign-off counts it, port buffers, the A1 fanout repair, and the sign-off
  of both revisions from one make signoff.
- `route_run7 <route_run7.rst>`_: make signoff from a clean checkout of the release tree, with the
  A0 sign-off passing inside it.
- `power_release_1_1 <power_release_1_1.rst>`_: sign-off's power check on release 1.0's final
  database and release 1.1's routed database, whole workload run and first picture.
- `clock_first <clock_first.rst>`_: clock nets global-routed alone before the signal nets, tried on
  release 1.0's tree.
- `rel11_run1 <rel11_run1.rst>`_: release 1.1's gated RTL through detailed routing, the late gated
  subtrees of its tree and the tree that corrects them, and the routed ECO's stop.
- `rel11_run2 <rel11_run2.rst>`_: release 1.1 with the corrected gated tree, through global
  routing, stopped in detailed routing.
- `rel11_run3 <rel11_run3.rst>`_: release 1.1 to final databases of A0 and A1, the routed ECO's
  stops and the third round, sign-off of both revisions and the clock budget missed after the ECO.
- `eco_clock_wires <eco_clock_wires.rst>`_: the routed ECO keeps the wires of clock nets that it
  does not edit, tried on run 1's routed database.
- `gating_proof <gating_proof.rst>`_: the seven gated units of release 1.1 proved against release
  1.0 with every gate taken as a load enable, and the proof failing on a dropped enable term.
- `unit_sides <unit_sides.rst>`_: why the units lie on both sides of S1, the notch blockage behind
  run 4's region divergence, and placement trials with regions and empty gaps, one of them through
  the tree and the global route.
- `rel11_run4 <rel11_run4.rst>`_: one clean ``make signoff`` of commit 2d98070, the record renewed,
  and ``signoff run --release`` of both revisions; release 1.1 is named on it.
- `tree_slew <tree_slew.rst>`_: clock-pin slew repaired at the tree stage, so that the routed ECO
  adds no clock-pin buffer, judged through the ECO rounds and sign-off's timing checks.
- `sram_paths <sram_paths.rst>`_: the SRAM paths of run 4's final database, the clock window that
  they allow for each macro, and the causes of the long input paths.
- `clock_growth <clock_growth.rst>`_: the clock's growth from the tree stage's estimate to the
  routed database, traced register by register on the tree trial and on release 1.1's run 4.
- `tree_rel12 <tree_rel12.rst>`_: the tree stage of release 1.2 built up trial by trial on run 4's
  placement, its repeat from one placement database, and the crashes met on the way.
- `rel12_build <rel12_build.rst>`_: two clean builds of release 1.2's flow compared stage by stage,
  the record made on build 1, ``signoff run --release`` of both revisions, the clock budget's
  remaining miss traced to a few upper clock nets, and one clean ``make signoff`` of 4717871.
- `rel12_tree_groute <rel12_tree_groute.rst>`_: the tree balanced again on its clock nets' global
  routes (build 3), the growth left to the clock nets' via resistance, and the same with the tech
  LEF's cut resistance (build 4): its first final stage stopped by an ECO fault with antenna
  diodes, the fix, the final clock report, the record and a clean build that wrote the same
  databases.
- `stream_pause <stream_pause.rst>`_: the two stream-input faults that a pause inside a lost
  macroblock showed, their tests before and after the mend, and build 5, the layout of the mended
  RTL, with the third ECO round's setup buffers, its clock report and its sign-off.
- `stream_eco <stream_eco.rst>`_: the stream-input mend as an ECO on build 4's database from three
  spare cells, A1 made again on it, the clock report of both revisions back at build 4's figures,
  and their sign-off.
- `gds_antenna <gds_antenna.rst>`_: seven gates over the antenna ratio in the frozen GDS that
  sign-off's check passed, the project's antenna check that finds them, and the A0 ECO that routes
  their nets again by via stacks, with A1 made again on the result.
