Sign-off of revision B0
=======================

Run ``5323b56`` is ``make signoff-revb SIGNOFF_RECORD=--record`` with the own checks of B0 (``eco-scan``,
``eco-eqcheck`` and ``own-checks`` with ``REV=b0``), on the ECO that ``make eco`` built at that commit from
the A0 layout of run ``d37ca98``. It follows that run, whose B0 sign-off failed ``electrical`` on the scan
enable of the 54 new flops, and it ran in the working checkout of that commit, with no change to any file,
beside the A0 own checks of run ``d37ca98``.

Verdict
-------

::

    PASS  frozen       10 of 10 items passed, 582 s
    PASS  equiv        6 of 6 items passed, 681 s
    PASS  lvs          7 of 7 items passed, 914 s
    PASS  rtl          7 of 7 items passed, 1054 s
    PASS  gatesim      24 of 24 items passed, 1657 s
    PASS  drc          3 of 3 items passed, 1884 s
    PASS  mutants      2 of 2 items passed, 1971 s
    PASS  ir           2 of 2 items passed, 2108 s
    PASS  sdc          21 of 21 items passed, 2790 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS store_mshr_revb: 30 passed; not applicable: antenna, levels, faults, record

The own checks of B0::

    SCAN PASS                      (make eco-scan, 32 chains)
    Verdict: EQUIVALENT (exit 0)   (make eco-eqcheck)
    SCAN PASS
    XPROP PASS
    TARGETS PASS
    ABSTRACT PASS slow / typical / fast
    own-checks: every check passed

The ECO
-------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - flops added
     - 54
   * - logic added
     - 219
   * - removed
     - 38
   * - resized (repair round)
     - 1
   * - moved
     - 0
   * - added, resized or moved (limit 300)
     - 274

The stage routed 679 nets again. Its own timing, before and after, at the worst endpoint:

::

    mode   corner   check   a0_wns_ps  b0_wns_ps b0_failing
    func   slow     setup        23.7       23.7          0
    func   slow     hold         21.6       21.6          0
    func   fast     setup       304.0      306.5          0
    func   fast     hold          7.4        7.4          0
    shift  slow     setup      3661.7     3664.2          0
    shift  slow     hold         21.6       21.6          0
    shift  fast     setup      3802.6     3803.7          0
    shift  fast     hold          7.4        7.4          0

Chains 3 to 16 grew by 1 to 9 flops, to at most 381, and the scan shift passed through all 32. The
equivalence checker proved the ECO netlist equal to B0's RTL (``make eco-eqcheck``, about 2 minutes at 4
threads, from the resets).

Sign-off's own count of the change is ``cells_added=273 cells_removed=38 cells_resized=1 cells_moved=1
eco_cells=275`` (the goal is at most 300) and 964 rerouted nets, where the stage counts the 679 nets whose
pins it changed. Sign-off figures of B0: setup slack +30.9 ps (func, SS), hold +7.6 ps, shift setup
+3,722 ps, 51,037 placed cells, 11,707 registers, static drop 1.86%, 109.7 mW, mutants 30 of 30 and 20 of
20, lines and branches 100%.

Not run: the release run (``--release``) of either revision.
