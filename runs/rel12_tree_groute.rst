Release 1.2 builds 3 and 4: the tree balanced on its own global route
=====================================================================

Release 1.2's build 1 (runs/rel12_build.rst) met the clock budget at the tree stage on the placement
estimate and missed it on the final database (skew 0.907 and 0.376 ns, ``u_top_luma1`` and
``u_side_row`` outside the SRAM window, four gated subtrees late). Its global route already showed
two thirds of that growth. These are the second and third attempts of release 1.2 at the clock
budget. Both change only ``flow/cts.tcl`` (step 9 of the specification's clock structure) and the
way the tree stage's clock report reads its tree; build 4's final database also carries the ECO
fix of de463a3, which its first final stage called for.

Both builds ran with ``make -j2 gds a1-eco a1-synth`` at the default of 7 threads, in a clone of
their commit, with the stages up to detailed placement copied from build 1. Those stages' scripts
and inputs are the same at both commits, their stamps matched, and the clean build of 4717871
(runs/rel12_build.rst, "Clean build of 4717871") wrote the same databases for them.

Build 3: commit 44267a2
-----------------------

The tree stage routes the clock nets globally on their own, as it did before at its end, then
times the tree on those routes and runs its corrections again on that estimate: late subtrees,
early subtrees, gated subtrees, register retaps, early registers, SRAM branches and clock-pin slew,
each edit routed incrementally before the next measurement. The tree stage's log:

::

   global route, before clk slow: mean 3.245 earliest 2.911 latest 3.593 skew 0.682 ns
   global route, before clk slow: SRAM advance 0.834 to 1.190 ns
   global route, before clk fast: mean 1.360 earliest 1.260 latest 1.526 skew 0.266 ns
   global route, after clk slow: mean 3.250 earliest 3.047 latest 3.457 skew 0.410 ns
   global route, after clk slow: SRAM advance 0.917 to 1.081 ns
   global route, after clk fast: mean 1.363 earliest 1.260 latest 1.497 skew 0.237 ns
   global route, after clk slow: worst gated subtree -0.119 ns from the mean (u_spatial_conceal.g_left_cb\[5\].u_gate.u_cell)
   register clock pins over 0.13 ns at the slow corner on the global route: 2
   clock routes: 4966 clock nets written

The "before" figures are build 1's tree, unchanged up to that point (0.682 and 0.266 ns, as
measured on build 1). The tree stage's clock report failed on the two register clock pins at 0.133
and 0.140 ns.

Two faults of the first version were met on the way, on a trial from the same placement: the
router stopped with a segmentation fault in ``addDirtyNet`` when legalization moved a register
(the router knows only the clock nets in that session), and ``insert_buffer`` stopped with
EST-0104 on global-route parasitics. Legalization therefore holds every cell with a signal pin
while the clock nets are routed, and buffers are inserted on the placement estimate and timed
after. Within the stage, the slews that ``repair_pin_slew`` read after inserting a slew buffer
stayed at their values from before the insertion for some pins (``u_spatial_conceal.top1[0][2]``
read 0.263 ns behind a buffer 12 um away in three rounds, and 0.036 ns when the written database
was timed in a new session); a small case with one inserted buffer and the same legalization read
the new slew at once. The cause was not found, so the stage's last figures are taken after its
final incremental route, and the clock report, in a session of its own, is what judges the stage.

Final database of A0 (``scripts/clock_report.tcl``, 1 thread):

::

   clk       slow  registers 12596  insertion 3.330 ns  earliest 3.059  latest 3.726  skew 0.667 ns
   clk       fast  registers 12596  insertion 1.375 ns  earliest 1.228  latest 1.576  skew 0.348 ns
   clock pins: worst slew 0.127 ns at the slow corner, 0 over 0.150 ns, 0 register pins over 0.130 ns
   clk       slow  SRAM pins    18  advance 0.882 to 1.051 ns
   clk       fast  SRAM pins    18  advance 0.336 to 0.429 ns
   FAIL: clk register skew 0.667 ns at the slow corner, over 0.60 ns
   FAIL: clk register skew 0.348 ns at the fast corner, over 0.30 ns
   FAIL: u_work_store.u_work2.u_macro/A_CLK is 0.893 ns ahead at the slow corner
   FAIL: u_work_store.u_work3.u_macro/A_CLK is 0.882 ns ahead at the slow corner

Against build 1 the skew fell from 0.907 to 0.667 ns slow and from 0.376 to 0.348 ns fast, every
gated subtree now lands within the report's bounds, and the SRAM misses are 7 and 18 ps below the
window, where build 1 missed by 0.153 and 0.109 ns. The routed ECO added no clock-pin buffer. The
flow's final figures: setup +0.232 ns and hold +0.050 ns on its extraction, worst slew 89.4% and
load 89.7% of their limits at the slow corner, no pin over 95%.

``signoff run signoff/conceal_deblock.toml`` on build 3's final database of A0, with build 1's
record, was stopped during its DRC decks to free the cores for the landing run; every check that
had reported by then passed, the record and goals checks had not run, and A1 was not built:

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   ...
   PASS  electrical   19 of 19 items passed, 200 s
   PASS  slack        39 of 39 items passed, 208 s
   PASS  corners      12 of 12 items passed, 212 s
   PASS  constrained  19 of 19 items passed, 427 s
   PASS  exceptions   3 of 3 items passed, 428 s
   PASS  clocks       16 of 16 items passed, 428 s
   ...
   PASS  ir           2 of 2 items passed, 727 s
   PASS  mutants      2 of 2 items passed, 810 s
   PASS  rtl          7 of 7 items passed, 852 s
   PASS  lvs          12 of 12 items passed, 983 s

.. image:: pictures/route_rel12_build3.png
   :width: 360

``make clock-trace FROM=cts TO=final`` on build 3, with the tree stage timed on its clock routes as
the clock report times it (``flow/clock_trace.tcl``):

::

   slow: tree mean 3.250 skew 0.410, final mean 3.330 skew 0.667 ns
   slow growth: mean +0.080  sd 0.080  min -0.112  p5 -0.046  median +0.065  p95 +0.224  max +0.350 ns
   fast growth: mean +0.012  sd 0.031  min -0.062  p5 -0.033  median +0.010  p95 +0.067  max +0.092 ns
   slow upper wires  mean +0.113  sd 0.020  min +0.074  p5 +0.091  median +0.106  p95 +0.159  max +0.187
   slow upper cells  mean -0.025  sd 0.062  min -0.180  p5 -0.131  median -0.029  p95 +0.078  max +0.165
     class   nets      hpwl  estimate    routed  M2+M3  M4+M5     M1  ratio  ohm/um     est   fF/um     est  vias/n
     leaf    2986    286976    390398    327994    96%     4%     0%   0.84   2.720   2.073   0.190   0.242    12.5
     upper   1918    332931    392327    361220     3%    97%     0%   0.92   1.798   0.658   0.171   0.177    12.8
   net clknet_2_3_1_clk: hpwl 104 um, estimate 92 um, routed 104 um (1.13 of the estimate)
     routed by layer: Metal3 5 Metal4 11 Metal5 88; vias: Via1 3 Via2 3 Via3 3 Via4 4 (260 ohm at the tech LEF's cut resistance)
     R estimate 60 ohm, extracted 306 ohm; wire C slow estimate 16.2 fF, extracted 12.3 fF

The global route now has the routed lengths (0.92 of them above the leaves) and their capacitance,
but not their resistance: the clock nets above the leaves extract at 1.80 ohm/um and their
global-route estimate gives 0.66. The difference is the vias, about 13 cuts a net, which the
platform's table puts at 2 ohm and the tech LEF and the extraction at 20 ohm. It adds 0.15 to 0.25
kohm to every clock net, and its delay follows each net's load, so it is not common to every
register (the latest, ``tb_rsp_luma[34]``, grew +0.350 ns along a gated tree with loads of 235 to
360 fF). The remaining spread comes from nets that detailed routing made longer than their global
route (``clknet_4_5_0`` of ``g_response[1]``, 1,185 to 1,403 um of wire).

Build 4: commit 10e88d8
-----------------------

The tree stage times its global routes with the tech LEF's cut resistance (``clock_via_resistance``
in ``flow/rc.tcl``: 20 ohm for Via1 to Via4, 4 ohm for TopVia1); signal nets keep the platform's
table. A slew buffer goes back to the middle of its registers only when it is more than 40 um
from a slow pin (build 3 compared against 0.04 um, so it moved every such buffer). The tree
stage's log:

::

   global route, before clk slow: mean 3.348 earliest 3.016 latest 3.727 skew 0.711 ns
   global route, before clk slow: SRAM advance 0.863 to 1.211 ns
   global route, before clk fast: mean 1.458 earliest 1.336 latest 1.661 skew 0.325 ns
   global route, after clk slow: mean 3.360 earliest 3.162 latest 3.565 skew 0.404 ns
   global route, after clk slow: SRAM advance 0.943 to 1.077 ns
   global route, after clk fast: mean 1.465 earliest 1.358 latest 1.601 skew 0.243 ns
   global route, after clk slow: worst gated subtree +0.144 ns from the mean (u_stream_input.g_luma_column\[5\].u_gate.u_cell)
   register clock pins over 0.13 ns at the slow corner on the global route: 0
   clock routes: 4993 clock nets written

With the vias the same tree reads 0.10 ns later on average (3.348 against 3.245 ns), nearer build
3's final mean of 3.330 ns. The tree stage's clock report passed: insertion 3.360 and 1.465 ns,
skew 0.404 and 0.243 ns, SRAM advance 0.943 to 1.077 ns slow and 0.348 to 0.449 ns fast, worst
clock-pin slew 0.128 ns, no register pin over 0.130 ns.

Global route after that tree: no overflow, -0.342 ns setup and +0.065 ns hold after repair on the
global-route estimate (build 3: -0.315 and +0.055 ns), 4,993 clock nets kept as the tree stage
routed them. Detailed routing took about two hours at 7 threads beside another build: its first run
held at 80 violations from its sixth iteration, on one or two busy cores, and ended clean; after
323 antenna violations were repaired, the second run ended clean too.

The clock report on the routed database, before the ECO rounds (``STAGE=route``, 1 thread):

::

   clk       slow  registers 12596  insertion 3.283 ns  earliest 2.999  latest 3.630  skew 0.631 ns
   clk       fast  registers 12596  insertion 1.353 ns  earliest 1.215  latest 1.508  skew 0.293 ns
   clk       slow  SRAM pins    18  advance 0.873 to 1.062 ns
   FAIL: clk register skew 0.631 ns at the slow corner, over 0.60 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 0.873 ns ahead at the slow corner

First final stage: failed (commit 10e88d8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three ECO rounds ran and the final stage's electrical check stopped the build:

::

   worst slew        slow 0.6098 of 0.5952 ns (102.5%) at u_filter_sequencer.u_top_chroma.u_macro/A_DIN[32]
   worst capacitance slow 0.3232 of 0.3000 pF (107.7%) at _088620_/X
   FAIL: 3 pins over 95% of their slew or capacitance limit: _088620_/X u_filter_sequencer.u_top_chroma.u_macro/A_DIN[32] u_filter_sequencer.u_top_chroma.u_macro/A_DIN[33]

``_088620_`` is an ``sg13g2_mux4_1`` at (1234, 886) um. On the routed database it drove one gate,
``_088624_/A2`` at (1236, 482) um, and two antenna diodes beside that gate. The kit has no larger
mux4, so the second and third rounds split the net; each counted the diodes as loads, took the
farthest load, a diode, as the "far half", and left the gate on the driver's 405 um wire. After
two buffers the driver still carried 323 fF. The slew at the ``u_top_chroma`` inputs follows from
the same wire.

The fix (de463a3) gives each diode to the gate nearest to it, counts the far half in gates, and
lets a diode named by a slew item stand for its gate (doc/design_review.rst, N9). A first fix
(c0ec9ea) destroyed the diodes before the buffer went in; ``repair_antennas`` then segfaulted in
``setDiodeLoc`` in the first round, so that version was replaced the same hour. A check on the
routed database put ``_088624_/A2`` and both diodes on the new buffer's net.

Final database: commit de463a3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rounds ran again from the same routed database (``make -j2 gds a1-eco a1-synth``, which
reran the three rounds, the final stage and A1, since their script's content changed). The first
round buffered ``_088620_`` and eight other nets, the second round left three nets over the 90%
margin on its extraction, and the third round found nothing left to repair. The final stage's
check:

::

   worst slew        slow 2.2548 of 2.5074 ns (89.9%) at place27977/A
   worst capacitance slow 0.2657 of 0.3000 pF (88.6%) at u_spatial_conceal.top1[2][7]$_DFF_P_/Q
   worst slew        fast 0.3220 of 0.3800 ns (84.7%) at u_filter_sequencer.u_top_chroma.u_macro/A_DIN[41]
   PASS: 700994 pin checks, none over 95% of a limit

``clock-pin buffers total 0``; worst slack on the flow's extraction +0.185 ns setup and +0.050 ns
hold. Clock report of the final database of A0 (``STAGE=final``, 1 thread):

::

   clk       slow  registers 12596  insertion 3.262 ns  earliest 2.976  latest 3.607  skew 0.630 ns
   clk       fast  registers 12596  insertion 1.346 ns  earliest 1.209  latest 1.499  skew 0.290 ns
   ring_clk  slow  registers   391  insertion 1.088 ns  earliest 1.028  latest 1.293  skew 0.265 ns
   ring_clk  fast  registers   391  insertion 0.425 ns  earliest 0.405  latest 0.500  skew 0.094 ns
   clock pins: worst slew 0.109 ns at the slow corner, 0 over 0.150 ns, 0 register pins over 0.130 ns
   clk       slow  SRAM pins    18  advance 0.872 to 1.059 ns
   clk       fast  SRAM pins    18  advance 0.360 to 0.424 ns
   FAIL: clk register skew 0.630 ns at the slow corner, over 0.60 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 0.872 ns ahead at the slow corner
   FAIL: u_work_store.u_work3.u_macro/A_CLK is 0.894 ns ahead at the slow corner
   FAIL: u_work_store.u_work3.u_macro/B_CLK is 0.894 ns ahead at the slow corner

The latest gated subtree lands +0.208 ns from the mean slow and +0.119 ns fast, within the bounds.
Against build 3 the slow skew fell from 0.667 to 0.630 ns, the fast skew from 0.348 to 0.290 ns
(now within 0.30 ns), and the SRAM misses are 28 ps (``u_side_row``) and 6 ps (``u_work3``) below
the window. The tree grew by +0.226 ns of slow skew from its global route (0.404 ns) to the final
database, against +0.257 ns on build 3; the trace of build 3 put the rest on nets that detailed
routing made longer than their global route. ``make clock-trace`` was not run on build 4.

.. image:: pictures/route_rel12_build4.png
   :width: 360

Repeat on a clean build
~~~~~~~~~~~~~~~~~~~~~~~

A clean clone of 02c845c, with an empty build folder and HOME, ran ``make -j2 gds a1-eco a1-synth``
at 7 threads from synthesis beside build 4. It wrote build 4's databases at every stage that both
had reached when the ECO fault showed (placement to routing, checksums equal). After the fix it was
moved to de463a3, and ``make`` reran only the three rounds and what follows them; the databases of
the rounds and the final stage (``conceal_deblock.odb`` and its netlist) were again equal to build
4's.

``make compare-builds`` of the two (``flow/compare_builds.py``, build 4 against the clean build):

::

   stage       results  same  logs  same  first difference
   synth             1     1     4     4
   ...
   place             3     3     9     8  place.log line 43: '[INFO DPL-0020] Mirrored 31026 instances' / '[INFO DPL-0020] Mirrored 31027 instances'
   cts               2     2     9     9
   groute            4     4     7     7
   route             4     4     7     7  files differ: ['clock_report.txt']
   eco               3     3     9     9
   eco_size          3     3     8     8
   eco_fix           1     1     3     3  files differ: ['antenna.txt', 'drc.rpt', 'drc_antenna_0.rpt']
   final             6     6     7     7  files differ: ['clock_report.txt']
   a1/synth          1     1     4     4
   a1/final          6     6     6     6
   FAIL: the builds part at stage place

Every result is the same. The comparison fails on the listed ``optimize_mirroring`` line (build 4's
placement was build 1's, the clean build mirrored one instance more, and the database after it is
the same). The files that differ exist in one build only: the clock reports run by hand on build
4's routed and final databases, and the reports of build 4's first third round, which the rerun
left in place because that round then found nothing to repair.

Sign-off record of build 4
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-record SIGNOFF_THREADS=14`` on build 4 ran every check of A0 and of A1 but DRC,
with ``--record`` (e466105 holds the record):

::

   SIGNOFF PARTIAL conceal_deblock (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
   figures: bench_cycles_per_macroblock=316 synth_cells=95577 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7528e+06 wire_length_um=6.5945e+06 power_mw=94.104 period_ns=8.23 setup_slack_ns=0.3175 hold_slack_ns=0.065561 timed_endpoints=55670 exceptions=16 excepted_endpoints=3760 max_delays_ns=20.23
   SIGNOFF PARTIAL conceal_deblock_a1 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc
   figures: bench_cycles_per_macroblock=316 synth_cells=96887 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7528e+06 wire_length_um=6.5996e+06 power_mw=94.098 period_ns=8.23 setup_slack_ns=0.31749 hold_slack_ns=0.065561 timed_endpoints=55688 exceptions=16 excepted_endpoints=3772 max_delays_ns=20.23

Sign-off's electrical check on A0 at the slow corner: worst slew 0.5308 of 0.5952 ns
(``u_work2`` ``B_ADDR[5]``, 89.2%), worst load 56.19 of 64 fF (``u_top_chroma`` ``A_DOUT[57]``); at
the fast corner 0.3593 of 0.38 ns at ``u_top_chroma`` ``A_DIN[41]`` (94.6%), where the flow's own
check read 0.3220 ns (the fast-corner correlation gap listed since build 1).

The own scripts of ``make signoff``, run by hand with the recipe's commands on build 4's databases
(2 threads): scan shift PASS (A0 and A1), floorplan and scan targets PASS (A0 and A1), reset check
PASS (A0 and A1), A1 XOR "17 front-end layers and Cont identical", spares "every change within 30
spare cells, no cell added, removed, moved or resized, fill unchanged". The clock report fails on
A0 and on A1 with the figures above.

Sign-off of the record's commit on the clean build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clean build of main was moved to e466105, which adds only the record, and ran
``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=15`` there. No stage ran again, since
e466105 changes no stage's input. Both sign-off runs applied the release bars and compared the
committed record:

::

   PASS  drc          3 of 3 items passed, 1106 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 1132 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock_a1: 31 passed; not applicable: rebuilt, levels, faults

Their figures equal the record's (setup +0.3175 ns, hold +0.0656 ns, 94.104 and 94.098 mW).
The own scripts that follow in the recipe: scan shift, floorplan and scan targets and the reset
check passed on A0 and A1, the A1 XOR ("17 front-end layers and Cont identical") and spares passed,
and the clock report failed on A0 and A1 with build 4's figures, so ``make signoff`` ended with
``Error 1``.
Because that build folder was begun at 02c845c and taken on through de463a3, it is not one clean
``make signoff`` begun at the record's commit; that run is still to be made.
