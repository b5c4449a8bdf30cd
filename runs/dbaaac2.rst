First full sign-off of the routed block
=======================================

Run ``dbaaac2`` (RTL ``206904d``) is the first to reach the final stage and the GDS, and the first on which
the whole sign-off ran. The final stage fills every row with the fillers of both thresholds, since the
LVT fillers alone left the RVT cells' gaps open (DPL-0050 in run ``e64c5dc``).

Layout figures
--------------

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
     - +24.0 ps
     - 0
     - +5.1 ps
     -
     -
     - 11,926 um2 (53%)
   * - global route, repaired
     - +49.6 ps
     - 0
     - +6.2 ps
     - 0
     -
     - 12,019 um2 (54%)
   * - detailed route
     -
     -
     -
     -
     - 0
     -
   * - final, extracted
     - +90.7 ps (SS)
     - 0
     - +5.3 ps (FF)
     -
     - 0
     - 12,019 um2 (54%)

On extracted wires the macros led the registers by 96.4 ps at SS and 47.8 ps at FF. The worst hold at a
macro input was +12.2 ps at FF, and 6 hold buffers stand on 13 of the 1,996 macro inputs. ``cfg_clk``
reached its registers 8.8 ps after ``clk``'s mean at SS and 15.1 ps after it at FF.

Sign-off
--------

``signoff run signoff/store_mshr.toml`` ended in ``SIGNOFF FAIL`` after 41 minutes, most of them in the
per-port audit of the constraints. These checks passed: lock, size, design, placement, grid, macros,
equivalence, rtl, parasitics, corners, clocks, constrained, sdc, exceptions, routing, drc (0 markers
beyond the 40,558 of the 16 rules that stock blocks break), lvs, power (109.2 mW, 91.1 mW of it the
macros' stated power) and ir (1.12%, fed over the grid's own M9 pins). Clock skew was 16.2 ps, port skew
8.6 ps and the worst clock slew at TT 32.5 ps.

The failures by class:

.. list-table::
   :header-rows: 1

   * - class
     - item
     - figure
     - cause
   * - setup
     - none
     - +99.5 ps (func, SS)
     -
   * - hold
     - ``removal/shift/SS``, ``TT``, ``FF``
     - -72.8 ps, 4 endpoints
     - the reset ports reach their synchronizer stages' clear with no delay, while the shift mode
       moves them with the clocks; func hold is +5.8 ps at FF
   * - electrical
     - ``port_buffers``
     - ``rst_n``
     - repair left ``rst_n`` driving an inverter and the synchronizer stages directly
   * - routing, DRC, LVS, IR, power
     - none
     -
     -
   * - function and logic
     - bench ``snoop`` and ``fallback``, coverage, mutants, gatesim
     -
     - the RTL of this run breaks the request order rule after a snoop and never ages an entry past
       ``EVICT_AGE`` 63
   * - logic
     - ``structure/unread_input``, ``crossings/reset``
     - 33 inputs
     - unused AXI address and data bits; ``cfg_rst_n`` clears configuration registers read by ``clk``
       logic
   * - project
     - ``record``
     -
     - no ``--record`` run yet

The two layout failures led to the reset removal step of run ``14dcff2``. The RTL failures were left to
the RTL, and the sign-off ran without ``[power]`` sources, so its IR figure is not the bump-fed drop.
