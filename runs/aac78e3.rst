M5 straps moved off the macro pin edges
=======================================

Run ``aac78e3`` followed the 593 router violations at the east predictor column of run ``bc5a39d``.

Cause taken
-----------

The core M5 strap pairs stood at a pitch of 5.4 um from an offset of 0.3 um. One pair ended 0.04 um
outside the pin edge of the east predictor column (R0, pins on its west edge), while the other three
macro columns had their pin edges at least 1.7 um from any pair outside them.

Fix tried
---------

The power grid script now chooses the M5 offset where the nearest strap pair outside any macro pin edge
is farthest from it, found from the placed macros. It chose 3.984 um, which leaves 1.73 um at every pin
edge.

Result
------

Detailed routing again stopped with 585 violations at the same column, so the straps were not the cause::

    Violations left: 294 Metal Spacing on M4, 132 Short on M4, 86 Lef58EolKeepOut on M4, ...
      30 at ( 51.38 116.63 ) - ( 51.51 117.96 ): pins or wires hemmed in by obstructions or supply wires

The markers lay between signal nets of neighbouring pins: vias from M4 up to M5 and M6 stacked inside the
24 nm pin column (V5 cut shorts at x = 51.408 to 51.432 um), and M4 stubs against the ends of the macro's
own M4 supply bars. The offset change was kept, since it costs nothing. The stage figures ahead of
detailed routing were not kept for this run.

.. list-table::
   :header-rows: 1

   * - run
     - M5 offset
     - clearance at the worst pin edge
     - router violations
   * - ``bc5a39d``
     - 0.300 um
     - 0.04 um
     - 593
   * - ``aac78e3``
     - 3.984 um
     - 1.73 um
     - 585
