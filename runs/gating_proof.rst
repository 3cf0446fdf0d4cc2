Gated units against release 1.0
===============================

Release 1.1 (RTL of commit 4857afc, unchanged in the checkout) clocks each load-enable group of 8
bits or more in seven core units through its own ``clock_gate``, with ``scan_en`` as test enable,
and drops the hold multiplexers of those groups (specification, section Clock gating). Finding C1
of the design review names the risk. A gate enable that misses a term of the group's old load
condition leaves a stale value, and neither sign-off's equivalence check nor the bench is sure to
see it. ``make gating-proof`` proves, for each of the seven units, that with ``scan_en`` at 0 the
1.1 unit gives the same outputs as its release 1.0 version (commit 34a926f) in every cycle after
reset, for every input sequence. All seven units were proved.

.. list-table:: ``make gating-proof``, 4 jobs, 2 min 56 s in all
   :header-rows: 1

   * - unit
     - gates
     - bits behind a gate
     - result
     - method
     - time (s)
     - unpaired registers
   * - ``stream_input``
     - 32
     - 1,193
     - proved
     - ``equiv_induct -seq 1``
     - 31.2
     - none
   * - ``loss_tracker``
     - 22
     - 994
     - proved
     - ``equiv_induct -seq 1``
     - 2.6
     - none
   * - ``spatial_conceal``
     - 38
     - 810
     - proved
     - ``equiv_induct -seq 1`` with 3 invariants of 1.0
     - 175.8
     - none
   * - ``temporal_conceal``
     - 35
     - 722
     - proved
     - ``equiv_induct -seq 4``
     - 163.7
     - none
   * - ``filter_sequencer``
     - 25
     - 2,127
     - proved
     - ``equiv_induct -seq 1``
     - 45.4
     - ``plan.step.valid`` of 1.0 (1 bit)
   * - ``edge_filter``
     - 3
     - 423
     - proved
     - ``equiv_induct -seq 1``
     - 22.6
     - none
   * - ``pixel_writer``
     - 17
     - 1,584
     - proved
     - ``equiv_induct -seq 1``
     - 9.5
     - none

The ``filter_sequencer`` row contains its ``edge_filter``, so the units hold 169 gates and 7,430
register bits behind them. The top level builds the filter units with ``FILTER_LANES`` of 2, which
the table uses. ``edge_filter`` and ``filter_sequencer`` were also proved with 3 lanes (32.9 s and
65.5 s) and 4 lanes (41.2 s and 72.8 s). The only change to ``conceal_deblock.sv`` is the
``scan_en`` connection of five units, which the proof holds at 0.

Method
------

``scripts/gating_proof.py`` reads release 1.0 with ``git show`` and release 1.1 from the
checkout. For each unit, Yosys reads all RTL files of one release with ``read_slang`` (unpacked
arrays kept as vectors, not memories), takes the unit as top, runs ``proc`` and flattens it.
``clock_gate`` and the SRAM wrappers are read as empty modules, so they stay black boxes. The
script then builds the functional model of each release:

- every flop clocked by a gate output becomes an enable flop on the gate's input clock, with
  enable ``enable | test_enable``, and the gate is removed
- ``scan_en`` is tied to 0
- each SRAM wrapper is cut out, its inputs compared as outputs of the unit and its outputs taken as
  inputs that both releases share
- every flop must then be on the rising edge of ``clk``, and no latch or memory may remain

Release 1.0's own gate in ``spatial_conceal`` is modelled the same way. Where an array changed
between unpacked and packed, its elements sit in the other order in the flat vector, so the 1.1
name is pointed at its bits in 1.0 order. Every other signal keeps its name, and the registers are
paired by name.

.. list-table:: arrays changed between unpacked and packed
   :header-rows: 1

   * - unit
     - arrays
   * - ``temporal_conceal``
     - ``ctx_x``, ``ctx_y``, ``ctx_qp``, ``ctx_slot``, ``ctx_left_slot``, ``ctx_cand``,
       ``ctx_left_vec``, ``ctx_top_vec``, ``ctx_right_vec``, ``acc``, ``fifo_mem``
   * - ``edge_filter``
     - ``slot_line``, ``slot_bs``, ``slot_tc0``, ``result``
   * - ``filter_sequencer``
     - ``side``, ``hold`` and the four of its ``edge_filter``
   * - ``pixel_writer``
     - ``queue_address``, ``queue_data``, ``top_rows``

The proof has two parts. ``equiv_make`` puts an ``$equiv`` on every signal that carries the same
name in both releases, ports and SRAM cut points included, and ``equiv_simple`` and
``equiv_induct -seq N`` prove that once all of them agree for N cycles they agree in the next.
N starts at 1 and rises to 2 and 4 only where a register needs it, which was only
``temporal_conceal`` (66 bits of ``ws_a_q``, ``ws_b_q`` and ``ws_pat_q``). A reset check then
supplies the first N cycles. It runs ``sat -seq N`` on both releases side by side, with ``rst_n``
low in the first cycle and each pair of registers without reset starting from one common value,
and proves that every compared name agrees. A register left unpaired starts from any value of its own, so it
can only make the proof fail. An undecided or timed-out step counts as a failure.

In release 1.0, ``spatial_conceal`` clocked its whole datapath through one gate, open while the
unit was busy. Release 1.1 loads ``left_y``, ``left_cb``, ``left_cr``, ``row_word`` and ``write_offset`` on
``valid2`` and the read stages alone, which is the same only in states reachable from reset. The
three invariants in ``scripts/gating_invariants.sv`` state this for 1.0 (``valid2`` only in RUN,
``read_stage1`` only in READ or RUN, ``read_stage2`` only in READ, RUN or TAIL). They are proved on
1.0 alone with ``sat -tempinduct`` from reset and then assumed by ``equiv_simple`` and
``equiv_induct`` (``-set-assumes``).

Tool lines
----------

``equiv_status`` of each unit and the reset check:

.. code-block:: text

   stream_input      Found 2361 $equiv cells in equiv:
                       Of those cells 2361 are proven and 0 are unproven.
                       Equivalence successfully proven!
   loss_tracker      Found 2083 $equiv cells in equiv:
                       Of those cells 2083 are proven and 0 are unproven.
   spatial_conceal   Found 1123 $equiv cells in equiv:
                       Of those cells 1123 are proven and 0 are unproven.
   temporal_conceal  Found 2866 $equiv cells in equiv:
                       Of those cells 2866 are proven and 0 are unproven.
   filter_sequencer  Found 8304 $equiv cells in equiv:
                       Of those cells 8304 are proven and 0 are unproven.
   edge_filter       Found 3508 $equiv cells in equiv:
                       Of those cells 3508 are proven and 0 are unproven.
   pixel_writer      Found 2466 $equiv cells in equiv:
                       Of those cells 2466 are proven and 0 are unproven.

   every unit, reset check:
   SAT proof finished - no model found: SUCCESS!

   spatial_conceal, invariants of 1.0:
   Base case for induction length 1 proven.
   Induction step proven: SUCCESS!

   gating proof PASS: 7 of 7 units proved

Bad input
---------

``--drop-enable-term UNIT:GATE`` drops the last term of one gate's enable in a copy of the 1.1
source. It was run on the gate of the ``loss_tracker`` slot vectors, which loses the write of a
temporal result (``tp_done_vec``), the missed write of finding C1. Both parts of the proof fail
and name the register.

.. code-block:: text

   $ python3 scripts/gating_proof.py --base 34a926f --out build/gating_proof_bad --unit loss_tracker \
       --drop-enable-term loss_tracker:g_rec_vector.u_gate
   loss_tracker g_rec_vector.u_gate: enable (mb_vec_valid & (vector_slot == 3'(s))) | temporal_write
     becomes (mb_vec_valid & (vector_slot == 3'(s)))
   loss_tracker         22   994 failed    equiv_induct -seq 4                   33.0   184  none
       Of those cells 1875 are proven and 208 are unproven.
       ERROR: Found 208 unproven $equiv cells in 'equiv_status -assert'.
       SAT proof finished - model found: FAIL!
       step 2 after reset: rec_vector differ
   gating proof FAIL: 0 of 1 units proved

The 208 unproven cells are the 8 slots of 26 bits of ``rec_vector``. While the script was written,
a changed reset value (``start_qp``) failed the reset check in the first cycle, and a wrong
invariant failed its base case. Run in a shallow clone without 34a926f, the script stops with
``gating proof FAIL: commit 34a926f is not in this clone (it is a shallow clone)``.

What is not covered
-------------------

- Scan mode. With ``scan_en`` at 1 every gate is open. Shift is covered by the scan shift check,
  but capture with ``scan_en`` at 1 was not compared.
- The clock gate cell. The proof uses its function only. The latch, glitches and the enable
  timing at the gate are left to static timing and the kit's cell.
- The netlist. Sign-off's equivalence check holds the 1.1 netlist to the 1.1 RTL, and this proof
  holds the 1.1 RTL to the 1.0 RTL.
- The SRAM macros, taken to give equal outputs for equal inputs.
- Unknown values. Out-of-range array selects read as x in the frontend, and struct fields that no
  process assigns (in the ``filter_sequencer`` pipeline registers) are x. Yosys takes every x as 0
  in both releases, so a difference that shows only through such an x is not covered.
- ``plan.step.valid`` of ``filter_sequencer``, the one register not paired. In 1.0 its flop only
  holds itself and nothing reads it, and in 1.1 the field has no driver.
- The other units, which did not change between the releases.
