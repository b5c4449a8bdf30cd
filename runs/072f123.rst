Release 1.2: all four levels from one make signoff
==================================================

Run ``072f123`` is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of that commit
(``/var/cache/store_mshr/rel12``), with an empty build folder and an empty ``HOME``. It checked the Python
packages of ``requirements.txt`` (installed), built A0 and B0, the 1.0 GHz grade and the compact derivative
side by side with their views, then ran the sign-off command on the four levels one after the other, each
level's own checks beside the next level's run. All four ended in SIGNOFF PASS, every own check and every
equivalence proof passed, and ``make signoff`` exited 0 after 9,629 s (20:15:18 to 22:55:47). The recorded
runs wrote the figures that ``runs/signoff.csv`` already held, so the file came out unchanged.

Layouts
-------

Each final DEF equals the one that its sign-off run judged before: A0's SHA-1 begins ``59135475`` and B0's
``5f46e66b`` (release 1.0, run ``add199b``), the grade's ``7f925e84`` (run ``51a3bc0``) and the compact's
``27318ec1`` (run ``3d9ac66``). The committed views of all four levels equal the rebuilt ones (sign-off's
``rebuilt`` check on each, and a byte comparison of the abstract, timing views and pin order of a side-by-side
build of ``8e6270a``'s flow in ``build/rb`` before the release).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - package check, the four layouts and their views, three builds side by side at 5 threads each
     - 20:15:18
     - 20:27:04
   * - A0's sign-off run (``SIGNOFF PASS store_mshr: 28 passed``)
     - 20:27:04
     - 21:04:12
   * - A0's own checks, beside B0's run
     - 21:04:12
     - 21:20:43
   * - B0's sign-off run (``SIGNOFF PASS store_mshr_revb: 29 passed``)
     - 21:04:12
     - 21:40:31
   * - B0's scan shift, equivalence proof and own checks, beside the grade's run
     - 21:40:31
     - 21:59:59
   * - the grade's sign-off run (``SIGNOFF PASS store_mshr_1ghz: 28 passed``)
     - 21:40:31
     - 22:17:44
   * - the grade's equivalence proof and own checks, beside the compact's run
     - 22:17:44
     - 22:33:51
   * - the compact's sign-off run (``SIGNOFF PASS store_mshr_compact: 28 passed``)
     - 22:17:44
     - 22:47:37
   * - the compact's equivalence proof and own checks
     - 22:47:37
     - 22:55:47

The machine's used memory, read every 30 s from 22:06 on, peaked at 21.2 GB. Against release 1.1's 3 h 21 min
for three levels, the four levels took 2 h 40 min: the builds run side by side, and the own checks of a level run
beside the next level's sign-off run.

Not run here
------------

- The release run of the sign-off command (``--release``) on the compact has not been run on this build yet.
- The clone stands outside the project's parent folder, so sign-off's ``lock`` check was not applicable in
  these four runs; it passed in the working copy (run ``3d9ac66`` for the compact).
- The GDS files were not compared with earlier ones; the DEFs and the committed views were.
