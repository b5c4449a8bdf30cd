First sign-off from a clean checkout
====================================

Run ``e3c3934`` was the first ``make signoff`` from a clean checkout: every stage rebuilt from the committed
files, then the sign-off command and the project's own checks. It ran at 8 threads beside other work and
took 57 minutes, 46 of them in the sign-off command. The die was fitted to the 1.3 outline in ``d66e9eb``
just before, which moved every stage.

Verdict
-------

The command ended with SIGNOFF FAIL on two checks, and the own checks all passed::

    FAIL  crossings    3 of 4 items passed, 214 s
            fail reset/rst_n: cfg_rst_n to config_slave.counter_clear: stage 1 of 2 (config_slave.counter_clear)
            must feed one flip-flop of its own clock and nothing else, ... and 47 more
    FAIL  mutants      1 of 2 items passed, 1403 s
    SIGNOFF FAIL store_mshr (not signed off): 26 passed; failed: mutants, crossings

The crossing was real. The configuration slave took its transfers from the gated AXI pins, and the gate
follows ``cfg_rst_n`` through the synchronizer's asynchronous clear, so the reset port reached the data of
the configuration registers between clock edges. Commit ``528de55`` takes the transfers from the ready
registers instead, and the interface now binds the AXI master to drop its valids with the reset. The
mutant miss was the testbench of that commit (20 of 30 caught); the survivors were answered by new stimulus
in commits ``445deaa`` to ``312533f``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - +27.7 ps
   * - hold slack, FF (func and shift)
     - +5.8 ps
   * - setup slack, shift, SS
     - +3,740 ps
   * - clock slew at TT, skew, port skew
     - 28.9 ps, 24.3 ps, 12.2 ps
   * - cells after synthesis, registers
     - 43,163, 11,635
   * - placed cells, cell area
     - 56,098, 8,580 um2
   * - die, core
     - 136.242 x 177.120 um, 131.922 x 172.800 um
   * - power at the workload, static IR drop
     - 109.4 mW, 1.86% (13.0 mV)
   * - DRC, router violations
     - 0, 0

The IR drop is under the locked 2% but over the block's own share of 1.5%, so it stays an open item. The
placed count is 17% over the plan's 48,000 because hold repair puts about 6,500 buffers on the scan inputs.
