Stage correlation on run 3
==========================

The worst 100 setup endpoints of run 3 at the slow corner, as the sign-off command's own extraction
of its detailed-route database times them, were taken through every stage database of that run by
``flow/correlate.tcl``. Each stage is timed as the flow times it there: placement parasitics with
ideal clocks after placement, placement parasitics on the propagated tree after the clock tree, a
fresh global route of the routed database (the guides carry no parasitics), and the flow's own
extraction after detailed routing. The offset is the sign-off slack less the stage's slack, for the
same endpoint. The estimates used the wire models of ``flow/rc.tcl`` before the scaling below
(commit 119d95d).

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack (ns)
     - mean slack (ns)
     - mean offset (ns)
     - median offset (ns)
     - 10% to 90% of offsets (ns)
   * - placement
     - -0.035
     - 0.719
     - -2.930
     - -2.515
     - -3.826 to -2.078
   * - clock tree
     - -0.307
     - 0.595
     - -2.806
     - -2.415
     - -3.732 to -1.938
   * - global route
     - -2.326
     - -0.919
     - -1.292
     - -1.177
     - -2.099 to -0.493
   * - detailed route, flow extraction
     - -5.382
     - -2.208
     - -0.003
     - 0.017
     - -0.077 to 0.063
   * - sign-off extraction
     - -5.493
     - -2.211
     -
     -
     -

The flow's routed extraction agrees with sign-off's to within 0.17 ns on every endpoint, so the
routed ECO can work on it. The placement and tree stages differ by more than global route does
because global-route repair changed the netlist after them. A global route of run 3's own global
route database read up to 3 ns better than the global route of its routed database on the same
endpoints (SRAM address inputs of the fetch buffers above all), which has not been explained.

On the worst path (``u_spatial_conceal.left1[2]`` to ``difference2[3][4]``) the extraction gave each
net 1.3 to 1.8 times its global-route capacitance, for instance:

.. code-block:: text

   net driver                              global route   slow extraction
   u_spatial_conceal.left1[2]/Q              0.497 pF        0.681 pF
   _217818_/Y (sg13g2_xnor2_1)               0.438 pF        0.658 pF
   rebuffer26966/X                           0.156 pF        0.234 pF
   wire25690/X (clock root trunk)            0.316 pF        0.452 pF

Sign-off's slow extraction is 1.12 times nominal, so about 1.25 of the ratio lies in the estimate.
``flow/rc.tcl`` now takes every estimate at 1.40 times the platform capacitance at the slow corner
and 1.10 at the fast corner. The global-route setup margin (0.3 ns) and hold margin (0.1 ns) are
set on that scaled estimate. Whether global route then lies within 0.5 ns of sign-off is measured on
run 4 (`route_run4 <route_run4.rst>`_).

Run 4, with the scaled estimates
--------------------------------

The same method on run 4's stage databases, with the worst 100 setup endpoints of its detailed
route as the flow's extraction times them (that extraction read within 0.17 ns of sign-off's on
run 3; sign-off's own extraction of run 4 was not used here). Placement is timed on the platform's
wire models, as the placement stage times itself, and every later stage on ``flow/rc.tcl``.

.. list-table::
   :header-rows: 1

   * - stage
     - worst slack (ns)
     - mean slack (ns)
     - mean offset (ns)
     - median offset (ns)
     - 10% to 90% of offsets (ns)
   * - placement
     - 0.883
     - 1.693
     - -1.510
     - -1.375
     - -1.994 to -0.886
   * - clock tree
     - -0.041
     - 0.642
     - -0.459
     - -0.471
     - -0.611 to -0.138
   * - global route
     - -0.564
     - -0.009
     - 0.193
     - 0.252
     - -0.116 to 0.555
   * - detailed route, flow extraction
     - -0.507
     - 0.183
     -
     -
     -

Global route now reads 0.19 ns pessimistic on average, against 1.29 ns optimistic on run 3, and
80% of the endpoints lie within 0.56 ns of the routed figure. The global-route setup margin of
0.3 ns covers the mean offset. Placement still reads 1.5 ns optimistic, since it runs with ideal
clocks on the platform's capacitance; the placement repair (50 ps of margin) was not changed.
