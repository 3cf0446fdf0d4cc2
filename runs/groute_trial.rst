Global route of the trial clock tree
====================================

``flow/groute.tcl`` was run on the clock-tree database of `cts_groute <cts_groute.rst>`_ (the
placement of `place_repair <place_repair.rst>`_, RTL before the timing changes of
`place_timing <place_timing.rst>`_), with 8 congestion iterations instead of 50 so that it ends
with a report, on 4 threads. It took 6 minutes 50 seconds and ended with congestion:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          288088        188834           65.55%             0 /  4 / 1899
   Metal3          525452        318068           60.53%             5 /  1 / 174
   Metal4          703468        265059           37.68%             1 /  5 / 2990
   Metal5          905038        240718           26.60%             7 /  1 / 156
   Total          2422046       1012679           41.81%            13 / 11 / 5219
   [WARNING GRT-0115] Global routing finished with congestion.

The overflow is local: the largest overflow of any gcell edge is 7 tracks, and the whole design uses
42% of its resources. Sorting the 4,941 congested gcells of the report into 200 um squares puts
3,900 of them in the band from y = 400 to 800 um and x = 1000 to 2400 um, which is channel A
between rows S0 and S1, and about 700 near (0 to 800, 1600 to 1800) um, where the top-boundary
stores of the northwest arm meet the filter sequencer's nets. The gaps of the macro rows do not
stand out. Channel A holds the filter sequencer, the edge filter and strength unit, the pixel
writer, stream input and loss tracker, about two thirds of the standard cells, at a local density
well above the 60% placement target, and its nets cross to the four working-store banks on both
of its long sides.

Not done in this trial: the per-gap usage table, the congestion picture, antenna repair and timing
on global-route parasitics, which the stage runs after the routing command. The process ended after
the routing command without writing them and without an exit status in its log, and the cause was
not found. Detailed routing was not tried.

The next floorplan change follows from this: deepen channel A (the outline grows by the same
height), or lower the placement density in channel A by a region or by padding the filter cells,
and move the top-boundary stores closer to the filter, which reads them for every macroblock.
Requirement R10 (no overflow in the gaps) is still open until a clean global route shows it.
