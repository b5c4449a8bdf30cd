One ``make signoff`` that passed at all six levels
==================================================

Run ``21cd512`` is one ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in the working copy at commit
``21cd512``, on 15 cores and 47 GB with nothing heavy beside it (2026-12-24 20:59 to 2026-12-25 01:42, 16,969 s, exit 0).
``build/`` held the builds of run ``5cc7ebd``, so the layout builds made no new layout (20:59 to 21:02:
B0's netlist comparison for the ECO and the pin orders ran again, and every final DEF is unchanged). Each sign-off run had 8 cores (``SIGNOFF_JOBS``), the setting
that commit ``6ca0cd5`` made and that no whole ``make signoff`` had used before. The six runs went one
after the other, with each level's own checks beside the next level's run; no process was killed.

Final DEF SHA-1, equal to those of run ``5cc7ebd`` at every level: A0 ``b9ea4c3d``, B0 ``75b7c5cc``,
1.0 GHz grade ``8ace2952``, compact ``4b9ceec7``, B1 ``a6da3dd1``, 64-entry derivative ``facfb116``. The
pictures committed from run ``5cc7ebd`` therefore show these layouts, and were not drawn again.

Sign-off
--------

.. list-table:: sign-off runs of run ``21cd512``
   :header-rows: 1

   * - level
     - sign-off run
     - verdict
     - own checks and proof
   * - A0
     - 21:02 to 21:37
     - SIGNOFF PASS, 29 passed
     - pass (21:37 to 21:44)
   * - B0
     - 21:37 to 22:13
     - SIGNOFF PASS, 30 passed (284 cells added, resized or moved against 300)
     - pass, scan shift and equivalence proof (EQUIVALENT) included (22:13 to 22:24)
   * - 1.0 GHz grade
     - 22:13 to 22:51
     - SIGNOFF PASS, 29 passed (``electrical`` included)
     - pass, equivalence proof (EQUIVALENT) included (22:51 to 22:58)
   * - compact
     - 22:51 to 23:32
     - SIGNOFF PASS, 29 passed
     - pass, with the pending row of the predictor region, equivalence proof (EQUIVALENT) included (23:32 to 23:40)
   * - B1
     - 23:32 to 00:30
     - SIGNOFF PASS, 30 passed (0 cells added, removed, resized or moved against 0; bench check 3,031 s)
     - pass, equivalence proof (EQUIVALENT) included (00:30 to 00:38)
   * - 64-entry derivative
     - 00:30 to 01:33
     - SIGNOFF PASS, 29 passed
     - pass, pin rows, targets, floorplan and spare checks included (01:33 to 01:42)

In each run the checks ``frozen`` (but at B0 and B1), ``antenna``, ``levels``, ``faults`` and ``record``
report n/a, as in the runs before. Figures from the reports (``report.json`` of each run; setup at SS, hold
at FF, drop on the worse rail):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - drop
     - power
     - placed cells
   * - A0
     - +20.8 ps
     - +4.9 ps
     - 1.282%
     - 110.2 mW
     - 52,677
   * - B0
     - +20.8 ps
     - +4.9 ps
     - 1.282%
     - 110.3 mW
     - 52,922
   * - 1.0 GHz grade
     - +56.6 ps
     - +6.6 ps
     - 1.424%
     - 122.0 mW
     - 52,068
   * - compact
     - +39.0 ps
     - +6.6 ps
     - 1.498%
     - 110.4 mW
     - 52,797
   * - B1
     - +39.3 ps
     - +6.6 ps
     - 1.498%
     - 110.4 mW
     - 52,797
   * - 64-entry derivative
     - +16.3 ps
     - +7.3 ps
     - 0.873%
     - 112.4 mW
     - 63,475

Every level caught 30 of 30 mutants and 19 of 20 control mutants, with lines and branches at 100%. The one
control survivor at every level is ``entries.train_up_flag[45]`` stuck at 0. The store rates are those of
the RTL: 28.80 GB/s (32.00 at the grade) in the workload and 28.19 (31.32 at the grade) in ``fill_pressure``.
``runs/signoff.csv`` was written again by this run's ``--record`` and came out unchanged.

Excerpts of the sign-off output
-------------------------------

The verdict line of each sign-off run and the end of ``make signoff``, as printed in run ``21cd512``:

::

    SIGNOFF PASS store_mshr: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS store_mshr_revb: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS store_mshr_1ghz: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS store_mshr_compact: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS store_mshr_compact_b1: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS store_mshr_e64: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff: so-a0 pass
    signoff: so-b0 pass
    signoff: so-grade pass
    signoff: so-compact pass
    signoff: so-compact-b1 pass
    signoff: so-e64 pass
    signoff: oc-a0 pass
    signoff: oc-b0 pass
    signoff: oc-grade pass
    signoff: oc-compact pass
    signoff: oc-compact-b1 pass
    signoff: oc-e64 pass
    signoff: make exits 0

The derivative's checks in the order printed, each with the seconds that the output gives, and the reasons of the
checks that are not applicable:

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  size         2 of 2 items passed, 33 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 42 s
    PASS  placement    4 of 4 items passed, 54 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  crossings    4 of 4 items passed, 122 s
    PASS  design       14 of 14 items passed, 171 s
    PASS  parasitics   3 of 3 items passed, 300 s
    PASS  electrical   13 of 13 items passed, 300 s
    PASS  slack        45 of 45 items passed, 301 s
    PASS  corners      11 of 11 items passed, 301 s
    PASS  lvs          7 of 7 items passed, 315 s
    PASS  equiv        6 of 6 items passed, 1146 s
    PASS  exceptions   3 of 3 items passed, 2198 s
    PASS  clocks       16 of 16 items passed, 2199 s
    PASS  constrained  19 of 19 items passed, 2199 s
    PASS  sdc          21 of 21 items passed, 2206 s
    PASS  macros       11 of 11 items passed, 2298 s
    PASS  bench        16 of 16 items passed, 2366 s
    PASS  rtl          7 of 7 items passed, 2371 s
    PASS  coverage     3 of 3 items passed, 2418 s
    PASS  power        4 of 4 items passed, 2619 s
    PASS  routing      6 of 6 items passed, 2713 s
    PASS  ir           2 of 2 items passed, 3430 s
    PASS  drc          3 of 3 items passed, 3487 s
    PASS  gatesim      24 of 24 items passed, 3694 s
    PASS  mutants      2 of 2 items passed, 3749 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS store_mshr_e64: 29 passed; not applicable: frozen, antenna, levels, faults, record

The compact's placement
-----------------------

The compact's floorplan check of this run read the placed DEF of run ``5cc7ebd`` (before the clock tree).
Its region lines:

.. code-block:: text

    PASS region density: west_interface 0.550 (364 of 663 um2), plan at most 0.65
    PASS region density: mshr_file 0.638 (3064 of 4802 um2), plan at most 0.65
    OPEN region density: predictor 0.652 (1696 of 2601 um2), plan at most 0.65 (signoff/pending row compact_floorplan_region_predictor)
    PASS region density: west_column 0.002 (0 of 45 um2), plan at most 0.65
    PASS region density: merge_channel 0.596 (1990 of 3339 um2), plan at most 0.65
    PASS region density: east_column 0.007 (0 of 45 um2), plan at most 0.65
    PASS region density: east_interface 0.616 (1171 of 1902 um2), plan at most 0.65
    PASS placed utilization: 0.655 of cells, taps and macros over the core, plan at most 0.66

The global route of that placement, from the router's log of run ``5cc7ebd``, ended with no overflow
(0 / 0 / 0 on every layer) and 2.0% of the die above 100% of what detailed routing can fill, the tightest
area at (66.1, 90.1) to (68.4, 92.3) um at 121%. Detailed routing ended with 0 violations.

Times
-----

With 8 cores a sign-off run took 35 (A0) to 63 minutes (the derivative), against 19 to 42 with every core in run ``5cc7ebd`` (B1's repeat with 8 cores in run ``e30ed6b`` took 60); the
whole ``make signoff`` took 4 h 43 min with the builds already made, against 2 h 54 min (with B1's run killed
after 15 minutes) from an empty build in run ``5cc7ebd``. The largest single process held 10.4 GB (the maximum
resident set that ``/usr/bin/time`` reported); the sum over processes was not recorded, and the machine had
11 GB or more free at each look during the run.

Not run or not met
------------------

- No release run was made, so none of these layouts is released; release 1.4 remains the latest release.
- The build folder was not empty at the start, so this run shows the sign-off of the committed layouts in
  one ``make signoff``, not a rebuild from nothing in the same run; run ``5cc7ebd`` rebuilt the same final
  DEFs from an empty build.
- The open items of the README stand: no bench run raises the late hold, the control mutant
  ``entries.train_up_flag[45]`` survives, the compact's predictor region is 65.2% full against 65% (pending
  row) and the compact and B1 drop 1.498% against 1.5%, and only the grade's repair frees the test controls.
