A1 function on the patched RTL
==============================

Revision A1 exists only as the two patches in ``eco/``. ``make a1-rtl`` copies ``rtl/``, ``model/``,
``tb/``, ``tests/`` and ``design.json`` into ``BUILD/a1/src``, applies ``a1_change1.patch`` and
``a1_change2.patch`` in that order, regenerates the cases with the patched model and requires them
to equal the patched ones, runs the patched model's unit tests, and writes ``BUILD/a1/design.json``
with paths from the project root. ``make a1-function`` then runs sign-off on
``signoff/conceal_deblock_a1.toml`` with ``--only lock,design,bench,coverage,mutants``. Both were
run with a build folder outside the checkout. The A0 model tests, the A0 bench and the A0 mutants
were run on the A0 sources, whose RTL, model and cases are unchanged. The A0 bench gained one
register test in the clean run (see Second draw), and the figures below are from the bench with it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - check
     - A0
     - A1
   * - model unit tests
     - 19 passed
     - 21 passed
   * - regenerated cases equal the committed ones
     - not run here (``make cases-check`` in CI)
     - equal
   * - lock, design
     - pass
     - pass
   * - bench, 12 runs
     - pass
     - pass
   * - workload figure
     - 316 cycles a macroblock
     - 316 cycles a macroblock
   * - coverage, lines and branches
     - not run here
     - 99.55% (2443 of 2454), 98.67% (1110 of 1125)
   * - mutants, all modules
     - 28 of 30
     - 28 of 30
   * - mutants, control logic
     - 19 of 20 (2 replaced as proved equivalent)
     - 19 of 20 (2 replaced as proved equivalent)

.. code-block:: text

   signoff 1.6d: conceal_deblock_a1 (block, ihp-sg13g2)
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 41 s
   PASS  coverage     3 of 3 items passed, 42 s
   PASS  mutants      2 of 2 items passed, 258 s
   figures: bench_cycles_per_macroblock=316
   SIGNOFF PARTIAL conceal_deblock_a1 (not signed off): 5 passed

The mutant draw follows each expression's text, so A1 draws the same 50 mutants as A0 and none
lands in the logic of either change. Both revisions leave the same three survivors (18, 28 and
106), which no port can see. The testbench document gives the reason for each.

Directed runs
-------------

Change 1 is tested by a third picture in the ``chroma_split`` case. Macroblock (2, 1) is concealed
temporally with the zero vector. Its left and lower neighbours have the same vector, so their
edges take bS 0 by motion, and its upper and right neighbours move by 12 quarter pixels (bS 1).
The generator requires at least 16 filtered luma lines on raised edges from each of bS 0 and
bS 1, and the case has 128 and 32. With the A0 ``edge_strength.sv`` and the A1 cases,
``chroma_split`` fails at the first concealed macroblock:

.. code-block:: text

   BENCH FAIL write to 0x000569f0 carries 383f484f585f686f797f878e8e979fa6, expected 3a4148515860676f7880868e8e979fa6

Change 2 is tested by seven more pictures in the ``status`` case: a picture with row 0 lost and
rows 1 and 2 lost but for their last and first macroblock, then single-column pictures with 42
lost rows. The status run holds back each lost row until the earlier row events have been
reported, so every row is reported on its own, and reads ``STATUS`` with 0 to 6 idle ring cycles
between reads. A temporary probe bound into ``ring_registers`` for one simulation (it is not part of
the bench, which does not reach inside the design) counted 43 transfers that carry bit 5 and 10
reads in the same ``ring_clk`` cycle as one of them. With 0 to 12 idle cycles, as in A0, only one
read met such a transfer, which is why the gap was narrowed.

Each check below was seen to fail on a changed copy of the A1 RTL or cases.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - changed input
     - result
   * - ``edge_strength.sv`` of A0
     - ``chroma_split`` fails, first concealed macroblock
   * - RTL of change 1 only, A1 bench and cases
     - ``status`` and ``full_row`` fail, ``STATUS bit 5 missed an event``
   * - ``row_received`` left out of ``ev_row_concealed``
     - ``status``, ``full_row`` and ``workload`` fail, ``STATUS bit 5 set with no event``
   * - a clearing read drops bit 5 of a transfer that arrives in its cycle
     - ``status`` fails, ``STATUS row_concealed not reported for a held row``; with 0 to 12 idle cycles and no holding, the run passed
   * - one expected word of the ``status`` case changed in a copy of the second patch
     - ``make a1-rtl`` stops, ``A1 cases differ from the patched model's``

Second draw
-----------

A second draw of the A1 mutants (``--seed 2``) caught 23 of 30 over all modules, below the bar of
26, and 19 of 20 in control logic. Sign-off does not use this draw, and none of its survivors lies
in the logic of either change, so the same gaps are in the A0 bench. After the register test was
added to the clean run, the same draw caught 24 of 30 and 20 of 20 (mutant 108 was then proved
equivalent and replaced), and it still fails the bar of 26.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 291 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - mutant
     - change
     - status
   * - 4
     - write limit of ``frame_store_port`` lowered (line 180)
     - only fewer writes outstanding, which no check measures apart from the workload figure
   * - 7
     - ``top_need`` without the top-right neighbour (``loss_tracker.sv``, line 429 in A0)
     - open. A trial case of 2 x 6 pictures with alternate lost macroblocks, at read latencies of
       100 and 300 cycles, did not catch it
   * - 9
     - commit take in every idle cycle (``sync_handshake.sv``, line 42)
     - open. The core takes a commit a few ring cycles early, which only a picture that starts in
       that window can show
   * - 11
     - a write to 0x08 also loads ``DEFAULT_QP`` (``ring_registers.sv``, line 107 in A0)
     - caught since the clean run writes every staging register upwards and then downwards with
       values of its own (an RTL copy with that alias fails, ``register 0x18 reads 1b, expected 0b``)
   * - 12
     - ``PICTURES`` bit 7 held at 0
     - open. It needs 128 pictures
   * - 19
     - ``ring_reset_sync`` output in test mode
     - every functional run holds ``test_mode`` at 0
   * - 20
     - read enable of the side-row store held on during writes
     - open, of the same kind as survivor 18 and not analysed
   * - 108
     - ``row_full`` of ``spatial_conceal`` (line 186)
     - proved equivalent in the second run of the draw (undecided in the first)

Synthesis
---------

``make a1-synth`` ran ``flow/synth.tcl`` on the A1 sources in 88 s. It gives 56,284 logic cells
and 12,250 flops, against 55,751 and 12,245 for A0. The five new flops are ``row_parity``,
``row_received``, ``pending[5]``, ``transfer_events[5]`` and ``status[5]``, as in the dry run
(run record "A1 dry run on the A0 placement").

Not run
-------

Gate-level simulation, equivalence, crossings and every layout and timing check of A1 need the
physical ECO database, which this run did not have. The ``frozen`` table and the cell goals of the
A1 configuration were read by ``signoff validate`` only. The A0 coverage was not run again here.
