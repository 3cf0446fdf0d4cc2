Release 1.1, run 2: the corrected gated tree
============================================

Run 2 takes run 1's placed database (RTL of commit 4857afc) through the clock tree of commit 58186cf
(the tree trial of runs/rel11_run1.rst, 4 threads, stamped for the next stage) and then ``make
final THREADS=6`` with the flow of commit 621f937, which adds the routed ECO's fix for SRAM pin
wires cut on the macro edge. This record holds the stages that ended.

.. image:: pictures/groute_rel11_run2_congestion.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
     - other
   * - clock tree
     - -0.393
     - +0.028
     - insertion 3.137 ns, skew 0.477 and 0.278 ns, every gated subtree within 0.172 ns of the mean
   * - global route, before repair
     - -3.446
     - -0.063
     - run 1: -3.431 and -0.479
   * - global route, after repair
     - -0.445
     - -0.058
     - no overflow; run 1: -0.752 and -0.050; release 1.0 (run 6): -0.534 and +0.073

``groute/clock_routes.txt`` and the gap table of the stage:

::

   alone, from the tree stage: 4722 clock nets, 736999 um routed, 0 of 0 overflowing gcells on them
   after repair: 4722 clock nets, 738166 um routed, 0 of 0 overflowing gcells on them
   gap 2  x 426.7 to 911.5 um  y 555.7 to 836.3 um  width 484.8 um  Metal2 492 nets, 1010 tracks, 505 after adjustment, 97%  Metal4 487 nets, 1010 tracks, 858 after adjustment, 57%  overflow gcells 0
   gap 3  x 1614.3 to 1746.7 um  y 555.7 to 836.3 um  width 132.4 um  Metal2 154 nets, 275 tracks, 137 after adjustment, 112%  Metal4 164 nets, 275 tracks, 233 after adjustment, 70%  overflow gcells 0

The better tree gives 0.31 ns more setup than run 1 after repair, with the hold misses of run 1's
late subtrees gone. The S1 write gap (gap 3) still carries 112% of its adjusted Metal2 tracks.
The first detailed route took 1.5 hours at 6 threads and ended with no router violation. The
machine stopped the run during the route stage's antenna rounds, so run 2 has no routed database.
Run 3 (runs/rel11_run3.rst) builds the same flow from a clean checkout instead.
