Revision B as an ECO of the routed A0 layout
============================================

Run ``597e635`` is ``make eco`` on the A0 layout that ``make final`` built from the RTL of ``abfebf8``,
with the revision B RTL patch of ``1509281`` applied to a copy of that RTL. It is the first pass of the
ECO stage on the real change: a per-entry eviction flag in the MSHR file, the flag carried as the event's
cause through the predictor's queue and T1, and the new confidence step in T1. The B0 layout was then
checked with ``signoff run signoff/store_mshr_revb.toml --only frozen,equiv,slack,structure`` and with
``--only frozen,goals -v``, and by the scan shift and the equivalence checker through ``make eco-scan``
and ``make eco-eqcheck``.

How the patch was found
-----------------------

Synthesis of B0 with A0's settings gave 11,707 registers against A0's 11,653. Every A0 register kept its
partner by name, and the 54 new ones were the flag of each of the 48 entries, the event register's cause
bit, the cause bit of the four queue entries and of T1. Of 14,628 points (register inputs, macro inputs,
clock gate enables and output ports), 60 differ from A0: the 54 new registers and the six confidence bits
of T2's row. Each pairing and each unchanged point was proved by SAT after random simulation had matched
it. The B0 cones of the 60 points were copied into the database, cut at 231 nets that the layout already
had with a proved equal function and at 24 more whose complement it had, each taken through one new
inverter, and 38 A0 cells that only the old
confidence step used were removed.

Change
------

.. list-table::
   :header-rows: 1

   * - kind
     - cells
   * - added flops
     - 54
   * - added logic
     - 231
   * - removed
     - 38
   * - resized (timing repair)
     - 1
   * - moved
     - 0
   * - added, resized or moved
     - 286 (limit 300)

The sign-off command counted the same cells (``cells_added=285 cells_removed=38 cells_resized=1
cells_moved=0 eco_cells=286``) and 987 rerouted nets, where the stage's own report counts the 701 nets whose
pins it changed. Every new flop joined the leaf of the nearest flop on the same clock source and entered
that flop's scan chain just ahead of its successor. Chains 3 to 16 grew, and the other 17 kept their
length:

.. list-table::
   :header-rows: 1

   * - chain
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
   * - A0 flops
     - 372
     - 373
     - 373
     - 372
     - 373
     - 373
     - 373
     - 372
     - 373
     - 373
     - 372
     - 373
     - 373
     - 373
   * - B0 flops
     - 373
     - 376
     - 380
     - 381
     - 374
     - 375
     - 374
     - 378
     - 376
     - 381
     - 378
     - 375
     - 376
     - 375

The scan shift passed on B0's netlist (``SCAN PASS``, 32 chains of 11,703 flops in all).

Timing
------

The first route left one functional setup end 1.7 ps short at the slow corner, so one repair round ran on
the extracted wires. It resized one cell, and the router closed both rounds with no violation and no
antenna fault. Worst slack from the stage's own extraction, one session for each mode:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - check
     - A0
     - B0
   * - func
     - slow
     - setup
     - +53.2 ps
     - +34.4 ps
   * - func
     - slow
     - hold
     - +25.9 ps
     - +25.9 ps
   * - func
     - fast
     - setup
     - +304.1 ps
     - +310.7 ps
   * - func
     - fast
     - hold
     - +6.6 ps
     - +6.6 ps
   * - shift
     - slow
     - setup
     - +3669.8 ps
     - +3678.8 ps
   * - shift
     - slow
     - hold
     - +25.9 ps
     - +25.9 ps
   * - shift
     - fast
     - setup
     - +3812.5 ps
     - +3817.1 ps
   * - shift
     - fast
     - hold
     - +6.6 ps
     - +6.6 ps

Sign-off's ``slack`` passed 45 of 45 items on B0, with +55.9 ps of setup and +6.9 ps of hold.

Sign-off checks
---------------

::

    PASS  structure    7 of 7 items passed, 76 s
    PASS  frozen       10 of 10 items passed, 266 s
            note: clock_tree: frozen.except allows 54 changes
    FAIL  equiv        5 of 6 items passed, 305 s
            fail registers: 118 of 11707 registers' next states differ from the synthesised netlist:
            entries.closed[35], entries.evict_older[0], entries.evict_older[10], ... and 113 more
    PASS  slack        45 of 45 items passed
            pass eco_cells: 286 (at most 300)

The ``equiv`` failure comes from the A0 layout, not from the ECO. The same check on that A0 layout against
its own synthesized netlist fails on exactly the same 118 registers (``evict_older``, ``snoop_waiting``,
``waiting_tag``, ``snp_resp_*``, ``closed[35]``, ``fill_arrived``, ``intake.ready_q``), and none of them lies in
the patch's cones. Random simulation of A0's stage netlists against its synthesized netlist, with the
registers matched by name, finds no difference in ``3_place.v`` and the same registers different from
``4_2_cts_repair.v`` on. In ``entries.evict_older[0]``'s cone, for example, the AO21 ``_68506_`` has its
A1 and B inputs on the nets of a rebuilt inverter (``remap6503``) and of a rebuffered ``train_pick[14]``,
where synthesis gave ``_37009_`` and ``_09647_``. Run ``8d95340`` passed ``equiv`` and ``rtl``, so the
clock tree repair of the current flow changes logic, and CI does not see it because its equivalence job
runs on the placed netlist. A trial of the stage on the same inputs saw ``rtl`` fail on 115 registers of
the same groups.

The equivalence checker, run by ``make eco-eqcheck`` on B0's layout netlist against B0's RTL with B0's
synthesis hints, ended ``NOT-EQUIVALENT`` (exit 1); its suspects lie in the configuration slave
(``axi_arready`` and ``read_address_ready``), outside the patch. Without the hints it ended without an
answer after its 900 s budget. The same job on A0's routed netlist against A0's RTL, with A0's hints, also
ended without an answer (exit 2, the pairing search out of budget at 758 s) and named the same suspects,
so the checker proves neither routed netlist, and CI's job, on the placed netlist, does not show it.
Neither result proves B0, and both proofs have to be repeated once the A0 layout passes ``equiv`` again.

Both of the stage's own stops were seen to act. A run of the layout step before the repair round
existed stopped with ``eco-slack: B0 misses timing`` on the 1.7 ps miss, and the patch step with
``--limit 100`` on these inputs stopped with ``eco diff: the patch adds 285 cells, above the limit of 100``.

Not checked here
----------------

The whole sign-off of B0 (routing, antenna, DRC, LVS, IR, gatesim, crossings, electrical and the rest)
was left to ``make signoff``. Of the own checks, the reset X propagation passed on B0's netlist too (``XPROP PASS``, run with
``make check-xprop``); the targets check was not run on B0, and B0 has no
hand-off views yet, so its configuration has no ``[[rebuilt]]`` entry. The stage ran in 4 minutes:
142 s to find the patch, 53 s for the layout and 61 s for the GDS.

Later finding
-------------

The cause of the ``equiv`` failure above was later found in the scan stitch by clock leaf, not in the timing
repair: the walk back from two scan outputs passed a repair buffer that also fed functional loads and moved
those loads to the new last flop of the chain (run ``6297739``, fixed in ``f656028``). The AO21 inputs named
above were the repair's rewiring of those moved nets. With the fix and with the equivalence job started from
the resets (``306b65e``), the equivalence checker proved B0's layout netlist equal to B0's RTL.
