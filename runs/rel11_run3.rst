Release 1.1, run 3: the gated design to final databases of A0 and A1
====================================================================

Run 3 started as ``make -j2 signoff THREADS=8 SIGNOFF_THREADS=7`` in a clean clone of commit
e6c8733, with an empty build folder. Its routed ECO stopped twice and its first final database
failed two sign-off checks. Each fix was committed, and the build went on at the new commit from
the stage that the fix changed, with every earlier stage kept by its content stamp:

.. list-table::
   :header-rows: 1

   * - stages
     - commit
     - what changed
   * - synthesis to detailed routing
     - e6c8733
     - none (clean checkout)
   * - routed ECO rounds 1 and 2
     - e30b7e6
     - clock wires kept, antenna repair allows congested guides
   * - third ECO round, final database, GDS, A1, sign-off
     - 2ec50d1 (0ac137c and 2ec50d1 add the third round)
     - one more round for what the second one left

The last step ran in a fresh build folder that holds copies of the first two steps' stage folders.
The flow of synthesis to detailed routing is the same at e6c8733 and at 2ec50d1, and that of the
first two ECO rounds the same at e30b7e6 and at 2ec50d1 (their stamps did not change). Run 3 is
still not one ``make signoff`` of one commit, so release 1.1 is not named on it. The own checks
ran by hand with the commands of ``make signoff`` at commit 4817f98, and the sign-off runs with
``--release`` at commit 034d52f. The commits after 2ec50d1 change only the sign-off configuration
and record, the project's own check scripts and documents, except for one distance in a comment of
``flow/eco_fix.tcl`` (160 to 140 um), which changes that stage's stamp but not its commands.

.. image:: pictures/route_rel11_run3.png
   :width: 360

.. image:: pictures/units_rel11_run3_final.png
   :width: 600

.. image:: pictures/groute_rel11_run3_congestion.png
   :width: 300

The pictures are the final database of A0, its units (``flow/unit_picture.py``), and the global
route's Metal4 and Metal5 use. The units lie as in run 1: the filter sequencer on both sides of the
north rows, temporal and spatial concealment on both sides of S1 (runs/unit_sides.rst).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - other
   * - synthesis
     -
     -
     - 45,279 logic cells, 12,245 flops, 169 clock gates
   * - placement, ideal clocks
     - +0.043
     - -0.683
     - the same as run 1
   * - clock tree
     - -0.341
     - +0.029
     - insertion 3.168 ns, skew 0.610 and 0.255 ns, SRAM advance 0.923 to 1.022 and 0.361 to 0.421 ns
   * - global route, before repair
     - -3.812
     - -0.102
     -
   * - global route, after repair
     - -0.546
     - -0.042
     - no overflow; S1 wide gap 98% and write gap 107% of adjusted Metal2 tracks
   * - detailed route
     - -0.053
     - -0.117
     - 0 router violations, 50 min at 8 threads
   * - ECO round 1
     - +0.135
     - -0.134
     - 97 of 4,811 clock nets routed again, one antenna violation left after three repairs
   * - ECO round 2
     - +0.134
     - +0.038
     - 37 of 4,866 clock nets routed again, no antenna violation
   * - ECO round 3 (``eco_fix``)
     - +0.131
     - -0.019
     - 127 clock-pin buffers, 32 of 4,898 clock nets routed again, no antenna violation

Slack is the flow's own timing on each stage's extraction. After round 3 it reads -0.019 ns of
hold where sign-off reads +0.014 ns on the same database. The tree differs from run 2's (3.137 ns,
skew 0.477 ns) because run 2's tree was built at 4 threads and run 3's at 8.

Routed ECO
----------

Round 2 of the flow of e6c8733 stopped in its first antenna repair:

::

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO GRT-0015] Inserted 5 diodes.
   [ERROR DRT-0352] Input route guides are congested.

The round's incremental global route allows congestion, and marks its guides usable. The diodes'
own incremental route in ``repair_antennas`` did not, so it marked the guides congested again, and
the detailed router refused them. ``repair_antennas`` now gets ``-allow_congestion`` as well
(e30b7e6). The same commit keeps the wires of clock nets that a round does not edit
(runs/eco_clock_wires.rst); rounds 1 and 2 routed 97 and 37 clock nets again.

The first final database (after round 2) failed two sign-off checks, with every other check up to
LVS passing:

::

   FAIL  electrical   13 of 19 items passed, 205 s
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_filter_sequencer.ws_f_wr_data[89]$_DFF_P_/Q 381.4 fF (at most 300), place32810/X 307.5 fF (at most 300)
   FAIL  clocks       14 of 16 items passed, 422 s
     fail slew/func/typ_1p20V_25C: 158.92 ps (at most 150), u_temporal_conceal.ctx_top_vec[91]$_DFFE_PP_/CLK; 4 of 12987 pins over

Round 2's repairs come before its routing and its antenna diodes, and the register output, which
drives a gate on the other side of the S1 row, gained a diode and its detour after them. The clock
pin was behind a clock-pin buffer of the ECO that stood at the middle of the slow pins of its net,
about 140 um from the register, with pins of the same net 300 um apart. A third stage, ``eco_fix``
(0ac137c, 2ec50d1), runs one more sizing round when the routed extraction still shows an electrical
violation or a clock pin over 0.150 ns at the slow corner, and gives each group of slow clock pins
within 20 um its own buffer:

::

   routed setup 0.134 ns, hold 0.038 ns
   left by the second round: capacitance place32810/X
   left by the second round: capacitance {u_filter_sequencer.ws_f_wr_data[89]$_DFF_P_/Q}
   clock pins over 0.150 ns: 128
   clock pin buffers: 127
   changed cells 189 (net count of instances +187), wires destroyed on 66 nets, 0 of them on no changed cell
   clock nets routed again: 32, of 4898
   antenna rounds 0

A1
--

The A1 ECO (``eco/a1_eco.tcl``) on the final database of round 3:

::

   change 1: 19 spare cells, other rewired cells 4
   change 2: 22 spare cells, other rewired cells 5
   change 1 setup slack, slow corner, routed: 2.290 ns at u_filter_sequencer.u_edge_strength.bs_high[0]$_SDFF_PN0_/D
   PASS: every change within 30 spare cells, no cell added, removed, moved or resized, fill unchanged
   PASS: 17 front-end layers and Cont identical

Sign-off
--------

The A0 sign-off inside the build (``signoff run signoff/conceal_deblock.toml``, commit 2ec50d1)
passed every check of the design and failed only its record, whose figures were still release
1.0's:

::

   PASS  electrical   19 of 19 items passed, 251 s
   PASS  slack        39 of 39 items passed, 252 s
   PASS  clocks       16 of 16 items passed, 430 s
   PASS  power        4 of 4 items passed, 471 s
   PASS  ir           2 of 2 items passed, 595 s
   PASS  lvs          12 of 12 items passed, 841 s
   PASS  drc          3 of 3 items passed, 3426 s
   FAIL  record       11 of 16 items passed, 0 s
     fail power_mw: 97.139, recorded as 142 (within 2.84)
   SIGNOFF FAIL conceal_deblock (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The first A1 sign-off (``--release``, commit 4817f98) failed the record the same way, and its
crossings check found the A1 status bit on new spare flops: the A1 ECO chose
``spare_8_10_sdfrbp_1_1`` and ``spare_8_11_sdfrbp_1_0`` on this database, where the configuration
still named release 1.0's pair. The crossing entry names the new pair, and the figures of both
revisions were recorded in runs/signoff.csv with ``--record`` on the same databases.

Both revisions were then signed off with the release bars on the same databases, one beside the
other (``-j 7`` each, commit 034d52f):

::

   PASS  drc          3 of 3 items passed, 981 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  crossings    8 of 8 items passed, 162 s
   PASS  frozen       7 of 7 items passed, 322 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS conceal_deblock_a1: 31 passed; not applicable: rebuilt, levels, faults

The goals include the release 1.1 bars on ``power_mw`` (at most 113.6 mW) and ``cell_area_um2``
(at most 1,794,880 um2) in both configurations.

.. list-table:: sign-off figures, A0 (A1 where it differs)
   :header-rows: 1

   * - figure
     - run 3
     - release 1.0 (run 6)
   * - setup slack, slow corner
     - +0.272 ns
     - +0.274 ns
   * - hold slack
     - +0.014 ns
     - +0.069 ns
   * - worst clock-pin slew, typical
     - 105.3 ps
     - 75.8 ps
   * - port skew, ``clk``
     - 0.377 ns
     -
   * - static IR drop
     - 0.106% (1.27 mV) on VSS, 0.089% (1.07 mV) on VDD
     - 0.114% and 0.089%
   * - power, whole workload run
     - 97.14 mW (A1 97.13 mW)
     - 142.0 mW
   * - standard-cell area
     - 1,756,230 um2
     - 1,794,881 um2
   * - wire
     - 6.69 m
     - 7.18 m
   * - ``synth_cells`` (with buffers and ties)
     - 95,577 (A1 96,887)
     - 122,470

Own checks
----------

The project's own checks ran by hand with the commands of ``make signoff`` (commit 4817f98) on both
final databases:

.. list-table::
   :header-rows: 1

   * - check
     - A0
     - A1
   * - scan shift, every chain
     - PASS (chains of 1,574 and 1,575 flops, and 391, no mismatch)
     - PASS
   * - floorplan, spare cells and scan targets
     - PASS
     - PASS
   * - four-state reset check
     - PASS
     - PASS
   * - A1 XOR of the front-end layers
     -
     - PASS (17 layers and Cont identical)
   * - A1 spare cells
     -
     - PASS (19 and 22 spare cells, nothing added, removed, moved or resized)
   * - clock report
     - FAIL (clock budget)
     - FAIL (clock budget)

The floorplan check first failed on both: six chains read as flops on no clock, because its trace
from a flop to the clock port stopped at 20 levels, and the ECO's clock-pin buffers put 299 flops
behind 21 or 22. The bound only guards against a loop and is now 100 (7399bfc). The clock report
first also listed two clock nets over the fanout limit, with 9 and 10 loads of which 1 and 5 are
antenna diodes. Sign-off counts a diode as capacitance and not as fanout, and the report now does
the same (4817f98).

Clock report
------------

::

   clk       slow  registers 12596  insertion 3.302 ns  earliest 2.904  latest 4.190  skew 1.286 ns
   clk       fast  registers 12596  insertion 1.357 ns  earliest 1.174  latest 1.642  skew 0.468 ns
   ring_clk  slow  registers   391  insertion 1.066 ns  earliest 1.006  latest 1.261  skew 0.256 ns
   gate u_filter_sequencer.g_hold\[0\].u_gate.u_cell     registers  128  slow mean 3.419 (3.332 to 3.539) +0.117 ns  fast mean 1.351 (1.319 to 1.417) -0.006 ns
   gate u_temporal_conceal.u_gate_held_data.u_cell       registers  128  slow mean 3.204 (3.191 to 3.213) -0.098 ns  fast mean 1.349 (1.339 to 1.357) -0.008 ns
   gate u_temporal_conceal.u_gate_ws_address.u_cell      registers   12  slow mean 3.641 (3.625 to 3.649) +0.339 ns  fast mean 1.508 (1.503 to 1.510) +0.151 ns
   clk       gates 171, gated registers 7431 of 12596
   clock pins: worst slew 0.150 ns at the slow corner, 0 over 0.150 ns
   clk       slow  SRAM pins    18  advance 0.598 to 1.086 ns
   FAIL: clk register skew 1.286 ns at the slow corner, over 0.60 ns
   FAIL: gate u_temporal_conceal.u_gate_ws_address.u_cell registers land +0.339 ns from the register mean at the slow corner, beyond 0.30 ns

One gated subtree of 171 lands beyond its correction window. The skew comes from the free
registers: 519 of 12,596 land after 3.6 ns (0.3 ns after the mean) and 43 after 3.8 ns. The 43 are
spare flops, the working-store port registers of the filter sequencer on both sides of S1
(``ws_f_wr_addr``, ``ws_f_rd_addr``, ``ws_f_rd_en``) and a few temporal-concealment registers, with
``u_temporal_conceal.ctx_top_vec[91]`` last at 4.190 ns. That register was listed as slow by
two ECO rounds and stands behind a clock-pin buffer about 140 um from it, on a net whose pins lay
300 um apart, and 299 flops are clocked through 21 or 22 buffers, against 15 to 19 for most flops (the
three paths read begin with three to five ``sg13g2_buf_4``, the cell of the ECO's clock-pin
buffers). These registers lie far from their tree leaves, so their pins were slow
after routing, and each buffer that cured the slew added its delay. Not every late register was
traced. The tree stage gave 3.168 ns and skew 0.610 ns, so most of the miss comes after
the tree. Sign-off's own clock checks pass, and setup and hold are met at every corner with the
skew included.

Not run or not checked
----------------------

- One ``make signoff`` of one commit from a clean checkout to both sign-offs.
- The clock budget, missed as above, and not tried again in this run.
- The received-picture power of A1 (A0 only).
