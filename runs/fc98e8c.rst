Release 1.4: all six levels from one clone
==========================================

Run ``fc98e8c`` is release 1.4's ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of
commit ``fc98e8c`` beside the working copy, with an empty ``HOME``. It rebuilt the six layouts in three side
by side builds (00:03:48 to 00:10:52), signed the levels off one after the other and ran every level's own
checks and equivalence proof beside the next sign-off run. Every final DEF equals the one signed off before
(SHA-1 A0 ``59135475``, B0 ``5f46e66b``, grade ``7f925e84``, compact ``27318ec1``, B1 ``9f8a9c70``,
64-entry derivative ``ac1903a6``).

.. list-table:: Release 1.4's ``make signoff`` (the log's step lines)
   :header-rows: 1

   * - level
     - sign-off run
     - result
     - own checks and proof
   * - A0
     - 00:10:52 to 00:31:05 (1,213 s)
     - SIGNOFF PASS, 29 passed
     - pass (00:31 to 00:42)
   * - B0
     - 00:31:05 to 00:54:05 (1,380 s)
     - SIGNOFF PASS, 30 passed
     - pass, equivalence proved (00:54 to 01:10)
   * - 1.0 GHz grade
     - 00:54:05 to 01:20:00 (1,555 s)
     - SIGNOFF PASS, 29 passed
     - pass, equivalence proved (01:20 to 01:31)
   * - compact
     - 01:20:00 to 01:39:08 (1,148 s)
     - SIGNOFF PASS, 29 passed
     - pass, equivalence proved (01:39 to 01:50)
   * - B1
     - 01:39:08 to 02:07:59, killed; again alone 02:55:45 to 03:19:03 (1,398 s)
     - killed by the kernel's out-of-memory handler in its ``power`` check; the run again on the same build:
       SIGNOFF PASS, 30 passed (antenna, levels, faults and record not applicable)
     - pass, equivalence proved in 14 s (02:08 to 02:20)
   * - 64-entry derivative
     - 02:07:59 to 02:43:42 (2,143 s)
     - SIGNOFF PASS, 29 passed
     - pass, equivalence proved in 10 s (02:44 to 02:50)

B1's first run had passed 23 checks, its bench, coverage, mutants and DRC among them, when the kernel killed
the sign-off process (6.6 GB resident) at 02:06 with the machine's 47 GB spent. Jobs outside the release ran
beside it at that time: three drop analyses of a grid study and testbench compiles in other folders, against
the rule that nothing heavy runs beside a sign-off run. ``make signoff`` therefore ended with ``signoff: make
exits 1`` (so-compact-b1 fail, every other step pass). B1's own checks, which read the bench logs that the
killed run had written, passed. ``make signoff-compact-b1 THREADS=8 SIGNOFF_RECORD=--record`` then ran B1's
sign-off again in the same clone on the same build, with nothing heavy beside it, and passed. Every
recorded run left ``runs/signoff.csv`` unchanged, and the clone's working tree stayed clean.

The release run of the 64-entry derivative, ``signoff run signoff/store_mshr_e64.toml --release --out
build/signoff/e64_release`` on the same build, followed. Its first attempt (03:20:05) lost its
``routing`` check when the kernel killed one of its router processes for memory at 03:29, with testbench
compiles of other folders beside it, and was stopped. The second attempt, from 03:31:16 to 04:03:16
(1,920 s) with less beside it, ended in SIGNOFF PASS: 30 checks passed (frozen, antenna, levels and faults
not applicable), ``lock`` passed, ``rebuilt`` 4 of 4 and ``record`` 23 of 23 matched.

Figures of the sign-off runs (``figures:`` lines)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - level
     - setup slack
     - store rate, under fill
     - written answer
     - synthesis cells
   * - A0
     - +30.9 ps
     - 28.8, 28.19 GB/s
     - 20 edges
     - 43,180
   * - B0
     - +30.9 ps
     - 28.8, 28.19 GB/s
     - 20 edges
     - 43,250
   * - 1.0 GHz grade
     - +48.6 ps
     - 32.0, 31.32 GB/s
     - 20 edges
     - 45,423
   * - compact
     - +68.9 ps
     - 28.8, 28.19 GB/s
     - 20 edges
     - 43,250
   * - B1
     - +67.8 ps
     - 28.8, 28.19 GB/s
     - 20 edges
     - 43,382
   * - 64-entry derivative
     - +65.2 ps
     - 28.8, 28.19 GB/s (28.8 at 100-cycle latency, 50 entries in use)
     - 21 edges
     - 52,108

Not run or not met here
-----------------------

- The release run was made for the 64-entry derivative alone. The other five levels' layouts,
  configurations and records are those of their earlier release runs.
- B1's sign-off in ``make signoff`` did not finish. Its passing run is a second invocation on the same
  build, not a step of the one ``make signoff``.
