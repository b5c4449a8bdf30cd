Widened power mesh and bump-fed IR drop
=======================================

Run ``4e04e12`` (RTL ``a39de42``) followed the bump-fed drop of run ``14dcff2``: 4.80% on VDD and 6.92% on
VSS against the specification's 2%, with 20.3 mV of average drop on VSS.

Cause
-----

The bumps feed the block through M9 alone, and the mesh below them was thin: M8 and M9 straps of 1.6 um at
a 10.8 um pitch for each rail covered less than a third of the die, while the macros draw 91 of the block's
109 mW. Each bump also fed each strap under its pad at a single point, so the current crowded into the
strap there.

Fix
---

The M8 and M9 straps are now 2 um wide, the most that the rules allow, at a 6 um pitch for each rail with
1 um between the rails, which covers two thirds of the die. ``scripts/power_sources.py`` centres each rail's
50 um bump grid on the die, so each rail has nine bumps over the block, and feeds every strap under a
16 um pad at four points spread along the pad. Signals stay on M1 to M7, so placement, the clock trees and
routing see no change but for the new RTL of this run.

Result
------

.. list-table::
   :header-rows: 1

   * - run
     - mesh
     - feed
     - VDD drop
     - VSS drop
   * - ``dbaaac2``
     - 1.6 um at 10.8 um
     - the grid's own 12 M9 pins a rail
     - 1.12%
     - 1.12%
   * - ``14dcff2``
     - 1.6 um at 10.8 um
     - 12 points a rail, one a strap under each bump
     - 4.80%
     - 6.92%
   * - ``4e04e12``
     - 2.0 um at 6.0 um
     - 96 points a rail, four a strap under each bump
     - 1.60% (11.2 mV)
     - 1.86% (13.0 mV)

The worst points are the predictor bank 0 macro for VDD and data bank 4 for VSS. The drop rests on the
macros' stated power (1.4 and 1.8 mW each, plus their typical-only Liberty), so it is an estimate, and it
leaves 0.14 points of the 2% for the level above.

The layout of this run, from the flow's own reports on extracted wires:

.. list-table::
   :header-rows: 1

   * - stage
     - WNS
     - TNS
     - worst hold
     - overflow
     - router violations
     - cell area
   * - clock tree, repaired
     - +31.5 ps
     - 0
     - +5.2 ps
     -
     -
     - 12,156 um2 (53%)
   * - global route, repaired
     - +45.8 ps
     - 0
     - +6.3 ps
     - 0
     -
     - 12,233 um2 (54%)
   * - detailed route
     -
     -
     -
     -
     - 0
     -
   * - final, extracted
     - +60.9 ps (SS)
     - 0
     - +5.9 ps (FF)
     -
     - 0
     - 12,233 um2 (54%)

After the tree, with repair off, the worst hold at a macro input was +94.0 ps at SS and +12.1 ps at FF,
with none failing, and the macros led the registers by 96.1 ps at SS and 47.5 ps at FF. Repair then left
21 hold buffers on 20 of the 1,996 macro inputs, from the 5 ps hold margin. On extracted wires ``cfg_clk``
reached its registers 1.6 ps before ``clk``'s mean at SS and 10.6 ps after it at FF, and the port
registers lay within 11 ps of the mean. The reset removal step took 9 buffers on each reset port.

On this layout ``ir``, ``slack`` and ``electrical`` ran and passed: setup +68.4 ps and hold +5.6 ps over
both modes and all three corners, with every removal check met and every port buffered. The full
sign-off was not run again, so DRC, LVS, routing, clocks and the function checks of this layout are
unchecked.
