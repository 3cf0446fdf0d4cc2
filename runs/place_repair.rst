Setup repair in the placement stage
===================================

After the repair trial on the first placement, the placement stage runs
``repair_timing -setup -repair_tns 10`` between legalization and its checks, and the scan ports
have a 4 ns budget in mode ``func``. The RTL had changed in the meantime (52,850 logic cells
against 52,690), so the run starts again from synthesis. The outline, channels, chains and spare
groups came out as before (346 groups, 7 on ``ring_clk``).

.. code-block:: text

    final | 35 | 606 | 231 | 0 | 140 | +0.2% | -0.600 | -107.8 | -78.4 | 365 | ...
   worst slack max -0.602
   worst slack min -0.690
   tns max -87.010

.. list-table::
   :header-rows: 1

   * - figure
     - first placement
     - repair trial
     - this run
   * - worst slack, slow corner
     - -5.549 ns
     - -1.500 ns
     - -0.602 ns
   * - total negative slack
     - -5165.6 ns
     - -353.1 ns
     - -87.0 ns
   * - failing endpoints
     - 3020
     - 831
     - 365
   * - strength path, worst capture register
     - -0.55 ns
     - -0.54 ns
     - -0.53 ns

.. image:: pictures/place_repair.png
   :width: 450

The placed slack is still 0.19 ns short of the bound of -0.41 ns (5% of the period), and the
strength path is 2.5 ns short of its 2.0 ns reserve.

.. list-table:: worst endpoints at the slow corner
   :header-rows: 1

   * - endpoint
     - slack (ns)
   * - ``u_temporal_conceal.s2_x0[10]``
     - -0.60
   * - ``u_temporal_conceal.s3_shift[1]``, ``s3_shift[3]``
     - -0.59, -0.58
   * - ``u_filter_sequencer.u_edge_filter.g_lane[0].u_lane.tc_a[2]``
     - -0.55
   * - ``u_filter_sequencer.u_edge_filter.g_lane[0].u_lane.near_a``
     - -0.55
   * - ``u_filter_sequencer.u_edge_strength.q_high[3]``
     - -0.53

The remaining misses are logic depth in temporal concealment's address stages, the filter lane's
threshold compare and the strength unit's output stage, which sizing does not reach. They go back
to the RTL. The hold figure is before the clock tree and hold repair.

The placement stage took about 15 minutes of the run on 4 threads, of which setup repair was
about 10. ``python3 scripts/check_floorplan.py`` passed on this database.

Not checked in this run: global route, the clock tree, hold repair, the static IR drop and the
shift mode's placed timing.
