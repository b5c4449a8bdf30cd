Compact derivative: floorplan, grid study and sign-off
======================================================

Run ``3d9ac66`` is the compact derivative's sign-off run, ``make signoff-compact SIGNOFF_RECORD=--record``
(``signoff run signoff/store_mshr_compact.toml --out build/signoff/compact --record``), on the layout of
``make compact-gds`` with the plan of commit ``170370f`` and the views committed in ``3d9ac66``. It ended in
SIGNOFF PASS (29 checks passed; frozen, antenna, levels, faults and record not applicable) in about 40
minutes (2,376 s to its last check). ``make compact-eqcheck`` proved the routed netlist equal to the RTL (EQUIVALENT, 21 s at 8
threads), and ``make compact-own-checks`` ran every own check of the compact on that layout, with the bench
logs of this run. Before it came the floorplan and the grid study, on the scripts of ``d585c9e`` to
``c9d2605``.

Floorplan
---------

The first synthesis of the compact's RTL (B0's, ``make compact-synth``) gave 43,264 cells and 11,707
registers, 7,471 um\ :sup:`2` of cells with scan flops. A synthesis that keeps the modules
(``make compact-module-areas``) split the area by region: MSHR region 3,371 um\ :sup:`2`, merge channel
1,777, east band 690, predictor region 463, west band 431, and 624 that synthesis moved across module
borders into the top. B0's placed layout (run ``add199b``) had the MSHR and predictor regions at 49 and 50%,
the merge channel at 41%, the east band at 40% and the west band at 30% before the tree.

The plan (``d813b2b``) takes the 14.96 um of lost width from the east band (16.6 to 12.42 um), the west
band (6 to 4.32 um) and the MSHR and predictor regions (66.8 to 57.7 um), keeps the merge channel's
21.6 um, and sets the placer's density target to the 65% limit. Its first placement, before spare cells,
measured every region at 63% or less at global placement, with the merge channel absorbing the logic that
the narrower regions pushed out (1,863 um\ :sup:`2` against B0's 1,521). With the spare cells (``d585c9e``),
and unchanged in the signed-off layout, the regions at global placement are:

.. list-table:: Region densities at global placement (``reports/global_place_regions.txt``), cells by their centres
   :header-rows: 1

   * - region
     - x (um, die)
     - free um\ :sup:`2`
     - cells um\ :sup:`2`
     - density
   * - west band
     - 2.2 to 6.5
     - 663
     - 334
     - 0.505
   * - MSHR region
     - 6.5 to 64.2, y 2.2 to 85.3
     - 4,802
     - 3,032
     - 0.631
   * - predictor region
     - 6.5 to 64.2, y 85.3 to 155.5
     - 2,601
     - 1,635
     - 0.629
   * - merge channel
     - 74.6 to 96.4
     - 3,339
     - 1,888
     - 0.565
   * - east band
     - 106.7 to 119.1
     - 1,902
     - 1,130
     - 0.594

After the tree and repair (``reports/global_route_regions.txt``) they are 0.532, 0.652, 0.654, 0.590 and
0.660. The MSHR and predictor regions are the two above 60% before the tree; the specification's compact
section gives the reasons.

Grid study
----------

Each study layout was built with ``make compact-gds COMPACT_BUILD=build/gN COMPACT_PLAN=build/study/plan_gN.tcl
THREADS=4``, each plan sourcing ``flow/plan_compact.tcl`` of ``d585c9e`` (the grade's grid over the macros)
and changing only the grid, and judged by ``signoff run signoff/store_mshr_compact.toml -D
layout=build/gN/pnr --only ir`` and by ``flow/column_congestion.tcl`` at global route. The settings were:
g1 ``core_m7_pitch 5.4``; g2 as g1 with ``core_m5_pitch 2.7``; g3 as g2 with ``macro_m5_pitch 1.08``; g4 as g3
with ``macro_m7_pitch 1.35``. g0 is the layout of ``d585c9e`` itself. The committed plan of ``170370f``
rebuilds g3's final DEF byte for byte (SHA-1 ``27318ec1``).

The feed points are each rail's bumps on a 50 um grid centred on the die, offset by a quarter pitch: VDD
at x 48.1 and 98.1 um, y 16.3, 66.3 and 116.3 um; VSS at x 23.1 and 73.1 um, y 41.3, 91.3 and 141.3 um;
6 bumps and 72 feed points a rail (``scripts/power_sources.py``), against 9 in B0.

.. list-table::
   :header-rows: 1

   * - study
     - VSS drop
     - VDD drop
     - M5 / M6 / M7 use over the macros
     - M5 / M7 use over the regions
     - global-route overflow
     - setup WNS at SS (flow)
   * - g0 (grade's grid)
     - 2.079% (14.6 mV, data bank 4)
     - 1.749%
     - 44 / 57 / 49%
     - 35 / 39%
     - 3 tracks on 3 edges
     - +38.4 ps
   * - g1
     - 2.048%
     - 1.612%
     - 44 / 57 / 49%
     - 36 / 45%
     - 9 on 9
     - +59.7 ps
   * - g2
     - 2.032%
     - 1.474%
     - 45 / 57 / 50%
     - 41 / 47%
     - 5 on 5
     - +58.0 ps
   * - g3 (chosen)
     - 1.863% (13.0 mV, data bank 4)
     - 1.363%
     - 70 / 52 / 54%
     - 46 / 48%
     - 3 on 3
     - +56.3 ps
   * - g4
     - 1.789%
     - 1.310%
     - 72 / 52 / 81%
     - 48 / 55%
     - 2 on 2
     - +39.7 ps

Every study layout routed without a violation. The first layout without spare cells (grade's grid) dropped
2.082% on VSS and 1.731% on VDD.

In g2 the VSS drop, in 10 x 20 um boxes of the die, stays at 1 to 3 mV west of x 60 um and rises from 5 mV
at the VSS bumps at x 73 um to 9 to 12 mV in the east band and 11 to 14 mV in the east column. The east
half has no VSS bump east of x 73.1 um, and the M8 straps, the only wide east-west supply layer, are at
their widest. Denser M7 and M5 over the logic shortened only the way down to the rails (0.05 points). The
worst point, data bank 4, sat 1.6 mV above the cells beside it, which is the macro's own straps: M5 macro
straps every 1.08 um (g3) took 0.17 points there. M7 pairs every 1.35 um over the macros (g4) took 0.07 more
but used 81% of M7 over the macros, which a later metal-only change needs to reach its spares, so the
compact takes g3.

Worst drop points of the sign-off run (``scripts/ir_worst.py build/signoff/compact/ir --supply 0.7``):

.. list-table::
   :header-rows: 1

   * - rail
     - drop
     - where
   * - VSS
     - 13.04 mV (1.863%)
     - ``data[4].bank.macro`` (101.542, 16.080)
   * - VSS
     - 12.44 mV (1.778%)
     - fillers and ``clkbuf_leaf_108_clk`` in the east band (106.9 to 107.9, 23.220)
   * - VSS
     - 11.90 mV (1.700%)
     - ``data[5].bank.macro`` (101.542, 46.080)
   * - VDD
     - 9.54 mV (1.363%)
     - ``predictor.bank[0].sram.macro`` (21.352, 138.864)
   * - VDD
     - 9.31 mV (1.331%)
     - a clock leaf and fillers under the north edge (12.0, 147.690)

Against B0
----------

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (run ``add199b``)
     - compact (run ``3d9ac66``)
   * - die
     - 136.242 x 177.120 um, 24,131 um2
     - 121.284 x 157.680 um, 19,124 um2 (79.3%)
   * - core
     - 131.922 x 172.800 um, 22,796 um2
     - 116.964 x 153.360 um, 17,938 um2
   * - starting utilization
     - 0.479
     - 0.610
   * - setup WNS at SS (sign-off)
     - +30.9 ps
     - +68.9 ps (``rst_n`` to ``st_req_ready``); +77.2 ps between registers
   * - setup TNS, failing endpoints
     - 0, 0
     - 0, 0
   * - hold WNS at FF (sign-off)
     - +7.6 ps
     - +4.8 ps (``axi_araddr[2]`` to the configuration slave)
   * - SLVT share
     - 0
     - 0
   * - leakage at TT (``flow/leakage.tcl``)
     - 1.841 mW
     - 1.841 mW
   * - power at the workload (TT)
     - 109.7 mW
     - 110.0 mW
   * - IR drop, VSS and VDD
     - 1.86% and 1.61%
     - 1.863% and 1.363%
   * - hold buffers (both repair rounds)
     - 2,066
     - 2,082 (1,167 after the tree, 915 at global route)
   * - hold buffers on scan inputs
     - 319
     - 378 (on 314 of 11,733 scan inputs)
   * - placed cells (no taps or fillers)
     - 51,037
     - 51,414, of which 510 spare cells and 150 spare tie cells
   * - wire length (sign-off)
     - 506,331 um
     - 515,290 um
   * - global-route overflow, router violations
     - 0, 0
     - 3 tracks on 3 edges, 0
   * - ``cfg_clk`` insertion against ``clk`` (targets check)
     - -16.0 ps
     - +0.9 ps

Spare cells: 30 clusters, 510 spare cells (0.99% of the placed cells), every site within 17.7 um of a
cluster's centre, every gate input tied and output open, every spare flop on a ``clk`` leaf with its data
tied and on a chain (``make check-compact-spares``). The 31 ``clk`` chains hold 375 or 376 flops, and scan
shift passes through all 32.

Worst paths
-----------

From the sign-off run's timing tables (``scripts/worst_paths.py build/signoff/compact/timing``). Slack is
the sign-off command's, with its uncertainty and derates.

Mode ``func``, setup, the 5 worst endpoints over FF, SS, TT:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - corner
     - start point
     - endpoint
   * - +68.9
     - SS
     - ``rst_n``
     - ``st_req_ready``
   * - +73.5
     - SS
     - ``rst_n``
     - ``snp_ready``
   * - +74.0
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
   * - +6517.0
     - SS
     - ``axi_araddr[8]``
     - ``config_slave.read_address_ready$_SDFF_PP0_/D``
   * - +6520.1
     - SS
     - ``axi_araddr[8]``
     - ``config_slave.counter_select[1]$_SDFFE_PP0P_/D``
   * - +6521.1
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



The layout
----------

.. image:: ../doc/routed_compact.png

The routed layout of this run, drawn by ``make compact-routed-picture`` (supply straps hidden,
register-file macros in light green): the predictor columns under the north edge with their channel, the
two bank columns on the south edge, and the MSHR logic filling the region west of the columns up to the
strips beside the predictor columns.

What limits the compact now
---------------------------

- The VSS drop, 1.863% against 2%: the east band and east column are 28 to 46 um from the nearest VSS bump,
  and the mesh between is at its widest. The next lever is M7 over the macros (g4, 0.07 points), at the
  cost of the tracks that a metal-only change needs.
- The MSHR and predictor regions at 63% before the tree and 65% after it, against the 65% limit before the
  tree: more logic there, as from a later change, has little room.
- Hold at FF: +4.8 ps on the AXI inputs into the configuration slave, the thinnest margin of the four
  levels.
- Setup: the worst path is the reset input through the scan-mode reset mux to ``st_req_ready``, bounded by
  a period that counts from the tree's reference pin (B0's constraints, which the compact keeps); between
  registers the margin is +77.2 ps.
- The die is 99.1% of the ceiling, so the outline has no room to grow.
