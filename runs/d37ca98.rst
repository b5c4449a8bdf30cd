Sign-off of A0 at the closure, and B0 one check short
=====================================================

Run ``d37ca98`` is ``make signoff SIGNOFF_RECORD=--record`` in a clean checkout of that commit. It closes
revision A0: the review fixes of C4 and C5, the scan chains stitched by clock leaf after the tree, the scan
tail and input buffer fixes of ``f656028``, and every bench change since the RTL freeze.

How it ran
----------

The checkout was cloned at ``a600a29`` and brought to ``d37ca98`` by a fast-forward. Its build folder held
the A0 stages that ``make signoff`` had built there at ``a600a29``. No input of those stages changed between
the two commits, so their content stamps let make keep them, and ``make eco`` and B0's views were rebuilt.
Two earlier invocations in the same checkout ended without a verdict: the sign-off command refuses
``--record`` together with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``), and the next one lost its A0 sign-off to the kernel's out-of-memory killer
while a third sign-off ran beside the two of ``make signoff``. The two sign-off runs of ``make signoff`` go
side by side and need about 40 GB between them, so nothing else heavy may run beside them.

A0 verdict
----------

::

    PASS  rebuilt      5 of 5 items passed, 16 s
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        45 of 45 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed, 2019 s
    PASS  sdc          21 of 21 items passed, 3043 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS store_mshr: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's own checks passed on the same layout, and each one's fault twin failed on its planted
input, as it must::

    scan shift: 32 chains, 372 or 373 flops on clk and 95 on cfg_clk
    SCAN PASS
    XPROP PASS
    PASS outline aspect: die 136.242 x 177.120 um, north-south over east-west 1.3000, target 1.3 within 0.5%
    PASS cfg_clk insertion: mean at 97 cfg_clk flops 321.5 ps, at 11556 clk flops 337.0 ps, difference -15.5 ps, at most 30
    TARGETS PASS
    ABSTRACT PASS slow
    ABSTRACT PASS typical
    ABSTRACT PASS fast
    own-checks: every check passed

The shell of ``make signoff`` was then stopped before B0's own checks, which would have run on the B0
layout that the scan-enable fix replaced.

B0 in the same run
------------------

B0's sign-off passed every check it reached (lock, rebuilt, size, structure, design, crossings, frozen,
placement, parasitics, bench, coverage, macros, corners, slack, grid, power, lvs, equiv, rtl) but one::

    FAIL  electrical   7 of 13 items passed, 1601 s
            fail slew/func/SS: 59 pins over; worst entries.train_evict_flag[23]$_SDFFE_PP0P_/SE 0.6151 ns
            (at most 0.32)

The ECO had joined the 54 new flops' scan enables to the port net, which feeds only the roots of the
scan-enable tree. The B0 run was then stopped, to give the A0 run the memory. The ECO now takes each new
flop's scan enable from the net of its chain neighbour (``6998fd7``); ``electrical``, ``parasitics`` and
``frozen`` then passed on B0 (``--only`` run on the head's layout), and B0's whole sign-off is recorded in
its own run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``8d95340`` (before the closure)
     - run ``d37ca98``
   * - setup slack, func, SS
     - +27.9 ps
     - +30.9 ps
   * - hold slack, worst (FF, both modes)
     - +5.4 ps
     - +7.6 ps
   * - scan shift setup slack, SS
     - +3,731 ps
     - +3,722 ps
   * - hold buffers on scan inputs (run ``3dffcf2``, at the tree)
     - 4,715 on 4,572 inputs
     - 319 on 258 inputs
   * - placed cells, without fill, taps and macros
     - 55,117
     - 50,802
   * - cell area (sign-off)
     - 8,491 um2
     - 8,197 um2
   * - leakage at TT
     - 1.84 mW
     - 1.84 mW
   * - routed wire
     - 467,455 um
     - 502,028 um
   * - static IR drop, VSS and VDD
     - 1.86% and not kept
     - 1.86% (13.0 mV) and 1.61% (11.3 mV)
   * - power at the workload
     - 109.2 mW
     - 109.6 mW
   * - registers, cells after synthesis
     - 11,639, 43,321
     - 11,653, 43,180
   * - mutants caught, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 20 of 20
   * - line and branch coverage
     - 100%, 99.7%
     - 100%, 100%

Leakage includes the macros' fixed share, which hides the cells' change; at the tree the cells' own leakage
fell from 363 to 355 uW at SS (run ``3dffcf2``). The chains stitched by leaf cost 6% more wire.

Worst paths
-----------

From the sign-off timing reports, which hold the worst path of each group (``scripts/worst_paths.py``)::

    func, setup at SS (15 paths read from func/SS/setup.rpt)
        +30.9 ps  counters.request_counter[2].value[5]$_SDFFE_PP0P_ -> counters.request_counter[2].value[31]$_SDFFE_PP0P_  [23 cells, 1018 ps, largest SDFHx1_ASAP7_75t_L 86 ps]
        +44.3 ps  counters.snoop_counter[6].value[4]$_SDFFE_PP0P_ -> counters.snoop_counter[6].value[31]$_SDFFE_PP0P_  [26 cells, 1012 ps, largest SDFHx1_ASAP7_75t_L 78 ps]
        +45.7 ps  counters.request_counter[2].value[5]$_SDFFE_PP0P_ -> counters.request_counter[2].value[30]$_SDFFE_PP0P_  [22 cells, 1002 ps, largest SDFHx1_ASAP7_75t_L 86 ps]
        +46.2 ps  counters.snoop_counter[6].value[4]$_SDFFE_PP0P_ -> counters.snoop_counter[6].value[30]$_SDFFE_PP0P_  [26 cells, 1003 ps, largest SDFHx1_ASAP7_75t_L 78 ps]
        +46.7 ps  counters.line_counter[5].value[5]$_SDFFE_PP0P_ -> counters.line_counter[5].value[30]$_SDFFE_PP0P_  [25 cells, 1010 ps, largest SDFHx1_ASAP7_75t_L 84 ps]
    func, hold at FF (10 paths read from func/FF/hold.rpt)
         +7.6 ps  axi_araddr[8] -> config_slave.read_word[6]$_SDFFE_PP0P_  [5 cells, 43 ps, largest BUFx4_ASAP7_75t_R 17 ps]
         +7.7 ps  match.offered_q[14]$_SDFF_PP0_ -> match.offered_q[9]$_SDFF_PP0_  [2 cells, 30 ps, largest SDFHx1_ASAP7_75t_L 30 ps]
         +8.8 ps  entries.entry[13].pc_hash_q[5]$_SDFF_PP0_ -> entries.entry[8].pc_hash_q[7]$_SDFF_PP0_  [2 cells, 34 ps, largest SDFHx1_ASAP7_75t_L 34 ps]
         +8.9 ps  axi_awaddr[2] -> config_slave.write_word[0]$_SDFFE_PP0P_  [5 cells, 45 ps, largest AO32x1_ASAP7_75t_R 16 ps]
         +8.9 ps  entries.entry[35].pc_hash_q[9]$_SDFF_PP0_ -> entries.entry[33].pc_hash_q[9]$_SDFF_PP0_  [2 cells, 32 ps, largest SDFHx1_ASAP7_75t_L 31 ps]
    shift, setup at SS (14 paths read from shift/SS/setup.rpt)
      +3722.3 ps  rst_n -> snp_ready  [10 cells, 248 ps, largest OA222x2_ASAP7_75t_L 55 ps]
      +3744.5 ps  cfg_rst_n -> axi_arready  [8 cells, 226 ps, largest OA222x2_ASAP7_75t_R 57 ps]
      +3745.2 ps  cfg_rst_n -> axi_bvalid  [8 cells, 225 ps, largest OA222x2_ASAP7_75t_R 57 ps]
      +3745.3 ps  cfg_rst_n -> axi_awready  [8 cells, 225 ps, largest OA222x2_ASAP7_75t_R 57 ps]
      +3745.7 ps  cfg_rst_n -> axi_wready  [8 cells, 224 ps, largest OA222x2_ASAP7_75t_R 57 ps]
    shift, hold at FF (14 paths read from shift/FF/hold.rpt)
         +7.6 ps  axi_araddr[8] -> config_slave.read_word[6]$_SDFFE_PP0P_  [5 cells, 43 ps, largest BUFx4_ASAP7_75t_R 17 ps]
         +7.7 ps  match.offered_q[14]$_SDFF_PP0_ -> match.offered_q[9]$_SDFF_PP0_  [2 cells, 30 ps, largest SDFHx1_ASAP7_75t_L 30 ps]
         +8.8 ps  entries.entry[13].pc_hash_q[5]$_SDFF_PP0_ -> entries.entry[8].pc_hash_q[7]$_SDFF_PP0_  [2 cells, 34 ps, largest SDFHx1_ASAP7_75t_L 34 ps]
         +8.9 ps  axi_awaddr[2] -> config_slave.write_word[0]$_SDFFE_PP0P_  [5 cells, 45 ps, largest AO32x1_ASAP7_75t_R 16 ps]
         +8.9 ps  entries.entry[35].pc_hash_q[9]$_SDFF_PP0_ -> entries.entry[33].pc_hash_q[9]$_SDFF_PP0_  [2 cells, 32 ps, largest SDFHx1_ASAP7_75t_L 31 ps]

Setup at SS is limited by the event counters' 32-bit increment: about 25 cells of carry chain in one cycle,
with 31 to 47 ps left. The shift mode's worst setup paths are the reset ports' bounded paths to the gated
handshake outputs, with over 3.7 ns left. Hold at FF is limited in both modes by the AXI address inputs,
whose minimum input delay is zero, and by flop-to-flop paths of two cells between neighbouring registers,
which the clock skew decides; the hold margin of 5 ps in repair leaves 7.6 ps.

IR drop
-------

The worst points of each rail lie at the macros' supply pins, where each macro's 1.4 or 1.8 mW enters::

    VDD 402771 points
       11.27 mV  (  27.51,  158.30) M1 predictor.bank\[0\].sram.macro
       10.97 mV  (  55.86,  158.30) M1 predictor.bank\[2\].sram.macro
       10.22 mV  (  33.43,  173.07) M1 macro_clock_leaf6066
       10.19 mV  (  50.25,  173.07) M1 FILLER_632_890
       10.16 mV  (  50.60,  173.07) M1 PHY_EDGE_ROW_632_2_Right_253
    VSS 402771 points
       13.03 mV  ( 112.34,   16.08) M1 data\[4\].bank.macro
       12.08 mV  (  80.21,   16.08) M1 data\[0\].bank.macro
       10.08 mV  (  86.13,   28.08) M1 macro_clock_leaf6058
       10.06 mV  (  85.48,   28.08) M1 PHY_EDGE_ROW_95_2_Left_2070
        9.46 mV  (  86.56,   28.08) M1 FILLER_95_1562

Not run or not met here
-----------------------

- B0 did not finish its sign-off in this run (above), so ``make signoff`` as a whole did not pass.
- The release run of the sign-off command (``--release``) was not made for either revision.
