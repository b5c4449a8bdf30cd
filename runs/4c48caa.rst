Layouts of the up-event mend: all six levels
============================================

Run ``4c48caa`` lays out every level again from the RTL with up events in commit order and the late hold
(``8517a96``) and with the macro wrappers' read hold in reset (``b800690``), and signs the levels off. It ran
in the working copy on 15 cores and 47 GB, in several invocations, since three faults of the flow and of the
layouts came up on the way and each level was signed off on the layout that the committed tree builds.

- ``make signoff-build`` at ``8517a96`` built every level. B0's ECO missed setup by 5.6 ps: 27 new loads of
  the new cause flags hung on one inverter of the eviction gate (the shared term of every ``evict_vector``
  bit), which cost the eviction path 139 ps. Commit ``725588c`` feeds the new loads of a layout net that
  takes more than eight from a new buffer at their centre. B1's binding stopped, since the new compact has
  no inverted copy of ``confidence0[1]``; ``8f56e82`` takes the confidence bits in their true polarity and
  makes bit 2 of each decrement one OAI21 or AOI22.
- ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` at ``d951556``: A0 failed ``gatesim`` on its final
  netlist from the third random start. A predictor bank was read and written in one row at the first clock
  edge, before the reset had cleared the registers behind both enables (``fakeregfile_128x64: row 100 read and
  written at one edge``). Commit ``b800690`` holds every macro read off while the core logic reset is high.
- ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` at ``b800690`` (from 00:35): A0 SIGNOFF PASS, but its
  own targets check failed on ``cfg_clk`` insertion, 31.5 ps after ``clk`` against 30 ps. The tree step only
  delayed a configuration tree that came out early; A0's came out 30 ps late. Commit ``6f88a4b`` delays the
  whole ``clk`` tree, macro branch included, in that case (A0: +0.1 ps). B0's sign-off on the layout before
  that failed ``equiv``, ``rtl``, ``frozen`` and ``gatesim``: the ECO's patch search had paired 13 alike bits
  of ``merge.slot_cover`` with each other's registers by function. Commit ``a0b65ee`` keeps every register
  that A0's netlist has under its own name paired by name; B0 then renames none and adds 284 cells. The
  1.0 GHz grade failed ``electrical`` (9 pins 4 to 13 ps over the 320 ps slew limit, on the scan-enable tree
  and a repair buffer); commit ``4c48caa`` keeps its slews 10% below the limit at global route. The compact,
  B1 and the 64-entry derivative were signed off in this invocation; their layouts are unchanged by the three
  later commits (final DEFs rebuilt equal).
- A0 was signed off again alone on the layout of ``6f88a4b`` (``make signoff-run``, 02:19 to 03:11), and B0
  after the patch search mend (``make signoff-revb``).

Final DEF SHA-1: A0 ``b9ea4c3d``, B0 ``698bad2f``, compact ``4b9ceec7``, B1 ``a6da3dd1``.

Sign-off
--------

.. list-table:: sign-off runs of the layouts that the tree builds
   :header-rows: 1

   * - level
     - run
     - verdict
     - own checks and proof
   * - A0
     - ``make signoff-run`` on ``6f88a4b``'s layout, 02:19 to 03:11
     - SIGNOFF PASS, 29 passed
     - pass (``cfg_clk`` +0.1 ps)
   * - B0
     - ``make signoff-revb`` on the ECO of ``699759b`` (driver sizing), from 05:00
     - not finished in this session
     - scan shift and equivalence proof pass; the other own checks need the sign-off's bench logs and were not run
   * - 1.0 GHz grade
     - not run on the layout with the slew margin
     - not signed off; the layout before the margin failed ``electrical`` only
     - view check passed on both layouts; the other own checks passed on the layout before the margin
   * - compact
     - ``make signoff`` at ``b800690``, 02:15 to 02:57
     - SIGNOFF PASS, 29 passed
     - pass (after the pending row of the predictor region), equivalence proved
   * - B1
     - ``make signoff`` at ``b800690``, 02:57 to 03:53
     - SIGNOFF PASS, 30 passed (0 cells added, removed, resized or moved; 81 nets differ)
     - pass, equivalence proved
   * - 64-entry derivative
     - ``make signoff`` at ``b800690``, 03:54 to 05:03
     - SIGNOFF FAIL: 28 passed, ``coverage`` stopped when its compile was killed for memory (a B0 run and own checks beside it)
     - not run in this session

Figures from the reports (``report.json`` of each run; setup at SS, hold at FF, drop on the worse rail):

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

Every signed-off level caught 30 of 30 mutants and 19 of 20 control mutants, with lines and branches at
100%. The store rates are those of the RTL: 28.80 GB/s (32.00 at the grade) in the workload and 28.19 (31.32
at the grade) in ``fill_pressure``.

The compact's drop is 0.002 points inside the block's 1.5% share. Its predictor region is 65.2% full at
placement, over the plan's 65%, and stands in ``signoff/pending`` (row ``compact_floorplan_region_predictor``).

B0's ECO
--------

The patch search pairs the registers of B0's synthesis with those of A0's by name, then pairs what is left by
function. Its trial pairings had also moved registers that exist under the same name in both netlists: the
cover bits of a fill slot have alike cones, so a trial pairing of ``slot_cover[0][0]`` with
``slot_cover[0][3]`` matched, and the patch renamed 13 layout flops and gave 32 registers new inputs. With
registers that A0 has kept by name:

.. list-table::
   :header-rows: 1

   * - stage figure
     - before
     - after
   * - registers kept by name, renamed
     - 11,996, 13
     - 12,010, 0
   * - registers with a new input
     - 32
     - 6 (T2's row bits)
   * - cells added, resized or moved
     - 297
     - 284 (54 flops, 230 gates of which 4 load buffers)
   * - nets routed again
     - 741
     - 695
   * - setup at SS in the stage's timing
     - +11.5 ps
     - +11.5 ps

B1's binding
------------

The change takes ``match1`` and both ways' confidence bits in their true polarity, a spare inverter makes
``match1``'s complement, and bit 2 of each decrement is one OAI21 (way 0) or AOI22 (way 1), since the channel
clusters hold three OAI21. A first binding put way 1's bit-0 inverter and select in cluster 11, 17.6 um from
the register, and row bit 33 kept +9.0 ps on the layout of ``8517a96``; the points file now holds those two
gates to cluster 10. On the layout of ``b800690`` the six row bits keep at least +118.7 ps and every endpoint
of the change +38.8 ps of hold, 34 gates and two flops in clusters 09 (3), 10 (11), 11 (13), 17 (7) and 23
(2), 77 nets routed again.

Not run or not met
------------------

- The 1.0 GHz grade's layout with the slew margin (``4c48caa``), which the tree builds, was not signed off;
  its view check passed. The layout before the margin failed only ``electrical``.
- B0's first sign-off runs on the layouts of ``b800690`` and ``a0b65ee`` were stopped by the kernel for memory
  (a router process and a bench compile), with another sign-off run and own checks beside them. B0's ECO also
  failed ``electrical`` once, 11 pins up to 73 ps over the 320 ps slew limit behind an INVx1 of the patch
  that fed ten new loads; commit ``699759b`` resizes such drivers.
- The 64-entry derivative's ``coverage`` check did not run to its end (its compile was killed for memory);
  its other 28 checks passed, with setup +16.3 ps, hold +7.3 ps and a drop of 0.873%.
- No single ``make signoff`` ran all six levels on these layouts, and no release run was made.
- CI was not run on a clean clone of this tree before it was submitted; its parts were run one by one in the
  working copy (sign-off's lock, design, bench, coverage and mutant checks at A0, the compact and B1, the
  equivalence of A0's placed netlist, the early sign-off of every level's placement, the floorplan checks and
  the window probe with its mutant).
