Macro pin columns off the M3 and M5 tracks
==========================================

Run ``e64c5dc`` followed run ``aac78e3``, whose 585 router violations stayed at the east predictor
column after the M5 straps had been moved away.

Cause
-----

The four macro columns differ only in their x position against the routing tracks. Each macro's signal
pins are 24 nm wide at its edge. The east predictor column (x = 51.408 um) had an M5 track through the
middle of every pin and an M3 track through it too, and the router stacked vias on neighbouring pins,
0.144 um apart, which collided. The east bank column (x = 107.73 um), whose pin column holds neither an M3
nor an M5 track, routed clean.

Fix
---

The macro placement script now moves each column by up to eight sites from its planned x to the nearest
site where the pin column holds no M3 or M5 track, read from the block's track grids. The east predictor
column moved 0.162 um east, the west predictor column 0.162 um east and the west bank column 0.108 um
west; the east bank column stayed. The regions stay within the plan, and the floorplan check passes.

Result
------

Detailed routing closed in nine rounds, with no violation left::

    [INFO DRT-0199]   Number of violations = 3.
    [INFO DRT-9980] Rings of wire opened on 1 net(s).
    [INFO DRT-0199]   Number of violations = 0.
    route: 0 router violations
    [INFO ANT-0002] Found 0 net violations.
    [INFO DRT-9905] check_wiring: 0 faults.

The final stage then stopped at the fill (DPL-0050, no fillers for the RVT cells), mended in run
``dbaaac2``.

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
     - 0 (585 before)
     -

After the tree the macros led the registers by 100.7 ps at SS and 51.0 ps at FF. With repair off, the
worst hold slack at a macro input was +96.8 ps at SS and +14.4 ps at FF, with none failing. Repair then
left 6 hold buffers on 13 of the 1,996 macro inputs; they come from the 5 ps hold margin, not from a
failing input.
