Runs
====

Each row is a run that decided something, named by the commit it ran on. Timing figures are the worst
over the corners, from the flow's estimated wires at global route, from its extracted wires at the final
stage, or from the sign-off's own extraction, as each row says. Cell area is that of every cell but fillers, with its share of the core. Paths into and out
of the macros rest on their typical-only views, so every figure that they bind is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - worst hold
     - overflow
     - router violations
     - cell area
     - record
   * - ``bc5a39d``
     - detailed route, not closed
     - +67.9 ps at global route
     - 0
     - +7.1 ps
     - 0
     - 593
     - 12,049 um2 (54%)
     - `bc5a39d.rst <bc5a39d.rst>`_
   * - ``aac78e3``
     - detailed route, not closed
     - not kept
     - not kept
     - not kept
     - 0
     - 585
     - not kept
     - `aac78e3.rst <aac78e3.rst>`_
   * - ``e64c5dc``
     - detailed route, closed; fill failed
     - +49.6 ps at global route
     - 0
     - +6.2 ps
     - 0
     - 0
     - 12,019 um2 (54%)
     - `e64c5dc.rst <e64c5dc.rst>`_
   * - ``dbaaac2``
     - GDS and full sign-off
     - +90.7 ps final
     - 0
     - +5.3 ps final (func)
     - 0
     - 0
     - 12,019 um2 (54%)
     - `dbaaac2.rst <dbaaac2.rst>`_
   * - ``14dcff2``
     - final; ``slack``, ``electrical`` and ``ir`` checked
     - +69.3 ps sign-off
     - 0
     - +5.9 ps sign-off (func and shift)
     - 0
     - 0
     - 12,009 um2 (54%)
     - `14dcff2.rst <14dcff2.rst>`_
   * - ``4e04e12``
     - GDS and views; ``ir``, ``slack`` and ``electrical`` checked
     - +68.4 ps sign-off
     - 0
     - +5.6 ps sign-off (func and shift)
     - 0
     - 0
     - 12,233 um2 (54%)
     - `4e04e12.rst <4e04e12.rst>`_
   * - ``d66e9eb``
     - detailed placement; die fitted to the 1.3 outline (1.2878 before)
     - +97.1 ps placed
     - 0
     -
     -
     -
     - starting utilization 47.8%
     -
   * - ``e3c3934``
     - ``make signoff`` from a clean checkout: SIGNOFF FAIL (crossings, mutants)
     - +27.7 ps sign-off
     - 0
     - +5.8 ps sign-off (func and shift)
     - 0
     - 0
     - 12,190 um2 (53%)
     - `e3c3934.rst <e3c3934.rst>`_
   * - ``a497a2a``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +24.2 ps sign-off
     - 0
     - +5.1 ps sign-off (func and shift)
     - 0
     - 0
     - 12,168 um2 (53%)
     - `a497a2a.rst <a497a2a.rst>`_
   * - ``3dffcf2``
     - GDS; ``slack`` and ``electrical`` checked; scan chains restitched by clock leaf
     - +23.5 ps sign-off
     - 0
     - +5.5 ps sign-off (func and shift)
     - 0
     - 0
     - 11,705 um2 (51%) at the tree
     - `3dffcf2.rst <3dffcf2.rst>`_
   * - ``8d95340``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass (head before the A0 closure)
     - +27.9 ps sign-off
     - 0
     - +5.4 ps sign-off (func and shift)
     - 0
     - 0
     - 12,101 um2 (53%)
     - `8d95340.rst <8d95340.rst>`_
   * - ``6297739``
     - ``make signoff`` from a clean checkout: SIGNOFF FAIL (equiv, rtl, gatesim, electrical), stopped
     - met (``slack`` passed)
     - 0
     - met
     - 0
     - 0
     - not kept
     - `6297739.rst <6297739.rst>`_
   * - ``db86bf9``
     - A0 sign-off from a clean checkout: every design check passes, record and abstract check fail
     - +30.9 ps sign-off
     - 0
     - +7.6 ps sign-off (func and shift)
     - 0
     - 0
     - 8,197 um2 (sign-off cell area)
     - `db86bf9.rst <db86bf9.rst>`_
   * - ``d37ca98``
     - ``make signoff`` from a clean checkout: A0 SIGNOFF PASS and own checks pass; B0 failed ``electrical``
     - +30.9 ps sign-off
     - 0
     - +7.6 ps sign-off (func and shift)
     - 0
     - 0
     - 8,197 um2 (sign-off cell area)
     - `d37ca98.rst <d37ca98.rst>`_
   * - ``5323b56``
     - B0 sign-off and own checks after the scan-enable fix: SIGNOFF PASS, own checks pass
     - +30.9 ps sign-off
     - 0
     - +7.6 ps sign-off (func and shift)
     - 0
     - 0
     - 8,235 um2 (sign-off cell area)
     - `5323b56.rst <5323b56.rst>`_
   * - ``add199b``
     - ``make signoff`` from a fresh clone: A0 and B0 SIGNOFF PASS, own checks pass; release runs (``--release``) pass on both
     - +30.9 ps sign-off (both)
     - 0
     - +7.6 ps sign-off (both, func and shift)
     - 0
     - 0
     - 8,197 um2 A0, 8,235 um2 B0 (sign-off cell area)
     - `add199b.rst <add199b.rst>`_
   * - ``8e97582``
     - 1.0 GHz grade: B0's layout timed at 1.0 GHz, then the grade's first layout to GDS
     - -87.3 ps B0 at 1.0 GHz; +82.7 ps grade (final-stage extraction)
     - -4,032 ps B0; 0 grade
     - +7.4 ps B0; +5.1 ps grade
     - 1 track on 1 edge
     - 0
     - 11,910 um2 (52%), flow
     - `8e97582.rst <8e97582.rst>`_
   * - ``727fc02``
     - grade power grid study: three grids to GDS, sign-off's ``ir`` on each
     - +82.7, +41.6, +58.5 ps (final-stage extraction)
     - 0
     - +5.1 to +5.7 ps
     - 1, 1 and 3 tracks
     - 0
     - 11,901 to 11,910 um2 (52%), flow
     - `51a3bc0.rst <51a3bc0.rst>`_
   * - ``51a3bc0``
     - grade sign-off with ``--record``: SIGNOFF PASS; own checks pass after the timing-view check's fix (``e086b12``)
     - +48.6 ps sign-off
     - 0
     - +5.4 ps sign-off (func and shift)
     - 1 track on 1 edge
     - 0
     - 8,291 um2 (sign-off cell area)
     - `51a3bc0.rst <51a3bc0.rst>`_
   * - ``1e82909``
     - release 1.1: ``make signoff`` from a fresh clone, A0, B0 and the grade SIGNOFF PASS, own checks pass; the grade's release run passes
     - +30.9 ps A0 and B0, +48.6 ps grade (sign-off)
     - 0
     - +7.6 ps A0 and B0, +5.4 ps grade (sign-off)
     - 0 A0; 1 track on 1 edge grade
     - 0
     - 8,197 um2 A0, 8,235 um2 B0, 8,291 um2 grade (sign-off cell area)
     - `1e82909.rst <1e82909.rst>`_
   * - ``d585c9e``
     - compact: first layout of the plan with spare cells and the grade's grid (study g0); regions at most 0.631 at global placement; ``ir`` 2.079% on VSS fails
     - +38.4 ps at the final stage (flow)
     - 0
     - +5.3 ps at the final stage (flow)
     - 3 tracks on 3 edges
     - 0
     - 11,877 um2 (66%, flow)
     - `3d9ac66.rst <3d9ac66.rst>`_
   * - ``c9d2605``
     - compact grid study g1 to g4 (study plans over ``d585c9e``'s); g3 passes ``ir`` at 1.863% on VSS and is chosen
     - +56.3 ps g3 at the final stage (flow)
     - 0
     - +5.6 ps g3 (flow)
     - 3 tracks on 3 edges g3
     - 0
     - 11,876 um2 g3 (66%, flow)
     - `3d9ac66.rst <3d9ac66.rst>`_
   * - ``3d9ac66``
     - compact sign-off with ``--record``: SIGNOFF PASS; equivalence proved, own checks pass
     - +68.9 ps sign-off
     - 0
     - +4.8 ps sign-off
     - 3 tracks on 3 edges
     - 0
     - 8,274 um2 (sign-off cell area)
     - `3d9ac66.rst <3d9ac66.rst>`_
   * - ``072f123``
     - release 1.2's ``make signoff`` from a fresh clone: A0, B0, the grade and the compact SIGNOFF PASS, own checks and proofs pass (9,629 s); the compact's release run passed on that build (1,886 s, record 21 of 21 matched)
     - +30.9 ps A0 and B0, +48.6 ps grade, +68.9 ps compact (sign-off)
     - 0
     - +7.6 ps A0 and B0, +5.4 ps grade, +4.8 ps compact (sign-off)
     - 0 A0; 1 track on 1 edge grade; 3 tracks on 3 edges compact
     - 0
     - as recorded in ``runs/signoff.csv`` (unchanged)
     - `072f123.rst <072f123.rst>`_
   * - ``bc35337``
     - release 1.3's ``make signoff`` from a fresh clone: A0, B0, the grade, the compact and revision B1 SIGNOFF PASS, own checks and proofs pass (12,279 s); B1 is the compact's metal-only ECO with 0 cells added, removed, resized or moved and 78 nets rerouted; B1's release run passed on that build (2,326 s, record 22 of 22 matched)
     - +30.9 ps A0 and B0, +48.6 ps grade, +68.9 ps compact, +67.8 ps B1 (sign-off)
     - 0
     - +7.6 ps A0 and B0, +5.4 ps grade, +4.8 ps compact and B1 (sign-off)
     - 0 A0; 1 track on 1 edge grade; 3 tracks on 3 edges compact; B1 routed incrementally
     - 0
     - as recorded in ``runs/signoff.csv``, B1's 8,274 um2 (sign-off cell area), its rows added in ``cd11a72``
     - `bc35337.rst <bc35337.rst>`_
   * - ``66ef4d5``
     - 64-entry derivative's sign-off with ``--record``: SIGNOFF PASS (29 checks, 1,994 s); equivalence proved, own checks pass; bench at 64 entries first, with one bench defect fixed
     - +65.2 ps sign-off
     - 0
     - +6.9 ps sign-off
     - 2 tracks on 2 edges
     - 0
     - 9,741 um2 (sign-off cell area)
     - `66ef4d5.rst <66ef4d5.rst>`_
   * - ``0316838``
     - 64-entry derivative's lock, design, bench, coverage and mutant checks with the two parts for the survivors of ``66ef4d5``: mutants 30 of 30 and 19 of 20 (684 s)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `66ef4d5.rst <66ef4d5.rst>`_
   * - ``fc98e8c``
     - release 1.4's ``make signoff`` from a fresh clone: the six layouts rebuilt to their released DEFs; A0, B0, the grade, the compact and the 64-entry derivative SIGNOFF PASS, own checks and proofs pass; B1's run killed for memory, then SIGNOFF PASS alone on the same build (1,398 s); the derivative's release run passed (1,920 s, record 23 of 23 matched)
     - +30.9 ps A0 and B0, +48.6 ps grade, +68.9 ps compact, +67.8 ps B1, +65.2 ps derivative (sign-off)
     - 0
     - +7.6 ps A0 and B0, +5.4 ps grade, +4.8 ps compact and B1, +6.9 ps derivative (sign-off)
     - as released
     - 0
     - as recorded in ``runs/signoff.csv`` (unchanged)
     - `fc98e8c.rst <fc98e8c.rst>`_
   * - ``3fea75d``
     - ``make signoff`` in the working copy: all six levels laid out again from the mended RTL with the block's grid; A0, the grade, the compact, B1 and the 64-entry derivative SIGNOFF PASS; B0 failed (a reused net inverted in the layout, slew on the reset's new loads); own checks of the grade (view check, ``st_credit`` 16.1 ps pessimistic) and the compact (spare check) failed
     - +12.5 ps A0, +85.7 ps grade, +40.2 ps compact and B1, +26.7 ps derivative (sign-off)
     - 0
     - +6.5 ps A0, +7.3 ps grade, +6.9 ps compact and B1, +6.4 ps derivative (sign-off)
     - not read
     - 0
     - 8,209 um2 A0, 8,245 grade, 8,300 compact and B1, 9,743 derivative (sign-off cell area)
     - `3fea75d.rst <3fea75d.rst>`_
   * - ``4c48caa``
     - layouts of the up-event mend at every level; A0, the compact and B1 SIGNOFF PASS; B0's runs stopped by the kernel for memory after an ``electrical`` fail, mended in ``699759b``; the grade failed ``electrical`` before its slew margin and was not signed off after it; the derivative's run did not finish in the session
     - +20.8 ps A0, +39.0 ps compact, +39.3 ps B1 (sign-off)
     - 0
     - +4.9 ps A0, +6.6 ps compact and B1 (sign-off)
     - not read
     - 0
     - 8,462 um2 A0 (sign-off cell area)
     - `4c48caa.rst <4c48caa.rst>`_
   * - ``3e8b0f1``
     - one ``make signoff`` of the layouts of the up-event mend: A0, B0, the compact and B1 SIGNOFF PASS with own checks; the grade failed ``electrical`` on its scan-enable tree (9 pins up to 339.0 ps against 320), mended in ``e07b719``; the derivative's result lost when the machine stopped
     - +20.8 ps A0, +39.0 ps compact, +39.3 ps B1, +56.7 ps grade (sign-off)
     - 0
     - +4.9 ps A0 and B0, +6.6 ps compact, B1 and grade (sign-off)
     - not read
     - 0
     - 8,462 um2 A0 (sign-off cell area)
     - `5cc7ebd.rst <5cc7ebd.rst>`_
   * - ``5cc7ebd``
     - one ``make signoff`` of the layouts that the committed tree builds: A0, B0, the grade, the compact and the derivative SIGNOFF PASS with own checks; B1's run killed for memory with every core, and passed when repeated with 8 cores in ``e30ed6b``, own checks and proof passing; ``make signoff`` exited 1
     - +20.8 ps A0 and B0, +56.6 ps grade, +39.0 ps compact, +39.3 ps B1, +16.3 ps derivative (sign-off)
     - 0
     - +4.9 ps A0 and B0, +6.6 ps grade, compact and B1, +7.3 ps derivative (sign-off)
     - not read
     - 0
     - 8,462 um2 A0, 8,386 grade, 8,535 compact, 10,080 derivative (sign-off cell area)
     - `5cc7ebd.rst <5cc7ebd.rst>`_
   * - ``21cd512``
     - one ``make signoff`` of the layouts that the committed tree builds, 8 cores a sign-off run: A0, B0, the grade, the compact, B1 and the derivative SIGNOFF PASS with own checks and proofs; ``make signoff`` exited 0
     - +20.8 ps A0 and B0, +56.6 ps grade, +39.0 ps compact, +39.3 ps B1, +16.3 ps derivative (sign-off)
     - 0
     - +4.9 ps A0 and B0, +6.6 ps grade, compact and B1, +7.3 ps derivative (sign-off)
     - not read
     - 0
     - 8,462 um2 A0, 8,386 grade, 8,535 compact, 10,080 derivative (sign-off cell area)
     - `21cd512.rst <21cd512.rst>`_
   * - ``ba8f319``
     - B0's sign-off after the ECO mend (layout's own logic for reused nets, new loads spread to equal drivers): SIGNOFF PASS, 298 ECO cells, own checks and proof pass
     - +6.2 ps (sign-off)
     - 0
     - +6.5 ps (sign-off)
     - as A0's
     - 0
     - 8,248 um2 (sign-off cell area)
     - `3fea75d.rst <3fea75d.rst>`_
   * - ``4059ce7`` grid study
     - layouts of the released RTL to the final stage with denser grids, judged by the drop analysis alone: A0 1.32%, grade 1.42%, compact with the narrow mesh 1.547% and with denser M7 as well 1.493% on VSS
     - +36.0 ps A0, +42.8 ps grade, +28.3 ps compact (flow, final)
     - 0
     - +6.7 ps A0, +4.7 ps grade, +5.2 ps compact (flow, FF)
     - not read
     - 0
     - not read
     - `4059ce7-grid.rst <4059ce7-grid.rst>`_
