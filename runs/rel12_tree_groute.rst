Release 1.2 builds 3 and 4: the tree balanced on its own global route
=====================================================================

Release 1.2's build 1 (runs/rel12_build.rst) met the clock budget at the tree stage on the placement
estimate and missed it on the final database (skew 0.907 and 0.376 ns, ``u_top_luma1`` and
``u_side_row`` outside the SRAM window, four gated subtrees late). Its global route already showed
two thirds of that growth. These are the second and third attempts of release 1.2 at the clock
budget. Both change only ``flow/cts.tcl`` (step 9 of the specification's clock structure) and the
way the tree stage's clock report reads its tree.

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
routed them. Detailed routing started at 01:00 and, at 02:15, was still in its first run, held at
80 violations from its sixth iteration on (build 3's first run ended with none after six), while
the clean build's sign-off, build 3's sign-off and the CI run shared the machine. The build did not
reach its final database before the landing, so build 4 has no final clock figures yet. Its
databases up to global route sit in the build cache, and the next session rebuilds them from the
committed flow if that cache is gone.

