Filter lane count
=================

``FILTER_LANES`` was chosen at the first synthesis of the whole design, as the value whose cell
count is nearest the planned 31,000 among those whose workload figure meets 400 cycles a
macroblock.

The cell counts come from one Yosys run a lane count (read_slang with ``-G FILTER_LANES=N``, flat
synthesis, the flow's delay-oriented ABC script at 8.23 ns on the slow library), counted as the
size check counts them, with buffers and tie cells aside. The RTL was that of commit ec27494 with
the temporal concealment of the working tree at the time, which later lost its 32-entry tag queue,
so the counts are a comparison between lane counts, not the final figure. The workload figures are
``bench_cycles_per_macroblock`` from ``signoff run --only bench`` at commit 7c964c2, with the top's
default changed for the 3 and 4 lane runs.

.. list-table::
   :header-rows: 1

   * - lanes
     - logic cells
     - flip-flops
     - workload, cycles a macroblock
   * - 2
     - 52,866
     - 11,300
     - 315
   * - 3
     - 55,419
     - 11,405
     - 315
   * - 4
     - 58,729
     - 11,490
     - 332

Every lane count meets 400 cycles, because the reference-fetch chain of a lost row sets the rate
and the filter stage stays under it even at 2 lanes. The 4-lane figure is slightly worse: the
filter then takes the working store's write ports in longer runs, and winner copies wait. 2 lanes
is nearest to 31,000 and was set.

Every count is about 1.7 times the plan. The flip-flops alone are 11,300, where the plan assumed
about a third of that. The largest groups are the filter sequencer (3,100 with 2 lanes: side words
of both macroblocks, held blocks and the filter pipeline), the temporal concealment (1,700), the
pixel writer's top-row staging and write queue (1,600) and the stream input's beat buffer (1,200).
The locked size bar (62,000 cells, with synthesis allowed 1.5 times that) is met, and the planned
31,000 is an estimate that the design does not reach. This is listed in the README.
