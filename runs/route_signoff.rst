Detailed route, routed ECO and the first full sign-off
======================================================

The global route of `groute_clean <groute_clean.rst>`_ was taken through detailed routing
(``flow/route.tcl``), two routed ECO rounds (``flow/eco.tcl`` and ``flow/eco_size.tcl``), the final
database and GDS (``flow/final.tcl``, ``flow/gds.py``), and a full ``signoff run`` in both modes at
all three corners. Everything ran with 8 threads, at commit 1f4c388 for the flow.

Detailed route
--------------

The router took about 15 minutes to reach zero violations in its fourth pass (7,536,908 um of wire,
662,888 vias). Two rounds of antenna repair followed (451 nets and 717 diodes, then 8 nets and 13
diodes), each with a detailed route of its own, and left no antenna violation. The rows were then
filled with plain fill cells.

A first run of the stage was lost after routing, because its unrouted-net test named a command
that does not exist (``ord::design_is_routed``). The stage now also writes ``detailed.odb`` right
after routing.

Routed ECO
----------

On the kit's OpenRCX rules the routed design read setup -1.474 ns and hold -0.768 ns. The first
round (``flow/eco.tcl``) repaired 64 slew and 95 capacitance misses (39 buffers, 40 cells resized),
setup by resizing 96 cells, and hold with 545 buffers, then destroyed the wires of the 4,288 nets on
new, resized or moved cells and routed them again, with one antenna round. Sign-off on that
database then read:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -3.1292 ns, u_filter_sequencer.pipe[157]$_DFF_PN0_/Q to
        u_filter_sequencer.q_block[105]$_SDFF_PN0_/D; 586 of 25360 endpoints miss, by 396.4 ns in all
   fail hold/func/fast_1p32V_m40C: -0.035151 ns, fs_rdata[46] to u_frame_store_port.beat_data[0][46]
   fail nets: 3 nets break an antenna rule

Setup was worse than before the round. The rerouted nets came out longer than the estimate that
repair used, and two ``sg13g2_buf_1`` fanout buffers on the worst path drove 425 fF and 480 fF with
slews near 3 ns. The second round (``flow/eco_size.tcl``) therefore works on the extraction of the
first, repairs slew and capacitance, repairs setup by sizing and pin swaps only, and keeps the cells
in place. It inserted 7 buffers, resized 47 cells and one hold buffer, rerouted 282 nets, and ended
with antenna repair in rounds (5 nets, 9 diodes, then none).

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS (ns), slow
     - setup TNS (ns)
     - failing endpoints
     - hold WNS (ns), fast
     - antenna nets
   * - after the first ECO round
     - -3.129
     - -396.4
     - 586
     - -0.035
     - 3
   * - after the sizing round
     - -1.699
     - -40.5
     - 224
     - -0.034
     - 0

Sign-off
--------

``signoff run signoff/conceal_deblock.toml`` ran on the database and GDS written from the sizing
round (the same files that ``make gds`` writes to build/final). The verdict is not SIGNOFF PASS.
These checks passed, or failed only because a pending row no longer had anything to hold: lock,
design, bench (16 of 16), coverage, mutants, size, structure, placement, macros, grid, antenna,
routing, equiv, gatesim, crossings, power, ir, constrained, exceptions, sdc and corners. The misses
are:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - check
     - figure
   * - slack
     - setup -1.699 ns in mode ``func`` at the slow corner (u_spatial_conceal.word[6] to
       u_spatial_conceal.top1[2][7]), 224 endpoints; hold -0.034 ns at the fast corner in both
       modes on 37 ``fs_rdata`` input paths; mode ``shift`` setup, the typical corner and every
       recovery, removal and pulse-width item pass
   * - electrical
     - 187 slew and 112 capacitance misses at the slow corner, worst ``u_fetch1`` A_ADDR[7] at
       2.50 ns against the SRAM's 0.60 ns
   * - clocks
     - port skew 0.889 ns at ``fs_wdata[2]`` (bar 0.5 ns) and clock slew 161 ps at one ring register
       at the typical corner (bar 150 ps)
   * - parasitics
     - three 25-pin spare tie nets with partial parasitics
   * - rtl
     - 4,052 registers and 388 SRAM inputs not proved against the RTL, with 290 RTL registers that
       synthesis merged or renamed
   * - drc
     - 776 markers of rule NW.b1 (n-well space), all along the back-to-back pair ``u_top_luma1``
       and ``u_top_chroma``; the main, front-end, back-end and four of the six extra decks found
       nothing else, and extra decks 0 and 3 were still running when this record was written

The DRC markers have a cause of their own. The 512 x 64 SRAM is 191.34 um tall, which is no
whole number of rows. The floorplan snapped ``u_top_luma1`` down to the row grid and then placed
``u_top_chroma`` from the position before snapping, so the pair stood 1.44 um apart instead of
3.78 um, and the two macros' n-wells came closer than NW.b1 allows. The pairs of row S1 are placed
from the lower macro and kept 5.22 and 6.67 um. ``flow/macros.tcl`` now snaps the upper macro first
and places the lower one from where it landed (5.22 um at the floorplan), and
``scripts/check_floorplan.py`` fails when two macros one above the other stand closer than the pair
gap. It failed on this run's database (1.44 um). The fix has been run through placement, not yet
to GDS.

The worst setup path at the slow corner runs through weak cells that drive long wires:

.. code-block:: text

     8  253.1743    1.5886    1.2834    5.9953 ^ fanout27005/X (sg13g2_buf_1)
     2  285.6753    0.9137    1.1553    7.1506 ^ _149980_/X (sg13g2_and2_2)
     1  189.9546    0.9370    0.8977    9.9059 v _200989_/Y (sg13g2_nand2_2)
     1   96.0693    1.2607    1.0916   11.4930 ^ _211223_/Y (sg13g2_a22oi_1)
                                       12.7244   data arrival time
                                       -1.699    slack (VIOLATED)

Power at the typical corner on the workload is 144 mW. The static drop is 0.09% on VDD and 0.10%
on VSS (1.09 and 1.23 mV worst), with the supplies fed at every one of their 30 and 31 TopMetal1
pin shapes. That is the drop inside the block only: the parent's feed points are not known here,
and the figure will grow once they are given as the supplies' sources.

Cause
-----

Most misses have one cause. The SRAMs block Metal1 to Metal4 and Metal5 runs horizontally, so a
net between channel A and the area above row S1, or across the northwest arm's stores, leaves
through a gap of the row. Placement, the clock tree and repair all estimate such a net by its
bounding box, and the routed net is up to twice as long. The clock tree has the same fault: leaf
buffers in channel A drive sinks above row S1, so after routing the register skew is 1.63 ns at the
slow corner and the SRAM advance is 0.49 to 1.26 ns (``scripts/clock_report.tcl``, which passed
after the tree on placement parasitics, now fails).

The next run should build the clock tree and repair against macro-aware estimates: cluster sinks by
the channel they are in, and repair on global-route parasitics before detailed routing with
hold included, in a way that does not reroute after every buffer. A third ECO round of sizing alone
would take setup further, but the slew misses need buffers on the long nets.

Own checks on the final database
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scripts/scan_shift.py``
     - PASS, all nine chains (1,537 or 1,538 flops on ``clk``, 387 on ``ring_clk``), 0 mismatches;
       it now follows the hold delay cells that the ECO put in chains, which failed it at first
   * - ``scripts/check_floorplan.py``
     - PASS, 65.3% over the L without fill, 371 spare groups, 5.35% spare area; it now leaves fill
       cells out, which failed it at first with 97.2%
   * - ``scripts/reset_xcheck.py``
     - PASS
   * - ``scripts/clock_report.tcl``
     - FAIL, as above

.. image:: pictures/final_routed.png
   :width: 420
