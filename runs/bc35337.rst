Revision B1: metal-only ECO of the compact, sign-off and release 1.3
====================================================================

Run ``bc35337`` is release 1.3's ``make signoff THREADS=8 SIGNOFF_RECORD=--record`` in a fresh clone of
commit ``bc35337`` beside the working copy, with an empty ``HOME``. It rebuilt A0, B0, the 1.0 GHz grade and
the compact, ran B1's ECO stage on the compact's final database, signed all five levels off one after the
other and ran every level's own checks and equivalence proof. All ten steps passed (``signoff: make exits 0``) in 12,279 s (3 h 25 min,
02:17:59 to 05:42:38), with CI's own run of a clean clone beside it for the first 25 minutes. The four
released levels rebuilt to their released final DEFs (SHA-1 A0 ``59135475``, B0 ``5f46e66b``, grade
``7f925e84``, compact ``27318ec1``), and B1's final DEF (``9f8a9c70``) equals the one of the working copy.

.. list-table:: Release 1.3's ``make signoff`` (``build/signoff/status`` and the log's step lines)
   :header-rows: 1

   * - level
     - sign-off run
     - result
     - own checks and proof
   * - A0
     - 02:29:11 to 03:06:28 (2,237 s)
     - SIGNOFF PASS, 29 passed
     - pass (03:06 to 03:26)
   * - B0
     - 03:06:28 to 03:49:15 (2,567 s)
     - SIGNOFF PASS, 30 passed
     - pass, equivalence proved (03:49 to 04:07)
   * - 1.0 GHz grade
     - 03:49:15 to 04:27:05 (2,270 s)
     - SIGNOFF PASS, 29 passed
     - pass, equivalence proved (04:27 to 04:44)
   * - compact
     - 04:27:05 to 04:56:49 (1,784 s)
     - SIGNOFF PASS, 29 passed
     - pass, equivalence proved (04:57 to 05:10)
   * - B1
     - 04:56:49 to 05:30:01 (1,992 s)
     - SIGNOFF PASS, 30 passed (antenna, levels, faults and record not applicable)
     - pass, equivalence proved in 22 s (05:30 to 05:43)

B1's run wrote its 20 recorded figures into ``runs/signoff.csv`` (committed in ``cd11a72``); every other row
came out unchanged. Then ``signoff run signoff/store_mshr_compact_b1.toml --release --out
build/signoff/release_compact_b1`` on the same build, with that record, ended in SIGNOFF PASS: 31 checks
passed (antenna, levels and faults not applicable), ``lock`` passed, ``record`` 22 of 22 matched, from 05:30:49
to 06:09:35 (2,326 s).

Before it, the ECO stage was developed on the compact's released database in the working copy (final DEF
SHA-1 ``27318ec1``, the one that release 1.2 rebuilt) at commits ``d728332`` to ``2e7ceaf``, and a first
sign-off run of B1 on that layout (``build/signoff/compact_b1_try1``, 2,339 s) passed every check but two:
``design``, because B1's bench had 18 runs where the command allows twelve, and ``record``, which needs a
recorded run. The bench was folded into twelve runs in ``66aefac`` (each B1 scenario after a B0 test in the
same run); the layout did not change.

Timing before binding
---------------------

The compact's sign-off (run ``3d9ac66``, rebuilt unchanged by release 1.2) gives the confidence path from
the macro's read data and T1's registers into T2's row register +216.2 to +258.8 ps of setup slack at SS
(``t2_row[33]`` the worst) and +66.7 to +73.4 ps of hold slack at FF. Bit 2 of the read data register has
+783 ps of setup, and the paths that the new register will read, from the write term and the held data, end
at ``CTRL.predict`` and ``CTRL.train`` with about +1,770 ps of setup (a ``cfg_clk`` cycle).

The estimate written before the binding was fixed: each row bit gains one select stage and its partner gate
after its latest signal, about 50 to 60 ps at SS, and 10 to 30 um of wire to a channel cluster and back,
another 20 to 40 ps, so the row bits keep about +120 to +180 ps; a select bound outside the channel (26 um
away, or across a macro column on M5 to M7) would cost about 30 ps more. The register's own paths have a
full ``clk`` cycle and keep several hundred ps. Hold on the row bits only gains delay.

Changed points and taps
-----------------------

``make compact-b1-synth`` synthesized B1's RTL with the compact's settings (43,396 cells, 11,709 registers,
two more than the compact). ``scripts/eco_diff.py`` found, by function, the registers whose inputs differ from
the compact's synthesis: the six confidence bits of T2's row register (``t2_row[1:3]``, ``t2_row[33:35]``),
bit 2 of the read data register and the two new registers, ``config_slave.base_rule`` and
``config_slave.ctrl_write_seen`` (105 s). Its cones of B1's synthesis for them hold 62 cells, among them AO32,
AO332, AND5 and OA211 gates, which no spare is, so they serve only to name the points.

The change is written once on the spare masters (``eco/b1_change.v``, 35 gates) with its inputs as functions
that the compact already computes. ``scripts/eco_taps.py`` simulated every net of the routed netlist with 2,048
patterns, biased so that tag compares and word decodes hold in about half of them, and proved each candidate
with a SAT solver (18 s). It found every input in the polarity needed: each way's confidence read and the
complements of its two low bits, both matches (way 1's inverted), T1 valid outside core reset as one net, the
event's direction inverted, the ``CTRL`` write term inverted, the held data bit, the read decode, the read
fetch outside reset and the configuration reset. A tap takes the proven net whose driver lies nearest its
cone's registers. ``scripts/eco_bind.py`` also checks that the change reaches exactly the nine changed
points.

Bindings tried
--------------

First binding (not kept). Each row bit's select was a single OAI22 or AOI22 with an inverter on its old data
input, and gates were bound in the order of their fixed pins. A cluster holds one AOI22 and one OAI22, so two
selects went to cluster 09, 34 to 38 um below the row register, and the inverters took the channel's INVx1
first. The ECO's own timing at SS (slow corner, the flow's extraction) missed on three bits:
``t2_row[34]`` -48.6 ps, ``t2_row[3]`` -21.0 ps, ``t2_row[35]`` -5.9 ps (``t2_row[33]`` +20.5). On
``t2_row[3]`` the old data input went 16 um up to its inverter in cluster 11, which drove 51 um down to the
OAI22 in cluster 09 (166 ps slew, 86 ps), and the select drove 35 um back up (124 ps slew, 89 ps). The cause
is the single-stage select, which ties each bit to a master that a cluster holds once.

Second binding (kept). Each way uses one select of each kind, AOI22 and OAI22 with an inverter and AOI21 with
a NOR2 partner (``NOR2(select, old)`` feeds the AOI21's B input), all two stages from the old data input, so
the six selects fit clusters 10 and 11, 10 to 15 um from the row register. The binder now takes the gates next
to the registers first and pulls every unbound gate to the centre of its bound neighbours after each binding.
Clusters 10 and 11 are then fully used but for their buffers; the select term's first two gates went to
cluster 09 (their inputs are early), and the configuration cone to clusters 11, 17 and 23. The ECO's own
timing then met at both corners (worst touched endpoint +89.2 ps at SS in the flow's timing), and sign-off
agreed. No repair ran and no spare buffer was needed, so no third attempt was made.

Binding
-------

Every gate of the change is on a spare of its own master; 35 gates and two flops, 37 of the 510 spares, in
clusters 09 (2), 10 (13), 11 (14), 17 (7) and 23 (1). ``spare_11_SDFHx1_0`` holds ``CTRL.base_rule``
and ``spare_17_SDFHx1_0`` marks the first ``clk`` cycle of a ``CTRL`` write; both keep their clock leaf and
their place in their scan chain.

.. list-table:: Binding of the change (``build/compact_b1/eco/binding.txt``); distance from the spare to the centre of the pins it connects
   :header-rows: 1

   * - gate
     - master
     - spare
     - cluster
     - um
   * - ``write_load_gate``
     - NOR2x1
     - ``spare_11_NOR2x1_0``
     - 11
     - 33.9
   * - ``base_mux_gate``
     - AOI21x1
     - ``spare_17_AOI21x1_0``
     - 17
     - 4.1
   * - ``read_data_old_gate``
     - INVx1
     - ``spare_17_INVx1_1``
     - 17
     - 2.8
   * - ``read_ctrl_gate``
     - NAND2x1
     - ``spare_17_NAND2x1_2``
     - 17
     - 5.2
   * - ``write_seen_gate``
     - NOR2x1
     - ``spare_17_NOR2x1_0``
     - 17
     - 4.7
   * - ``base_next_gate``
     - NOR2x1
     - ``spare_17_NOR2x1_1``
     - 17
     - 5.8
   * - ``read_data_gate``
     - OAI21x1
     - ``spare_17_OAI21x1_0``
     - 17
     - 14.9
   * - ``base_hold_gate``
     - NOR2x1
     - ``spare_23_NOR2x1_0``
     - 23
     - 44.6
   * - ``update_up_gate``
     - NAND2x1
     - ``spare_09_NAND2x1_2``
     - 09
     - 26.9
   * - ``base_down_gate``
     - NOR2x1
     - ``spare_09_NOR2x1_1``
     - 09
     - 53.3
   * - ``select0_bit2``
     - AOI21x1
     - ``spare_10_AOI21x1_0``
     - 10
     - 2.5
   * - ``select0_bit1``
     - AOI22x1
     - ``spare_10_AOI22x1_0``
     - 10
     - 1.2
   * - ``stepped0_bit1_n``
     - INVx1
     - ``spare_10_INVx1_0``
     - 10
     - 6.0
   * - ``stepped0_bit0_n``
     - INVx1
     - ``spare_10_INVx1_1``
     - 10
     - 5.9
   * - ``select0_gate``
     - INVx4
     - ``spare_10_INVx4_0``
     - 10
     - 1.0
   * - ``select0_n_gate``
     - NAND2x1
     - ``spare_10_NAND2x1_0``
     - 10
     - 3.4
   * - ``low0_gate``
     - NAND2x1
     - ``spare_10_NAND2x1_1``
     - 10
     - 6.2
   * - ``decrement0_bit2``
     - NAND2x1
     - ``spare_10_NAND2x1_2``
     - 10
     - 2.1
   * - ``stepped0_bit2_hold``
     - NOR2x1
     - ``spare_10_NOR2x1_0``
     - 10
     - 1.9
   * - ``match1_only_gate``
     - NOR2x1
     - ``spare_10_NOR2x1_1``
     - 10
     - 12.4
   * - ``decrement0_bit0``
     - OAI21x1
     - ``spare_10_OAI21x1_0``
     - 10
     - 4.0
   * - ``select0_bit0``
     - OAI22x1
     - ``spare_10_OAI22x1_0``
     - 10
     - 0.6
   * - ``decrement0_bit1``
     - XOR2x1
     - ``spare_10_XOR2x1_0``
     - 10
     - 1.7
   * - ``select1_bit2``
     - AOI21x1
     - ``spare_11_AOI21x1_0``
     - 11
     - 2.3
   * - ``select1_bit1``
     - AOI22x1
     - ``spare_11_AOI22x1_0``
     - 11
     - 2.7
   * - ``stepped1_bit1_n``
     - INVx1
     - ``spare_11_INVx1_0``
     - 11
     - 7.7
   * - ``stepped1_bit0_n``
     - INVx1
     - ``spare_11_INVx1_1``
     - 11
     - 6.7
   * - ``select1_gate``
     - INVx4
     - ``spare_11_INVx4_0``
     - 11
     - 0.9
   * - ``select1_n_gate``
     - NAND2x1
     - ``spare_11_NAND2x1_0``
     - 11
     - 17.9
   * - ``low1_gate``
     - NAND2x1
     - ``spare_11_NAND2x1_1``
     - 11
     - 10.1
   * - ``decrement1_bit2``
     - NAND2x1
     - ``spare_11_NAND2x1_2``
     - 11
     - 5.3
   * - ``stepped1_bit2_hold``
     - NOR2x1
     - ``spare_11_NOR2x1_1``
     - 11
     - 2.2
   * - ``decrement1_bit0``
     - OAI21x1
     - ``spare_11_OAI21x1_0``
     - 11
     - 7.9
   * - ``select1_bit0``
     - OAI22x1
     - ``spare_11_OAI22x1_0``
     - 11
     - 2.3
   * - ``decrement1_bit1``
     - XOR2x1
     - ``spare_11_XOR2x1_0``
     - 11
     - 4.5
   * - ``base_rule``
     - SDFHx1
     - ``spare_11_SDFHx1_0``
     - 11
     - (flop)
   * - ``write_seen``
     - SDFHx1
     - ``spare_17_SDFHx1_0``
     - 17
     - (flop)

The layout step (``flow/eco_b1.tcl``, 18 s) released the bound spares from dont_touch, moved their 77 inputs
and the two flops' data inputs off the tie nets, rewired the six row bits and the read data bit (behind its
hold buffer, which stays on the path), and routed 76 nets again in an incremental session: the 37 new
output nets and the nets that lost or gained a pin (taps, old data inputs, tie nets and the two flops' scan
outputs, which now also drive logic). The router also moved the wires of two neighbouring nets (``_36240_``
and ``_36478_``) while it fitted them, so 78 nets differ from the compact's, which is sign-off's
``nets_rerouted``. The router reported no violation and the antenna check none. Eight tie nets lost all their
loads and keep their tie cells.

Timing of the touched paths
---------------------------

.. list-table:: Slack of the touched endpoints in mode ``func`` (ps): the compact's sign-off against B1's
   :header-rows: 1

   * - endpoint
     - setup SS, compact
     - setup SS, B1
     - hold FF, compact
     - hold FF, B1
   * - ``predictor.t2_row[1]$_SDFFE_PP0P_/D``
     - +246.3
     - +189.3
     - +67.8
     - +87.8
   * - ``predictor.t2_row[2]$_SDFFE_PP0P_/D``
     - +258.8
     - +190.7
     - +67.8
     - +90.6
   * - ``predictor.t2_row[3]$_SDFFE_PP0P_/D``
     - +245.8
     - +163.9
     - +68.0
     - +87.1
   * - ``predictor.t2_row[33]$_SDFFE_PP0P_/D``
     - +216.2
     - +119.1
     - +66.7
     - +91.6
   * - ``predictor.t2_row[34]$_SDFFE_PP0P_/D``
     - +255.7
     - +152.6
     - +73.3
     - +101.6
   * - ``predictor.t2_row[35]$_SDFFE_PP0P_/D``
     - +248.8
     - +152.3
     - +73.4
     - +96.7
   * - ``config_slave.read_data[2]$_SDFFE_PP0P_/D``
     - +783.3
     - +723.1
     - +28.1
     - +43.7
   * - ``spare_11_SDFHx1_0/D``
     - --
     - +419.6
     - --
     - +46.0
   * - ``spare_17_SDFHx1_0/D``
     - --
     - +675.7
     - --
     - +71.8

The row bits lost 57 to 103 ps of setup and keep at least +119 ps at SS, against the estimate of +120 to
+180 ps; their hold grew by 19 to 28 ps at FF. The new register's paths keep more than +400 ps of setup, and
its data input's hold (+46 ps at FF, from the held data bit) is the least of the touched endpoints.

Frozen check and figures
------------------------

Sign-off's ``frozen`` check compares B1's final DEF with the compact's (``build/compact/pnr/6_final.def``)
on ports, pins, pin order, outline, clock tree, placement and base layers, and on the wires and vias of V7,
M8, V8 and M9: 11 of 11 items passed, with ``cells_added`` 0, ``cells_removed`` 0, ``cells_resized`` 0,
``cells_moved`` 0 (goal ``eco_cells`` 0, at most 0) and ``nets_rerouted`` 78. B1 keeps the compact's
figures where the change does not reach: setup +67.8 ps (the reset input through the scan-mode mux to
``st_req_ready``, as in the compact), hold +4.8 ps at FF, 28.8 GB/s and 28.19 GB/s under fill, 109.96 mW,
static drop 1.863% on ``VSS``, 51,414 placed cells.

Worst paths
-----------

From ``scripts/worst_paths.py`` over B1's sign-off timing tables (every corner of each mode):

Mode ``func``, setup, the 5 worst endpoints over FF, SS, TT:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - corner
     - start point
     - endpoint
   * - +67.8
     - SS
     - ``rst_n``
     - ``st_req_ready``
   * - +72.3
     - SS
     - ``rst_n``
     - ``snp_ready``
   * - +72.9
     - SS
     - ``rst_n``
     - ``st_credit``
   * - +77.2
     - SS
     - ``entries.entry_written[1]$_SDFFE_PP0P_/QN``
     - ``snoops.written_onehot[47]$_SDFF_PP0_/D``
   * - +78.1
     - SS
     - ``merge.slot_valid[0]$_SDFFE_PP0P_/QN``
     - ``intake.places_free[3]$_SDFF_PP1_/D``

Mode ``func``, hold, the 5 worst endpoints over FF, SS, TT:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - corner
     - start point
     - endpoint
   * - +4.8
     - FF
     - ``axi_araddr[2]``
     - ``config_slave.read_word[0]$_SDFFE_PP0P_/D``
   * - +5.2
     - FF
     - ``axi_araddr[4]``
     - ``config_slave.read_word[2]$_SDFFE_PP0P_/D``
   * - +5.5
     - FF
     - ``axi_arvalid``
     - ``config_slave.read_address_ready$_SDFF_PP0_/D``
   * - +6.2
     - FF
     - ``axi_araddr[10]``
     - ``config_slave.read_word[8]$_SDFFE_PP0P_/D``
   * - +6.2
     - FF
     - ``axi_araddr[6]``
     - ``config_slave.read_word[4]$_SDFFE_PP0P_/D``

Mode ``shift``, setup, the 5 worst endpoints over FF, SS, TT:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - corner
     - start point
     - endpoint
   * - +6490.2
     - SS
     - ``axi_araddr[8]``
     - ``config_slave.counter_select[3]$_SDFFE_PP0P_/D``
   * - +6491.4
     - SS
     - ``axi_araddr[8]``
     - ``config_slave.counter_select[2]$_SDFFE_PP0P_/D``
   * - +6516.9
     - SS
     - ``axi_araddr[8]``
     - ``config_slave.read_address_ready$_SDFF_PP0_/D``
   * - +6520.0
     - SS
     - ``axi_araddr[8]``
     - ``config_slave.counter_select[1]$_SDFFE_PP0P_/D``
   * - +6521.0
     - SS
     - ``axi_araddr[8]``
     - ``config_slave.counter_select[0]$_SDFFE_PP0P_/D``

Mode ``shift``, hold, the 5 worst endpoints over FF, SS, TT:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - corner
     - start point
     - endpoint
   * - +4.8
     - FF
     - ``axi_araddr[2]``
     - ``config_slave.read_word[0]$_SDFFE_PP0P_/D``
   * - +5.2
     - FF
     - ``axi_araddr[4]``
     - ``config_slave.read_word[2]$_SDFFE_PP0P_/D``
   * - +5.5
     - FF
     - ``axi_arvalid``
     - ``config_slave.read_address_ready$_SDFF_PP0_/D``
   * - +6.2
     - FF
     - ``axi_araddr[10]``
     - ``config_slave.read_word[8]$_SDFFE_PP0P_/D``
   * - +6.2
     - FF
     - ``axi_araddr[6]``
     - ``config_slave.read_word[4]$_SDFFE_PP0P_/D``

Layout
------

.. image:: ../doc/routed_compact_b1.png

The north part of B1's layout (y from 80 um) with only the rerouted nets' wires drawn and the macros in light
green (``make compact-b1-picture``). The T1 cone's wires run in the channel between the predictor's macro
columns, from the row register near y 125 um to clusters 10 (y 116 um) and 11 (y 142 um) and to cluster 09
(y 90 um); the configuration cone's run east to clusters 17 and 23 and west over the east predictor column to
the base rule register in cluster 11.

What limits B1 now
------------------

- Setup is still set by the reset input's path to ``st_req_ready`` (+67.8 ps), as in the compact; the row
  bits' +119 ps is the least of the changed paths.
- Hold at FF is +4.8 ps on the AXI read address inputs, as in the compact.
- Clusters 10 and 11 have only their buffers left, so a later change in the predictor's T1 stage must take
  gates from cluster 09, 26 um away, or from beyond a macro column, and a timing repair there has only
  buffers near.
- The static drop is the compact's, 1.863% on ``VSS`` of the 2% limit.

Own checks and equivalence
--------------------------

``make compact-b1-eqcheck`` proved B1's routed netlist equal to B1's RTL (EQUIVALENT, exit 0, 22 s, on the
copy in which the two spare flops carry their registers' synthesized names), and ``make compact-b1-own-checks``
passed every check with the bench logs of B1's run:

- scan shift through all 32 chains, the two used flops included (31 ``clk`` chains of 375 or 376 flops and
  the ``cfg_clk`` chain of 95), and its fault twin;
- the four-state reset run of the netlist, and its fault twin;
- the targets: signal pins and wires on M1 to M7, no special wiring above M7 but the supplies, macro halos,
  ``cfg_clk`` insertion +1.0 ps against ``clk`` (at most 30), the bench figures, and the fault twin;
- the timing views against the block at SS, TT and FF, and the fault twin;
- the pin rows against B0's (``views/b0/store_mshr_pins.txt``), and the fault twin that moves one pin;
- the abstract and pin rows against the compact's (``make check-compact-b1-views``), equal but for the
  revision line, and the fault twin that moves one pin shape by 1 nm;
- the spare check with ``--used``: 35 used gates with no input left on a tie net, 445 unused gates every
  input tied, 30 spare flops on their leaves and chains, two with functional data, 8 tie nets left without
  a load, and the used spares equal to the binding table's 37; its fault twin, which puts one used gate's
  input back on its tie net and cuts one unused gate's input from it, fails naming both.

Sign-off's ``equiv`` proved the routed netlist equal to B1's synthesized netlist on every output, register,
clock, reset and macro input, and ``rtl`` proved 11,727 of its 11,737 registers against the RTL, the rest
resting on 64 random runs of 20,000 cycles with no difference.

Not run here
------------

- Leakage at TT (``flow/leakage.tcl``) was not run on B1.
- B1's timing views were not compared with the compact's beyond the abstract and pin rows.
- No B1 run of the bench checks the interface's order-free window against the time a fallback is decided
  (see the README's open items); it applies to B0 and the compact alike.
