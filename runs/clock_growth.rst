Clock growth from the tree to the routed database
=================================================

The register skew of ``clk`` grows after routing on every build so far. On the tree trial it was
0.526 and 0.220 ns (slow and fast) at the tree stage and 0.717 and 0.336 ns on the final database,
although the routed ECO added no clock-pin buffer. On release 1.1's run 4 it grew from 0.486 and
0.269 ns to 1.215 and 0.507 ns. The question is which part of the clock path comes out later on the
routed clock than on the tree stage's own estimate, and why some subtrees grow more than others.

Method
------

``flow/clock_trace.tcl`` opens one stage's database as ``scripts/clock_report.tcl`` does: the tree
stage on ``estimate_parasitics -placement`` with the SDC read after the tree is built and the
clocks propagated, a routed stage through ``flow/parasitics.tcl`` and ``read_constraints_routed``.
It writes every register's arrival from ``::clock_arrival::measure clk`` at both corners, and walks
the tree of ``clk`` from the port through buffers and clock gates, writing each net's driver, loads
and positions, the rise arrival and slew at every pin, the net's wire and pin capacitance at both
corners, and on a routed database the wire length by layer and the via cuts by cut layer from the
net's ``dbWire``. ``flow/clock_trace.py`` then matches the registers of two stages by name, splits
each register's growth between the parts of its clock path, groups it by subtree, and compares
each net's estimate with its route. Extracted resistance is summed from the slow SPEF. Both builds
are read-only, so the outputs went to a scratch folder:

::

   THREADS=2 BUILD=<build> STAGE=cts   TRACE_OUT=<out> openroad -exit -no_init -threads 2 flow/clock_trace.tcl
   THREADS=2 BUILD=<build> STAGE=final TRACE_OUT=<out> openroad -exit -no_init -threads 2 flow/clock_trace.tcl
   python3 flow/clock_trace.py --before <out>/cts.trace --after <out>/final.trace \
     --spef <build>/final/conceal_deblock.slow.spef --out <out>/cts_final.txt

``make clock-trace FROM=cts TO=final`` runs the same three steps in ``$(BUILD)/clock_trace``.
A stage without a database stops the first step with ``FAIL: no database at ...``, which was seen
once on an empty build folder.

The estimate's wire per um is known from its inputs. The placement estimate gives the clock wire
of ``flow/rc.tcl`` (``set_wire_rc -clock -layers {Metal4 Metal5}``, 0.658 ohm/um and 0.177 fF/um
at the slow corner) only to clock nets that clock no register directly, which is the global
router's test for a non-leaf clock net. A leaf net, one that reaches a register or an SRAM, takes
the signal wire (2.073 ohm/um and 0.242 fF/um). Each net's estimated length below is its estimated
wire capacitance divided by that figure.

Tree trial
----------

.. list-table:: register arrivals, tree stage against final database
   :header-rows: 1

   * - corner
     - tree mean, skew (ns)
     - final mean, skew (ns)
     - growth mean, spread (ns)
     - growth range (ns)
   * - slow
     - 3.169, 0.526
     - 3.356, 0.717
     - +0.187, 0.096
     - -0.014 to +0.580
   * - fast
     - 1.300, 0.220
     - 1.370, 0.336
     - +0.069, 0.034
     - -0.005 to +0.183

The earliest register is the same on both databases (``tb_rsp_side_right[32]$_DFF_P_``, 2.862 to
3.043 ns, +0.180 ns). The latest on the tree stage (``u_stream_input.buffer[166]``, 3.388 ns)
grew by 0.243 ns, but the latest on the final database are the registers of the four
``u_filter_sequencer.g_hold`` gates, which were 0.03 ns after the mean at the tree stage:

::

   final slow latest   u_filter_sequencer.hold[320]$_DFF_P_/CLK   tree 3.200 final 3.759 growth +0.559
   final slow earliest tb_rsp_side_right[32]$_DFF_P_/CLK          tree 2.862 final 3.043 growth +0.180

Split by the parts of every register's clock path, the wires above the leaf add the same delay to
nearly every register, and the cells add the spread:

.. list-table:: growth by part of the path, slow corner, over 12,596 registers
   :header-rows: 1

   * - part
     - mean (ns)
     - spread (ns)
     - range (ns)
   * - leaf wire
     - 0.000
     - 0.003
     - -0.034 to +0.005
   * - leaf driver
     - -0.003
     - 0.006
     - -0.037 to +0.049
   * - wires above the leaf
     - +0.151
     - 0.021
     - +0.097 to +0.236
   * - cells above the leaf
     - +0.040
     - 0.081
     - -0.135 to +0.396

Grouped by clock gate, the 172 gated subtrees grew by +0.049 to +0.463 ns at the slow corner. The
four ``g_hold`` subtrees of 128 registers each grew most (+0.365 to +0.463 ns), followed by the two
``g_left_cr`` subtrees of ``u_spatial_conceal`` (+0.42 ns, 8 registers each). Their stages on the
latest register's path:

::

   cell clkbuf_2_2_0_clk_regs/A -> .../X                          slow 0.200 -> 0.194 (-0.006)
   cell u_filter_sequencer.g_hold[2].u_gate.u_cell/CLK -> /GCLK   slow 0.476 -> 0.678 (+0.202)  fast 0.166 -> 0.211 (+0.045)
   cell clkbal_0_clkbuf_0_u_filter_sequencer.g_hold[2]...         slow 0.311 -> 0.391 (+0.080)
   net u_filter_sequencer.g_hold[2].hold_clk: hpwl 410 um, estimate 373 um, routed 422 um (1.13 of the estimate)
     routed by layer: Metal3 0 Metal4 158 Metal5 263; vias: Via1 2 Via2 2 Via3 2 Via4 2
     wire C slow estimate 65.9 fF, extracted 113.1 fF; fast 51.8 and 79.3 fF

The gate (``sg13g2_slgcp_1``, drive strength 1) sits 410 um from the one buffer that it drives, so
it drives a two-pin net of 400 um alone. That net extracted at 0.268 fF/um against the estimate's
0.177 fF/um, and the gate's delay rose with its load:

.. list-table:: clock gates by the routed length of their output net, slow corner
   :header-rows: 1

   * - routed length
     - gates
     - gate delay growth, mean and worst (ns)
     - wire C, estimate and extracted (fF)
     - fF/um, estimate and extracted
   * - under 50 um
     - 164
     - +0.002, +0.037
     - 2.3, 2.4
     - 0.177, 0.203
   * - 50 to 150 um
     - 3
     - +0.041, +0.076
     - 11.1, 19.5
     - 0.177, 0.250
   * - over 300 um
     - 4 (``g_hold[0]`` to ``g_hold[3]``)
     - +0.174, +0.202
     - 64.0, 105.4
     - 0.177, 0.264

Over all 171 gates the delay growth follows the added load at 4.2 ps per fF (correlation 0.97). The
tree's buffers see the same wire error with far less effect: ``sg13g2_buf_16`` drivers changed by
-0.001 ns on average (worst +0.055 ns) and ``sg13g2_buf_8`` by -0.004 ns.

.. list-table:: clock nets, estimate against route (sums over each class)
   :header-rows: 1

   * - class
     - nets
     - estimate, routed (mm)
     - on Metal2 and Metal3
     - vias per net
     - ohm/um, estimate and extracted
     - fF/um slow, estimate and extracted
   * - leaf
     - 2,999
     - 330, 336
     - 96%
     - 12.5
     - 2.073, 2.681
     - 0.242, 0.190
   * - above the leaf
     - 1,868
     - 352, 362
     - 3%
     - 12.8
     - 0.658, 1.765
     - 0.177, 0.171

The routed length matches the estimate to 2 or 3% over each class, and the leaf nets, routed on
Metal2 and Metal3, grew by nothing. The nets above the leaf are routed on Metal4 and Metal5 as
``flow/rc.tcl`` assumes, but each of them carries about 13 via cuts, which the tech LEF and the
extraction take at 20 ohm a cut against the kit's 2 ohm in the estimate. The cuts alone add
1.32 ohm/um over the class, which is why the extracted 1.77 ohm/um is 2.7 times the estimate. This
delays every register by about the same amount (+0.151 ns over some 15 stages).

A few nets detoured far beyond their estimate: the SRAM branches ``sram_clk_3`` (686 um estimated,
1,848 um routed) and ``sram_clk_2`` (1,118 and 2,064 um), and ``clknet_4_3_0_clk_regs`` (694 and
1,123 um). The last one adds 0.08 ns to its registers.

Release 1.1, run 4
------------------

The same trace on run 4's tree and final databases (``--before`` and ``--after`` on that build)
finds the same two parts, with the 126 registers behind the routed ECO's clock-pin buffers as a
separate cause on top:

.. list-table:: run 4, slow corner unless noted
   :header-rows: 1

   * - figure
     - run 4
     - tree trial
   * - register growth, mean and spread
     - +0.172, 0.124 ns (fast +0.065, 0.045 ns)
     - +0.187, 0.096 ns (fast +0.069, 0.034 ns)
   * - wires above the leaf, mean and spread
     - +0.138, 0.027 ns
     - +0.151, 0.021 ns
   * - cells above the leaf, mean and spread
     - +0.038, 0.097 ns
     - +0.040, 0.081 ns
   * - the four ``g_hold`` gates, delay growth
     - +0.133 to +0.181 ns
     - +0.146 to +0.202 ns
   * - clock gates, delay growth per fF of added load
     - 4.1 ps (correlation 0.98)
     - 4.2 ps (correlation 0.97)
   * - above the leaf, ohm/um and fF/um extracted
     - 1.807, 0.172
     - 1.765, 0.171
   * - registers behind ECO clock-pin buffers
     - 126, final 3.202 to 4.168 ns, growth +0.566 ns mean
     - none
   * - skew of the other 12,470 registers, slow and fast
     - 0.810, 0.384 ns
     - 0.717, 0.336 ns (all registers)

The latest register of run 4 (``spare_16_5_sdfrbp_1_1``, 3.210 to 4.168 ns) sits behind two
``sg13g2_buf_4`` clock-pin buffers in series (``eco_clkbuf41868`` and ``eco_clkbuf42290``, 0.167 ns
each at the slow corner), which the ECO's rounds added one after the other. Without the registers
behind those buffers the latest is ``u_temporal_conceal.b_ptr[0]`` (3.285 to 3.763 ns) and the
skew 0.810 ns. The ``g_hold`` subtrees grew by +0.397 to +0.423 ns, as on the trial.

Cause
-----

Nearly all of the insertion growth comes from the wires above the leaves, which the estimate takes
at 0.658 ohm/um and which route at 1.77 ohm/um, mostly through the resistance of their via cuts.
That growth is close to uniform (spread 0.021 ns) and does not move the skew much.

The skew growth comes from the cells, and mainly from clock gates that drive long wires. The gate
has drive strength 1, so its delay moves by 4.2 ps for every fF of load. Where a gate was left far
from its subtree, as the four ``g_hold`` gates are (350 to 380 um estimated), the 40 to 50 fF that
the routed wire adds over the estimate delay their 512 registers by 0.15 to 0.20 ns in the gate and
up to 0.08 ns more in the buffer after it, through the slower slew. The other 164 gates drive less
than 50 um and grew by 2 ps. The subtrees therefore grow unequally because the estimate's wire
error is multiplied by the drive of the cell in front of the wire.

Proposed fix
------------

In the tree (``flow/cts.tcl``), no clock gate should drive a long wire. After each step that moves
a gate or a subtree, a gate whose output net is longer than 50 um on the estimate gets an
``sg13g2_buf_16`` beside its ``GCLK`` pin, which drives the wire to the subtree. The gate then
drives a few um, and the wire error falls on a cell that hardly feels it: the trial's
``sg13g2_buf_16`` drivers changed by -0.001 ns on average (worst +0.055 ns). Moving the gate beside the subtree's first buffer, with
the long wire on its clock input from a tree buffer, is equivalent. On the trial this would
remove about 0.21 to 0.28 ns of growth (gate and the buffer after it) from the ``g_hold`` subtrees, which set the final skew.
That is a projection from the stage delays above, not a run.

In the estimate (``flow/rc.tcl``), the clock wire above the leaves can take the measured figures,
including the cuts, in place of the Metal4 and Metal5 layer mean:

::

   set_wire_rc -corner slow -clock -resistance 1.77e-3 -capacitance 1.71e-4
   set_wire_rc -corner fast -clock -resistance 1.77e-3 -capacitance 1.20e-4

This moves the estimated insertion towards the routed one (about +0.15 ns at the slow corner) so
that the SRAM branches and the port budgets are set on a truer mean. It does not correct the gate
nets, which extract at 0.26 fF/um, and a clock scale of 1.3 to fit them would overstate the other
1,864 nets. The leaf nets need no change.

Not run or not checked
----------------------

- Neither fix was tried. The effect on skew is a projection from the measured stage delays.
- The cause of the higher capacitance per um on the gate nets (coupling, or more Metal4 than
  Metal5) was not separated.
- The ``g_left_cr`` and ``g_chroma_column`` subtrees grew over 0.3 ns without a long gate net; their
  growth is spread over several buffers driving longer routed nets and was not traced further.
- The estimate's wire per um was taken from its inputs and the global router's non-leaf test, and
  checked against the routed length (within 2 to 3% over each class), not read from the tool.
- Extracted resistance is the sum of every resistor of a net, not the resistance from the driver
  to a given pin.
