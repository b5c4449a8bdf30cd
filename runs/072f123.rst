Release 1.2: all four levels from one make signoff, and the compact's release run
==================================================================================

Run ``072f123`` is ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of that commit
(``/var/cache/store_mshr/rel12``), with an empty build folder and an empty ``HOME``. It checked the Python
packages of ``requirements.txt`` (installed), built A0 and B0, the 1.0 GHz grade and the compact derivative
side by side with their views, then ran the sign-off command on the four levels one after the other, each
level's own checks beside the next level's run. All four ended in SIGNOFF PASS, every own check and every
equivalence proof passed, and ``make signoff`` exited 0 after 9,629 s (20:15:18 to 22:55:47). The recorded
runs wrote the figures that ``runs/signoff.csv`` already held, so the file came out unchanged. The release
run of the sign-off command (``--release``) on the compact followed on the same build and passed. Release 1.2
is this commit, ``072f123``.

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

Release run
-----------

The build was moved from ``/var/cache/store_mshr/rel12`` to ``/work/rel12``, beside the working copy, so that
sign-off's ``lock`` check applies. ``signoff run signoff/store_mshr_compact.toml --release --out
build/signoff/release_compact`` then ran on this build from 23:17:15 to 23:48:41 (1,886 s), with nothing else
running and ``runs/signoff.csv`` as committed (SHA-1 ``349090cb`` before and after). It passed, the lock
check among its items, and each recorded figure matched::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 12 s
    PASS  ir           2 of 2 items passed, 1536 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_store_gbps=28.8 bench_cycles=3273 bench_miss_to_request_cycles=4 bench_full_line_write_cycles=5 bench_written_answer_cycles=20 bench_store_gbps_under_fill=28.19 synth_cells=43250 die_area_um2=19124 core_area_um2=17938 cell_area_um2=8273.9 wire_length_um=5.1529e+05 power_mw=109.96 period_ns=1.111 setup_slack_ns=0.068887 hold_slack_ns=0.004777 timed_endpoints=51950 exceptions=8 excepted_endpoints=28 max_delays_ns=3.333
    SIGNOFF PASS store_mshr_compact: 30 passed; not applicable: frozen, antenna, levels, faults

In the same place, ``signoff run --only lock`` on A0's, B0's and the grade's configurations passed (3 of 3,
2 of 2 and 3 of 3 items). The release runs of A0, B0 and the grade were not repeated: their layouts,
configurations and records are those of release 1.0 (A0 and B0, run ``add199b``) and release 1.1 (the
grade, run ``1e82909``), whose release runs passed.

Not run here
------------

- No release run of A0, B0 or the grade on this build (see above).
- In ``make signoff``'s four runs the clone stood outside the project's parent folder, so the ``lock`` check
  was not applicable there; after the move it passed for all four configurations (see above).
- The GDS files were not compared with earlier ones; the DEFs and the committed views were.
