Scan chains restitched by clock leaf
====================================

Run ``3dffcf2`` restitches the scan chains after the clock tree. The run before it, on the same RTL and
the same placement and tree, stitches them by placement strips only (HEAD ``c647794``). Both were built
with ``make final gds THREADS=4`` in a scratch build folder. The new layout was then checked with
``--only slack,electrical`` of the sign-off command under a scratch copy of the configuration whose files
point at that folder.

Cause
-----

Hold repair put 5,643 buffers into the layout. 4,715 of them sit on buffer chains that end at scan inputs,
on 4,572 of the 11,635 links. The shift-mode hold paths were read at the fast corner on the tree before
repair. Of the 11,581 links from flop to flop, 4,473 join two flops on one leaf net. None of these
comes within the 5 ps repair margin, and the worst has +12.3 ps. The other 7,108 join flops on different
leaves, and 3,111 of them fall below the margin (1,218 below zero, worst -14.7 ps). The loss grows with
the part of the clock paths that is not shared. Links whose paths part one stage above the leaf keep at
least +8.5 ps. Links whose paths part four or five stages above it, next to the root, account for 2,965
of the 3,111.

The real skew of those links is small. On average the capture flop's clock arrives 0.7 ps after the launch
flop's (from -9.1 to +11.2 ps). Most of the loss comes from the derates. The early launch path and the
late capture path each take 5% of about 150 ps that the two do not share, and the pessimism credit covers
only the shared part. The worst link joins an MSHR entry's gated branch to the ungated tree, with the
flops 0.4 um apart::

    159.8   entries.entry[11].pc_hash_q[7]$_SDFF_PP0_/CLK    (clkbuf_0_clk, clkbuf_1_0__f_clk, leaf_10, entry 11 gate, ...)
    189.4   v entries.train_pc_hash[0]$_SDFFE_PP0P_/SI
    194.9   entries.train_pc_hash[0]$_SDFFE_PP0P_/CLK          (clkbuf_0_clk, clkbuf_1_1__f_clk, 2_1_0, 3_1_0, 4_10, leaf_135)
      8.0   clock uncertainty
     -5.6   clock reconvergence pessimism                      (the port and clkbuf_0_clk only)
      6.8   library hold time
    -14.7   slack (VIOLATED)

The functional mode gives the same figures for these links, because the scan inputs' hold checks carry no
condition on ``scan_en``. The 32 links from the ``scan_in`` ports (worst -34.6 ps) are bound by the
ports' zero minimum input delay, not by the order.

Fix
---

The clock tree stage now restitches every chain once the tree is legalized, before hold repair. The
leaf nets of each clock are ranked west to east by their mean x and dealt to the chains as whole leaves.
Only a leaf at a cut is split, so the 31 ``clk`` chains still hold 372 or 373 flops. The western half of
each strip is walked from the chain's ``scan_in`` pin and the eastern half from its ``scan_out`` pin, and
the second walk is then reversed. Each walk finishes one branch of the tree before it moves to the
nearest other branch, and it visits each leaf's flops by nearest neighbour. Sibling leaves are taken
latest clock first, so a link between them never captures later than it launches. The chains keep
their clocks, their pins and the synchronizer rule at their ends. A buffer that only fed an old scan
input is removed.

On the same tree, 10,798 links now stay on one leaf and 805 cross leaves. 77 of those fall below the
margin (worst -9.2 ps), against 3,111 before.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - run ``c647794``
     - run ``3dffcf2``
   * - scan inputs below the 5 ps margin before repair (FF)
     - 3,111 and 32 port links
     - 77 and 32 port links
   * - hold buffers on scan inputs, scan inputs buffered
     - 4,715 on 4,572
     - 319 on 258
   * - all hold buffers, endpoints repaired
     - 5,643 on 3,566
     - 1,288 on 537
   * - placed cells (no fillers, taps or macros)
     - 55,117
     - 50,894
   * - cell area at the tree
     - 12,027 um2 (53%)
     - 11,705 um2 (51%)
   * - cell leakage, SS and FF
     - 363 and 20.5 uW
     - 355 and 19.9 uW
   * - setup, func, final stage: SS, FF
     - +20.8, +305.1 ps
     - +16.1, +308.2 ps
   * - hold, func, final stage: SS, FF
     - +14.5, +5.4 ps
     - +27.8, +5.3 ps
   * - setup, shift, tree stage: SS, FF
     - +3651.7, +3788.3 ps
     - +3649.4, +3790.2 ps
   * - hold, shift, tree stage: SS, FF
     - +17.1, +5.4 ps
     - +22.1, +5.4 ps
   * - routed wire length
     - 467,455 um
     - 500,320 um

The sign-off check of the new layout passed::

    PASS  electrical   13 of 13 items passed, 485 s
    PASS  slack        45 of 45 items passed, 487 s
    figures: period_ns=1.111 setup_slack_ns=0.023473 hold_slack_ns=0.00553

Shift setup reads +3737.4 ps at SS and hold +25.7 ps at SS and +5.5 ps at FF in both modes. The scan shift
simulation passed on all 32 chains of the final netlist. The floorplan check passed on the placed DEF
and, for the chains, on the DEF after the tree. The die stays 136.242 x 177.120 um.

What stays open
---------------

The restitched chains are longer, and routed wire grew by 33,000 um (7%). Leaves interleave with their
neighbours, and a leaf's flops lie among those of other leaves, so a chain kept to whole leaves
runs about 3 um from flop to flop instead of 1.3 um. Routing still closed with no violation. Strips
dealt flop by flop with the same walk came to more than twice that wire and left 198 links below the margin. The
chain ends lie 8 to 126 um from their pins (the report ``cts_scan_chains.txt`` lists each). The 77
remaining links part near the root where a strip crosses a branch boundary. About 940 hold buffers lie off the scan
and macro inputs, where the chain order does not reach. The flow's setup slack at SS moved
from +20.8 to +16.1 ps, on a counter's carry path. The baseline was
not checked with the sign-off command.
