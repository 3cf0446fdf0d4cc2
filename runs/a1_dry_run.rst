A1 dry run on the A0 placement
==============================

Both A1 changes were mapped onto spare cells of the A0 placed database
(``build/place/conceal_deblock.odb``, 85,267 instances) by ``eco/a1_dry_run.tcl``. The script finds
the registers of each change by name, takes for every gate the nearest free spare of its master,
rewires a copy of the database (``build/a1/conceal_deblock_a1_dry.odb``) and compares every
instance's master, location and orientation with the input. The RTL of each change is given as a
patch, ``eco/a1_change1.patch`` and ``eco/a1_change2.patch``. Neither change was signed off.

Change 1: boundary strength of temporal edges
----------------------------------------------

In the RTL a temporally concealed side (class code 2) counts as coded, so an enabled edge that is
not intra takes bS 2, and an edge that is not filtered keeps bS 0. At gate level the rule is placed
on the D nets of ``bs_low`` and ``bs_high``: where the edge is enabled, a side is temporal and bits 2
and 1 are both 0, bit 1 is forced to 1 and bit 0 to 0. Bit 2 is not touched.

.. list-table::
   :header-rows: 1

   * - gate
     - function
     - spare
     - distance (um)
   * - mux2
     - p side temporal (``flag_p_class`` is 2)
     - ``spare_6_15_mux2_1_0``
     - 44.1
   * - mux2
     - q side temporal
     - ``spare_6_14_mux2_1_0``
     - 57.4
   * - o21ai, inv
     - either side temporal and ``flag_enable``
     - ``spare_6_15_o21ai_1_0``, ``spare_6_15_inv_1_1``
     - 59.2, 62.1
   * - nor2, nand2 (low)
     - bS below 2, force
     - ``spare_6_14_nor2_1_1``, ``spare_7_15_nand2_1_0``
     - 91.1, 83.0
   * - mux2, mux2 (low)
     - new bits 1 and 0 into ``bs_low``
     - ``spare_7_14_mux2_1_0``, ``spare_7_15_mux2_1_0``
     - 103.2, 111.2
   * - nor2, nand2 (high)
     - bS below 2, force
     - ``spare_6_15_nor2_1_0``, ``spare_6_15_nand2_1_0``
     - 55.2, 38.9
   * - mux2, mux2 (high)
     - new bits 1 and 0 into ``bs_high``
     - ``spare_5_15_mux2_1_0``, ``spare_6_16_mux2_1_0``
     - 100.8, 127.6

Change 1 takes 12 gates, within 30, and no spare flop. Distances are to the centroid of the
registers that a gate serves. Six of the gates are mux2, of which each group has one, so four gates
sit more than 70 um from their registers. That is beyond the distance that the strength path
reserve of the architecture plan assumes (four gates within 70 um). The path gains three gates
after the existing bS logic, and its timing was not analysed.

Change 2: STATUS bit 5, row_concealed
-------------------------------------

The architecture plan (A1 changes designed into A0) asks for the loss tracker's "macroblock
concealed" and "last macroblock of a row" conditions as register outputs. In the A0 RTL only the
first is one: ``ev_concealed`` is a register, set at release, and ``start_lost`` is a register at the
start of each macroblock (every lost macroblock is concealed). The second is not a register output.
It exists only as the compares ``next_x == last_x`` at the start of a macroblock and
``rec_x[release_slot] == last_x`` at release, both combinational. This is a finding for the A0 RTL.

A1 therefore takes the row end from the change of ``next_y[0]``, which toggles in the cycle after
the start of the last macroblock of every row. ``next_y`` also returns to 0 at picture done, which
toggles bit 0 when the picture height is odd, and ``ev_picture_done`` masks that cycle. A flop
``row_received`` records a received macroblock in the current row and is cleared at the row end.
The event ``ev_row_concealed`` is the row end without a received macroblock. It enters
``pending[5]`` of the core status collection, moves into ``transfer_events[5]`` when a transfer
starts, and is ORed into ``status[5]`` on the ring side, which a read of ``STATUS`` clears. The read
multiplexer returns it as bit 5 of ``STATUS``. ``transfer_send`` is left as the OR of bits 4 to 0,
because every row event is followed by the ``concealed`` events of the same row, which start the
transfer that carries it.

.. list-table::
   :header-rows: 1

   * - gates and flops
     - function
     - spares
     - distance (um)
   * - sdfrbp (clk), xor2
     - ``next_y[0]`` one cycle late, row end
     - ``spare_5_7_sdfrbp_1_0``, ``spare_5_7_xor2_1_0``
     - 54.2, 66.5
   * - mux2, o21ai, sdfrbp (clk)
     - ``row_received``
     - ``spare_5_7_mux2_1_0``, ``spare_5_7_o21ai_1_0``, ``spare_5_7_sdfrbp_1_1``
     - 58.9, 49.5, 66.2
   * - nor2, nand2
     - row event (inverted)
     - ``spare_5_7_nor2_1_0``, ``spare_5_7_nand2_1_0``
     - 44.6, 37.3
   * - o21ai, sdfrbp (clk)
     - ``pending[5]``
     - ``spare_6_8_o21ai_1_0``, ``spare_5_8_sdfrbp_1_1``
     - 42.5, 47.9
   * - mux2, sdfrbp (clk)
     - ``transfer_events[5]``
     - ``spare_6_8_mux2_1_0``, ``spare_5_8_sdfrbp_1_0``
     - 52.2, 59.8
   * - 3 nand2, sdfrbp (ring_clk)
     - ``status[5]``
     - ``spare_6_8_nand2_1_0``, ``spare_6_9_nand2_1_0``, ``spare_6_8_nand2_1_1``, ``spare_6_9_sdfrbp_1_0``
     - 71.4, 75.2, 77.2, 88.3
   * - inv, o21ai
     - bit 5 into ``read_value[5]`` of the ring node
     - ``spare_7_9_inv_1_1``, ``spare_7_9_o21ai_1_0``
     - 17.8, 10.0

Change 2 takes 12 gates, within 30, and five spare flops, four on ``clk`` and one on ``ring_clk``.
Three nets of the A0 netlist have no RTL name and are found by structure: the transfer start is
the select of the mux2 that loads ``transfer_events[0]`` from ``pending[0]``, the ring-side take is
the and3 of ``request_seen`` and ``core_active``, and the hold term of ``STATUS`` is the input paired
with ``status[0]`` in the a22oi that loads it. The script fails if any of them is not found.

.. code-block:: text

   found nets: transfer_start _083777_, status_take _053835_, status_hold _053826_
   instances 85267 before, 85267 after, 0 added, moved or resized

Checks
------

Each patch applies with ``patch -p1`` to a copy of the tree, and each patched copy passes
``verilator --lint-only -Wall`` with no error. Change 1 removes two unused-signal warnings
(``flag_p_class``, ``flag_q_class``), and change 2 adds none. The testbench was built by hand on each
copy and run with every run of the bench list.

.. list-table::
   :header-rows: 1

   * - run
     - A0 copy
     - change 1
     - change 2
   * - clean
     - pass
     - pass
     - pass
   * - scattered, edges, chroma_split, both gaps runs, core_reset, ring_reset, status
     - pass
     - pictures differ
     - pass
   * - workload, full_row
     - pass
     - pictures differ
     - STATUS reads 31
   * - first_lost
     - pass
     - pass
     - STATUS reads 31

With change 1 every case with temporal concealment writes a different picture (for example
``scattered``: picture 1, 177 locations differ), as expected, since the expected pictures follow
the A0 strength rule. ``first_lost`` has no reference picture and conceals spatially only. With
change 2 the three runs that lose a whole macroblock row read ``STATUS`` as 0x31 (row_concealed,
concealed, picture_done), which the A0 testbench rejects because it holds bits 7:5 at 0. The runs
with scattered losses keep bit 5 at 0. The A1 testbench and reference model need the new strength
rule and bit 5.

Every gate group was also compared with its RTL expression over all input values (bS values 0 to
4 with every class pair, and one cycle of each new register of change 2), with no mismatch.

Not done
--------

The dry run does not prove the rewired netlist equivalent to the patched RTL, and does not time,
route or sign off A1. The clock-domain crossing check, the scan shift simulation and the XOR of the
front-end layers and Cont were not run. The spare flops keep their scan connections and drive the
new logic from the same Q nets.
