Routed ECO that keeps the clock wires it does not edit
=======================================================

The routed ECO round (``flow/eco_round.tcl``) destroys the wires of every net on a cell that it
adds, resizes or moves, and the incremental global route also drops the wire of every net on a cell
that is swapped while it runs. A register resized in place therefore lost its clock net's wire, and
the whole leaf net of the gated or free subtree was routed again, although no clock pin had moved.

The round now detaches every clock net's wire when the incremental global route starts and attaches
it again before the detailed route, unless the round edited that net: a new or moved cell is on it,
or a cell on it changed master and the clock pin's shape or place with it. Only edited clock nets
are routed again. The SRAM pin wires cut on the macro edge are still destroyed, as before.

Trial
-----

Both rounds ran by hand with ``openroad -threads 4`` on run 1's routed database
(runs/rel11_run1.rst), the same input as the ECO trial of that record, which ran the round of commit
621f937 at 6 threads. The trial's script called the size swap and the clock-pin repair a second time
after the first (the second found nothing, ``clock pin buffers: 0``); the committed round calls them
once. Round 1's own lines:

::

   clock pin buffers: 20
   electrical repair: 84 nets, 75 drivers resized, 9 buffers
   hold repair stopped: RSZ-0060
   changed cells 1028 (net count of instances +931), wires destroyed on 1218 nets, 0 of them on no changed cell
   clock nets routed again: 62, of 4533
   SRAM pin wires cut on the macro edge, destroyed: 2 net32504 net32515
   antenna rounds 2

The detailed route ended with ``Number of violations = 0`` in its third guide-tile iteration, and
``check_antennas`` found 0 net and 0 pin violations after both rounds.

.. list-table::
   :header-rows: 1

   * - figure, run 1's routed database
     - round of commit 621f937
     - clock wires kept
   * - nets routed again, round 1
     - 1,289
     - 1,218 (62 of 4,533 clock nets)
   * - nets routed again, round 2
     - 191
     - 179 (2 of 4,553 clock nets)
   * - setup / hold after round 1 (ns)
     - -0.046 / -0.127
     - -0.058 / -0.095
   * - setup / hold after round 2 (ns)
     - -0.068 / +0.046
     - -0.085 / +0.048
   * - router violations
     - 0
     - 0

Slack is the flow's own timing on each round's extraction (``timing.txt``), not sign-off's. The
kept round ends 17 ps worse in setup and 2 ps better in hold. Run 1's routed database starts from
a worse tree (setup -0.207 ns before the rounds), so neither column closes setup here. Sign-off was
not run on the trial's databases. Run 3 of release 1.1 then ran the kept round in its build, where
its three rounds routed 97, 37 and 32 clock nets again and sign-off passed on the final database
(runs/rel11_run3.rst).
