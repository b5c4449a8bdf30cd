Sign-off of the head before the closure of revision A0
======================================================

Run ``8d95340`` is ``make signoff`` from a clean checkout of the head that carried the post-freeze eviction
fix (``db01d02``) and the outline goal copied into the limits, before any change for the closure of A0. It
shows that the eviction fix holds at sign-off and gives the figures that the closure is measured against.
The whole target took 67 minutes at 8 threads, beside other work on the machine, and no process of it held
more than 7.8 GB.

Verdict
-------

::

    PASS  slack        45 of 45 items passed, 812 s
    PASS  rtl          7 of 7 items passed, 1182 s
    PASS  gatesim      24 of 24 items passed, 1570 s
    PASS  drc          3 of 3 items passed, 1771 s
    PASS  mutants      2 of 2 items passed, 1926 s
    PASS  ir           2 of 2 items passed, 2343 s
    SIGNOFF PASS store_mshr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN PASS
    XPROP PASS
    TARGETS PASS

The new die-area goal passed at 24,131.18 um2. Each own check's fault twin failed on its planted input.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``a497a2a``
     - run ``8d95340``
   * - setup slack, func, SS
     - +24.2 ps
     - +27.9 ps
   * - hold slack, worst (FF, both modes)
     - +5.1 ps
     - +5.4 ps
   * - placed cells
     - 55,529
     - 55,117
   * - registers
     - 11,635
     - 11,639
   * - static IR drop per rail
     - 1.86%
     - 1.86% (13.0 mV)
   * - power at the workload
     - 109.5 mW
     - 109.2 mW
   * - mutants, all modules and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20

Not run here: the hand-off views were built but not compared, since no ``[[rebuilt]]`` entry existed yet.
