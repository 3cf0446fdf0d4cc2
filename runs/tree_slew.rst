Tree trial: clock-pin slew repaired at the tree stage
=====================================================

Question
--------

Run 3 of release 1.1 (runs/rel11_run3.rst) missed the register skew of the clock budget by more
after routing (1.286 ns at the slow corner) than at the tree stage (0.610 ns). Its latest registers
stand behind the clock-pin buffers that the routed ECO adds where a clock pin is slower than
0.150 ns. The trial asks whether those pins can be kept fast at the tree stage, before the tree is
balanced against them, so that the routed ECO adds none.

Cause, read on run 3's tree
---------------------------

A script of this trial listed every clock pin over 0.150 ns at the slow corner on run 3's tree
database, on the placement estimate, with its net's driver, fanout, half-perimeter and the pin's
distance from the driver. It found 438 pins on 115 nets (the tree's own clock report gives the
same count):

::

   slow pins 438 on 115 nets
   net clknet_leaf_692_clk_regs drv clkbuf_leaf_692_clk_regs sg13g2_buf_8 loads 8 hpwl 524 slow 8 worst-dist 260
   net clknet_leaf_691_clk_regs drv clkbuf_leaf_691_clk_regs sg13g2_buf_8 loads 8 hpwl 704 slow 8 worst-dist 294
   net clknet_leaf_752_clk_regs drv clkbuf_leaf_752_clk_regs sg13g2_buf_8 loads 8 hpwl 548 slow 7 worst-dist 298
   net clknet_4_7_0_u_filter_sequencer.g_response\[1\].response_clk drv ... sg13g2_buf_16 loads 6 hpwl 578 slow 6 worst-dist 577

84 of the nets are ``sg13g2_buf_8`` leaves whose slow pins lie 200 to 300 um from the driver, on
nets of 400 to 700 um, where the tree builder's clusters are at most 60 um across. The register
retap of ``flow/cts.tcl`` (``retap_registers``) moves a register that lands more than 0.2 ns from
the mean to a tap up to 300 um away, and its delay model counts the wire but not the slew that it
gives the pin. 14 nets are ``sg13g2_buf_16`` levels of the gated ``g_response`` trees and 17 are
``sg13g2_buf_4`` balance stages. Not every net was traced to the step that made it.

Trial
-----

The flow of commit c84725b, taken out again in the next commit, changes the tree stage only:

- a register retap reaches at most 150 um (was 300 um);
- after the second retap, every clock pin over 0.13 ns at the slow corner on the placement estimate
  gets a ``sg13g2_buf_8`` of its own group (at most eight pins of one net within 40 um), placed at
  the group's mean, before the SRAM branches are balanced and timing is repaired.

It ran with ``THREADS=4`` in a build folder holding copies of run 3's stage folders up to detailed
placement, whose placement database is the same file as that of run 4 (the clean run of release
1.1), and went on through global and detailed routing, the three routed ECO rounds and the final
database with the flow of commit 2d98070. Sign-off ran only its timing and electrical checks on the
trial's final database (``signoff run signoff/conceal_deblock.toml --only
parasitics,slack,clocks,electrical -j 4``); no GDS, DRC, LVS or other check was run on it:

::

   FAIL  electrical   17 of 19 items passed, 193 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_filter_sequencer.ws_f_wr_addr[17]$_DFF_P_/Q 300.5 fF (at most 300)
   PASS  parasitics   3 of 3 items passed, 195 s
   PASS  slack        39 of 39 items passed, 196 s
   PASS  clocks       16 of 16 items passed, 364 s
   figures: period_ns=8.23 setup_slack_ns=0.37753 hold_slack_ns=0.056945

Setup (+0.378 ns) and hold (+0.057 ns) are met at every corner with the trial's tree, and sign-off's
clock checks pass. One working-store port register drives 0.5 fF over the capacitance limit, which
the routed ECO's electrical repair, reading the flow's own extraction, did not see.

.. image:: pictures/tree_slew_final.png
   :width: 360

The picture is the trial's final database.

::

   register round 0: 200 registers more than 0.2 ns from the mean, 123 moved
   register round 1: 99 registers more than 0.2 ns from the mean, 67 moved
   register round 2: 37 registers more than 0.2 ns from the mean, 20 moved
   clock pin slew: worst 0.316 ns, 93 groups buffered

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - trial
   * - tree: insertion, skew slow and fast
     - 3.168 ns, 0.610 and 0.255 ns
     - 3.169 ns, 0.526 and 0.220 ns
   * - tree: clock pins over 0.150 ns, slow, placement estimate
     - 438 (worst 0.357 ns)
     - 1 (worst 0.163 ns)
   * - tree: SRAM advance, slow
     - 0.923 to 1.022 ns
     - 0.598 to 1.009 ns
   * - tree: setup, hold (flow's own)
     - -0.341, +0.029 ns
     - -0.487, +0.028 ns
   * - global route after repair
     - -0.546, -0.042 ns; S1 gaps 98% and 107% of Metal2
     - -0.531, +0.068 ns; 95% and 105%
   * - detailed route
     - -0.053, -0.117 ns
     - +0.128, -0.132 ns
   * - routed ECO clock-pin buffers (rounds 1, 2, 3)
     - 55, 32, 127
     - 0, 0, 0
   * - clock nets routed again (rounds 1, 2, 3)
     - 97, 37, 32
     - 43, 1, 0
   * - last ECO round, flow's own setup and hold
     - +0.131, -0.019 ns
     - +0.240, +0.050 ns
   * - final: insertion, skew slow and fast
     - 3.302 ns, 1.286 and 0.468 ns
     - 3.356 ns, 0.717 and 0.336 ns
   * - final: worst clock pin, slow
     - 0.150 ns
     - 0.119 ns
   * - final: SRAM advance, slow and fast
     - 0.598 to 1.086, 0.169 to 0.426 ns
     - 0.603 to 1.064, 0.166 to 0.430 ns
   * - final: gated subtrees beyond their window
     - 1 (+0.339 ns)
     - 0 (all within -0.161 to +0.237 ns slow)

The trial's final clock report (``scripts/clock_report.tcl``, ``STAGE=final``):

::

   clk       slow  registers 12596  insertion 3.356 ns  earliest 3.043  latest 3.759  skew 0.717 ns
   clk       fast  registers 12596  insertion 1.370 ns  earliest 1.242  latest 1.578  skew 0.336 ns
   clock pins: worst slew 0.119 ns at the slow corner, 0 over 0.150 ns
   clk       slow  SRAM pins    18  advance 0.603 to 1.064 ns
   FAIL: clk register skew 0.717 ns at the slow corner, over 0.60 ns
   FAIL: clk register skew 0.336 ns at the fast corner, over 0.30 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 0.627 ns ahead at the slow corner

Reading
-------

- The routed ECO needed no clock-pin buffer, and the skew after routing fell from 1.286 to
  0.717 ns at the slow corner and from 0.468 to 0.336 ns at the fast one, against 0.60 and
  0.30 ns. This agrees with run 3's record, which put its late registers behind the ECO's clock-pin
  buffers; the trial does not trace them one by one.
- The skew still grows by 0.19 ns from the tree to the final database. Which registers land last
  on the trial's final database was not traced.
- The SRAM advance misses at both stages. ``all_registers -clock_pins`` also returns the SRAMs'
  clock pins, so the trial's repair buffered two SRAM clock leaves (``clkbuf_slew37272`` and
  ``clkbuf_slew37278``, which the routed ECO then resized as SRAM clock buffers). The SRAM branches
  of ``u_filter_sequencer.u_side_row`` and ``u_loss_tracker.u_error_map0`` missed their window
  already at the first balance of the tree stage, before the repair ran, where the branch tap
  that the retap left gave no size pair with 0.33 ns at the fast corner (1.172 ns from the target
  with the fast-corner penalty). On run 3, with no trial, five SRAMs also end 0.598 to
  0.891 ns ahead after routing, so the routed SRAM branches need their own look.
- The tree stage does not repeat exactly at 8 threads: run 4 started from the same placement
  database as run 3 (identical file and stamps) with the same tree script, and its log departs
  from run 3's at the first gate retap (80 against 83 subtrees delayed), ending with skew 0.486 ns
  against 0.610 ns. A difference of one trial against one run is therefore not all the trial's
  own; the clock-pin counts above (438 against 1 at the tree, 214 against 0 ECO buffers; run 4 had
  266 at the tree) are far beyond that spread.

Next
----

A run of the full flow with the repair, SRAM clock pins left out of it, and the SRAM branches
balanced on the routed clock, judged at the tree stage and then on the final database with
sign-off. It would be a new release's flow: release 1.1 is built with the tree stage of commit
2d98070.
