Reset removal in the shift mode and bump-fed IR drop
====================================================

Run ``14dcff2`` (RTL ``206904d``) followed the two layout failures of run ``dbaaac2``. It was built in a
scratch build folder while that sign-off ran, and checked with ``--only slack,electrical,ir`` under a
scratch copy of the configuration that adds the bump feed points of ``scripts/power_sources.py``.

Cause
-----

In the shift mode the tester moves ``rst_n`` and ``cfg_rst_n`` with the clocks, so each synchronizer
stage's asynchronous clear has a removal check there, while the functional mode bounds the resets by a
one-period delay alone. Both ports reached their stages with no delay::

    fail removal/shift/SS: -0.072834 ns (at least 0), rst_n to core_reset_gen.stage_first$_DFF_PN0_/RESETN;
      4 of 4 endpoints miss, by 0.1863 ns in all
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Fix
---

A reset removal step now follows the clock tree repair. It times the shift mode, gives each reset port a
buffer of its own and puts buffers in front of the synchronizer stages until removal holds at every
corner by 50 ps on placed wires, since routing took 35 ps off the placed figure in run ``dbaaac2``. It
took 8 buffers on ``rst_n`` and 8 on ``cfg_rst_n``. Both are kept from later repair.

Result
------

.. list-table::
   :header-rows: 1

   * - check
     - run ``dbaaac2``
     - run ``14dcff2``
   * - ``slack``
     - 42 of 45
     - 45 of 45
   * - worst shift-mode hold or removal
     - -72.8 ps (SS)
     - +5.9 ps (FF)
   * - worst functional setup, hold
     - +99.5 ps (SS), +5.8 ps (FF)
     - +69.3 ps (SS), +5.9 ps (FF)
   * - ``electrical``
     - 12 of 13
     - 13 of 13

Routing closed with no violation again, and global routing had no overflow. The functional setup slack
moved by 30 ps with placement alone, since the reset step does not touch the data paths.

Fed at one point on each M9 strap under the bumps, 50 um apart for each rail, instead of over the grid's
own M9 pins, the drop failed::

    fail drop/VDD: 4.7981 % (at most 2), 33.6 mV at data[5].bank.macro (111.91, 46.08)
    fail drop/VSS: 6.92 % (at most 2), 48.4 mV at data[4].bank.macro (111.91, 16.08)

The average drop on VSS was 20.3 mV, so the whole mesh, not the macros' own straps, sets it: the M8 and
M9 straps, 1.6 um wide at a 10.8 um pitch for each rail, cover less than a third of the die, and the
macros draw 91 of the 109 mW. Run ``4e04e12`` widens the mesh.
