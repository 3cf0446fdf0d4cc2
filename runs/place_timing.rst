Placed timing after the RTL changes
===================================

Three runs of ``make place`` from synthesis, each on the RTL and flow of the commit named, judged
at the slow corner in mode ``func`` with ideal clocks, placement parasitics, 5% derates and 0.25 ns
of setup uncertainty. The endpoint lists came from an OpenSTA session on ``build/place`` after each
run (``find_timing_paths`` with ``-slack_max 0``).

Cause
-----

After `place_repair <place_repair.rst>`_ the misses were logic depth that sizing did not reach:
temporal concealment's clamping and address stage, the filter lane's threshold decision fed through
the ``horizontal`` and ``high`` selects, the sequencer's side-word selection into the strength
unit, and the stream input's beat-buffer multiplexer in front of the working-store SRAM pins. The
strength unit's capture registers had 1.5 ns of slack against the 2.0 ns that the A1 change needs.

Fixes
-----

- Strength unit: the per-condition flags (intra, coded, reference indices, vector distances,
  macroblock edge, class of each side) are registered, and bS is formed from them in four gates.
- Filter: the lines are arranged when a segment is captured, into a slot register for each lane,
  so no select sits in front of a lane. The sequencer's step decode is a registered plan.
- Temporal concealment: a stage registers the rounded vector and base position ahead of the
  address adders, and the clamp limits are registers.
- Stream input: working-store writes come from a staging register.
- Flow: setup repair works on every failing endpoint with 50 ps of margin, and ``scan_en`` and
  ``test_mode`` are freed from the case analysis during electrical repair so that they get buffer
  trees (``scan_en`` had reached 11,997 pins unbuffered).
- Filter lane: each threshold is tested as two sums in parallel rather than as an absolute
  difference (run 3).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - place_repair
     - run 1 (a6b4509)
     - run 2 (4d72ce9)
     - run 3 (efc5f0e)
   * - worst slack
     - -0.602 ns
     - -0.674 ns
     - -0.429 ns
     - -0.171 ns
   * - total negative slack
     - -87.0 ns
     - not recorded
     - not recorded
     - -0.78 ns
   * - failing endpoints
     - 428
     - 168
     - 11
     - 10
   * - strength capture (``bs_low``, ``bs_high``)
     - +1.50 ns
     - +5.79 ns
     - +5.79 ns
     - +6.18 ns
   * - logic cells
     - 52,850
     - 54,701
     - 54,701
     - 55,101

Run 1's worst path was a weak ``sg13g2_nand4_1`` driving 0.111 pF at 1.99 ns of slew into the read
address register of the frame-store port, which setup repair of the worst tenth had left alone:

.. code-block:: text

     1    0.111    1.987    1.616    7.831 v _213980_/Y (sg13g2_nand4_1)
     1    0.004    0.268    0.415    8.246 ^ _213989_/Y (sg13g2_a21oi_2)
                                     -0.674   slack (VIOLATED)

Run 2's remaining endpoints were all in the filter lane's decision stage and its output
arrangement, with the pixel writer's chroma base next:

.. code-block:: text

   -0.429 u_filter_sequencer.u_edge_filter.g_lane[0].u_lane.filter_a
   -0.163 u_filter_sequencer.u_edge_filter.g_lane[0].u_lane.q1_delta_a
   -0.138 u_filter_sequencer.u_edge_filter.g_lane[1].u_lane.q2_strong_a
   -0.122 u_filter_sequencer.u_edge_filter.p_across
   -0.059 u_pixel_writer.top_chroma_base

Run 3 meets the bar of -0.41 ns (5% of the period) with 0.24 ns to spare, and the strength
capture registers keep 6.18 ns against the 2.0 ns that the A1 change needs. The ten endpoints left
are the filter lane's clip sums, the stream input's staging register behind its beat-buffer
pointer, and the side-row store's read data register:

.. code-block:: text

   -0.171 u_filter_sequencer.u_edge_filter.g_lane[1].u_lane.p1_delta_a[7]
   -0.111 u_stream_input.stage_data[46]
   -0.098 u_filter_sequencer.side_read_data[30]   (from u_side_row.u_macro/A_DOUT[30])
   -0.031 u_filter_sequencer.ws_f_wr_data[30]
   -0.008 u_stream_input.side_word[0][1]

``scripts/check_floorplan.py`` passed on run 3: 62.3% over the L (1.597 mm2 of cells and
1.337 mm2 of macros on 4.709 mm2), eight chains of 1,537 or 1,538 flops on ``clk`` and one of 387
on ``ring_clk``, 371 spare groups for 371 tiles with rows, 5.82% of the standard-cell area.

.. image:: pictures/place_timing.png
   :width: 450

Not checked on run 3: the clock tree, hold after repair, global route and the shift mode's
placed timing. The SRAM read-data register ``side_read_data`` will gain about 1 ns when the SRAMs
are clocked early.
