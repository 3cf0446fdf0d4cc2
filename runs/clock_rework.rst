Clock tree across the macro rows, routed extraction at the sign-off corners, register names
=========================================================================================

The first full sign-off (`route_signoff <route_signoff.rst>`_) failed the register skew and the SRAM
advance after routing, port skew at one register, and setup by 1.7 ns. This record gives the
measurements that located the causes and the changes that followed. Every run here used the floorplan
with the northwest pair 5.22 um apart (commit c668320) and 4 threads, except the baseline route at 8.

Clock arrivals before and after global routing
----------------------------------------------

A trial session read the tree of the baseline (the clock tree stage as of commit 2e72eec), ran the
global router as the global-route stage does, and measured every clock net's driver and load arrivals
at the slow corner on the placement estimate and on the global routes.

.. list-table::
   :header-rows: 1

   * - clock routes and tree
     - register arrivals, placement estimate (ns)
     - register arrivals, global routes (ns)
     - SRAM pins, global routes (ns)
   * - Metal2 to Metal5, baseline tree
     - 2.837 to 3.317
     - 3.254 to 4.631
     - 2.309 to 2.979
   * - Metal4 and Metal5, baseline tree
     - as above
     - 2.562 to 3.991
     - 1.749 to 2.239
   * - Metal4 and Metal5, loads moved off detours
     - 2.461 to 3.206
     - 2.646 to 3.464
     - not tuned

On Metal2 to Metal5 the mean register arrival moved from 2.98 to 3.61 ns. The latest registers hang
off 17 tree nets whose driver and load lie on opposite sides of the S1 row, away from its gaps, for
example:

.. code-block:: text

   net                         driver at (um)   extra wire delay at global route
   clknet_9_155__leaf_clk_regs (1782, 430)      +0.517 ns, 4 loads, box 90 x 434 um
   clknet_9_156__leaf_clk_regs (1774, 446)      +0.319 ns, box 156 x 559 um
   clknet_9_51__leaf_clk_regs  (1109, 842)      +0.237 ns, box 57 x 358 um

A geometric test (both L-shaped routes between driver and load cross a macro) found 46 such loads on
28 nets, 11 of them SRAM branch nets. Moving the clock to Metal4 and Metal5 cut the mean arrival
by 0.77 ns but left the same tail, so both changes were taken.

Changes to the clock tree stage
-------------------------------

- Clock nets are routed and estimated on Metal4 and Metal5 (``flow/rc.tcl``, read by every stage
  from the tree on).
- Loads across a macro row move to a buffer of the same tree on their own side whose output
  arrives within 80 ps of the old driver's: 62 loads moved and 25 buffers were removed in the final
  run; 7 loads at the upper levels had no such buffer and stay.
- Early subtrees get one more buffer stage at their top. The tree builder left the northwest arm
  0.2 ns and the gated registers 0.3 ns ahead of the mean.
- The SRAM branches tap near their macro and make up the advance with a chain of delay stages. The
  earlier scheme, one buffer at a tap of the right arrival, took taps up to 1,500 um away once the
  tree had changed, and the branches then came out 1.3 to 2.1 ns ahead; retapping on the measured
  branch oscillated between far and near taps.

.. list-table:: clock report after the tree stage, placement parasitics
   :header-rows: 1

   * - tree
     - ``clk`` register skew, slow
     - SRAM advance, slow
     - SRAM advance, fast
     - result
   * - baseline
     - 0.478 ns
     - 0.918 to 1.073 ns
     - 0.374 to 0.510 ns
     - pass
   * - loads moved, one buffer a branch, stage delay 0.2 ns
     - not measured
     - 0.935 to 1.357 ns
     - 0.297 to 0.598 ns
     - fail
   * - loads moved, branch chains, no subtree stages
     - 0.567 ns
     - 0.961 to 1.053 ns
     - 0.309 to 0.499 ns
     - pass
   * - final (all of the above, new synthesis)
     - 0.426 ns
     - 0.949 to 1.084 ns
     - 0.336 to 0.494 ns
     - pass

Baseline route with the sign-off corners
----------------------------------------

The baseline was routed with the floorplan fix. The extraction now writes one SPEF for each corner,
here with resistance and capacitance scaled by 1.11 for the slow and 0.89 for the fast corner, and
the SDC is read once the parasitics are in. Sign-off's own note later gave its factors as 1.12 and
0.88 on the capacitance alone (``IHP_rcx_patterns.rules is nominal only: max and min RC are its
capacitance times 1.12 and 0.88``), and ``flow/parasitics.tcl`` now uses those. Before, it was read on a netlist without parasitics, so the port budgets
took their reference register from a tree without wires.

.. code-block:: text

   global route, after repair (GR parasitics):   setup -0.716 ns, hold -0.819 ns
   routed, scaled extraction:                    setup -2.045 ns, hold -0.684 ns, TNS -228.0 ns
   after the first ECO round:                    setup -3.395 ns, hold +0.029 ns, TNS -526.7 ns

The first ECO round again lost setup. Its repair reported -0.335 ns on its own estimate, but 4,614
nets were rerouted. All of the 20 worst endpoints afterwards are in ``u_spatial_conceal``, whose
registers the placer split across the S1 row, about 800 below it in channel A and 730 above it,
joined only through the 132 um write gap, where Metal2 demand was 109% of the adjusted tracks. The
sizing round of this baseline stopped with ``EST-0104 inconsistent parasitics state``, because the
stage had been changed to call ``estimate_parasitics -placement`` before the incremental global
route, and the change was taken back.

Register names in synthesis
---------------------------

The rtl check failed with 4,052 registers and 388 SRAM inputs that differed from the RTL. Synthesis
recoded five state machines to one-hot, folded a case table into a ROM with a flop moved across it,
merged equal flops, widened one memory, and tied one flop without reset to a constant. The
unpaired registers then made the check's random runs disagree downstream. ``flow/synth.tcl`` now
keeps every register as one flop under its RTL name. On the floorplan database the check then read:

.. code-block:: text

   pass registers | 12118 of 12144 registers' next states proved equal to the RTL
   pass macros    | 3296 of 3296 macro inputs proved equal to the RTL
   pass random    | 0 differences from the RTL in 64 random runs of 20000 cycles

Logic cells rose from 55,101 to 55,751 and flops from 11,943 to 12,245.

Stamps
------

A clean ``make`` ran each stage's stamp before its input was rebuilt, so the next ``make`` ran every
stage again. Each stamp now depends on its stage's input.
