First placement of the RTL
==========================

The first RTL that Yosys read without error went through synthesis, floorplan, scan replacement,
power grid, global placement, spare cells, scan stitching and detailed placement with
``make place``. The flow's own checks passed (macros, supplies, check_power_grid, check_setup,
constraints that match nothing), as did ``python3 scripts/check_floorplan.py`` and the early
sign-off run on ``build/place/placed.odb`` (``SIGNOFF PARTIAL``, lock, sdc, constrained and
exceptions passed).

.. image:: pictures/place_first.png
   :width: 450

Size
----

.. code-block:: text

   cells 115904  buffers 63212  ties 2  macros 12
   logic cells (buffers and ties aside) 52690, planned 31000, ratio 1.70
   flops 11303  clock gates 1

The logic is 1.70 times the planned 31,000 cells, within the locked ceiling of 62,000 and its
1.5-fold allowance. With the ABC buffers removed the standard cells take 1.081 mm2, twice the
0.53 mm2 of the plan, so the outline at 52% is 2460 x 2562.84 um instead of 2460 x 1950 um.
Every flop without a reset in the RTL maps to ``sg13g2_dfrbpq_1`` with a tie cell on its reset,
which gives 10,600 ``sg13g2_tiehi`` cells. Yosys reported 384 logic loops, all in the output
multiplexer of ``edge_filter`` (``always_comb`` block that assigns ``out_p`` and ``out_q`` in
slices under ``result_horizontal``). The RTL has one clock gate.

Placement
---------

.. code-block:: text

   outline: cells 1080535 um2, macros 1337449 um2, die 2460.00 x 2562.84 um, notch at (1230.00, 1281.42)
   channels: A 341.1 um, B 341.1 um above the error maps, C 351.1 um, D 351.1 um above the notch line
   spares: 346 groups (6 on ring_clk), 86634 um2, 6.09% of 1422114 um2 of standard cells
   [INFO GPL-0041] Total routing overflow: 1556.2192
   [INFO GPL-0042] Number of overflowed tiles: 50149 (41.43%)
   [INFO RSZ-0038] Inserted 9331 buffers in 2157 nets.

Eight chains of 1,450 or 1,451 flops on ``clk`` and one of 389 flops on ``ring_clk`` were
stitched, and every spare group has its two flops in a chain. The placer's own congestion
estimate, with the global-route adjustments of 0.65 on Metal2 and 0.5 on Metal3, is high
(41% of its tiles over), so global route must judge the channels and gaps before the next change
to the floorplan.

Timing
------

.. code-block:: text

   worst slack max -5.549
   worst slack min -0.685
   tns max -5165.603

The run has no timing repair. The worst paths show the cause: gates of the smallest size that
drive several loads at slews of 1 to 2 ns. The worst path, in the edge filter lane, runs from
``u_filter_sequencer.u_edge_filter.g_lane[0].u_lane.a_q0[2]`` to
``u_filter_sequencer.u_edge_filter.result[0][47]`` through 20 gates, among them an
``sg13g2_xnor2_1`` with 0.153 pF of load (1.97 ns of slew, 1.68 ns of delay) and an
``sg13g2_a221oi_1`` with 0.109 pF (2.15 ns, 1.77 ns).

.. list-table:: worst endpoints at the slow corner
   :header-rows: 1

   * - endpoint
     - slack (ns)
   * - ``u_filter_sequencer.u_edge_filter.result[0][47]``
     - -5.55
   * - ``u_spatial_conceal.left_cb[7][2]``
     - -5.03
   * - ``u_temporal_conceal.ctx_right_vec[3][9]``
     - -4.94
   * - ``u_filter_sequencer.u_top_luma0.u_macro/A_DIN``
     - among the worst 30
   * - ``u_filter_sequencer.u_edge_strength.q_high[21]``
     - -0.55 (strength path, 2.0 ns required)

The strength path's capture registers miss their 2.0 ns reserve by 2.55 ns. The path into
``u_spatial_conceal.left_cb`` starts at ``u_work_store.filter_writes``, whose fanout goes through
five buffers before it reaches logic, and the SRAM input ``A_DIN`` of the top-boundary stores is
among the worst endpoints although the plan gave SRAM inputs 5 ns of setup slack.

Repair trial
------------

``repair_timing -setup -repair_tns 10`` on the same database, followed by detailed placement, took
10 minutes on 4 threads:

.. code-block:: text

       0* |  0 |   0 |   0 | 0 |   0 | +0.0% | -5.549 | -452.8 | -5165.6 | 3020 | ...u_edge_filter.result[0][47]
    final | 39 | 446 | 226 | 0 | 144 | +0.1% | -1.507 | -165.3 |  -327.7 |  831 | scan_out[7]
   worst slack max -1.500
   tns max -353.080

.. list-table::
   :header-rows: 1

   * - figure
     - placed
     - after repair
   * - worst slack
     - -5.549 ns
     - -1.500 ns
   * - total negative slack
     - -5165.6 ns
     - -353.1 ns
   * - failing endpoints
     - 3020
     - 831
   * - strength path, worst capture register
     - -0.55 ns
     - -0.54 ns

Sizing took most of the violation, so setup repair now runs in the placement stage. Three causes
remain. The scan outputs had an 8 ns output budget in mode ``func``, which leaves nothing of an
8.23 ns period, so they now have 4 ns in that mode (shift keeps 8 ns). Functional paths of about
1.2 ns remain (``rd_req_addr[31]``, ``sp_req_slot[1]``), as does a scan input
(``u_filter_sequencer.chroma_read_data[49]/SCD``) at -1.17 ns, whose stitched hop must be read on
the next database. The strength path did not improve: its capture registers
(``u_filter_sequencer.u_edge_strength.q_high[*]``) miss the 2.0 ns reserve by 2.5 ns, which
repair cannot give, so that path needs a shorter cone in the RTL.

Not checked in this run: global route and congestion in the macro gaps, the clock tree, hold
repair, the static IR drop, and the shift mode's placed timing.
