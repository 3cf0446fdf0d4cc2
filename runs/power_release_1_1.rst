Power of release 1.0 and release 1.1
====================================

Sign-off's power check (``signoff run ... --only power``) runs the workload on the final netlist
with its extracted parasitics at the typical corner, and gives the total and its parts. Two windows
of the workload run are used, the same on both releases: the whole run, and its first picture (96
received macroblocks, from the first macroblock start at 3,099.0 ns to the picture's interrupt at
135,322.0 ns, as ``scripts/enable_groups.py`` measured them). The window is configured in
``signoff/conceal_deblock_received.toml``.

Release 1.0
-----------

Run 6's final database (release 1.0, commit 34a926f), measured with the flow of commit 7e03ab9:
``signoff run signoff/conceal_deblock.toml --only power`` and the same with
``signoff/conceal_deblock_received.toml``, each with ``-D final=`` run 6's final folder.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - whole run
     - first picture
   * - ``power_mw``
     - 142.0
     - 147.8
   * - ``clock_power_mw``
     - 53.87
     - 53.87
   * - ``sequential_power_mw``
     - 57.08
     - 59.58
   * - ``combinational_power_mw``
     - 13.97
     - 15.89
   * - ``macro_power_mw``
     - 17.08
     - 18.46
   * - ``internal_power_mw``
     - 109.90
     - 114.11
   * - ``switching_power_mw``
     - 32.07
     - 33.67
   * - ``leakage_power_mw``
     - 0.03
     - 0.03

The whole-run figure equals the 142.0 mW of run 6's own sign-off. The clock network draws the same
53.87 mW in both windows, since every clock pin of release 1.0 toggles in every cycle but those
behind its one gate. The targets of release 1.1 follow: at most 113.6 mW over the whole run, and
at most 110.9 mW (25% below 147.8 mW) over the first picture.

Release 1.1
-----------

Its power was first measured on run 1's routed database
(runs/rel11_run1.rst, RTL of commit 4857afc, detailed routing clean, before the routed ECO), with
``-D final=build/route``, the same two commands, from commit d086723. The routed ECO adds
hold buffers and resizes cells, which changes little of this, but the figure of the final database
is the one that the release table will give.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - whole run
     - change
     - first picture
     - change
   * - ``power_mw``
     - 92.64
     - -34.8%
     - 98.25
     - -33.5%
   * - ``clock_power_mw``
     - 31.78
     - -41.0%
     - 32.27
     - -40.1%
   * - ``sequential_power_mw``
     - 31.81
     - -44.3%
     - 33.98
     - -43.0%
   * - ``combinational_power_mw``
     - 11.95
     - -14.5%
     - 13.53
     - -14.9%
   * - ``macro_power_mw``
     - 17.09
     - 0.0%
     - 18.47
     - 0.0%
   * - ``internal_power_mw``
     - 69.23
     - -37.0%
     - 73.31
     - -35.8%
   * - ``switching_power_mw``
     - 23.38
     - -27.1%
     - 24.91
     - -26.0%
   * - ``leakage_power_mw``
     - 0.03
     -
     - 0.03
     -

Both targets are met on this database: 92.6 mW against 113.6 mW over the whole run, and 33.5% below
release 1.0 over the first picture, against 25%. The saving is in the flops' clock pins and in the
clock network below the gates, whose registers load in 3.7% of the run's cycles on average. The
clock network still draws 31.8 mW: the 2,692 flops that load in every cycle, the 2,164 enable flops
left, the gates' own clock pins and the tree above them toggle in every cycle. The SRAMs draw the
same power, since the function and its accesses are unchanged. The activity covers 4 of 4 items of
the check, and glitch power is left out, as for release 1.0.

The standard-cell area of the same routed database is 1,744,742 um2 (sign-off's placement check),
against release 1.0's 1,794,881 um2.

Final database of run 3
-----------------------

Run 3 (runs/rel11_run3.rst) built the first final database of release 1.1. The whole run is the
power check of its A0 sign-off (commit 2ec50d1), and the first picture is
``signoff run signoff/conceal_deblock_received.toml --only power,goals`` with ``-D final=`` run 3's
final folder (commit 016d650). A1's sign-off gives 97.13 mW over the whole run.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - whole run
     - change from 1.0
     - first picture
     - change from 1.0
   * - ``power_mw``
     - 97.14
     - -31.6%
     - 102.76
     - -30.5%
   * - ``clock_power_mw``
     - 36.39
     - -32.5%
     - 36.89
     - -31.5%
   * - ``sequential_power_mw``
     - 31.78
     - -44.3%
     - 33.95
     - -43.0%
   * - ``combinational_power_mw``
     - 11.88
     - -15.0%
     - 13.45
     - -15.4%
   * - ``macro_power_mw``
     - 17.09
     - 0.0%
     - 18.47
     - 0.0%
   * - ``internal_power_mw``
     - 71.06
     - -35.3%
     - 75.15
     - -34.1%
   * - ``switching_power_mw``
     - 26.06
     - -18.7%
     - 27.58
     - -18.1%
   * - ``leakage_power_mw``
     - 0.03
     -
     - 0.03
     -

Both targets are met on the final database, and both goals of the sign-off configurations pass
(``power_mw`` at most 113.6 mW over the whole run, at most 110.85 mW over the first picture). The
clock network draws 4.6 mW more than on run 1's routed database: run 3's tree is the corrected one
of commit 58186cf, with more and stronger buffers toward the gated subtrees, and the routed ECO
added 214 clock-pin buffers in its three rounds (55, 32 and 127). The standard-cell area is 1,756,230 um2
(``cell_area_um2``), 2.2% below release 1.0's.

Revision A1 over the first picture
----------------------------------

``signoff/conceal_deblock_a1_received.toml`` sets the same window on the A1 configuration. It was
run as ``signoff run signoff/conceal_deblock_a1_received.toml --only power,goals -j 2`` with
``-D a1=`` and ``-D final=`` run 3's folders:

::

   PASS  power        4 of 4 items passed, 186 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 3099 to 135322 ns of the run's 313195
   ERROR goals        2 of 9 items passed, 0 s
           error cells_added: this run measured no figure cells_added; ...
   figures: power_mw=102.76

A1 draws 102.76 mW over the first picture (clock 36.89, sequential 33.95, combinational 13.46,
macro 18.47, internal 75.15, switching 27.58, leakage 0.03 mW), as A0 does to the hundredth of a
milliwatt: the respin changes the metal of a few nets and leaves the activity of the workload run
as it was. The two ``power_mw`` goals (113.6 mW from the A1 configuration, 110.85 mW for the window)
passed. The other seven goals of the A1 configuration (cell counts of the respin, area, cycles a
macroblock) end in an error here because a power-only run measures none of them; they are judged by
A1's full sign-off.

Release 1.1, run 4
------------------

Run 4 (runs/rel11_run4.rst) is the clean ``make signoff`` of commit 2d98070 on which release 1.1 is
named. The whole run is the power check of its ``signoff run --release`` (A0 and A1); the first
picture is ``signoff run signoff/conceal_deblock_received.toml --only power,goals -j 2`` and the A1
one with ``signoff/conceal_deblock_a1_received.toml``, each with ``-D`` run 4's folders, at commit
bd833c3. As on run 3, the goals check of these power-only runs passed both ``power_mw`` goals and
ended in an error on the goals that such a run does not measure.

.. list-table::
   :header-rows: 1

   * - figure (mW)
     - whole run
     - change from 1.0
     - first picture
     - change from 1.0
   * - ``power_mw``
     - 95.75 (A1 95.74)
     - -32.6%
     - 101.36 (A1 101.36)
     - -31.4%
   * - ``clock_power_mw``
     - 35.02
     - -35.0%
     - 35.52
     - -34.1%
   * - ``sequential_power_mw``
     - 31.80
     - -44.3%
     - 33.97
     - -43.0%
   * - ``combinational_power_mw``
     - 11.84
     - -15.2%
     - 13.40
     - -15.7%
   * - ``macro_power_mw``
     - 17.09
     - 0.0%
     - 18.47
     - 0.0%
   * - ``internal_power_mw``
     - 70.53
     - -35.8%
     - 74.62
     - -34.6%
   * - ``switching_power_mw``
     - 25.19
     - -21.5%
     - 26.71
     - -20.7%
   * - ``leakage_power_mw``
     - 0.03
     -
     - 0.03
     -

The clock network draws 1.4 mW less than on run 3: the routed ECO of run 4 added 126 clock-pin
buffers (34, 20 and 72) against run 3's 214. The standard-cell area is 1,754,995 um2
(``cell_area_um2``), 2.2% below release 1.0's. Both targets of release 1.1 are met on the databases
of the release.
