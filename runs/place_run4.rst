Run 4 placement: timing-driven global placement
===============================================

Run 3 placed with a routability-driven global placement only. Its slack at detailed placement was
-0.657 ns, but the first global route read -6.224 ns, and the worst paths ran inside
``u_spatial_conceal``, whose registers lay on both sides of the S1 row. Run 4 (flow at commit
07ba4fd for placement) makes global placement timing-driven as well.

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - run 4
   * - setup WNS after detailed placement and repair, slow, ideal clocks
     - -0.657 ns
     - +0.036 ns
   * - hold WNS after detailed placement, fast, ideal clocks
     - -0.699 ns
     - -0.687 ns
   * - area added by the placer's timing-driven buffering
     - none
     - 9.08% of the movable area during placement, 0.79% kept
   * - setup WNS at the first global route, before repair
     - -6.224 ns (platform wire capacitance)
     - -3.047 ns (capacitance scaled by 1.40, see `correlation <correlation.rst>`_)

The pictures colour each cell by its unit (``flow/unit_picture.py``): registers by name, gates by
their nearest named neighbours.

.. image:: pictures/units_run3_place.png
   :width: 600

.. image:: pictures/units_run4_place.png
   :width: 600

The timing-driven placement did not keep ``u_spatial_conceal`` to one side of the S1 row. Its
registers that hold the top neighbours (``top_y``, ``top_cb``, ``top_cr``) still lie above the row,
next to temporal concealment and the frame-store port, and the rest lies in channel A next to the
working store, joined through the write gap. The top-neighbour data comes from the loss tracker and
goes to both concealment units, so the placer draws the unit towards both. The placer's timing
weights shortened the critical nets instead, and the global-route slack halved.

A region was tried for the unit: its cells, as ``flow/units.py`` assigns them (4,888 cells,
0.094 mm2), in an inclusive region over channel A east of the wide gap. The placer diverged at once
(``GPL-0305``) because it counted 1.59 mm2 of fixed instances in a 0.60 mm2 region, both with and
without the S0 macros inside the box, so the region setting (``place(regions)``) is left empty.
Soft blockages and a wider write gap were not tried.
