First pass through the clock tree and routing
=============================================

Run ``bc5a39d`` (RTL ``206904d``) took the placed block through the new clock tree, global route and
detailed route stages for the first time.

Clock trees
-----------

The register trees were built with a 45 ps slew aim and a 25 ps skew limit. The macros were taken off
the ``clk`` tree before it was built and hung on a branch of their own afterwards. A first branch of one
root buffer and three group buffers, each group buffer driving up to 12 macro clock pins of 25 fF over
80 um, reached the macros 257 ps after the port at FF, 165 ps of it in one wire. Wire delay is the same at
both corners, so that branch led the registers by 110 ps at SS and only 46 ps at FF, and 240 macro inputs
missed hold at FF with repair off. The branch was rebuilt with a leaf buffer beside each macro's two
clock pins, a row buffer per macro row, a trunk buffer for the predictor and one for the banks, and a root
buffer by the port. The lead then scaled with cell delay:

.. list-table::
   :header-rows: 1

   * - branch
     - lead at SS
     - lead at FF
     - worst macro input hold at FF, repair off
     - macro inputs failing hold
   * - group buffers
     - 110.8 ps
     - 46.5 ps
     - -68.9 ps
     - 240
   * - leaf, row, trunk and root buffers
     - 105.0 ps
     - 54.3 ps
     - +17.3 ps
     - 0

The ``cfg_clk`` tree, 65 ps deep, was delayed at its root by ten buffers to 331.8 ps against ``clk``'s
mean of 326.3 ps at SS (191.8 against 180.5 at FF).

Routing
-------

Global routing ended without overflow, and setup and hold were met at both corners on its wires.
Detailed routing stopped after four rounds with 593 violations, all at x = 51.4 um between y = 100 and
175 um, the pin edge of the east predictor column::

    Violations left: 294 Metal Spacing on M4, 132 Short on M4, 87 Lef58EolKeepOut on M4, ...
      34 at ( 51.38 154.13 ) - ( 51.51 155.45 ): more nets than tracks
      30 at ( 51.40 116.63 ) - ( 51.51 117.96 ): pins or wires hemmed in by obstructions or supply wires

A core M5 strap pair stood 0.04 um outside that column's pin edge, so the straps were taken as the cause
(run ``aac78e3``).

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
     - +35.6 ps
     - 0
     - +5.4 ps
     -
     -
     - 11,972 um2 (53%)
   * - global route, repaired
     - +67.9 ps
     - 0
     - +7.1 ps
     - 0
     -
     - 12,049 um2 (54%)
   * - detailed route
     -
     -
     -
     -
     - 593
     -

Hold repair after the tree added 6,070 buffers, most of them on scan inputs, whose hold check stands in
the functional mode as well. The shift mode was not timed in the flow.
