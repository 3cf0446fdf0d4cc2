Units across the S1 row: placement trials judged at global route
================================================================

The placement of release 1.1 (RTL of commit 4857afc) puts temporal and spatial concealment on both
sides of the S1 macro row and the filter sequencer on both sides of the north rows, and the S1 write
gap carried 112% of its adjusted Metal2 tracks in run 2's global route. The trials below change only
global placement (``flow/gplace.tcl`` and the placement settings). Each ran through detailed
placement with ``make build/place/conceal_deblock.odb THREADS=4``, and the one that was kept ran on
through the clock tree and global route with ``make build/groute/conceal_deblock.odb THREADS=4``.
Detailed routing was not run.

The unchanged flow at 4 threads reproduces run 1's placement exactly: setup +0.043 ns, hold
-0.683 ns, and a unit picture identical byte for byte to the one in the record of run 1 (Release
1.1, run 1). Run 2's tree and global route were built on that placement, so they are the reference
here (Release 1.1, run 2).

Cause
-----

The figure used at placement is the number of signal nets of under 40 pins whose pins lie on both
sides of the middle line of S1, each given to the gap nearer its pins (the S1 macros' pins count on
their own face). It is an estimate of what the global route's gap table counts. A net is listed
under the unit that holds most of its pins on each side, so a net between two units counts for
both.

.. list-table:: nets across S1 on the unchanged placement
   :header-rows: 1

   * - unit
     - wide gap
     - write gap
   * - ``u_filter_sequencer``
     - 400
     - 174
   * - ``u_temporal_conceal``
     - 77
     - 148
   * - ``u_spatial_conceal``
     - 5
     - 61
   * - ``u_loss_tracker`` (error maps included)
     - 165
     - 0
   * - all nets
     - 662
     - 368

Global placement minimizes wire length and density. To it the S1 row costs only its 280 um of
height, because nothing in its model says that a net can cross the row only in the two gaps, so a
unit's cut lands wherever its connections put it. Every split unit has partners on both sides:

- The filter lanes sit with the top-boundary stores in the northwest arm, and the working store is
  south of S1. The working-store port registers (``ws_f_wr_data``, ``ws_f_wr_addr``) follow their
  inputs and stand in channel B above ``u_fetch0`` (x 1,155 to 1,496 um), so their 128-bit write
  data fans out to the bank multiplexers east of x 911 um and crosses through the write gap.
- Temporal concealment fills its fetch buffers from the read port in channel B, and computes its
  costs and copies its winner into the working store in channel A.
- Spatial concealment works on the working store, and takes its top boundary (``top_y``,
  ``top_cb``, ``top_cr``) from the loss tracker in channel B.
- ``u_top_luma1`` faces channel C and ``u_top_chroma`` channel D, so the filter sequencer's
  wrapper registers sit on both sides of N1 by the floorplan's choice of orientations.

Run 3, placed without timing-driven weights, shows the same split (Run 4 placement:
timing-driven global placement), so the split does not come from the timing weights. The placer also
fills both gaps with logic (10% of the filter sequencer and 11% of the loss tracker stood in the
wide gap), whose pins take the tracks that crossing nets need.

Run 4's region diverged (GPL-0305) for a reason other than the macros. The placer of a region counts
every placement blockage of the block as fixed area of the region, wherever it lies. The floorplan's
notch blockage is 1,219.92 x 1,300.32 um inside the core box (1.586 mm2), which is the 1.59 mm2 that
run 4 reported with and without the S0 macros in its box. With that blockage's density limit opened,
a region reads:

::

   [INFO GPL-0015] Region area:                482642.232 um^2
   [INFO GPL-0017] Fixed instances area:            1.814 um^2

and with two soft blockages over the S1 gaps (0.175 mm2) added, two regions in channel A read

::

   [INFO GPL-0015] Region area:                154940.000 um^2
   [INFO GPL-0017] Fixed instances area:       175000.694 um^2
   [INFO GPL-0019] Utilization:                  -300.571 %
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN). ...

The placer of a region does not see the macros at all, so a box over a macro lets the region's cells
onto it, and the top level places none of its own cells inside any region box.

Change
------

The trial flow is commit 90c57b2. It was taken out of the flow again before run 3's final stages,
because the release's stages are stamped by the content of the flow settings, and a change that
nothing uses would have rebuilt them from synthesis. In the trial flow, ``flow/gplace.tcl`` builds each region from the cells whose instance names match a pattern,
from one or more boxes. The notch blockage's density limit is opened while global placement runs,
and the regions are removed before the stage writes its database, so legalization and the clock and
repair buffers of later stages see no fence. With ``place(gap_keepout)``, the standard-cell rows
inside the gaps of the inner macro rows (S1) are taken out for global placement and put back
afterwards, because a blockage there would count against every region. Both settings are off by
default. With them off, the changed flow was run once more through detailed placement and gave
+0.043 ns and -0.683 ns again, with the same unit picture as run 1.

Trials
------

.. list-table:: placement trials (detailed placement, slow setup and fast hold with ideal clocks)
   :header-rows: 1
   :widths: 36 14 14 36

   * - change
     - setup / hold (ns)
     - nets across S1, wide / write gap
     - result
   * - none
     - +0.043 / -0.683
     - 662 / 368
     -
   * - regions by unit (``flow/units.py`` labels): temporal concealment in channel B over the
       fetch buffers, spatial concealment in channel A between the banks
     - none
     - none
     - stopped in the timing-driven repair of global placement
   * - temporal concealment alone in channel B (911.52, 846.27) to (2449.92, 1160.00) um
     - +0.024 / -0.685
     - 743 / 1,009
     - the bank multiplexers, labelled as temporal concealment, went north with it
   * - soft blockages over both S1 gaps
     - +0.026 / -0.687
     - 434 / 408
     - gaps empty, write gap 11% more
   * - spatial concealment's named cells and the filter's working-store port registers in
       channel A
     - -0.072 / -0.667
     - 981 / 478
     - stream input pushed into the wide gap
   * - S1 gap rows out, and the filter's working-store port registers in channel A at the wide
       gap, (804.56, 158.31) to (911.52, 545.66) um
     - +0.048 / -0.687
     - 615 / 297
     - kept for the global route

The first trial stopped with

::

   [CRITICAL RSZ-2008] buffering pin u_temporal_conceal.wq_valid$_DFF_PN0_/Q: wire step options empty

``flow/units.py`` gives a renamed gate the unit of its neighbours, so the working store's
multiplexers belong to whichever client feeds them most. In the second trial they were held in
channel B with temporal concealment, and the nets across S1 rose 1.7 times. Regions are therefore
built from named cells only.

.. image:: pictures/units_sides_temporal.png
   :width: 600

.. image:: pictures/units_sides_gap_blockages.png
   :width: 600

.. image:: pictures/units_sides_channel_a.png
   :width: 600

.. image:: pictures/units_sides_keepout.png
   :width: 600

The pictures are, in order, temporal concealment in channel B, the gap blockages, the two regions in
channel A, and the kept trial. In the kept trial the filter's nets across S1 fell from 574 to 411 and its
write-gap share from 174 to 79, while temporal concealment went from 225 to 227 and spatial concealment
rose from 61 to 86 in the write gap. The units still lie on both sides of S1.

Global route of the kept trial
------------------------------

.. image:: pictures/groute_sides_keepout_layout.png
   :width: 300

.. image:: pictures/groute_sides_keepout_congestion.png
   :width: 300

The pictures are the global route's cell density and its Metal4 and Metal5 use.

.. list-table::
   :header-rows: 1

   * - figure
     - unchanged (run 2)
     - gap rows out, port registers in channel A
   * - ``clk`` slow insertion and skew after the tree
     - 3.137 ns, 0.477 ns
     - 3.188 ns, 0.953 ns
   * - ``clk`` fast insertion and skew after the tree
     - 1.288 ns, 0.278 ns
     - 1.302 ns, 0.417 ns
   * - setup / hold after the tree
     - -0.393 / +0.028 ns
     - -0.417 / +0.023 ns
   * - overflow of the first global route
     - none in run 1 on the same placement (run 2 did not record it)
     - 63 (46 gcells, GRT-0115 after 50 extra iterations)
   * - global route before repair, setup / hold
     - -3.446 / -0.063 ns
     - -7.433 / -0.282 ns
   * - global route after repair, WNS / TNS / hold
     - -0.445 / -2.10 / -0.058 ns
     - -1.659 / -34.42 / -0.035 ns
   * - overflow after the last incremental route
     - 0
     - 0
   * - S1 wide gap, Metal2
     - 492 nets, 97%
     - 260 nets, 51%
   * - S1 write gap, Metal2
     - 154 nets, 112%
     - 121 nets, 88%
   * - stage run time at 4 threads
     -
     - tree 36 min, global route 51 min

The stage's gap table:

::

   gap 2  x 426.7 to 911.5 um  y 555.7 to 836.3 um  width 484.8 um  Metal2 260 nets, 1010 tracks, 505 after adjustment, 51%  Metal4 433 nets, 1010 tracks, 858 after adjustment, 50%  overflow gcells 0
   gap 3  x 1614.3 to 1746.7 um  y 555.7 to 836.3 um  width 132.4 um  Metal2 121 nets, 275 tracks, 137 after adjustment, 88%  Metal4 161 nets, 275 tracks, 233 after adjustment, 69%  overflow gcells 0

All 46 overflowing gcells of the first route lie around N1: 20 at its east end
(x 756 to 799 um, y 1620 to 1706 um) and 26 in the 10 um margin between the die edge and the west
side of N1. The congestion picture shows the load moved from the wide gap to the column east of the
N1 stack. The clock report of the tree fails:

::

   clk       slow  registers 12596  insertion 3.188 ns  earliest 2.775  latest 3.728  skew 0.953 ns
   clk       fast  registers 12596  insertion 1.302 ns  earliest 1.163  latest 1.580  skew 0.417 ns
   ring_clk  slow  registers   391  insertion 1.354 ns  earliest 1.200  latest 1.877  skew 0.676 ns
   clk       slow  SRAM pins    18  advance 0.861 to 1.071 ns
   FAIL: clk register skew 0.953 ns at the slow corner, over 0.60 ns
   FAIL: ring_clk register skew 0.676 ns at the slow corner, over 0.40 ns
   FAIL: u_filter_sequencer.u_side_row.u_macro/A_CLK is 0.871 ns ahead at the slow corner

The late registers are the stream input's buffer registers in channel A west of x 950 um and the
ring's port registers in the S0 pin gap (up to 0.54 ns after the mean). The tree builder rooted both
trees above ``u_fetch0`` (a ``clk`` root buffer at (1066, 847) um and the ``ring_clk`` root at
(1287, 847) um), so the branches back to those registers cross S1 twice. On the global routes the
tree measures 3.278 ns and 0.979 ns (slow), with the late registers spread over channel A west, the
east end of N1 and channel B. That figure was not taken for run 2.

Conclusion
----------

Holding the gaps free of logic and the filter's port registers at the wide gap unloads both S1
gaps in the global route (wide gap Metal2 from 97% to 51%, write gap from 112% to 88%). It does not
keep the units on one side, it moves the congestion to the corners of N1, and the tree that the
flow builds on that placement misses the clock budget at the tree stage, so the clock does not get
shorter. Setup after repair is 1.2 ns worse than run 2's. The change is not worth a full run as it
stands, and both settings stay off.

Of the two parts, the gap keep-out is the one with a basis beyond this placement. With blockages it
emptied the gaps and cut the nets across S1 from 1,030 to 842, but it was not taken through the tree
or the global route on its own. Holding whole units to one side of S1 added nets across it in every
form tried, because each of these units works on memories on both sides.

A trial is repeated with the flow of commit 90c57b2 and the environment, for example
``PLACE_GAP_KEEPOUT=1 PLACE_REGIONS='u_filter_sequencer.ws_f_* {{804.56 158.31 911.52 545.66}}'``.
The stage stamps do not see the environment, so the ``gplace`` to ``place`` stage folders must be
removed first.

Not run or not checked
----------------------

- Detailed routing, extraction and sign-off of the trial, and the routed clock lateness that run 1
  showed there.
- The tree and global route of the gap keep-out alone, and of every other trial.
- The clock on global-route parasitics for the unchanged placement, so the trial's 3.278 ns has no
  reference at that stage.
- Run 2's global route ran at 6 threads, the trial's at 4.
- ``scripts/check_floorplan.py``, the early sign-off run and the scan shift on the trial's database.
- A wider write gap, which is a floorplan change.
