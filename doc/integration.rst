Integration notes
=================

``conceal_deblock`` is handed to chip integration as a hard block in IHP SG13G2: an L-shaped layout
with its own power grid, signal pins on Metal2 and Metal3 along four edges, and the supplies ``VDD``
and ``VSS`` on TopMetal1. The frame-store DRAM controller takes the northeast quarter of the block's
bounding box, and the 128-bit frame-store port leaves the block on the two inner edges of that notch.
The block runs on a 121.5 MHz core clock and a 50 MHz control ring, and has full scan.

Release 1.0 (commit 34a926f) is signed off: ``signoff run --release`` on run 6's final databases
gave SIGNOFF PASS for A0 (``conceal_deblock``) and A1 (``conceal_deblock_a1``), as the README's
release table gives. The clock budget of the specification is not met on that database (see the
README). Each measured figure below names the run that gave it; every figure here is from run 6.

Release 1.1 (commit bd833c3), with its clock gating, has the same pins, outline, SRAMs, timing
budgets and scan ports. It is signed off on run 4 of release 1.1 (runs/rel11_run4.rst):
``signoff run --release`` on the final databases of one clean ``make signoff`` gave SIGNOFF PASS for
A0 and A1, and the clock budget of the specification is not met on them (see the README). Its
figures come from run 4, whose views ``make views`` and ``make views-a1`` wrote from its final
databases, one corner to a session:

.. list-table:: release 1.1, run 4
   :header-rows: 1

   * - figure
     - value
   * - ``clk`` insertion, earliest to latest clock pin, slow / typical / fast
     - 1.97 to 3.91 ns / 1.28 to 2.50 ns / 0.86 to 1.64 ns
   * - ``ring_clk`` insertion, slow / typical / fast
     - 0.73 to 1.02 ns / 0.48 to 0.66 ns / 0.32 to 0.44 ns
   * - registers of ``clk`` at the slow corner (clock report, 5% late derate)
     - mean 3.332 ns, earliest 2.953 ns, latest 4.168 ns
   * - power on the bench workload, typical corner
     - 95.75 mW (about 80 mA at 1.2 V)
   * - static drop, fed at every TopMetal1 pin shape
     - 1.33 mV (0.11%) on VSS, 1.22 mV (0.10%) on VDD
   * - scan chains
     - eight chains of 1,574 or 1,575 flops on ``clk``, one of 391 flops on ``ring_clk``
   * - spare groups
     - 371, 7.29% of the standard-cell area; A1 uses 41 spare cells

Release 1.1's run 3 (runs/rel11_run3.rst) gave ``clk`` insertion 1.97 to 3.99 ns at the slow
corner from the same flow; the views of run 4 replace it.

Release 1.2, which changed only the flow, was not named. Its build 4 (runs/rel12_tree_groute.rst)
gave ``clk`` insertion of 1.91 to 3.36 ns slow, with its registers at a mean of 3.262 ns.

Release 1.1's RTL has two stream-input faults, which an ECO on build 4's database mends from three
spare cells (specification, RTL freeze). The placement and the clock tree are build 4's, and A1 is
made again from the spare cells that the ECO leaves. A0 after its ECO is not a named release, and
its clock report fails as release 1.1's does (see the README). Integration takes the views of A0 after its
ECO and of A1, written by ``make views views-a1`` one corner to a session (runs/stream_eco.rst):

.. list-table:: A0 after its ECO
   :header-rows: 1

   * - figure
     - value
   * - ``clk`` insertion, earliest to latest clock pin, slow / typical / fast
     - 1.91 to 3.36 ns / 1.26 to 2.14 ns / 0.84 to 1.45 ns
   * - ``ring_clk`` insertion, slow / typical / fast
     - 0.75 to 1.03 ns / 0.49 to 0.67 ns / 0.33 to 0.44 ns
   * - registers of ``clk`` at the slow corner (clock report, 5% late derate)
     - mean 3.262 ns, earliest 2.976 ns, latest 3.607 ns
   * - power on the bench workload, typical corner (sign-off record)
     - 94.11 mW (about 78 mA at 1.2 V)
   * - static drop, fed at every TopMetal1 pin shape (sign-off record)
     - 1.23 mV (0.10%) on VSS, 1.18 mV (0.10%) on VDD

Outline
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - bounding box
     - 2460.00 x 2623.32 um, lower left corner at (0, 0)
   * - notch corner
     - (1230.00, 1311.66) um
   * - area of the L
     - 4.840 mm2
   * - orientation
     - R0 only, since the notch must face the frame-store controller

Everything at or above y = 1311.66 um and at or east of x = 1230.00 um is outside the block and
belongs to the frame-store controller.

Layers
~~~~~~

Inside the L the block uses Metal1 to Metal5 for its signals and grid, and TopMetal1 for its supply
stripes only. The abstract obstructs Metal1 to Metal5 over the L, gives the L as its overlap
outline, and leaves the notch free on every layer. The space between the TopMetal1 stripes holds no
metal of the block and is not obstructed.

TopMetal2 carries nothing of the block and belongs to the chip. The chip runs its supply straps
there across the block's TopMetal1 stripes and joins each stripe with TopVia2.

Supplies
--------

``VDD`` (1.2 V nominal) and ``VSS`` are the block's only supplies. Their pins are vertical TopMetal1
stripes, 4.0 um wide, with ``VDD`` and ``VSS`` alternating every 40 um (80 um pitch for each net). West
of x = 1230 um they run the full height of the L, and east of it they end below the notch. The pin
tables below give every stripe.

Every stripe must be joined to the chip's grid, because the block's drop was measured with all of
them fed. The block is signed off against a static drop of 2.5% of the supply on each net, measured
from its own pins, and the drop in the chip's grid down to those pins adds to it. The chip's budget
for the supply at the block must therefore hold the block's share of 2.5%.

.. list-table:: static IR drop
   :header-rows: 1

   * - figure
     - value
     - source
   * - block's share of the drop, each net
     - 2.5% of the supply
     - specification, Power grid
   * - measured static drop, fed at every TopMetal1 pin shape
     - 1.37 mV (0.11%) on VSS, 1.06 mV (0.09%) on VDD
     - run 6, final database, sign-off IR check
   * - power on the bench workload, typical corner
     - 142.0 mW (about 118 mA at 1.2 V)
     - run 6, as above

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - port
     - function
     - requirement
   * - ``clk``
     - core clock
     - 121.5 MHz (8.23 ns), 4.5 times the 27 MHz system clock; 25 MHz in scan shift
   * - ``ring_clk``
     - control ring clock
     - 50 MHz (20 ns), asynchronous to ``clk``; 25 MHz in scan shift
   * - ``rst_n``
     - core reset, active low
     - asserted for at least 200 ns
   * - ``ring_rst_n``
     - ring reset, active low
     - asserted for at least 200 ns

Each reset is asserted asynchronously and released through a two-stage synchronizer of its own
domain, so it ends at the second rising edge of its clock after the pin is released. The 200 ns
covers ten ``ring_clk`` cycles and the synchronizers of both domains. Either reset may be asserted
alone (interface, Resets alone).

``rst_n`` must be asserted together with the reset of the frame-store controller's port, because
AXI has one reset for both ends of a link. A reconstruction beat may be offered from the first
``clk`` cycle after ``rst_n`` is released, and ``rec_ready`` stays 0 until the core reset ends. The
first ring byte may arrive in the ``ring_clk`` cycle after the second rising edge that follows the
release of ``ring_rst_n``.

Port timing
-----------

Every port of the functional-mode table below is registered next to its pin, except
``ring_out_data``, which passes the header decrement and a multiplexer after its registers, and
``fs_arready``, ``fs_awready``, ``fs_wready``, ``fs_rvalid`` and ``fs_bvalid``, which feed handshake
logic ahead of their registers. ``fs_bresp[1]`` is gated by the write response handshake ahead of
its register, and ``rec_side[63:40]``, ``fs_rresp[0]`` and ``fs_bresp[0]`` are not used.

The input and output delays below are the time that the chip may take outside the block, and they
count from the mean clock arrival at the block's registers, not from the clock pin. The constraints
take the register nearest that mean as the reference pin of every input and output delay. The chip
therefore times the block's ports against the clock as it reaches the block's registers, which the
Liberty views give as the insertion delay from the clock pin.

.. list-table:: functional mode
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - ports
     - clock
     - input delay (ns)
     - output delay (ns)
     - load (fF)
   * - ``rec_valid``, ``rec_pixels``, ``rec_side``
     - ``clk``
     - 3.3
     -
     -
   * - ``rec_ready``
     - ``clk``
     -
     - 3.3
     - 10
   * - ``fs_*`` inputs
     - ``clk``
     - 3.7
     -
     -
   * - ``fs_*`` outputs
     - ``clk``
     -
     - 3.7
     - 20
   * - ``host_irq``, ``host_status``
     - ``clk``
     -
     - 4.5
     - 50
   * - ``ring_in_data``, ``ring_in_valid``
     - ``ring_clk``
     - 8.0
     -
     -
   * - ``ring_out_data``, ``ring_out_valid``
     - ``ring_clk``
     -
     - 8.0
     - 20
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 4.0
     - 4.0
     - 20
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 4.0
     - 4.0
     - 20

Every minimum input and output delay is 0. In scan shift every input and output has 8.0 ns of its
40 ns clock. The block is signed off with every input driven by ``sg13g2_buf_4``, a clock
uncertainty of 0.25 ns for setup and 0.05 ns for hold, and 5% on-chip variation on cells and nets.
The reset pins have no clock. Their delay to the synchronizers is bounded to 4.0 ns (8.0 ns in scan
shift) inside the block, and the chip needs no timing on them.

.. list-table:: clock insertion from the clock pin, earliest to latest clock pin (rising edge)
   :header-rows: 1

   * - clock
     - slow
     - typical
     - fast
   * - ``clk``
     - 2.05 to 3.67 ns
     - 1.38 to 2.38 ns
     - 0.91 to 1.57 ns
   * - ``ring_clk``
     - 0.69 to 0.90 ns
     - 0.45 to 0.59 ns
     - 0.30 to 0.40 ns

The insertion figures are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
Liberty views that ``make views`` wrote from run 6's final database, one corner to a session. The
earliest ``clk`` figure is an SRAM clock pin, which the tree clocks ahead of the registers. The
clock report of the same database gives the registers alone at the slow corner, with the 5% late
derate: mean insertion 3.496 ns (against the budget of 3.50 ns), earliest 3.095 ns, latest
3.884 ns.

Scan and test mode
------------------

Every flop is a scan flop, and ``scan_en`` is both the shift enable and the test enable of every
clock gate. ``test_mode`` bypasses the reset synchronizers. In functional operation both must be
held at 0. In scan shift both are 1, both clocks run at 40 ns, and the tester changes ``rst_n`` and
``ring_rst_n`` only while the clocks are stopped.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. No chain mixes clocks, so none needs a lockup
latch, and the flops of each clock are cut into chains of equal length to within one flop.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - ports
     - flops (run 6)
   * - 0 to 7
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[7]``, ``scan_out[0]`` to ``scan_out[7]``
     - 1,575
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 387

The chain lengths were traced by the floorplan and scan target check on run 6's final database,
and the scan shift simulation shifted every chain of that database with no mismatch.

Spare cells
-----------

Spare cells stand in groups, one in every 100 x 100 um tile of the core whose rows cover at least a
fifth of the tile. Each group has two scan flops, which are on the clock tree and in the chains, and
eleven gates with their inputs tied low. In the current flow every spare gate has a tie-low cell of
its own and every spare flop a tie-high cell of its own, so a metal change cuts only the tie net of
the cell that it uses (specification, Spare cells). Instances are named
``spare_COLUMN_ROW_CELL_INDEX`` by tile.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - spare groups
     - 371
     - run 6, final database
   * - share of the routed standard-cell area
     - 7.13%, with a tie cell for every spare gate
     - run 6, floorplan and scan target check
   * - groups untouched after A1
     - 354 (A1 uses 41 spare cells in 17 groups, four of them buffers that keep change 2's loads
       within the fanout limit)
     - run 6, A1 database, spare-cell check

Both A1 changes are built from spare cells only, so 354 groups are left whole for later metal
changes, and the used groups keep their other cells.

Hand-off views
--------------

``make views`` builds the views of revision A0 from the final database of its ECO into
``views/a0`` of the build folder, and ``make views-a1`` those of A1 from the A1 ECO's database into
``views/a1``. Both read a finished stage and never start the flow, and both need the stage's slow
and fast extraction.
The views are build outputs and are not committed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - content
   * - ``conceal_deblock.odb``, ``.gds``
     - database and GDS, copies of the final stage's
   * - ``conceal_deblock.lef``
     - abstract: signal pins on their edges, ``VDD`` and ``VSS`` on TopMetal1, the L as overlap
       outline and as obstruction on Metal1 to Metal5
   * - ``conceal_deblock.v``
     - final netlist, without supply ports
   * - ``conceal_deblock.slow.lib``, ``.typical.lib``, ``.fast.lib``
     - timing models at 1.08 V and 125 C, 1.2 V and 25 C, and 1.32 V and -40 C
   * - ``conceal_deblock.slow.spef``, ``.typical.spef``, ``.fast.spef``
     - parasitics of the kit's nominal extraction rules with the capacitance scaled by 1.12, 1.0 and 0.88
   * - ``conceal_deblock.func.sdc``, ``.shift.sdc``
     - constraints of each mode as the timer writes them after reading them on the final database

Each Liberty view is written in an OpenROAD session with only its own corner loaded, from the
functional constraints without their driving cells. With several corners loaded the timing model
takes the slow corner's clock-to-output for every view, and with a driving cell on a port it adds
that cell's delay into every arc of the port. The models hold the boundary arcs only (setup and
hold at the inputs, clock-to-output, and the clock insertion), and ``VDD`` and ``VSS`` are supply
pins. The kit characterizes its SRAMs at -55 C only, so the fast view's SRAM paths are timed at that
temperature.

Each rule fails unless every port of the netlist is a pin of the abstract and of each Liberty view,
the supply pins lie on TopMetal1 only, the obstructions cover Metal1 to Metal5 and nothing uses
TopMetal2, the GDS has one top cell with the abstract's extent, clock-to-output falls from the slow
to the typical to the fast view, and the three extractions hold the same nets.

Pin order
---------

The floorplan places every pin, and later stages do not move them. The reconstruction stream is on
the west edge, the frame-store read channels on the notch's south edge (its horizontal inner edge,
y = 1311.66 um), the write channels on the notch's west edge (its vertical inner edge,
x = 1230.00 um), and the clocks, resets, test ports, ring and host status on the south edge.

.. include:: integration_pins.rst
