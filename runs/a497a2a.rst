Sign-off pass from a clean checkout
===================================

Run ``a497a2a`` is the second ``make signoff`` from a clean checkout, at the commit that freezes the RTL. It
carries the two fixes that run ``e3c3934`` called for: the configuration slave takes its transfers from its
ready registers (``528de55``), and the testbench answers the mutant survivors (``445deaa`` to ``312533f``).
It also carries the credit rule of the third review's case C2 (``10b9e4a``). The whole target took 49
minutes at 8 threads, 38 of them in the sign-off command.

Verdict
-------

::

    PASS  crossings    4 of 4 items passed, 256 s
    PASS  coverage     3 of 3 items passed, 293 s
    PASS  slack        45 of 45 items passed, 535 s
    PASS  lvs          7 of 7 items passed, 612 s
    PASS  drc          3 of 3 items passed, 1134 s
            note: the deck ran on 51 of the die's 252 windows; --seed draws others
            note: 57698 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 1197 s
    PASS  ir           2 of 2 items passed, 1356 s
    PASS  sdc          21 of 21 items passed, 2300 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS store_mshr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout::

    scan shift: chain  2   373 flops  inverted  pass        (all 32 chains)
    SCAN PASS
    XPROP PASS
    PASS outline aspect: die 136.242 x 177.120 um, north-south over east-west 1.3000, target 1.3 within 0.5%
    PASS cfg_clk insertion: mean at 88 cfg_clk flops 345.1 ps, at 11547 clk flops 336.5 ps, difference +8.6 ps
    PASS signal routing layers: 57096 routed nets on M1, M2, M3, M4, M5, M6, M7, V1, V2, V3, V4, V5, V6
    TARGETS PASS

Each own check's fault twin failed on its planted input, as it must.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``e3c3934``
     - run ``a497a2a``
   * - setup slack, func, SS
     - +27.7 ps
     - +24.2 ps
   * - hold slack, worst of both modes and corners (FF)
     - +5.8 ps
     - +5.1 ps
   * - clock slew at TT, clock skew, port skew
     - 28.9, 24.3, 12.2 ps
     - 32.4, 18.6, 8.9 ps
   * - cells after synthesis, registers
     - 43,163, 11,635
     - 43,094, 11,635
   * - placed cells, cell area
     - 56,098, 8,580 um2
     - 55,529, 8,558 um2
   * - power at the workload, static IR drop
     - 109.4 mW, 1.86%
     - 109.5 mW, 1.86% (13.0 mV)
   * - coverage, lines and branches
     - 
     - 100%, 99.7%
   * - mutants caught
     - 20 of 30, 16 of 20
     - 28 of 30, 18 of 20
   * - crossings
     - fail (``cfg_rst_n`` into configuration registers)
     - pass

What stays open
---------------

The static drop of 1.86% meets the locked 2% but not the block's own share of 1.5%, which the plan gives it
because the chip's drop adds. The M8 and M9 straps are already at the rules' widest, so a finer strap
pitch or feed points nearer the macros' branch come next. The placed count of 55,529 is 16% over the plan's
48,000, since hold repair adds about 6,500 buffers on the scan inputs. The one uncovered branch is the
scan-mode arm of the reset synchronizer. The DRC deck ran on 51 of 252 windows, as the command draws them.
