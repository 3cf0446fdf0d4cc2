Global route without overflow
=============================

``flow/groute.tcl`` was run on the clock tree of `cts_tuned <cts_tuned.rst>`_ with 8 threads.
Three runs decided the stage's settings.

First run: placement's reserve
------------------------------

With placement's layer reserve (65% of Metal2, 50% of Metal3, 15% above) the router spent 50
congestion iterations, then dropped the non-default rule of one trunk net and spent 50 more, twice,
and still reported overflow after about 45 minutes. It was stopped. The same placement without a
clock tree had routed with no overflow in 10 minutes 27 seconds, so the tree's 3,112 nets and their
double-spaced trunks made the difference.

Second run: less reserve, no tree rules
---------------------------------------

A trial with 50% of Metal2 and 40% of Metal3 reserved ended with no overflow. The stage now uses
that reserve at global route only (placement keeps its own), and removes the tree builder's
non-default rules from its 28 trunk nets first. The router then took 2 minutes 44 seconds:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          420237        259843           61.83%             0 /  0 /  0
   Metal3          652596        360873           55.30%             0 /  0 /  0
   Metal4          718952        213255           29.66%             0 /  0 /  0
   Metal5          924643        207638           22.46%             0 /  0 /  0
   Total          2716428       1041609           38.34%             0 /  0 /  0

Timing on the global routes was far from the placement estimate: setup WNS -3.261 ns (TNS
-665.3 ns) and hold WNS -0.985 ns. Both come from nets that cross a macro row. The macros block
Metal1 to Metal4, and Metal5 is horizontal, so a net from channel A to the area above row S1 must
leave through a gap of the row. A leaf buffer of the register tree in channel A at (1784, 491) um
drives four leaf buffers above ``u_work3`` and ``u_fetch1``, and its route runs west to x = 850 um:

.. code-block:: text

     4    0.528    0.027    0.062    1.648 ^ clkbuf_9_157__f_clk_regs/X (sg13g2_buf_16)
     5    0.036    0.065    1.165    2.813 ^ clkbuf_leaf_1141_clk_regs/X (sg13g2_buf_8)
   ...
                                    -0.985   slack (VIOLATED)

Data nets do the same, as in the worst setup path, where a ``sg13g2_a22oi_1`` drives 0.327 pF with
a slew of 4.2 ns.

Third run: repair on the global routes
--------------------------------------

The stage now repairs on the global-route parasitics: ``repair_design`` (237 buffers on 204 nets
with slew or capacitance misses), then setup repair (191 cells resized, 33 buffers), each followed
by legalization and an incremental global route. The incremental routes added no overflow.

.. list-table::
   :header-rows: 1

   * - global-route parasitics
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
   * - before repair
     - -3.261
     - -665.3
     - -0.985
   * - after repair
     - -0.459
     - -3.82
     - -0.985

A hold repair in this stage was tried first and stopped: it reroutes after each buffer and placed
about one buffer a minute against 507 failing endpoints. Hold is repaired in the routed ECO stage
on extracted parasitics instead. The clock nets that go round a macro row stay as they are, so
their skew is still in the hold figure.

Gaps and congestion
-------------------

Every macro-row gap has zero overflow (R10). The nets through each gap are counted from the guides
that span the middle of the row:

.. code-block:: text

   gap 0  x 794.6 to 944.2 um    S0  Metal2 95 nets of 155 tracks   Metal4 61 of 264    overflow 0
   gap 1  x 1647.0 to 1746.7 um  S0  Metal2 70 of 103               Metal4 9 of 175     overflow 0
   gap 2  x 426.7 to 911.5 um    S1  Metal2 423 of 505              Metal4 571 of 858   overflow 0
   gap 3  x 1614.3 to 1746.7 um  S1  Metal2 147 of 137              Metal4 183 of 233   overflow 0

The track counts are after the global router's reserve, so gap 3 uses Metal2 past its reserved
share (107%) while the router still finds room. The map below gives the guides' use of Metal4 and
Metal5 in each gcell, over the tracks left after the reserve. The two S1 gaps and the east edge of
the northwest arm's stores are the busiest places.

.. image:: pictures/groute_congestion.png
   :width: 420

The lower Metal2 and Metal3 are left out of the map because their guides include every cell's
pin-access patch, which counts each net again at each pin. Placement density is in
``pictures/groute_density.png``.
