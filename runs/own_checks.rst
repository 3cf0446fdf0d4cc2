Scan shift and reset checks
===========================

Two checks of the project cover what sign-off does not: a scan shift simulation through every
chain of the placed netlist, and a four-state simulation in which no control output is unknown
after reset. The scan check passed on the placed database in ``build/place`` and the reset check
on the RTL of the checkout. Each failed on a bad input written to a build folder.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - ``make scan-shift``
     - ``build/place/placed.odb``
     - pass, 9 chains, 0 mismatches
   * - scan shift
     - netlist copy, one scan input tied low
     - fail, chain 1 broken after 1347 flops
   * - scan shift
     - netlist copy, one scan enable tied low
     - fail, chain 1 with 752 mismatches
   * - ``make reset-xcheck``
     - RTL of ``design.json``
     - pass
   * - reset check
     - ``frame_store_port`` without the reset of ``ar_valid``
     - fail, ``fs_arvalid`` unknown

Scan shift
----------

``scripts/scan_shift.py`` writes the netlist of the placed database with OpenROAD, traces each
chain back from ``scan_out[n]`` to ``scan_in[n]`` through buffers and inverters, and builds the
netlist in Verilator with cell functions read from the kit's typical Liberty by Yosys. The
integrated clock gate has no function there, so ``tb/sg13g2_slgcp_1.v`` models its latch. SRAMs
use the kit's models with ``FUNCTIONAL``. The testbench ``tb/scan_shift_tb.sv`` runs mode
``shift`` (``scan_en`` and ``test_mode`` 1, both resets released, both clocks at 40 ns) and
shifts a pseudo-random sequence of chain length plus 64 bits into every chain. Each bit must leave
``scan_out`` exactly a chain length of cycles after it went in, and every bit of the sequence is
compared. The trace also fails when a scan flop is on no chain.

.. code-block:: text

   $ python3 scripts/scan_shift.py --out build/own_checks/scan_good
   chain 0: 1450 flops traced
   ...
   chain 8: 391 flops traced
   chain 0: 1450 flops, 1514 bits returned, 0 mismatches
   chain 1: 1451 flops, 1515 bits returned, 0 mismatches
   ...
   chain 8: 391 flops, 455 bits returned, 0 mismatches
   scan shift PASS

The chain lengths equal those printed by the stitch stage, 11,995 flops in all. The run took
77 s, most of it in the Verilator build.

For the first bad input, the scan input (``SCD``) of ``cfg_buf0_chroma[10]`` was tied to the
``sg13g2_tielo`` net that holds ``fs_araddr[0]``. The trace stops there.

.. code-block:: text

   $ python3 scripts/scan_shift.py --netlist build/own_checks/netlist_si_tied.v --out build/own_checks/scan_si_tied
   chain 0: 1450 flops traced
   scan shift FAIL: chain 1: net10423 after 1347 flops is driven by sg13g2_tielo conceal_deblock

For the second, the scan enable (``SCE``) of the same flop was tied to that net instead of
``scan_en``. The chain is intact, so only the simulation sees it. The flop captures its functional
input, and about half the bits of chain 1 come back wrong.

.. code-block:: text

   $ python3 scripts/scan_shift.py --netlist build/own_checks/netlist_sce_tied.v --out build/own_checks/scan_sce_tied
   chain 1: first mismatch in cycle 1453, scan_out 0
   chain 0: 1450 flops, 1514 bits returned, 0 mismatches
   chain 1: 1451 flops, 1515 bits returned, 752 mismatches
   ...
   scan shift FAIL: 1 of 9 chains

Reset
-----

``scripts/reset_xcheck.py`` simulates the RTL in Icarus with the kit's SRAM models
(``FUNCTIONAL``) and the kit's model of ``sg13g2_slgcp_1``, taken out of the cell library because
Icarus stops on the timing of other cells. ``tb/reset_xcheck_tb.v`` holds both resets for 200 ns,
releases them, waits 200 ns (24 ``clk`` and 10 ``ring_clk`` cycles) and then samples for 2 us.
``rec_ready``, ``fs_arvalid``, ``fs_rready``, ``fs_awvalid``, ``fs_wvalid``, ``fs_bready``,
``host_irq`` and ``host_status`` are sampled on every ``clk`` cycle, and ``ring_out_valid`` (with
``ring_out_data`` when it is 1) on every ``ring_clk`` cycle. All inputs are idle and no AXI channel
is ready, so a handshake cannot clear a flop that lacks a reset.

Icarus 13 cannot read the RTL itself. It rejects the packed-array parameter ``WEIGHT`` of
``spatial_conceal`` and the enum assignments from a conditional in ``loss_tracker`` (lines 449 and
473), and it aborts on the member selects of the packed-struct array ``pipe`` in
``filter_sequencer`` (an assertion in ``elab_expr.cc``). The script therefore elaborates the RTL
with ``read_slang --no-proc`` and simulates the Verilog that Yosys writes. Conditions are
selections in that netlist, and an unknown select gives an unknown result, so the check is more
pessimistic than a simulation of the source.

.. code-block:: text

   $ python3 scripts/reset_xcheck.py --out build/own_checks/x_good
   reset xcheck PASS

For the bad input, ``ar_valid <= 1'b0`` was removed from the reset branch of a copy of
``rtl/frame_store_port.sv`` and given with ``--replace``.

.. code-block:: text

   $ python3 scripts/reset_xcheck.py --out build/own_checks/x_bad \
       --replace rtl/frame_store_port.sv build/own_checks/frame_store_port_no_reset.sv
   403.27 ns: fs_arvalid is unknown
   411.50 ns: fs_arvalid is unknown
   ...
   reset xcheck FAIL: 243 unknown samples

Not checked
-----------

The scan check runs shift only, with both clocks in phase and zero delays. Capture, the timing of
mode ``shift`` and the ring chain against a clock of its own are not simulated. The reset check
covers both resets together, not each reset alone, and it runs on the Yosys elaboration rather
than on the SystemVerilog source.
