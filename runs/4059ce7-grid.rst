Power grid for the block's share of the drop limit
==================================================

The static drop limit of 2% per rail is shared between the chip and the block: 1.5% for the block's grid
from the M9 feed points down, 0.5% for the chip above them. Released layouts dropped 1.86% on VSS (A0, B0,
the compact and B1) and 1.71% (the grade), so each level's sign-off configuration now holds the drop figure
to 1.5% with a goal, and the grid was studied on layouts of the released RTL.

Each study layout was built to the final stage with the flow of ``4059ce7`` and a study plan that sources
the level's committed plan and sets only the grid (``make final``, ``make grade-final`` or ``make
compact-final`` with ``PNR_DIR``, ``GRADE_PLAN`` or ``COMPACT_PLAN`` pointing at it, 2 threads), and judged
by ``signoff run --only ir`` on a copy of the level's configuration with the feed points that
``scripts/power_sources.py`` gives for the layout. The mesh settings became plan variables of
``flow/power.tcl`` for the study.

.. list-table::
   :header-rows: 1

   * - study
     - grid
     - VSS drop
     - VDD drop
     - flow setup WNS at SS
     - router violations
   * - A0, released
     - B0's first grid
     - 1.86%
     - 1.61%
     - +23.7 ps
     - 0
   * - s1
     - A0 with the narrow mesh (straps 0.48 um at 0.04 um spacing, 1.04 um pitch)
     - 1.703%
     - 1.469%
     - +23.8 ps
     - 0
   * - s2
     - A0 with the compact's grid below the mesh
     - 1.322%
     - 1.186%
     - +36.0 ps
     - 0
   * - s3
     - s2 with the narrow mesh
     - 1.254%
     - 1.092%
     - +39.4 ps
     - 0
   * - grade, released
     - the grade's grid
     - 1.71%
     - 1.44%
     - +41.6 ps
     - 0
   * - g1
     - the grade with the compact's grid below the mesh
     - 1.422%
     - 1.328%
     - +42.8 ps
     - 0
   * - compact, released
     - g3 of the compact's study
     - 1.86%
     - 1.36%
     - +56.3 ps
     - 0
   * - m1 (named c1 in the study folders)
     - the compact with the narrow mesh
     - 1.547%
     - 1.185%
     - +28.3 ps
     - 0
   * - m2 (c2)
     - m1 with M7 pairs every 1.35 um over the macros
     - 1.493%
     - 1.139%
     - +49.4 ps
     - 0

A0 and the grade take the compact's grid below the mesh (s2, g1), which ``flow/plan.tcl`` now sets for every
level, and keep the 2 um mesh. Their worst VSS points moved from the south data banks' supply pins to
clock leaf buffers beside them (9.25 mV at ``macro_clock_leaf6058`` in s2). The narrow mesh alone (s1) took
0.16 points off A0's VSS drop, and on top of s2 only 0.07 more, so A0 does without it.

The compact has 6 bumps a rail, and its east band and column lie 35 to 48 um east of the VSS bumps at
x 73.1 um. In m1 the VSS drop still runs from 1 to 3 mV in the west half to 8 to 10 mV in the east band,
which is the lateral drop along the M8 straps, now at their densest, and m1 misses the share by 0.05 points.
M7 pairs every 1.35 um over the macros as well (m2) bring the VSS drop to 1.493%, 0.007 points inside, and
the compact takes m2. Its first drop analysis was stopped for memory beside a release run and was run again
after it. m2 takes M7 over the macro columns that study g4 of the compact took to 81%, where B1's metal-only
change routes to its spares, so B1's ECO on a compact built with it may route with fewer tracks.

``signoff run --only drc`` on m1's GDS passed (42 of the die's 208 windows, 94,074 markers in 18 rules that
stock blocks break too, against 78,999 in 14 rules for B1's released layout).

Not run or not met here
-----------------------

- The studies ran on the released RTL. The layouts that carry the grid have not been built or signed off.
- The DRC deck ran on m1, not on m2, and on 42 windows, as the command draws them.
- m2's margin of 0.007 points on VSS will move with the new RTL's placement.
- No study separated the drop between the mesh and the straps below it by measurement; the causes above
  come from the drop maps.
