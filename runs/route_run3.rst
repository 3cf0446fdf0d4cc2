Run 3: new synthesis and clock tree to detailed route, sign-off of the routed database
====================================================================================

Run 3 rebuilt the design from synthesis with the register-keeping synthesis, the mended clock tree
and the global-route repair aimed 250 ps beyond zero (`clock_rework <clock_rework.rst>`_), on the
floorplan with the northwest pair 5.22 um apart. Everything ran with 8 threads, with the flow of
commit ae1071c. The first routed ECO round stopped in its incremental global route, so no ECO
database and no final database exist for this run. ``signoff run`` was made on the detailed-route
database instead, streamed to GDS by ``flow/gds.py``. Its setup and hold are therefore those of a
design before any routed repair.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns), slow
     - setup TNS (ns)
     - hold WNS (ns), fast
     - note
   * - placement
     - -0.657
     -
     - -0.699
     - 55,751 logic cells, 12,245 flops
   * - clock tree, after repair
     - -0.341
     - -1.76
     - 0.030
     - register skew 0.426 ns, SRAM advance 0.949 to 1.084 ns slow, 0.336 to 0.494 ns fast
   * - global route, before repair
     - -6.224
     - -895.5
     - -1.733
     - 10.15 m of global routes, no overflow
   * - global route, after repair
     - -2.355
     - -754.9
     - -1.181
     - 338 buffers for slew and capacitance, 249 buffers and 499 resized cells for setup; one
       overflow gcell in gap 2
   * - detailed route, extraction at 1.11 (slow) and 0.89 (fast)
     - -5.382
     - -1130.6
     - -0.725
     - 7.93 m of wire, router at 0 markers after four passes, no antenna violation
   * - sign-off, detailed-route database
     - -5.407
     - -930.6 (1,289 endpoints)
     - -0.594
     - see below

The global route of the first attempt stopped after repair with ``GRT-0116`` (congestion in the
incremental route). The stage now accepts congestion there and routes the whole design again after
repair. A second attempt that started the incremental route before ``repair_design`` stalled,
since every buffer then reroutes, and was stopped.

The routed ECO repaired slew and capacitance (79 buffers), setup by resizing 797 cells (to -3.014 ns
on its own estimate) and hold with 282 buffers, then destroyed the wires of 5,073 nets. Its
incremental global route then ran 50 minutes of congestion iterations and stopped:

.. code-block:: text

   wires destroyed on 5073 nets
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Both ECO rounds now accept congestion in that route and leave it to the detailed router. A rerun
of the first round on this database (6 threads) then got through its incremental route and its
detailed route, which reached 0 markers, but left 45 antenna violations, and the detailed route of
the antenna round stopped:

.. code-block:: text

   [INFO ANT-0002] Found 45 net violations.
   [ERROR DRT-0352] Input route guides are congested.

So the ECO stage still does not finish on this design, and no repaired timing of run 3 exists.

Clock tree after routing
------------------------

``scripts/clock_report.tcl`` on the detailed-route database, extraction scaled as above:

.. code-block:: text

   clk       slow  registers 12598  insertion 3.777 ns  earliest 3.370  latest 4.249  skew 0.879 ns
   clk       fast  registers 12598  insertion 1.512 ns  earliest 1.382  latest 1.686  skew 0.304 ns
   ring_clk  slow  registers   389  insertion 1.088 ns  earliest 0.905  latest 1.302  skew 0.397 ns
   clk       slow  SRAM pins    18  advance 0.762 to 1.385 ns
   clk       fast  SRAM pins    18  advance 0.244 to 0.544 ns

The register skew after routing fell from 1.631 ns in run 2 to 0.879 ns. The SRAM branches came out
ahead of their window, since the register tree lost 0.9 ns of insertion to the routes and the
branches less. The report fails on the SRAM advance.

Cause of the setup loss
-----------------------

The placed and clock-tree slack were as good as in run 2, but the global routes read 3.3 ns worse
before repair than the baseline tree on the old synthesis (-2.94 ns), and the clock on Metal4 and
Metal5 alone did not explain it (-3.14 ns on the baseline tree). The worst paths are in
``u_spatial_conceal``, whose registers lie on both sides of the S1 row and meet only through the
132 um write gap. On global routes a register output there drove 632 fF:

.. code-block:: text

     4    0.632    3.870    2.217    5.997 ^ u_spatial_conceal.left1[0]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     3    0.229    2.938    2.336   11.487 ^ _181841_/Y (sg13g2_a21oi_1)
     1    0.361    4.634    3.381   15.972 ^ _217789_/Y (sg13g2_xnor2_1)

Which of the synthesis change and the placement it produced made this worse has not been
separated. The next run should keep ``u_spatial_conceal`` on one side of the S1 row, or widen the
write gap, before any further repair work.

Sign-off of the detailed-route database
---------------------------------------

The command ran with ``-D final`` on the database and GDS written from the route stage (63 minutes,
``-j 8``). It ends ``SIGNOFF FAIL`` only because three pending rows (clocks, rtl, drc) no longer had
anything to hold and the run was made without ``--record``; these rows have been removed, and a
second run of the timing, power and routing checks with ``--record`` wrote runs/signoff.csv. Every
other check passes except the open ones:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -5.407 ns slow (1,289 endpoints); hold -0.594 ns fast, -0.571 ns slow, on SRAM
       address inputs; mode ``shift`` setup met at every corner
   * - electrical
     - 436 slew and 181 capacitance misses at the slow corner
   * - parasitics
     - two spare tie nets partial
   * - clocks
     - pass: clock skew 0.874 ns, port skew 0.249 ns, clock slew 72 ps at the typical corner
   * - rtl
     - pass: 12,118 registers proved, 24 of 39,941 compare points on random runs
   * - drc, lvs
     - pass on the main, front-end, back-end and extra decks; density was not checked
   * - power, ir
     - 145.7 mW typical; static drop 1.25 mV (0.10%)

The project's own checks on this database: ``scripts/scan_shift.py`` PASS (nine chains, 0
mismatches), ``scripts/check_floorplan.py`` PASS (65.4% over the L, pair gap 5.22 um, spares 5.28%),
``scripts/reset_xcheck.py`` PASS, ``scripts/clock_report.tcl`` FAIL on the SRAM advance as above. Parasitics of two spare tie nets
(``spare_22_4_low``, ``spare_14_1_low``) are partial. On the baseline route the same fault left one
input pin of each such net apart in the extraction (``spare_21_11_buf_1_0/A``,
``spare_8_18_inv_1_1/A``), although the routed wire reaches that pin by a Metal2 and Via1 stack
inside the pin shape.

.. image:: pictures/route_run3.png
   :width: 420
