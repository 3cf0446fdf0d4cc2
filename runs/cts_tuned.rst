Clock tree on the current placement
===================================

The clock tree stage (``flow/cts.tcl``) was run on the placed database of
`place_timing <place_timing.rst>`_, run 3 (commit efc5f0e), with 8 threads. The register tree of
``clk`` has 11,501 sinks beside the gated branch, 2,804 buffers and 14 to 15 buffers on a path.

On this placement the single retap of `cts_groute <cts_groute.rst>`_ again left three SRAM clock
pins outside the window of 0.9 to 1.1 ns at the slow corner:

.. code-block:: text

   clk       slow  SRAM pins    18  advance 0.896 to 1.178 ns
   FAIL: u_filter_sequencer.u_top_chroma.u_macro/A_CLK is 1.178 ns ahead at the slow corner
   FAIL: u_work_store.u_work1.u_macro/A_CLK is 0.896 ns ahead at the slow corner
   FAIL: u_work_store.u_work1.u_macro/B_CLK is 0.897 ns ahead at the slow corner

A retap repeated until each branch was within 40 ps did not converge. Each retap moves the branch
buffer to its new tap, the wire from the buffer to the macro then changes length, and with it the
branch delay. After three rounds the fetch-buffer branches were 0.5 ns late at the fast corner and
hold at their address pins failed by 2.1 ns. That version was not kept.

The stage now retaps once, as before, and then changes only the size of a branch buffer
(``sg13g2_buf_1`` to ``sg13g2_buf_16``) while its advance is more than 60 ps from 1.0 ns. The wires
stay as they are, and a step moves the advance by 50 to 130 ps. This runs after the tree is legal
and the constraints are read again, ahead of timing repair, so that repair sees the final branches.
Five macros were resized:

.. code-block:: text

   round 0: u_filter_sequencer.u_top_chroma.u_macro 1.178 ns ahead, buffer now sg13g2_buf_4
   round 0: u_filter_sequencer.u_top_luma1.u_macro 0.938 ns ahead, buffer now sg13g2_buf_16
   round 0: u_loss_tracker.u_error_map1.u_macro 1.065 ns ahead, buffer now sg13g2_buf_4
   round 0: u_temporal_conceal.u_fetch1.u_macro 0.920 ns ahead, buffer now sg13g2_buf_16
   round 1: u_filter_sequencer.u_top_chroma.u_macro 1.114 ns ahead, buffer now sg13g2_buf_2
   round 1: u_work_store.u_work1.u_macro 0.888 ns ahead, buffer now sg13g2_buf_16
   round 2: u_filter_sequencer.u_top_chroma.u_macro 1.068 ns ahead, buffer now sg13g2_buf_1
   round 3: u_filter_sequencer.u_top_chroma.u_macro 0.935 ns ahead, buffer now sg13g2_buf_2

``scripts/clock_report.tcl`` then passed, with placement parasitics:

.. code-block:: text

   clk       slow  registers 12298  insertion 3.001 ns  earliest 2.836  latest 3.254  skew 0.418 ns
   clk       fast  registers 12298  insertion 1.533 ns  earliest 1.453  latest 1.715  skew 0.262 ns
   ring_clk  slow  registers   387  insertion 0.970 ns  earliest 0.830  latest 1.149  skew 0.319 ns
   ring_clk  fast  registers   387  insertion 0.507 ns  earliest 0.425  latest 0.619  skew 0.195 ns
   clk       slow  SRAM pins    18  advance 0.914 to 1.070 ns
   clk       fast  SRAM pins    18  advance 0.374 to 0.508 ns
   clock report passed

Repair after the tree inserted 183 buffers for slew and wire length, resized 105 cells for setup and
inserted 550 hold buffers. Setup repair stopped short (RSZ-0062):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - slow
     - -0.263
     - -1.11
     - 0.181
   * - fast
     - 2.507
     - 0
     - 0.025

The worst setup endpoints are ``tb_req_valid`` (-0.26 ns), ``rd_req_addr[27]`` (-0.17 ns) in the
frame-store port and the strong-filter registers of filter lane 0 (-0.13 ns). These are left to the
routed ECO stage, where extracted parasitics replace the placement estimate.
