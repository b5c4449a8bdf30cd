Sign-off of every level on the layouts of the up-event mend
============================================================

Run ``5cc7ebd`` is one ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in the working copy at commit
``5cc7ebd``, with ``build/`` empty, on 15 cores and 47 GB with nothing heavy beside it (13:58 to 16:52,
10,464 s, exit 1). It built all six layouts (three builds side by side, 13:58 to 14:04), ran the six sign-off runs
one after the other and each level's own checks beside the next run. The Python package of
``requirements.txt`` was installed before it, since the machine's image had been renewed.

Final DEF SHA-1: A0 ``b9ea4c3d``, B0 ``75b7c5cc``, 1.0 GHz grade ``8ace2952``, compact ``4b9ceec7``, B1
``a6da3dd1``, 64-entry derivative ``facfb116``. All but the grade's equal those of run ``3e8b0f1``, the
``make signoff`` of the same RTL before the grade's flow change.

Sign-off
--------

.. list-table:: sign-off runs of run ``5cc7ebd``
   :header-rows: 1

   * - level
     - sign-off run
     - verdict
     - own checks and proof
   * - A0
     - ``5cc7ebd``, 14:04 to 14:23
     - SIGNOFF PASS, 29 passed
     - pass (14:23 to 14:31)
   * - B0
     - ``5cc7ebd``, 14:23 to 14:52
     - SIGNOFF PASS, 30 passed (284 cells added, resized or moved against 300)
     - pass, scan shift and equivalence proof included (14:52 to 15:03)
   * - 1.0 GHz grade
     - ``5cc7ebd``, 14:52 to 15:21
     - SIGNOFF PASS, 29 passed
     - pass, equivalence proof included (15:21 to 15:31)
   * - compact
     - ``5cc7ebd``, 15:21 to 15:47
     - SIGNOFF PASS, 29 passed
     - pass, with the pending row of the predictor region, equivalence proof included (15:47 to 15:55)
   * - B1
     - ``5cc7ebd``, 15:47 to 16:02
     - no verdict: killed by the kernel for memory (its Python process held 6.9 GB), with every core in use
     - fail (16:02 to 16:10): the targets check found no bench log; the proof (EQUIVALENT), scan, reset, views, pins, abstract and spare checks passed
   * - B1
     - ``e30ed6b``, 16:44 to 17:44 (3,575 s, 8 cores)
     - SIGNOFF PASS, 30 passed (0 cells added, removed, resized or moved against 0)
     - pass, equivalence proof EQUIVALENT (17:48 to 17:52)
   * - 64-entry derivative
     - ``5cc7ebd``, 16:02 to 16:44
     - SIGNOFF PASS, 29 passed
     - pass (16:44 to 16:52)

Figures from the reports (``report.json`` of each passing run, B1's from run ``e30ed6b``; setup at SS, hold at FF, drop on the worse rail):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - drop
     - power
     - placed cells
   * - A0
     - +20.8 ps
     - +4.9 ps
     - 1.282%
     - 110.2 mW
     - 52,677
   * - B0
     - +20.8 ps
     - +4.9 ps
     - 1.282%
     - 110.3 mW
     - 52,922
   * - 1.0 GHz grade
     - +56.6 ps
     - +6.6 ps
     - 1.424%
     - 122.0 mW
     - 52,068
   * - compact
     - +39.0 ps
     - +6.6 ps
     - 1.498%
     - 110.4 mW
     - 52,797
   * - B1
     - +39.3 ps
     - +6.6 ps
     - 1.498%
     - 110.4 mW
     - 52,797
   * - 64-entry derivative
     - +16.3 ps
     - +7.3 ps
     - 0.873%
     - 112.4 mW
     - 63,475

Every level caught 30 of 30 mutants and 19 of 20 control mutants, with lines and branches at 100%. The one
control survivor at every level is ``entries.train_up_flag[45]`` stuck at 0. The store rates are those of
the RTL: 28.80 GB/s (32.00 at the grade) in the workload and 28.19 (31.32 at the grade) in ``fill_pressure``.

B1's run and its repeat
-----------------------

B1's sign-off run in run ``5cc7ebd`` used every core, as each sign-off run did then, and with the bench's
compiles and the timing audits side by side it outgrew the machine's 47 GB 15 minutes in; the kernel killed
its Python process (6.9 GB), and ``make signoff`` went on to the derivative and exited 1 at the end. Nothing
else ran beside it: the compact's own checks had ended six minutes before. Commit ``6ca0cd5`` (with
``e30ed6b`` for A0's and B1's targets) gives each sign-off run 8 cores (``SIGNOFF_JOBS``). B1's run repeated
with 8 cores (``make signoff-compact-b1 SIGNOFF_RECORD=--record``, beside the derivative's own checks for
its first 8 minutes) passed in 3,575 s, its bench check alone
taking 2,855 s, and ``make compact-b1-eqcheck`` and ``make compact-b1-own-checks`` passed after it.
``make signoff`` has not been run whole with 8 cores a run.

The grade's scan-enable tree
----------------------------

In run ``3e8b0f1`` the grade's layout failed sign-off's ``electrical`` check at SS in both modes on one net:
``rebuffer254`` (INVx1, RVT) drives the scan enables of seven ``snoops.s0_line_addr`` flops and the buffer
``rebuffer256`` on a net of 66 um half-perimeter (20 to 22 fF), and sign-off read 339.0 ps at
``rebuffer256/A`` and 336.1 to 338.8 ps at the others against 320. The flow's final report had no slew
violator. The functional constraints hold ``scan_en`` and ``scan_mode`` at 0 (and the shift constraints at
1), and the timer gives a net held constant no slew, so it read 40.2 ps there, and the design repair at
global route, with its 10% slew margin, never saw the tree. With both controls free, the flow's extraction
reads 355.3 ps at the same pin and the same nine pins over the limit.

Commit ``e07b719`` lets a plan free both controls for the design repair at global route
(``repair_test_controls_free``, set in the grade's plan only), and makes the final stage of every level write
``final_electrical_test_free.txt``. The repair then found 4 slew violations, resized 4 cells and inserted 5
buffers (1 and 1 with the controls held). Its equivalence proof passed (EQUIVALENT, 21 s, in a separate build
at ``e07b719``).

.. list-table:: the grade before and after the change
   :header-rows: 1

   * - figure
     - run ``3e8b0f1``
     - run ``5cc7ebd``
   * - worst slew with the test controls free, flow's extraction at SS
     - 355.3 ps (``rebuffer256/A``)
     - 268.7 ps (``rebuffer306/A``, on the same final DEF built at ``e07b719``)
   * - sign-off ``electrical``
     - fail, 9 pins up to 339.0 ps
     - pass, worst 260.9 ps at ``rebuffer306/A``
   * - setup at SS, sign-off
     - +56.7 ps
     - +56.6 ps
   * - hold at FF, sign-off
     - +6.6 ps
     - +6.6 ps
   * - drop, worse rail
     - 1.424%
     - 1.424%
   * - power at the workload
     - 122.0 mW
     - 122.0 mW

``final_electrical_test_free.txt`` lists violators only, and is empty at every level in run ``5cc7ebd``.
The other levels' worst slews with the controls free, measured in the flow's extraction on the layouts of
run ``3e8b0f1`` (whose final DEFs run ``5cc7ebd`` rebuilt unchanged), are 226.6 ps at A0 and B0, 234.8 ps at
the compact and B1 and 280.9 ps at the derivative (a scan enable of ``entries.entry[18].line_addr_q[10]``).
Their repair still runs with the controls held.

Run ``3e8b0f1``
---------------

Run ``3e8b0f1`` signed off A0 (06:53 to 07:29, 29 passed), B0 (07:29 to 08:05, 30 passed, 284 cells added,
resized or moved against 300), the compact (08:42 to 09:15) and B1 (09:15 to 10:06, 0 cells added, removed,
resized or moved, 81 nets differ), each with its own checks and proof passing. The grade failed as above,
its own checks passing on the failing layout. The derivative's run was still going at 10:47, and its result
was lost with the build folder when the machine stopped, so that run ended with no verdict for the
derivative and no exit status.

The late hold
-------------

A probe in a scratch copy of the RTL (not committed) counted the cycles of the predictor's late hold and the
age of the oldest unread up event over every run of the benches of A0, B0, B1 and the derivative in the
simulator. The hold never rose; the oldest unread up event was at most 23 cycles old at 48 entries and 25 at 64,
both in ``commit_and_up_window_under_load``, against the 30 at which the hold rises. Two scratch variants of
that part at A0, one with 32 snooped lines released one a cycle and one with 34 partial lines evicted by
``EVICT_RESERVE`` while 10 full lines commit, reached 10 and 6 cycles. The README lists this as an open item.

Not run or not met
------------------

- No release run was made, so none of these layouts is released.
- ``.ci/run`` on a clean clone of ``6b12a31`` with an empty ``HOME`` passed in 2,612 s, against the aim of
  20 minutes; there its sign-off lock checks had no locked files beside the clone and were not applicable.
- ``make signoff`` exited 1 in run ``5cc7ebd`` (B1's run killed for memory); no single ``make signoff``
  has passed at all six levels.
