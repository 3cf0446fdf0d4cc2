Antenna ratios in the GDS
=========================

The final GDS of A0 after its ECO and of A1 held gates over the antenna ratio of 200 that sign-off
and the flow's own checker passed. The worst were two address inputs of the SRAM of ``u_work0``.
``B_ADDR[5]`` (net ``net27944``) left the SRAM's pin on Metal2 for 36 um, ran 151 um on Metal3 and
reached its driver only through a Metal4 run of 241 um. While Metal3 is etched, the SRAM's input
gate therefore sees the SRAM's own Metal2 (13.27 um2, the LEF's partial metal area), the Metal2
stub and the Metal3 run, with no diffusion, a ratio of 254.8 against the limit of 200.

OpenROAD's ``check_antennas``, which the flow's repair and sign-off use, found no violation. It
leaves out the SRAM's own metal behind the pin, and it reads slightly less metal at a standard-cell
pin than the GDS holds, while the flow repairs only what it finds at the bare limit. Its figures on
the frozen database (``check_antennas -verbose -net``), against the deck's:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - input
     - ``check_antennas``
     - kit's deck, edited
   * - ``u_work0`` SRAM ``B_ADDR[5]``, Metal3
     - 187.50
     - 254.8
   * - ``u_work0`` SRAM ``B_ADDR[7]``, Metal3
     - 158.68
     - 241.5
   * - ``u_work0`` SRAM ``B_DIN[7]``, Metal3
     - 189.03
     - 204.8
   * - ``u_work3`` SRAM ``B_DIN[13]``, Metal4
     - 184.59
     - 200.4
   * - ``_156557_/B``, Metal2
     - 199.67
     - 200.1
   * - ``_126519_/A1``, Metal3
     - 198.89
     - 201.3
   * - ``left_queue[2][2]/SCD``, Metal4
     - 197.89
     - 200.3

The kit's antenna deck sets one diode flag for the whole net, so that a driver that only a higher
metal joins protects the gate on every layer. It was not run unedited on the full GDS.

Check
-----

``scripts/antenna_check.py`` runs the kit's antenna deck with three edits, so that on each layer a
gate's metal is counted unless diffusion joins the gate through that layer and those below it. It
writes the edited deck to its output folder and fails when an edit finds no match, when the deck
stops or writes no report, when a rule's category is missing from the report, or on any marker. It
lists each gate once, at the first layer over the limit. On the two small layouts of ``make
antenna-case`` (tests/cases/antenna/README.rst) it passes the one whose Metal2 run joins its driver and
fails the one that joins it through a Metal3 bridge:

::

   antenna markers: 12, on 2 gates
     gate at (0.65, 0.59) to (0.78, 1.33): Ant.b_Metal2 248.3 (layers m1 0.4 m2 247.8 v1 0.1 v2 0.1)
     gate at (0.65, 2.08) to (0.78, 3.19): Ant.b_Metal2 248.3 (layers m1 0.4 m2 247.8 v1 0.1 v2 0.1)
   FAIL: 12 antenna markers on 2 gates

The kit's deck unedited gives no marker on that layout. On the full GDS the check took about 21
minutes at 4 threads and 4 GB.

The frozen A0 (the final GDS of ``make gds``, build 4's database rebuilt from the frozen sources)
has seven nets over the limit, each with two gate markers:

.. list-table::
   :header-rows: 1
   :widths: 40 20 14 26

   * - input
     - net
     - ratio
     - frozen routes
   * - ``u_work0`` SRAM ``B_ADDR[5]``
     - ``net27944``
     - 254.8, Metal3
     - Metal2 40 um, Metal3 174 um, Metal4 242 um
   * - ``u_work0`` SRAM ``B_ADDR[7]``
     - ``net27801``
     - 241.5, Metal3
     - Metal2 6 um, Metal3 154 um, Metal4 289 um
   * - ``u_work0`` SRAM ``B_DIN[7]``
     - ``net27583``
     - 204.8, Metal3
     - Metal2 123 um, Metal3 87 um, Metal4 181 um
   * - ``u_work3`` SRAM ``B_DIN[13]``
     - ``net27716``
     - 200.4, Metal4
     - Metal3 123 um, Metal4 61 um, Metal5 423 um
   * - ``_156557_`` (``sg13g2_nor2_1``) ``B``
     - ``net30441``
     - 200.1, Metal2
     - Metal2 301 um, Metal3 201 um, Metal4 402 um (7 loads)
   * - ``_126519_`` (``sg13g2_mux2_1``) ``A1``
     - ``net38988``
     - 201.3, Metal3
     - Metal2 310 um, Metal3 249 um, Metal4 125 um
   * - ``left_queue[2][2]`` of the loss tracker, ``SCD``
     - ``copy_cr[4]``
     - 200.3, Metal4
     - Metal3 280 um, Metal4 314 um, Metal5 887 um

The report gives a gate's location, not its net. The nets come from the instance under each marker
and, inside an SRAM, from the routed lengths of the inputs near the marker, which match the
deck's per-layer figures (``B_DIN[13]``: Metal3 122.7 and Metal4 60.5 in the deck, 122.6 um and
60.5 um of routes). A first ECO run with the two address inputs alone left the other five in A0
after its ECO and in A1, and A1's own routing added none.

Mend
----

The layout is frozen, so a diode, a new cell, cannot be placed. The A0 ECO now routes the seven
nets again after its own detailed route (``antenna_inputs`` in ``eco/a0_eco.tcl``,
``eco/spare_route.tcl``): their wires are destroyed, and they are routed with Metal2 and Metal3
closed to the global router, so that each pin is reached by a via stack and the runs lie on Metal4
and Metal5. ``B_ADDR[5]`` now leaves its pin by 1.3 um of Metal2 and 2.8 um of Metal3 to a Metal4
stub and a Metal5 run, and meets its driver's Metal4 only through Metal5.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - net
     - routes in A0 after its ECO
   * - ``net27944``
     - Metal2 1.8 um, Metal3 4.7 um, Metal4 279 um, Metal5 172 um
   * - ``net27801``
     - Metal2 2.6 um, Metal3 0.5 um, Metal4 293 um, Metal5 153 um
   * - ``net27583``
     - Metal2 0.9 um, Metal3 1.2 um, Metal4 299 um, Metal5 85 um
   * - ``net27716``
     - Metal2 1.4 um, Metal3 6.0 um, Metal4 62 um, Metal5 540 um
   * - ``net30441``
     - Metal2 6.8 um, Metal3 17.8 um, Metal4 687 um, Metal5 297 um
   * - ``net38988``
     - Metal2 10.2 um, Metal3 19.2 um, Metal4 435 um, Metal5 231 um
   * - ``copy_cr[4]``
     - Metal2 9.2 um, Metal3 17.5 um, Metal4 347 um, Metal5 885 um

The ECO's report (``make a0-eco``, 7 threads):

::

   routed again with Metal2 and Metal3 closed: u_work_store.u_work0.u_macro/B_ADDR[5] (net27944), ...
   routing time 10.8 min
   instances after routing: 280396 before, 280396 after, 0 added, moved or resized
   antenna violations: 0
   router violations: 0
   change 1 setup slack, slow corner, routed: 2.257 ns at picture_last_mb$_DFF_PN0_/D
   change 2 setup slack, slow corner, routed: 2.335 ns at u_loss_tracker.g_rec_vector[4].u_gate.u_cell/GATE

.. image:: pictures/gds_antenna_a0_eco.png
   :width: 60%

The final layout of A0 after its ECO (``flow/picture.py`` on its DEF). Routing took 10.8 minutes instead of 5.3, since the second detailed route runs over the whole die.
The flow's worst slack on its own extraction is +0.186 ns setup and +0.050 ns hold.

A1 and the checks
-----------------

``make a1-eco`` on the new database mapped both A1 changes as before. Routing took 5.7 minutes with
no net routed again for antennas (``a1_class_2`` had needed two more routes on the previous
database), no antenna or router violation, and no cell added, moved or resized. Change 1 leaves
2.370 ns of setup slack at the strength registers (reserve 2.0 ns; 2.402 ns on the previous
database).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - antenna check (4 threads)
     - markers
     - gates
   * - frozen A0
     - 68
     - 14 (7 nets)
   * - A0 after its ECO, address inputs alone
     - 48
     - 10
   * - A1 on that database
     - 48
     - 10
   * - A0 after its ECO
     - 0
     - 0
   * - A1
     - 0
     - 0

The XOR of A0 after its ECO against the frozen GDS passed (17 front-end layers and Cont identical),
and its spare-cell check found the three spare cells of the stream-input change and no cell added,
removed, moved or resized.

The ECO runs above read ``eco/spare_route.tcl`` before its new comment was reworded; no command
changed, but the content stamps of A0 after its ECO and of A1 now differ from those runs, so
``make`` runs both ECOs again. The checks of A1 below were therefore run by their commands, not by
``make a1-checks``.

The XOR of A1 against A0 after its ECO passed (17 front-end layers and Cont identical), and its
spare-cell check found every change within 30 spare cells and no cell added, removed, moved or
resized. The clock report of both revisions gives build 4's figures (insertion 3.262 ns, register
skew 0.630 ns slow, SRAM advance 0.872 to 1.059 ns slow and 0.360 to 0.424 ns fast), with a fast
register skew of 0.291 ns against 0.290 ns before, and fails as before on the slow skew and on
``u_side_row`` and ``u_work3``.

Sign-off
--------

``signoff run --release``, each revision on its own at 12 to 13 threads, against the record of
44e421b:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - configuration
     - result
   * - ``conceal_deblock_a0_eco``
     - SIGNOFF FAIL, 30 passed, lock failed on ``tests/cases/README.rst``, which the commit that
       added the antenna check had changed and which is back to the locked copy. Setup +0.31785
       ns, hold +0.06551 ns, 94.104 mW, 3,760 excepted endpoints, antenna, routing, DRC, LVS, frozen
       and record passed
   * - ``conceal_deblock_a1``
     - SIGNOFF PASS, 31 checks. Setup +0.31784 ns, hold +0.06551 ns, 94.098 mW, 3,772 excepted
       endpoints

After the revert, a second ``signoff run --release`` of ``conceal_deblock_a0_eco`` (13 threads) gave
SIGNOFF PASS with 31 checks and the same figures.

The scan shift, floorplan and reset checks were not run on these databases, since no cell changed.
The hand-off views (``make views views-a1``) were not written again.
