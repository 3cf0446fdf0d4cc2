Release 1.2 builds 1 and 2
==========================

Two complete builds of commit 11511c4, the flow of release 1.2, ran side by side from clean clones
and empty build folders with ``make -j2 gds a1-eco a1-synth`` at the default of 7 threads, from
17:24 to 19:26 for A0. Both stopped in the A1 ECO on two antenna violations (below). Commit 673d914
changed only ``eco/a1_eco.tcl``, and the same command, run again in both clones at that commit,
rebuilt only A1. Build 1's databases are the ones recorded for sign-off.

.. image:: pictures/route_rel12_build1.png
   :width: 360

The picture is build 1's final database of A0.

Stages
------

.. list-table:: build 1, flow's own figures
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - place
     - 17:30
     - worst slack +0.043 ns on the placement estimate; 262 SRAM input drivers to
       ``sg13g2_buf_8``
   * - tree
     - 17:45
     - ``clk`` 3.298 ns, skew 0.484 and 0.274 ns; no register clock pin over 0.13 ns; SRAM advance
       0.980 to 1.086 ns slow and 0.347 to 0.465 ns fast; clock report passed
   * - global route
     - 17:52
     - -0.546 ns setup and +0.056 ns hold after repair (release 1.1 run 4: -0.686 and -0.004 ns);
       no overflow; S1 gaps at 92% and 111% of their Metal2 tracks after adjustment
   * - detailed route
     - 18:31
     - +0.183 and -0.038 ns on its extraction, no router or antenna violation
   * - routed ECO
     - 19:23
     - three rounds, 0 clock-pin buffers in each, no SRAM clock buffer resized; the electrical
       repair at 90% took 133, 1 and 11 nets; +0.255 and +0.050 ns before the third round
   * - final
     - 19:23
     - no pin over 95% of a limit at either corner (699,088 pin checks); worst slew 0.534 of
       0.595 ns (89.8%) at ``u_top_chroma`` ``A_DIN[29]``, worst load 277.0 of 300 fF (92.3%)

::

   clock-pin buffers eco       0
   clock-pin buffers eco_size  0
   clock-pin buffers eco_fix   0
   clock-pin buffers total     0
   PASS: 699088 pin checks, none over 95% of a limit

Clock report
------------

At the tree stage and on the final database of A0 (``scripts/clock_report.tcl``):

::

   tree   clk slow  registers 12596  insertion 3.298 ns  earliest 3.092  latest 3.576  skew 0.484 ns
   tree   clk fast  registers 12596  insertion 1.439 ns  earliest 1.323  latest 1.598  skew 0.274 ns
   tree   clk slow  SRAM pins 18  advance 0.980 to 1.086 ns
   tree   clock report passed

   final  clk slow  registers 12596  insertion 3.323 ns  earliest 3.002  latest 3.908  skew 0.907 ns
   final  clk fast  registers 12596  insertion 1.365 ns  earliest 1.231  latest 1.607  skew 0.376 ns
   final  clock pins: worst slew 0.120 ns at the slow corner, 0 over 0.150 ns, 0 register pins over 0.130 ns
   final  clk slow  SRAM pins 18  advance 0.747 to 1.209 ns
   final  clk fast  SRAM pins 18  advance 0.335 to 0.475 ns
   FAIL: clk register skew 0.907 ns at the slow corner, over 0.60 ns
   FAIL: clk register skew 0.376 ns at the fast corner, over 0.30 ns
   FAIL: gate u_spatial_conceal.g_row_word\[2\].u_gate.u_cell registers land +0.450 ns from the register mean at the slow corner, beyond 0.30 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 1.209 ns ahead at the slow corner
   FAIL: u_filter_sequencer.u_top_luma1.u_macro/A_CLK is 0.747 ns ahead at the slow corner

Three more gated subtrees land +0.366 to +0.386 ns late at the slow corner (``g_left_cr[0]``,
``g_left_y[10]``, ``u_gate_winner``), and ``g_row_word[2]`` and ``u_gate_winner`` miss at the fast
corner too (+0.177 and +0.156 ns against 0.15 ns). A1's final database gives the same report. The insertion and the clock-pin
slew meet the budget, and the routed ECO needed no clock-pin buffer, but the skew and two SRAM
branches miss.

``make clock-trace FROM=cts TO=final`` on build 1 shows where. The mean moved by only +0.025 ns at
the slow corner and -0.074 ns at the fast one, against +0.187 ns on the tree trial, so the measured
clock wire took out the common growth. The spread is not common: one group of leaves
(``clkbuf_leaf_923`` to ``953``) and the gated subtrees above grew by +0.38 to +0.48 ns while
others fell by up to 0.17 ns. On the latest register's path the growth sits on one upper net:

::

   net clknet_4_3_0_clk_regs: hpwl 546 um, estimate 556 um, routed 1126 um (2.02 of the estimate)
     routed by layer: Metal4 475 Metal5 651; vias: Via1 4 Via2 4 Via3 4 Via4 9 (420 ohm at the tech LEF's cut resistance)
     R estimate 366 ohm, extracted 916 ohm; wire C slow estimate 98.2 fF, extracted 304.8 fF; fast 68.9 and 213.8 fF
   cell clkbuf_4_3_0_clk_regs/A -> X                 slow 0.199 -> 0.280 (+0.081)
   wire clkbuf_4_3_0_clk_regs/X -> u_gate_winner/CLK  slow 0.040 -> 0.139 (+0.099)
   cell u_gate_winner/CLK -> GCLK                     slow 0.242 -> 0.312 (+0.069)

The net was routed twice its estimated length, round the macro rows, and extracted three times the
estimated capacitance. Over all nets above the leaves the routed length is 1.06 times the estimate
and the growth of their wire delay averages -0.001 ns, but five nets were routed 1.5 to 2.4 times
their estimate and carry the spread:

::

   upper most grown clknet_4_3_0_clk_regs                                0.047 -> 0.139 ns, routed 1126 um (0% Metal2/Metal3), estimate 556 um
   upper most grown sram_clk_3                                           0.050 -> 0.136 ns, routed 1348 um (0% Metal2/Metal3), estimate 555 um
   upper most grown clknet_4_9_0_u_spatial_conceal.pipeline_clk          0.031 -> 0.085 ns, routed 846 um (1% Metal2/Metal3), estimate 361 um
   upper most grown clknet_5_7_0_clk_regs                                0.072 -> 0.119 ns, routed 1081 um (0% Metal2/Metal3), estimate 640 um
   most grown sg13g2_buf_8    clknet_8_45_0_clk_regs                               +0.092 ns, load 153.2 -> 273.5 fF, wire 622 -> 848 um

``sram_clk_3`` is the long wire of ``u_top_luma1``'s branch, which ends 0.747 ns ahead. The tree stage's detour test only catches a load whose two L-shaped routes
both cross a macro, and the gate retaps had put clock gates on this buffer from up to 600 um away.
The cause of the remaining miss is therefore the routed length of a few upper tree nets, most of
them carrying retapped gates or an SRAM branch, not the wire model. The tree stage already routes
the clock nets globally at its end (``clock_routes.segs``); measuring each net's routed length there
against its estimate, and rebalancing the loads of the nets that come out much longer, is the next
step. It was not tried. How much of the growth a global route shows was measured on build 1's
global-route stage: its database and routes (``routes.segs``), timed with ``estimate_parasitics
-global_routing`` after the constraints, give

::

   global-route estimate clk slow mean 3.246 earliest 2.910 latest 3.593 skew 0.683
   global-route estimate clk fast mean 1.360 earliest 1.260 latest 1.526 skew 0.266
   sram u_filter_sequencer.u_side_row.u_macro slow advance 1.191
   sram u_filter_sequencer.u_top_luma1.u_macro slow advance 0.820

Register by register, each arrival's move from the tree's estimate to the global-route estimate
correlates at 0.67 with its move to the final database (spread 0.065 against 0.101 ns; the
latest register ``b_fail`` is +0.210 ns on the tree's estimate, +0.347 on the global route and
+0.585 final), and ``u_side_row``'s early branch already shows there. A tree balanced on its own
global route would therefore see about two thirds of the growth. The tree stage's own database,
timed the same way on the clock nets that the stage routes alone (``clock_routes.segs``), gives the
same figures (skew 0.682 and 0.266 ns, ``u_side_row`` 1.190 ns, ``u_top_luma1`` 0.834 ns), so the
tree stage can judge itself on that estimate before it writes its database. These measurements used
a one-off script that is not part of the flow.

Repeat
------

``make compare-builds`` of build 1 against build 2 (``flow/compare_builds.py``), after both had
rebuilt A1, with commit 05b9c8f's comparison:

::

   stage       results  same  logs  same  first difference
   synth             1     1     4     4  
   floorplan         1     1     1     1  
   scan              1     1     1     1  
   pdn               1     1     1     1  
   gplace            1     1     1     1  
   spares            1     1     1     1  
   stitch            1     1     1     1  
   place             3     3     9     9  
   cts               2     2     8     8  
   groute            4     4     7     7  
   route             4     4     7     7  
   eco               3     3     9     9  
   eco_size          3     3     8     8  
   eco_fix           1     1     5     5  
   final             6     6     8     8  
   a1/synth          1     1     4     4  
   a1/final          6     6     6     6  
   builds identical at every stage

The two builds wrote the same databases, netlists, DEF, GDS and SPEF at every stage, and the same
logs once run times, dates and paths are left out. Only the write dates inside the SPEF and GDS
files differ, which the comparison leaves out. The comparison was seen to fail on two different
builds (release 1.1's run 4 against the tree trial, which part at the tree stage).

Clean build of 4717871
----------------------

One clean ``make -j2 signoff`` of commit 4717871, whose flow is build 1's with A1 at 10c6150 and
the record of 018310a, ran in a new clone with an empty build folder and an empty ``HOME``, at the
default of 7 threads, from 21:04 to 01:39: A0's GDS at 23:07, A1's at 23:23, sign-off of A0 until 00:26 and of A1 until
01:28, with another build beside it at 7 threads throughout. Its closing lines:

::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock_a1: 31 passed; not applicable: rebuilt, levels, faults
   scan shift PASS
   check_floorplan: PASS
   FAIL: clk register skew 0.907 ns at the slow corner, over 0.60 ns
   FAIL: clk register skew 0.376 ns at the fast corner, over 0.30 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 1.209 ns ahead at the slow corner
   FAIL: u_filter_sequencer.u_top_luma1.u_macro/A_CLK is 0.747 ns ahead at the slow corner
   reset xcheck PASS
   PASS: 17 front-end layers and Cont identical
   PASS: every change within 30 spare cells, no cell added, removed, moved or resized, fill unchanged
   make: *** [Makefile:126: signoff] Error 1

So sign-off passes A0 and A1 with the committed record, and every own script passes but the clock
report, which fails on A0 and A1 as it did on build 1 (the four gated subtrees too), and
``make signoff`` exits with an error. Sign-off's figures equal build 1's: setup +0.410 ns, hold
+0.072 ns, power 93.80 mW, cell area 1,747,672 um2, clock skew 0.907 ns, port skew 0.283 ns,
clock-pin slew 88.5 ps.

``make compare-builds SECOND=<build 1>``:

::

   stage       results  same  logs  same  first difference
   place             3     3     9     8  place.log line 43: '[INFO DPL-0020] Mirrored 31027 instances' / '[INFO DPL-0020] Mirrored 31026 instances'
   cts               2     2     8     8
   ...
   final             6     6     8     8  files differ: ['clock_report.log']
   a1/final          6     6     9     9  files differ: ['clock_report.log']
   FAIL: the builds part at stage place

Every database, netlist, DEF, GDS and SPEF is the same as build 1's at every stage; the clock
report logs exist only in this build, since build 1 ran its own checks one by one. One log line
differs: ``optimize_mirroring`` in ``flow/dplace.tcl`` mirrored 31,027 instances here and 31,026
in builds 1 and 2 (HPWL after 4,658,216.5 against 4,658,225.0 um), from the same stitched
database at the same thread count. That is a stage of the installed tools that does not repeat on
identical input. The placement database written after it is the same, since the later repair and
legalization of ``flow/dplace.tcl`` come to the same cells, so no later stage sees the
difference; it is listed as a tool fault in the README.

A1
--

The first A1 ECO of both builds (commit 11511c4) stopped on two antenna violations after its
reroute with Metal2 closed:

::

   Net: a1_class_2
     Layer: Metal3
       Cumulative area ratio:  228.66
       Required ratio:  200.00 (Cumulative area) (VIOLATED)
   antenna violations: 2
   FAIL: 2 antenna violations

The other was ``net35619``, a net of A0 that the change did not touch but the router had moved.
Commit 673d914 routes such nets once more with Metal3 closed as well and takes them from the
checker's report; its run stopped on a script fault (the report went into the variable that holds
the change record's channel), mended in 10c6150. At 10c6150 both builds rebuilt A1 with no
antenna or router violation:

::

   change 1 (bS of temporally concealed edges)   spare cells used: 19 (limit 30)
   change 2 (STATUS bit 5, row_concealed)        spare cells used: 18 (limit 30)
   routed again with Metal2 closed: a1_class_2, u_filter_sequencer.u_edge_strength.flag_q_class\[0\], net35619
   routed again with Metal2 and Metal3 closed: a1_class_2, net35619
   antenna violations: 0
   router violations: 0
   change 1 setup slack, slow corner, routed: 2.621 ns at u_filter_sequencer.u_edge_strength.bs_high[0]$_SDFF_PN0_/D

``make a1-checks`` on build 1 passed: the 17 front-end layers and Cont are identical to A0's, and
the changes take 19 and 22 spare cells with their fanout buffers, with no cell added, removed,
moved or resized.

Sign-off record
---------------

The figures of A0 were recorded on build 1's databases with ``signoff run
signoff/conceal_deblock.toml -D final=build/final --record --only
bench,size,placement,parasitics,slack,power,routing,constrained,exceptions,sdc -j 4``:

::

   figures: bench_cycles_per_macroblock=316 synth_cells=95577 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7477e+06 wire_length_um=6.5886e+06 power_mw=93.805 period_ns=8.23 setup_slack_ns=0.41031 hold_slack_ns=0.072222 timed_endpoints=55670 exceptions=16 excepted_endpoints=3760 max_delays_ns=20.23
   SIGNOFF PARTIAL conceal_deblock (not signed off): 10 passed; not applicable: record; not run: ...

A1's figures were recorded the same way with ``signoff/conceal_deblock_a1.toml`` (``-D
a1=build/a1``), and the record was committed (018310a). ``signoff run --release`` then ran on the
same databases with that record, A0 and then A1, ``-j 7``:

::

   PASS  electrical   19 of 19 items passed, 198 s
   PASS  slack        39 of 39 items passed, 202 s
   PASS  clocks       16 of 16 items passed, 411 s
   PASS  lvs          12 of 12 items passed, 1011 s
   PASS  drc          3 of 3 items passed, 1103 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 230 s
   PASS  drc          3 of 3 items passed, 966 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock_a1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table:: sign-off figures of A0 (A1 where it differs)
   :header-rows: 1

   * - figure
     - build 1
     - release 1.1, run 4
   * - setup slack, slow corner
     - +0.410 ns
     - +0.274 ns
   * - hold slack
     - +0.072 ns
     - +0.042 ns
   * - power, whole workload run, typical
     - 93.81 mW (A1 93.80)
     - 95.75 mW
   * - power, first picture (received configurations, ``--only power,goals``)
     - 99.41 mW, A0 and A1
     - 101.36 mW
   * - standard-cell area
     - 1,747,670 um2
     - 1,754,995 um2
   * - wire length
     - 6.59 m
     - 6.68 m
   * - worst slew, slow / typical / fast corner
     - 0.534 of 0.595 ns (89.8%) / 0.439 of 0.476 ns (92.1%) / 0.370 of 0.380 ns (97.3%), all
       at ``u_top_chroma`` data inputs
     - 0.593 of 0.595 ns (99.7%) at the slow corner
   * - worst load, slow corner
     - 55.8 of 64 fF at ``u_top_chroma`` ``A_DOUT[57]`` (87.2%); the flow's check read
       277.0 of 300 fF (92.3%) at ``_088577_/X``
     - 297.6 of 300 fF
   * - clock-pin slew, typical
     - 88.5 ps
     - 109.8 ps
   * - port skew, ``clk``, slow corner
     - 0.283 ns (limit 0.5)
     - 0.458 ns
   * - static drop
     - 0.103% on VSS, 0.096% on VDD
     - 0.111% and 0.102%

The first-picture runs failed their goals check only because ``--only power,goals`` measures no
area or cycle figure for the other goals; their power goal (at most 110.85 mW) passed.

The slow corner, which the release's electrical target names, is 10% inside the slew limit. At the
fast corner sign-off reads ``u_top_chroma`` ``A_DIN[32]`` at 97.3% of the macro's 0.38 ns, where
the flow's own 95% check read 87.2% on its fast extraction. That check does not see the gap, which
is listed below.

The project's own checks on build 1 passed on A0: scan shift through every chain (0 mismatches),
the floorplan, spare and scan targets (spare area 7.32% of the standard cells) and the four-state
reset check. On A1 the same three passed, and ``make a1-checks`` passed (XOR and spare cells).
These ran one by one on build 1, not inside ``make signoff``.

Views
-----

``make views`` and ``make views-a1`` wrote the hand-off views of both revisions from build 1's
final databases, one corner to a session. Their Liberty clock-tree paths (``min_clock_tree_path``
to ``max_clock_tree_path``, rise) are the same for A0 and A1:

.. list-table::
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 1.78 to 3.62 ns
     - 1.18 to 2.33 ns
     - 0.80 to 1.55 ns
   * - ``ring_clk``
     - 0.75 to 1.03 ns
     - 0.49 to 0.67 ns
     - 0.33 to 0.44 ns

Not run or not checked
----------------------

- The clean ``make signoff`` of the release commit, which names the release, was not run.
- The flow's fast-corner electrical check reads SRAM input slews about 10 points lower than
  sign-off (87.2% against 97.3% at ``u_top_chroma`` ``A_DIN[32]``); the cause was not traced.
- The clock budget is missed after routing; its figures and cause are above and in
  signoff/pending.
