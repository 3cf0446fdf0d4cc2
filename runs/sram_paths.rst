SRAM paths on release 1.1's run 4
=================================

``make sram-paths THREADS=2`` timed the SRAM paths of run 4's final database of A0, on its own
slow and fast extraction, in 94 s. Each SRAM's worst input setup, read setup, input hold and read
hold, the advance of its clock pins and the window of advance that its paths allow are given in the
specification (Clock structure, SRAM paths). The window of 0.9 to 1.1 ns at the slow corner holds
for every macro. At the fast corner, hold at the inputs of four macros keeps 0.05 ns of margin only
above 0.3 ns of advance:

::

   u_loss_tracker.u_error_map0.u_macro  slow 0.509 (A.input_hold) to 3.959 (A.input_setup), at 0.850  fast 0.313 (A.input_hold) to 2.034 (A.read_hold), at 0.320
   u_loss_tracker.u_error_map1.u_macro  slow 0.700 (A.input_hold) to 4.400 (A.input_setup), at 1.026  fast 0.374 (A.input_hold) to 2.204 (A.read_hold), at 0.424
   u_temporal_conceal.u_fetch0.u_macro  slow 0.691 (B.input_hold) to 1.482 (A.input_setup), at 1.069  fast 0.325 (B.input_hold) to 1.651 (A.read_hold), at 0.416
   u_temporal_conceal.u_fetch1.u_macro  slow 0.654 (B.input_hold) to 1.154 (A.input_setup), at 1.030  fast 0.348 (B.input_hold) to 1.610 (A.read_hold), at 0.409

These are hold paths at the macro inputs, which the flow's hold repair mends where the advance
leaves them short, and whose setup slack is 0.28 ns or more. No macro therefore takes a window of
its own, and the clock report keeps the specification's window for all twelve.

The path report fails where a macro's window is empty. With the setup margin set to 1.0 ns in a
copy, it failed on both fetch buffers:

::

   FAIL: u_temporal_conceal.u_fetch0.u_macro leaves no advance at the slow corner (0.691 to 0.632 ns)
   FAIL: u_temporal_conceal.u_fetch1.u_macro leaves no advance at the slow corner (0.654 to 0.304 ns)

Long input paths
----------------

The worst input setup path of each macro at the slow corner, split from the launch clock pin:

::

   +0.275 u_temporal_conceal.u_fetch1.u_macro A  5.48 ns: register and 8 cells 3.52, 6 buffers 1.71, wire 0.25 ns; travels 1889 um for 1058 um, last driver 428 um away
   +0.564 u_temporal_conceal.u_fetch0.u_macro A  5.42 ns: register and 8 cells 3.52, 6 buffers 1.66, wire 0.24 ns; travels 1883 um for 223 um, last driver 407 um away
   +1.055 u_temporal_conceal.u_fetch0.u_macro B  6.49 ns: register and 9 cells 2.36, 13 buffers 3.91, wire 0.22 ns; travels 3581 um for 1358 um, last driver 26 um away
   +1.180 u_work_store.u_work3.u_macro B  4.88 ns: register and 4 cells 1.82, 7 buffers 2.97, wire 0.09 ns; travels 1558 um for 618 um, last driver 144 um away
   +1.340 u_work_store.u_work2.u_macro B  5.57 ns: register and 3 cells 1.47, 10 buffers 4.03, wire 0.07 ns; travels 954 um for 858 um, last driver 194 um away
   +1.346 u_work_store.u_work0.u_macro B  6.09 ns: register and 5 cells 2.33, 7 buffers 3.66, wire 0.10 ns; travels 1341 um for 875 um, last driver 415 um away

The wire's own delay is 1 to 5% of each path. The time goes into cells that drive long wires and
into chains of weak buffers that fanout repair built on the write ports' select nets. Each path was
followed cell by cell with its positions and routed net lengths.

.. list-table::
   :header-rows: 1
   :widths: 18 8 40 34

   * - endpoint, startpoint
     - slack (ns)
     - cause
     - recommended fix
   * - ``u_fetch1`` ``A_MEN`` and ``u_fetch0`` ``A_MEN``, from ``u_filter_sequencer.ws_f_rd_en[0]``
     - +0.275, +0.564
     - The register is placed in channel B at (1105, 886) um, but its two loads lie in channel A at
       (1231, 512) um, so its net is 1,452 um long and its output arrives 0.98 ns after its clock.
       Thirteen stages of logic then run through channel A and the S1 write gap back to the north
       face of the fetch row, where an ``sg13g2_buf_2`` drives 435 um (0.52 ns) to ``u_fetch1`` and
       another 501 um (0.47 ns) to ``u_fetch0``.
     - Place the register beside its loads in channel A, which would take about 0.6 ns off both
       paths (estimate). Drive the two wires to the pins with ``sg13g2_buf_8``.
   * - ``u_fetch0`` ``B_DIN[1]``, from ``u_temporal_conceal.head_tag[12]``
     - +1.055
     - The path travels 3,581 um for 1,358 um: from the tag compare near x = 2,100 um, 764 um west
       to ``_107852_`` at x = 902 um, back east to the write-data multiplexers at x = 1,760 um, and
       820 um west again to the pin at x = 939 um. The write select
       reaches 191 loads through a chain of four ``sg13g2_buf_1`` (1.5 ns).
     - Place ``_107852_`` and ``_107956_`` beside ``_107850_`` on the east side. Build the select
       as a tree of ``sg13g2_buf_8`` and ``sg13g2_buf_4``.
   * - ``u_work3`` ``B_MEN`` and ``u_work2`` ``B_DIN[6]``, from ``u_spatial_conceal.state[2]``
     - +1.180, +1.340
     - The state decode ``_009301_`` reaches 257 loads through a chain of eight ``sg13g2_buf_1`` and
       ``sg13g2_buf_2`` at fanout 6 to 8, 0.34 to 0.52 ns each. The enable gate of ``u_work3`` lies
       at x = 1,225 um beside ``u_work2`` and drives 1,004 um to the pin at x = 2,083 um through an
       ``sg13g2_buf_1`` (0.66 ns), an ``sg13g2_buf_4`` and another ``sg13g2_buf_1``.
     - Buffer ``_009301_`` as a two-level tree of strong buffers. Place the enable gate of
       ``u_work3`` near its pins, or drive the wire with ``sg13g2_buf_8``.
   * - ``u_work0`` ``B_DIN[2]``, from ``u_spatial_conceal.row[0]``
     - +1.346
     - ``row[0]`` reaches 124 loads through a chain of six ``sg13g2_buf_1`` and ``sg13g2_buf_2`` at
       fanout 6 to 8, 0.36 to 0.70 ns each, and the last ``sg13g2_buf_2`` drives 417 um to the pin.
     - Buffer ``row[0]`` as a tree, and drive the last wire with ``sg13g2_buf_8``.

Not run or not checked
----------------------

- None of the fixes was tried, and neither placement nor the flow was changed. The gain given for
  the first row is an estimate from the register's output delay.
- The paths were timed with the flow's extraction and constraints, not by sign-off.
- The fast-corner hold figures rest on run 4's hold buffers.
