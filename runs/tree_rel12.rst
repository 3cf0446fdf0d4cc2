Tree stage of release 1.2
=========================

Release 1.1's tree stage did not repeat, left 266 register clock pins over 0.150 ns for the routed
ECO to buffer, and grew from 0.486 ns of skew on its own estimate to 1.215 ns on the final database
(runs/rel11_run4.rst, runs/clock_growth.rst). The trials below changed the tree stage one step at a
time and were judged at the tree stage and, for t2, at global route. Each ran ``flow/cts.tcl`` and
then ``scripts/clock_report.tcl`` (``STAGE=cts``) in a build folder holding copies of release 1.1's
run 4 stages up to detailed placement, whose placement database is the same file as runs 3 and 4.
None of them went on through routing; the release build does that.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - trial
     - tree stage
     - commit
   * - t1, t1b
     - gates and subtrees in name order; register retaps within 150 um, refused where the new net's
       pins go over 0.13 ns; register clock-pin slew repair as the last clock edit
     - bfaa756 with the retap and slew steps of 759617f
   * - t2
     - t1, with the clock wire estimated at the routed figures (1.77 ohm/um, 0.171 and 0.120 fF/um)
       and an ``sg13g2_buf_16`` beside each clock gate with a load over 50 um away
     - as t1, with the estimate and gate steps of 759617f
   * - t3
     - t2, with early registers delayed, SRAM taps chosen with their wire, late branches moved to an
       earlier tap, and macro clock pins under 0.13 ns
     - as t2
   * - t3r
     - t3, with SRAM branch cells left out of the taps
     - as t3
   * - t4
     - t3r without the delay of early registers
     - as t3r
   * - t5, t5b
     - t3r, with the retaps and early registers taken once more after timing repair, and a slow pin
       behind a slew buffer upsizing it rather than stacking another
     - 759617f; the release flow is 11511c4

t1 and t1b ran side by side from the same placement database with the same script and wrote the
same database and clock routes:

::

   0d620b0873fa2fad52afeaef95e63756  t1/build/cts/conceal_deblock.odb
   0d620b0873fa2fad52afeaef95e63756  t1b/build/cts/conceal_deblock.odb
   065ff7ab375c594232452faaae03ec6b  t1/build/cts/clock_routes.segs
   065ff7ab375c594232452faaae03ec6b  t1b/build/cts/clock_routes.segs

Their logs differ in no line once thread counts, run times and memory figures are left out.

Results
-------

.. list-table:: clock report of the tree stage, placement estimate
   :header-rows: 1

   * - trial
     - ``clk`` mean, skew slow / fast (ns)
     - register pins over 0.13 ns
     - SRAM advance slow / fast (ns)
     - flow's setup / hold (ns)
   * - release 1.1 run 4
     - 3.160, 0.486 / 0.269
     - 447 (266 over 0.150)
     - 0.907 to 1.052 / 0.350 to 0.421
     - 
   * - t1
     - 3.169, 0.807 / 0.323
     - 0
     - 0.904 to 1.062 / 0.344 to 0.424
     - 
   * - t2
     - 3.301, 0.585 / 0.304
     - 0
     - 0.774 to 1.086 / 0.295 to 0.458
     - -0.155 / -0.021
   * - t3r
     - 3.298, 0.484 / 0.274
     - 0
     - 0.980 to 1.086 / 0.347 to 0.465
     - -0.146 / -0.017
   * - t4
     - 3.298, 0.596 / 0.308
     - 0
     - 0.980 to 1.086 / 0.347 to 0.465
     - -0.146 / -0.017

- t1: retaps within 150 um left whole leaves of the tree builder near the root 0.3 to 0.5 ns ahead
  of the mean (``clkbuf_leaf_741`` to ``758``), which a 300 um reach had taken to later taps at the
  cost of slow pins. The slew repair left no register pin over 0.13 ns, but three SRAM clock pins
  stood at up to 0.323 ns behind small buffers beside the macros, which release 1.1's routed ECO
  had hidden by sizing every one to ``sg13g2_buf_16``.
- t2: with the gates on buffers and the measured clock wire, the register spread narrowed to 11
  registers more than 0.25 ns early and 3 more than 0.25 ns late. Two SRAM branches could not reach
  their window: their taps had been chosen without the longer wire delay, and no pair of sizes made
  them early enough (``u_side_row`` 0.817 ns, ``u_error_map0`` 0.774 ns slow and 0.295 ns fast).
  At global route t2 gave -0.715 ns setup and +0.064 ns hold after repair (run 4: -0.686 and
  -0.004 ns), with the S1 gaps at 98% and 107% of their Metal2 tracks as before.
- t3 stopped in the SRAM balance after timing repair, on an assertion inside OpenROAD (signal 6,
  a vector index out of range), right after a delay stage was added to ``u_work2``'s branch. Its
  taps could include the SRAM branches' own cells; t3r, which leaves them out, ran through, as did
  t4. The assertion was not reproduced or traced further.
- t3r met the clock budget's figures on its own estimate and passed the clock report at the tree
  stage, but not the aim of 0.40 and 0.18 ns. t4 shows what the delay of early registers gives:
  0.112 ns of the slow skew.
- t5 and t5b both stopped in the second round of the final slew repair with
  ``[ERROR EST-0104] inconsistent parasitics state``: the round swapped a slew buffer to
  ``sg13g2_buf_16`` in the database and then inserted another buffer. In the release flow
  (11511c4) the swaps follow the round's insertions. That order was run on t3r's database saved
  before its last SRAM balance, with the slew limit lowered to 0.045 ns from the second round on
  so that the swaps are taken: 305 slew buffers were swapped after 23 insertions, and the script ran
  to its end. t5's figures were therefore never measured; the release build's tree stage is the
  first run of the release flow's tree.

Not run or not checked
----------------------

- No trial went through routing; the growth after the tree is judged on the release build.
- The crash of t3 was not reproduced.
- The repeat of the tree stage was shown on t1 and t1b, whose script is an earlier version of the
  release flow's; the release flow's tree stage is compared between the two release builds.
