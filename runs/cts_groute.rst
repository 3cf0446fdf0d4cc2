Clock tree and global route on the repaired placement
=====================================================

The clock tree stage (``flow/cts.tcl``) and the global route stage (``flow/groute.tcl``) were run on
a copy of the placed database of `place_repair <place_repair.rst>`_, with 4 threads. The clock tree
stage finished in about 20 minutes. Global route was still in its overflow repair when the run was
stopped, so this record has no overflow figure and no gap usage.

Clock tree
----------

The register tree of ``clk`` has 10,807 sinks in clusters of at most 8 within 60 um, and buffers
every 200 um (``sg13g2_buf_16`` at the root, ``sg13g2_buf_8`` elsewhere). A first tree with buffers
every 100 um had 19 to 20 buffers on a path and 3.4 to 3.9 ns of insertion delay, and 200 um took
that to 14 to 15 buffers.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 1 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 10807 sinks.
   [INFO CTS-0010]  Clock net "u_spatial_conceal.gated_clk" has 797 sinks.
   [INFO CTS-0018]     Created 2709 clock buffers.
   [INFO CTS-0012]     Minimum number of buffers in the clock path: 14.
   [INFO CTS-0013]     Maximum number of buffers in the clock path: 15.

The tree builder counts the clock gate ``u_spatial_conceal.u_clock_gate.u_cell`` as a macro and
clocks it from a tree of two buffers, so its 797 registers arrived at 1.25 ns against 3.40 ns for
the rest (2.15 ns of skew in ``report_clock_skew``). The stage now moves the gate's clock pin to the
register-tree buffer whose output arrives one gated-subtree delay before the mean register arrival,
nearest to the gate, and removes the two buffers. The gated registers then arrive at 3.10 ns
against a mean of 2.98 ns.

The SRAM clock pins are disconnected before the tree is built. Each macro then gets one
``sg13g2_buf_8`` (``sram_clkbuf_N``) whose input is tapped from the register tree where the tree
is 1.0 ns plus the branch delay earlier than the mean register arrival. The branch delay is
measured once and the tap chosen again. Setup repair, hold repair and legalization came after the
taps, and moved four pins out of the window:

.. code-block:: text

   clk       slow  registers 11604  insertion 3.015 ns  earliest 2.804  latest 3.317  skew 0.513 ns
   clk       fast  registers 11604  insertion 1.540 ns  earliest 1.441  latest 1.746  skew 0.305 ns
   ring_clk  slow  registers   391  insertion 1.142 ns  earliest 1.106  latest 1.354  skew 0.248 ns
   ring_clk  fast  registers   391  insertion 0.589 ns  earliest 0.561  latest 0.740  skew 0.179 ns
   clk       slow  SRAM pins    18  advance 0.892 to 1.175 ns
   clk       fast  SRAM pins    18  advance 0.363 to 0.552 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 0.892 ns ahead at the slow corner
   FAIL: u_filter_sequencer.u_top_chroma.u_macro/A_CLK is 1.175 ns ahead at the slow corner
   FAIL: u_work_store.u_work1.u_macro/A_CLK is 0.894 ns ahead at the slow corner
   FAIL: u_work_store.u_work1.u_macro/B_CLK is 0.895 ns ahead at the slow corner

These lines are from ``scripts/clock_report.tcl`` (``STAGE=cts``), which exits with 1. The fast
corner is met on every pin. The fix is to choose the taps again after repair, on the repaired tree,
ahead of hold repair. Run on the placed database, which has no tree, the report also fails, on the
fanout of the unbuffered clock nets:

.. code-block:: text

   FAIL: clock net clk has 10826 loads, above the fanout limit of 8
   FAIL: clock net u_spatial_conceal.gated_clk has 797 loads, above the fanout limit of 8
   FAIL: clock net ring_clk has 391 loads, above the fanout limit of 8

Timing after the tree
---------------------

The SDC is read again with ``::clock_tree_built`` set, so the port budgets count from the register
nearest the mean arrival. Parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - figure
     - placed, ideal clocks
     - tree, before repair
     - tree, after repair
   * - setup WNS, slow corner
     - -0.602 ns
     - -1.700 ns
     - -0.302 ns
   * - setup TNS, slow corner
     - -87.0 ns
     - -353.0 ns
     - -4.33 ns
   * - setup WNS, fast corner
     - not reported
     - not reported
     - 2.514 ns
   * - hold WNS, fast corner
     - -0.690 ns
     - -0.421 ns
     - 0.030 ns
   * - hold WNS, slow corner
     - not reported
     - not reported
     - 0.145 ns
   * - hold TNS, both corners
     - not reported
     - -60.3 ns
     - 0.0 ns

Repair removed 30 buffers, resized 444 cells, added 176 buffers for slew, capacitance and wire
length, 88 for setup and 312 for hold (601 endpoints). The design area is 2.968 mm2 (48% of the
core, macros included). The worst setup endpoints are the edge filter's ``result[3][54]`` and
``result[1][54]`` (-0.30 ns) and the fetch buffer input ``u_fetch0.u_macro/B_DIN[11]`` (-0.21 ns),
which the SRAM advance costs 1 ns of setup.

Global route
------------

Global route uses Metal2 to Metal5 with adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15
above. After the first pass it reported overflow and started its repair iterations, at about one a
minute on 4 threads:

.. code-block:: text

   Metal2     Vertical       869334        288070          66.86%
   Metal3     Horizontal    1097814        525452          52.14%
   Metal4     Vertical       877245        703468          19.81%
   Metal5     Horizontal    1102523        905038          17.91%
   [WARNING GRT-0281] Net scan_en has a large fanout of 11997 terminals.
   [INFO GRT-0101] Running extra iterations to remove overflow.

The net ``scan_en`` reaches 11,997 pins unbuffered, because the functional mode holds it at 0 by
case analysis and repair skips it. It must get a buffer tree before global route, with the scan
stage or in placement, since it is routed like any other net.

Not checked in this run: the overflow figure, the overflow and track use in the gaps of rows S0 and
S1, the congestion map, antenna repair, timing on global-route parasitics, detailed routing and the
shift mode. The layout and congestion pictures are written by the global route stage and were not
produced.
