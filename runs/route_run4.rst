Run 4: timing-driven placement, scaled estimates, repair on global routes, routed ECO
=====================================================================================

Run 4 rebuilt the design from the floorplan on the fixed outline with the flow changes of this
round: timing-driven global placement (`place_run4 <place_run4.rst>`_), a tie cell for every spare
gate, wire capacitance in every estimate scaled to the routed extraction
(`correlation <correlation.rst>`_), repair on the global routes with incremental routing only, and
one routed ECO round that resizes first, caps buffers and reroutes only what it changes. Everything
ran with 8 threads. The stages up to placement ran at commit 119d95d; the clock tree was built at
commit 85645c4 less its SRAM tolerance change (0.06 ns instead of 0.08 ns); global and detailed
routing ran at abeb64e and the ECO round at c0c12e3. The tree was built three times: twice the
stage stopped on the clock report (0.289 ns of fast advance, and once because ``flow/rc.tcl``
changed under the report), which the report no longer does after the tree.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ns), slow
     - setup TNS (ns)
     - hold WNS (ns), fast
     - note
   * - placement (platform wire models, ideal clocks)
     - +0.036
     - 0
     - -0.687
     - 55,751 logic cells, spares 7.95% of the cell area
   * - clock tree, after repair (scaled estimates)
     - -0.192
     - -0.36
     - +0.030
     - insertion 3.283 ns, register skew 0.747 ns slow; 341 hold buffers
   * - global route, before repair
     - -3.047
     - -783.7
     - -0.521
     - 9.13 m of routes, no overflow (2 min 46 s)
   * - global route, after repair
     - -0.248
     - -8.38
     - +0.065
     - 472 buffers for slew and capacitance, 412 buffers and 646 resized cells for setup, 1 hold
       buffer; 0 overflow gcells after the last incremental route
   * - detailed route, flow extraction
     - -0.507
     - -1.53
     - -0.056
     - 7.16 m of wire, 0 markers; 369 antenna nets took 566 diodes, then 1, then none
   * - routed ECO, flow extraction
     - -0.919
     - -2.70
     - +0.033
     - 131 cells changed, wires of 203 nets destroyed and routed again, 69 hold buffers
   * - sign-off, after the first ECO round
     - -0.782
     - -1.357 (8 endpoints)
     - met
     - see below
   * - second ECO round (sizing), flow extraction
     - +0.129
     - 0
     - +0.043
     - 9 cells changed: one SRAM clock buffer back to ``sg13g2_buf_2``, 7 hold buffers, 1 resize
   * - sign-off, final database (two ECO rounds)
     - +0.229
     - 0
     - +0.064
     - setup and hold met at every corner in both modes; see below

Global route read 0.19 ns pessimistic against the routed extraction on the worst 100 endpoints
(run 3: 1.29 ns optimistic), so the scaled estimates did what they were set for. The repair at
global route left -0.248 ns, and detailed routing lost another 0.26 ns.

The routed ECO
--------------

The round rerouted 203 nets, against 5,073 in run 3, and finished with its antenna round. Its first
form gave every SRAM clock branch over the slew limit an ``sg13g2_buf_16``. That took the worst
slew at the macros from 1.87 ns to 0.69 ns, but clocked ``u_work1`` so early that its enable missed
setup:

.. code-block:: text

   before: setup -0.507 ns, hold -0.056 ns
   SRAM clock buffers upsized for slew: 5
   changed cells 118 (net count of instances +92), wires destroyed on 195 nets
   final extraction: setup -1.765 ns (u_work_store.u_work1.u_macro/B_MEN), hold +0.040 ns

The round now tries each size for the last buffer of every branch and keeps the one with the best
setup and hold slack at the macro's pins. It resized 8 branches, but judged them on estimated
parasitics of the changed nets, and the routed result is worse than its own reading at the end of
repair (+0.078 ns). The worst path at sign-off runs into ``u_work2``'s enable through two hold
delay cells that the ECO inserted, against an SRAM clock that ``sg13g2_buf_16`` now makes earlier:

.. code-block:: text

   0.6578   10.2767 v hold45203/X (sg13g2_dlygate4sd3_1)
   0.7291   11.1869 v hold45204/X (sg13g2_dlygate4sd3_1)
            11.1880 v u_work_store.u_work2.u_macro/B_MEN
   0.1448   10.5314 ^ sram_clkbuf_10/X (sg13g2_buf_16)
                                        -0.7821   slack (VIOLATED)

The SRAM inputs need hold at the fast corner, where the branches are at most 0.57 ns ahead, and
setup at the slow corner, where they are up to 1.35 ns ahead. The cause is the branch structure:
each branch's last buffer stands at its tap near the middle of the L and drives 0.6 to 1.4 mm of
wire to its macro, so its delay, slew and corner spread follow that wire. The next step is to place
the last buffer beside the macro's clock pins and drive the long wire from the tap with a strong
buffer, so that branch delay depends on cells rather than wire.

The second round
----------------

The second round (``flow/eco_size.tcl``, sizing only, on the extraction of the first round) judged
the SRAM clock branches on routed parasitics and took ``sram_clkbuf_10`` back from
``sg13g2_buf_16`` to ``sg13g2_buf_2``, which removed the miss at ``u_work2``'s enable. It added 7
hold buffers and resized one cell:

.. code-block:: text

   before: setup -0.919 ns, hold 0.033 ns
   SRAM clock buffer sram_clkbuf_10: sg13g2_buf_16 to sg13g2_buf_2, worst slack at the macro 0.091 ns
   changed cells 9 (net count of instances +7), wires destroyed on 0 nets
   final extraction: setup +0.129 ns, hold +0.043 ns

The round destroyed no wire although 9 cells changed, and the nets that lost their loads to the new
buffers kept their old routes into the detailed router, which reported 21 markers and cleared them
in its own passes. Why no wire was found on those nets was not found; LVS of the result is in the
sign-off below. The final database of run 4 is this round's (``ECO_ROUNDS`` is now 2 by default).

Sign-off after the first round
------------------------------

``signoff run signoff/conceal_deblock.toml`` on the database of the first round (``-j 8``, the
command that ``make signoff`` runs):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -0.782 ns slow in mode ``func`` (8 of 25,962 endpoints, TNS -1.357 ns); hold met at
       every corner in both modes
   * - electrical
     - slow corner: 11 slew pins over (SRAM clock pins of ``u_work0``, ``u_work1``, ``u_work3``, three
       SRAM data pins, one gate) and 35 capacitance pins over (flops of
       ``u_filter_sequencer.ws_f_wr_data`` and ``chroma_read_data`` at up to 396 fF against 300 fF)
   * - parasitics
     - every net complete; the partial spare tie nets of run 3 are gone with the per-gate ties, and
       the pending row was removed
   * - passed
     - bench, size, structure, placement, antenna, crossings, equiv, grid, coverage, corners, macros,
       clocks, exceptions, constrained, gatesim, sdc, power, mutants, routing, IR drop, rtl, LVS
   * - not finished
     - DRC was stopped after 56 minutes once the second round had replaced this database

The project's own checks on that database: ``scripts/scan_shift.py`` PASS (nine chains, 0
mismatches), ``scripts/check_floorplan.py`` PASS (die and notch as fixed, 66.1% over the L, spares
7.13% of the routed cells), ``scripts/reset_xcheck.py`` PASS, ``scripts/clock_report.tcl`` FAIL:

.. code-block:: text

   clk       slow  registers 12600  insertion 3.622 ns  earliest 3.207  latest 4.036  skew 0.829 ns
   clk       fast  registers 12600  insertion 1.523 ns  earliest 1.397  latest 1.699  skew 0.302 ns
   clk       slow  SRAM pins    18  advance 0.720 to 1.352 ns
   clk       fast  SRAM pins    18  advance 0.182 to 0.571 ns

The capacitance misses at ``ws_f_wr_data`` were already in the routed extraction before the ECO;
the ECO's ``repair_design`` did not take them, and why was not found. Not run on this database: the
A1 ECO (it ran on the route-stage database, `a1_eco <a1_eco.rst>`_) and the hand-off views.

Sign-off of the final database
------------------------------

``signoff run signoff/conceal_deblock.toml`` on the database of the second round (``-j 6``, 73
minutes):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup +0.229 ns (slow) and hold +0.064 ns (fast), met at every corner in both modes (the check
       failed only because the pending row for slack, removed during the run, had nothing left to
       hold); power 142.0 mW typical, static IR drop 0.11%
   * - electrical
     - slow corner: 13 slew pins over, worst ``u_work1`` A_CLK 1.870 ns against 0.595 ns, and 35
       capacitance pins over, worst ``ws_f_wr_data[106]`` 396 fF against 300 fF
   * - passed
     - bench, size, structure, placement, antenna, crossings, coverage, grid, equiv, parasitics,
       corners, constrained, clocks, exceptions, sdc, macros, power, gatesim, routing, IR drop, LVS,
       mutants, rtl
   * - DRC
     - pass on every deck (73 minutes)
   * - verdict
     - ``SIGNOFF FAIL``: slack only for the stale pending row, ``record`` because runs/signoff.csv
       still held run 3's figures (rewritten afterwards by a ``--record`` run of the
       design, bench, size, slack, electrical, placement, parasitics, power, IR, routing, clocks,
       exceptions, constrained, SDC and corners checks on the same database, which passed all of
       them but electrical), electrical open

The own checks on this database: ``scripts/scan_shift.py`` PASS, ``scripts/check_floorplan.py``
PASS, ``scripts/clock_report.tcl`` FAIL (insertion 3.622 ns and skew 0.829 ns at the slow corner,
SRAM advance 0.587 to 1.352 ns slow and 0.198 to 0.571 ns fast); the reset check is on the RTL and
passes. The hand-off views (``make views``) were built from it, and the pin tables of the
integration notes regenerated.

.. image:: pictures/route_run4.png
   :width: 600
