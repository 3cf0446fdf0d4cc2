Stream pauses inside a lost macroblock, and build 5
====================================================

Two faults of the stream input showed when the reconstruction stream paused inside a lost
macroblock, which the interface allows. Commit 1565455 mends both in the RTL that A0 and A1 share,
the testbench gained a run for each, and build 5 is the layout of the mended RTL, A0 and A1, from an
empty build folder.

Faults and tests
----------------

A picture is done once its pixels are written and every write has had its response, so with a
pause the done can come before the remaining beats of a lost last macroblock. ``loss_tracker``
cleared ``picture_last_mb`` at the done, the stream input then took the macroblock's beat 23 as the
end of a macroblock inside the picture, and the next picture's beat 0 became a misplaced flag with
no picture start. ``picture_last_mb`` is now left alone at the done, and the next picture's first
macroblock writes it.

The stream input raised ``mb_vec_valid`` at beat 3 of every macroblock, and the loss tracker loaded
the slot's vector record with it. When a lost macroblock was concealed temporally before its beat 3
arrived, the ignored side field replaced the winner's vector, and the right neighbour took it as its
left candidate. ``mb_vec_valid`` is now qualified with the macroblock's ``lost`` flag.

The ``gaps`` run with seed 7 plays ``tests/cases/late_beats``, which holds the ``scattered``
pictures and then pictures for the second fault. It pauses 30,000 cycles before beat 943 (beat 7
of the lost last macroblock of picture 1, whose beat 23 carries a misplaced ``picture_start``) and
3,000 cycles before beat 2,497 (after beat 0 of a lost macroblock whose ignored fields round to the
vector (7, 68)). Its last picture, all intra and bright, catches mutant 29 of the sign-off draw
(bit 10 of the strong filter's sum). Results of that run (``signoff run ... --only bench``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - RTL
     - result
   * - 19d9705, both faults
     - ``BENCH FAIL host_irq still high after the next picture started``, after ``picture 2 starts
       at beat 960``
   * - 19d9705 with the loss tracker's mend only
     - ``BENCH FAIL picture 6: 99 read beats, expected 82 and at most 0 early left candidates``
   * - 1565455
     - ``BENCH PASS``; picture 1 done with ``host_status`` 0001 and picture 2 with 1001, so the
       flag among the dropped beats counted toward picture 2

Without the first pause the flag arrives before the done and is counted in picture 1, which the
same run then reports as ``host_status 1001, expected 0001``. The second fault shows only once the
first is mended, because the first stops the run at picture 2. The second pause catches it from
about 1,000 cycles on, and seeds 1, 2, 3, 21 and 99 catch it in the same way. Every other run of the
bench passes on the faulty RTL, so each fault has one run.

A0 function checks on 56d8eb4 (``--only lock,design,bench,coverage,mutants``): bench 16 of 16,
coverage 99.56% of lines and 98.71% of branches, mutants 29 of 30 (19 of 20 in control logic), the
workload figure 316 cycles a macroblock. The A1 patches were regenerated for the new testbench and
case. Applied to the mended sources, they make the same A1 RTL as before, since only their testbench,
README and case hunks changed, and the A1 bench passes at 316.

Build 5
-------

The flow of 1565455 is release 1.2's (e466105) unchanged. Build 5 ran ``make -j2 gds a1-eco`` at
the default of 7 threads in a clone of 1565455 with an empty build folder and HOME. The clone was
moved to e2cfa8a for A1's synthesis (new patches, the same A1 RTL) and to 32f1c08 for the third ECO
round, whose first start on the old script was stopped before it wrote a database; no other stage's
input changed.

.. list-table:: build 5, flow's own figures, slow-corner setup and fast-corner hold
   :header-rows: 1

   * - stage
     - finished
     - figures
   * - synthesis
     - 15:23
     - 45,590 logic cells (build 4: 45,279), 12,245 flops, 169 clock gates
   * - place
     - 15:28
     - worst slack +0.028 ns on the placement estimate (build 4: +0.043 ns)
   * - tree
     - 15:48
     - on the clock nets' global routes: skew 0.547 and 0.305 ns, SRAM advance 0.915 to 1.076 ns,
       7 register clock pins over 0.13 ns (build 4: 0.404 and 0.243 ns, none over)
   * - global route
     - 15:57
     - no overflow; -1.607 ns setup and +0.042 ns hold after repair (build 4: -0.342 ns)
   * - detailed route
     - 16:44
     - 0 violations, 0 antenna violations; -0.205 ns and -0.033 ns on the extraction
   * - ECO round 1
     - 17:02
     - -0.213 ns and +0.036 ns
   * - ECO round 2
     - 17:22
     - -0.172 ns and +0.050 ns
   * - ECO round 3
     - 17:29
     - two setup buffers (below), 7 cells changed; +0.227 ns and +0.050 ns
   * - final
     - 17:29
     - +0.227 ns and +0.050 ns; worst slew 89.8% and load 88.3% of their limits, 0 clock-pin
       buffers from the three rounds
   * - A1
     - 17:42
     - metal-only ECO on the final database, GDS of both revisions

Setup at global route
~~~~~~~~~~~~~~~~~~~~~

Seven endpoints carried most of the miss at global route (-1.41 to -1.61 ns), the loss tracker's ``state`` register, its
``current_retry`` and ``sp_req_slot``, all on one path from a slot record's position through the
scheduler's decision:

::

   u_loss_tracker.state[2]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   10.89   12.50   -1.61 (VIOLATED)
   sp_req_slot[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_2)   10.86   12.43   -1.57 (VIOLATED)
   u_frame_store_port.beat_data[0][35]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)   10.73   11.29   -0.56 (VIOLATED)

Timed on the routed extraction after the first ECO round, the path's two worst stages are gates
that the kit makes in one size, each driving a wire across the die (the logic of the cone lies
between x = 130 and x = 700 um):

::

   1    0.073    1.324    1.200    6.336 v _139593_/Y (sg13g2_nand4_1)
   1    0.105    1.576    1.272    9.616 ^ _140099_/Y (sg13g2_o21ai_1)
                                    -0.213   slack (VIOLATED)

The capture register is also clocked 0.55 ns before the launching slot record, which lies behind a
clock gate. The first round's buffering did not reach the two nets, and the second and third
rounds only size, so the two rounds left -0.17 ns. The third round now gives each driver on a
failing path that has no larger size and drives its net at over 0.75 ns of slew an
``sg13g2_buf_8`` beside it (32f1c08). Tried on the first round's database in a session of its own,
it picked exactly these two nets and one ``sg13g2_a21oi_2`` at 1.89 ns of slew on a -0.058 ns
path.

In build 5's third round (``build/eco_fix/round.txt``):

::

   before: setup -0.172 ns, hold 0.050 ns
   setup buffer at _139593_/Y (sg13g2_nand4_1): slew 1.326 ns, 1 gates, path slack -0.172 ns
   setup buffer at _140099_/Y (sg13g2_o21ai_1): slew 1.576 ns, 1 gates, path slack -0.172 ns
   setup buffers: 2
   changed cells 7 (net count of instances +4), wires destroyed on 8 nets, 0 of them on no changed cell

The final stage's extraction then read +0.227 ns of setup, with the frame-store port's read data
registers as the worst endpoints, and +0.050 ns of hold. The final check:

::

   worst slew        slow 0.5346 of 0.5952 ns (89.8%) at u_work_store.u_work2.u_macro/B_DIN[24]
   worst capacitance slow 0.0565 of 0.0640 pF (88.3%) at u_filter_sequencer.u_top_chroma.u_macro/A_DOUT[60]
   worst slew        fast 0.2733 of 0.3800 ns (71.9%) at u_filter_sequencer.u_top_chroma.u_macro/A_DIN[38]
   PASS: 701694 pin checks, none over 95% of a limit

.. image:: pictures/route_build5.png
   :width: 360

Clock budget
~~~~~~~~~~~~

The clock report of the final database of A0 (``STAGE=final``, 1 thread):

::

   clk       slow  registers 12600  insertion 3.265 ns  earliest 2.972  latest 3.648  skew 0.677 ns
   clk       fast  registers 12600  insertion 1.313 ns  earliest 1.195  latest 1.496  skew 0.301 ns
   clock pins: worst slew 0.115 ns at the slow corner, 0 over 0.150 ns, 0 register pins over 0.130 ns
   clk       slow  SRAM pins    18  advance 0.783 to 1.028 ns
   clk       fast  SRAM pins    18  advance 0.291 to 0.430 ns
   FAIL: clk register skew 0.677 ns at the slow corner, over 0.60 ns
   FAIL: clk register skew 0.301 ns at the fast corner, over 0.30 ns
   FAIL: u_filter_sequencer.u_top_luma1.u_macro/A_CLK is 0.804 ns ahead at the slow corner
   FAIL: u_loss_tracker.u_error_map0.u_macro/A_CLK is 0.783 ns ahead at the slow corner
   FAIL: u_work_store.u_work2.u_macro/A_CLK is 0.872 ns ahead at the slow corner
   FAIL: u_work_store.u_work2.u_macro/B_CLK is 0.872 ns ahead at the slow corner
   FAIL: u_filter_sequencer.u_top_luma1.u_macro/A_CLK is 0.291 ns ahead at the fast corner
   FAIL: u_loss_tracker.u_error_map0.u_macro/A_CLK is 0.296 ns ahead at the fast corner

Two SRAMs also fall under the fast corner's 0.3 ns, which build 4 met. Every gated subtree lands
within its bounds. The tree of build 5 already missed on its clock nets'
global routes (skew 0.547 and 0.305 ns, 7 register clock pins over 0.13 ns, against build 4's 0.404
and 0.243 ns and none), and grew by 0.13 ns of slow skew to the final database. The flow is build
4's, and the placement of the mended netlist differs, so the tree stage's corrections start from
another tree. The clock budget stays in signoff/pending with build 4 as its best figure and build
5's beside it. Build 5 is replaced by the ECO on build 4 (runs/stream_eco.rst).

Sign-off record
~~~~~~~~~~~~~~~

``make signoff-record SIGNOFF_THREADS=15`` on build 5 ran every check of A0 and of A1 but DRC, with
``--record``:

::

   SIGNOFF PARTIAL conceal_deblock (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
   figures: bench_cycles_per_macroblock=316 synth_cells=96199 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7517e+06 wire_length_um=6.6104e+06 power_mw=93.573 period_ns=8.23 setup_slack_ns=0.34613 hold_slack_ns=0.06835 timed_endpoints=55669 exceptions=16 excepted_endpoints=3758 max_delays_ns=20.23
   SIGNOFF FAIL conceal_deblock_a1 (not signed off): 28 passed; failed: crossings; not applicable: rebuilt, levels, faults, record; not run: drc
   figures: bench_cycles_per_macroblock=316 synth_cells=95375 die_area_um2=6.4534e+06 core_area_um2=6.3451e+06 cell_area_um2=1.7517e+06 wire_length_um=6.6162e+06 power_mw=93.565 period_ns=8.23 setup_slack_ns=0.34606 hold_slack_ns=0.068352 timed_endpoints=55687 exceptions=16 excepted_endpoints=3770 max_delays_ns=20.23

A1's crossings check failed on change 2's status bit:

::

   unlisted/func | 1 crossings with no [[crossing]] entry: spare_8_9_sdfrbp_1_0 (clk) to spare_7_11_sdfrbp_1_1 (ring_clk)

The A1 configuration named the spare flops that the A1 ECO had chosen on release 1.1's layout. On
build 5 the ECO maps ``transfer_row`` to ``spare_8_9_sdfrbp_1_0`` and ``status_row`` to
``spare_7_11_sdfrbp_1_1`` (``build/a1/final/a1_eco.log``), and the entry now names those; the
crossings check alone then passed on A1. The record's figures do not depend on it.

Against build 4's record: setup +0.346 ns (+0.318), hold +0.068 ns (+0.066), 93.57 mW (94.10),
1,751,700 um2 of cells (1,752,790), 3,758 endpoints under exceptions (3,760). The worst setup
endpoint is the frame-store port's read data register behind ``fs_rvalid``; the loss tracker's
paths no longer show. Sign-off's electrical check at the slow corner: slew 0.5337 of 0.5952 ns at
``u_work2`` ``B_DIN[24]`` (89.7%), load 56.24 of 64 fF at ``u_top_chroma`` ``A_DOUT[60]`` (87.9%);
at the fast corner 0.3049 of 0.38 ns at ``u_top_chroma`` ``A_DIN[38]`` (80.2%), where the flow's
own check read 0.2733 ns. Static drop 1.04 mV on VSS and 1.31 mV on VDD, port skew 0.207 ns at
the slow corner, worst clock pin 72.2 ps at typical.

Sign-off of build 5
~~~~~~~~~~~~~~~~~~~

The build's clone was moved to 074e460, which holds the record and A1's crossing entry and changes
no stage's input, and ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_THREADS=15``. No stage ran
again. Both sign-off runs applied the release bars and compared the committed record:

::

   PASS  lvs          12 of 12 items passed, 787 s
   PASS  drc          3 of 3 items passed, 826 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS conceal_deblock_a1: 31 passed; not applicable: rebuilt, levels, faults

The own scripts that follow in the recipe:

::

   scan shift PASS
   ok    371 spare groups for 371 tiles with rows
   ok    spare area 127897 um2, 7.30% of the standard cells
   check_floorplan: PASS
   reset xcheck PASS
   PASS: 17 front-end layers and Cont identical
   fill: 189957 in A0, 189957 in A1, 0 changed
   change 1: 19 spare cells, other rewired cells 4
   change 2: 22 spare cells, other rewired cells 4
   PASS: every change within 30 spare cells, no cell added, removed, moved or resized, fill unchanged

The scan shift, floorplan and reset checks passed on A0 and on A1, and the clock report failed on
both with the figures above, so ``make signoff`` ended with ``Error 1``. The A1 ECO's change 1
leaves 2.529 ns of setup slack at the strength registers on the routed A1 database (the
specification's reserve is 2.0 ns).

``make views views-a1`` wrote the hand-off views of both revisions from these databases, one corner
to a session, and passed its own checks; doc/integration.rst gives their figures.

Repeat
~~~~~~

A clean clone of d9bb124, with an empty build folder and HOME, ran ``make -j2 gds a1-eco a1-synth``
at 7 threads from synthesis. ``make compare-builds`` of build 5 against it at 20:52, while its A1
ECO was still routing:

::

   stage       results  same  logs  same  first difference
   synth             1     1     4     3  synth.log line 8400: 'Replacing 267 occurrences of constant undef bits with constant zero bits' / 'ABC: using cached merged SCL: /tmp/yosys-liberty-scl-cache-0/yosys_merged_5a14d485.scl (1 '
   ...
   place             3     3     9     9
   cts               2     2     9     9
   groute            4     4     7     7
   route             4     4     6     6
   eco               3     3     8     8
   eco_size          3     3     8     8
   eco_fix           1     1     5     5
   final             6     6     7     7  files differ: ['clock_report.log', 'clock_report.txt']
   a1/synth          1     1     4     4
   FAIL: the builds part at stage synth

Every result of A0, from the netlist to the final database, and A1's netlist are the same in both
builds. The comparison fails on one line of Yosys's log, where the second build's ABC read its
merged Liberty from a cache that an earlier synthesis on the machine had left in /tmp; the netlists are
equal. The clock
reports exist in build 5 only, from its ``make signoff``. The A1 ECO of the second build had not
finished when it was compared.

Not run on build 5: the first-picture power
of release 1.1's target, ``make clock-trace``, and ``make gating-proof``, which does not hold on the
mended RTL (README).
