Layouts of the mended RTL and the block's drop share: all six levels
=====================================================================

Run ``3fea75d`` lays out every level again from the RTL with the five mends (a line completed just after its
fill, down events under load, a counter read at A1 of a core reset, and the valid and handshake outputs
after short core resets) and with the grid that holds the block to 1.5% of drop per rail, and signs each
level off. It ran in the working copy, not in a fresh clone, on 15 cores and 47 GB.

- ``make signoff-build THREADS=8`` at ``c52f054`` (06:49) built A0 to its views, B0's ECO, the grade, the
  64-entry derivative and the compact, and stopped at B1's binding: the compact's new layout has no net
  equal to the inverted ``match1`` that ``eco/b1_points.txt`` named as a tap. Commit ``23efdd8`` takes
  ``match1`` in its true polarity with a spare inverter (see `B1's binding`_); the second ``make
  signoff-build`` then finished, and ``3fea75d`` committed the views of all six levels.
- ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` at ``3fea75d``, 06:59:47 to 09:28, signed the levels off
  one after the other and ran each level's own checks beside the next sign-off run.
- B0 failed (see `B0's ECO`_). After the ECO mend of ``99abfdf`` and the views of ``96fa433``, B0 was signed
  off again alone (run ``ba8f319``, ``make signoff-revb THREADS=8 SIGNOFF_RECORD=--record``).

Final DEF SHA-1: A0 ``b851b63b``, B0 ``fea5764c``, grade ``fa865748``, compact ``04dadc1d``, B1 ``a669efb9``,
64-entry derivative ``370085a6``.

Sign-off
--------

.. list-table:: ``make signoff`` at ``3fea75d`` (the log's step lines and verdicts)
   :header-rows: 1

   * - level
     - sign-off run
     - verdict
     - own checks and proof
   * - A0
     - 06:59:47 to 07:13:21
     - SIGNOFF PASS, 29 passed
     - pass
   * - B0
     - 07:13:21 to 07:31:11
     - SIGNOFF FAIL: ``gatesim``, ``equiv``, ``rtl``, ``electrical``; passed again in run ``ba8f319``
     - fail (the equivalence proof of the ECO), then pass, equivalence proved (09:38 to 09:45, outside ``make signoff``)
   * - 1.0 GHz grade
     - 07:31:11 to 07:49:28
     - SIGNOFF PASS, 29 passed
     - fail: ``check-abstract`` at the slow corner (see `Own checks`_)
   * - compact
     - 07:49:28 to 08:10:12
     - SIGNOFF PASS, 29 passed
     - fail: the spare check, mended in ``ba8f319``, then pass, equivalence proved (09:28 to 09:31, outside ``make signoff``)
   * - B1
     - 08:10:12 to 08:40:42
     - SIGNOFF PASS, 30 passed
     - pass, equivalence proved
   * - 64-entry derivative
     - 08:40:42 to 09:18:45
     - SIGNOFF PASS, 29 passed
     - pass, equivalence proved

Figures from the reports (``report.json`` of each run; setup at SS with its worst path, hold at FF):

.. list-table::
   :header-rows: 1

   * - level
     - setup
     - hold
     - drop VSS / VDD
     - power
     - placed cells
   * - A0
     - +12.5 ps, ``rst_n`` to ``snp_resp_valid`` (register paths +36.7 ps)
     - +6.5 ps
     - 1.278% / 1.206%
     - 109.5 mW
     - 51,023
   * - B0
     - +6.2 ps, ``rst_n`` to ``snp_resp_valid`` (register paths +36.7 ps)
     - +6.5 ps
     - 1.278% / 1.206%
     - 109.6 mW
     - 51,281 (298 ECO cells)
   * - 1.0 GHz grade
     - +85.7 ps at 1.000 ns
     - +7.3 ps
     - 1.419% / 1.312%
     - 121.9 mW
     - 51,367 (3.0% SLVT)
   * - compact
     - +40.2 ps (``rst_n`` to ``snp_resp_valid`` +48.5 ps)
     - +6.9 ps
     - 1.491% / 1.150%
     - 109.7 mW
     - 51,555 (510 spares)
   * - B1
     - +40.2 ps
     - +6.9 ps
     - 1.491% / 1.150%
     - 109.7 mW
     - 51,555 (38 spares used)
   * - 64-entry derivative
     - +26.7 ps, ``rst_n`` to ``snp_resp_valid`` (register paths +30.3 ps)
     - +6.4 ps
     - 0.710% / 0.866%
     - 111.8 mW
     - 61,331 (595 spares)

Every level passed its ``ir_drop_pct`` goal of 1.5%; the compact and B1 by 0.009 points, at data bank 4
(x 101.5, y 16.1 um). Every level caught 30 of 30 mutants and 20 of 20 control mutants, with lines and
branches at 100%, DRC and LVS clean and no router violation. The store rates are those of the RTL:
28.80 GB/s (32.00 at the grade) in the workload, 28.19 (31.32) in ``fill_pressure``, and in
``fill_stream_order`` at every 48-entry level 28.80 with earliest-due or grants-first fill orders, 26.72 with a
random due fill, 7.20 with every half-0 data beat first and 6.75 with every half-1 data beat first (grade
32.00, 29.69, 8.00 and 7.50).

The reset mend's asynchronous arc from ``rst_n`` through the port gate to the four valid outputs is now the
worst setup path of A0, B0 and the derivative, against the reset port's bound of one clock period (``set_max_delay`` from ``rst_n``).

B1's binding
------------

With ``match1`` inverted by a spare inverter, the first binding let the configuration cone, which has 532 ps
of slack, take cluster 11's two inverters (the gates are bound in order of depth, and at equal depth by
name). Row bit 34's inverter then went to cluster 09, 50 um south of its register, and missed setup:

::

    predictor.t2_row\[34\]$_SDFFE_PP0P_/D        slow       -126.9      187.7
    predictor.t2_row\[35\]$_SDFFE_PP0P_/D        slow        -36.3      227.9

With the configuration cone bound to clusters 17, 05 and 23 alone, cluster 11 is left to the T1 cone. The
change then takes 38 spares (09: 2, 10: 13, 11: 14, 17: 7, 23: 2), adds, removes, resizes and moves no cell,
and its endpoints keep at least +44.1 ps (flow, SS):

.. list-table::
   :header-rows: 1

   * - endpoint
     - compact
     - B1
   * - ``t2_row[1]``, ``[2]``, ``[3]``
     - +185.6, +188.8, +144.8 ps
     - +56.3, +103.3, +60.7 ps
   * - ``t2_row[33]``, ``[34]``, ``[35]``
     - +163.9, +149.2, +146.1 ps
     - +50.9, +44.1, +44.4 ps
   * - ``config_slave.read_data[2]``
     - +541.9 ps
     - +435.4 ps

B0's ECO
--------

B0's first sign-off failed four checks:

::

    equiv    registers fail 1 of 11709 registers' next states differ from the synthesised netlist: entries.train_evict_flag[44]
    gatesim  final/test=predictor_training fails from seed1, seed2, seed3, ones: ... line 20000115b3 requested MakeUnique, expected ReadUnique
    electrical  slew/func/SS fail 23 pins over; worst eco_68286/C 0.357 ns (at most 0.32)

The patch script proved each reused net equal by the synthesized netlist of A0, and assumed the layout's
net of the same name carries the same function. In the new layout, repair had rebuffered ``_10823_``
through a pair of inverters and left the name ``_14715_`` on the inverted side, so the reused ``_46451_/Y``
was the complement in the layout and flag 44's next state was wrong. The patch now indexes and proves every
reused net by the layout's own logic, with repair's cells among the candidates. The slew misses came from 11
new loads of the core reset on one INVx1 with 11 loads of its own; the patch now lists the layout's other
drivers proven equal to each reused one, and the layout stage moves each new load to the nearest of them,
at most four a driver (32 loads moved). The ECO adds 244 logic cells (one a hold buffer of the repair round)
and 54 flops and removes 40, 298 cells added, resized or moved against the limit of 300.

Run ``ba8f319`` (09:20:25 to 09:39:56, 1,171 s) signed B0 off: SIGNOFF PASS, 30 passed, with
``equiv``, ``rtl``, ``gatesim`` and ``electrical`` passing, the frozen table unchanged and the goal of at most
300 cells met (298 counted, 1,000 nets routed again). The reset arc to ``snp_resp_valid`` lost 6.3 ps against
A0's, since the ECO's new loads on the reset tree slow the port gate's input; it keeps +6.2 ps. The equivalence
checker proved B0's layout netlist equal to B0's RTL, and every own check of B0 passed.

Own checks
----------

- A0 and B1: every own check passed, and B1's equivalence was proved.
- The grade: ``check-abstract`` failed at the slow corner. The view's early clock-to-output of ``st_credit``
  is 511.7 ps after the level above's derate, the block's own 527.8 ps, so the view is pessimistic by
  16.1 ps against the check's bound of 15. The earliest path is the core reset synchronizer's
  ``hold_second`` through the port gate (an OA222 and an AND2 in SLVT) to ``st_credit``, which the reset mend
  added. The view's session times the OA222's falling arc at 32.5 ps, the check's own timing session at
  48.0 ps with the same netlist, parasitics and constraints (``scan_mode`` held at 0), so the two timers
  choose different arcs of that cell; the view errs on the safe side for hold at the level above. Every
  other port of every view is within 0.5 ps. Not mended; listed as an open item.
- The compact: the spare check found ``spare_01_SDFHx1_0`` on no chain. Repair had fed its scan input
  through a pair of inverters after ``intake.request_compare_line_addr[30]``, and the check followed buffers
  alone. It follows inverters since ``ba8f319``; the check then passes and still fails on its planted faults.
- The derivative: every own check passed, and its equivalence was proved.

Not run or not met here
-----------------------

- The runs were made in the working copy, not from a fresh clone, and no release run was made.
- The store rate under a fill stream misses 27.0 GB/s under fill orders the interface allows (listed in
  ``signoff/pending``).
- The grade's ``check-abstract`` miss above.
