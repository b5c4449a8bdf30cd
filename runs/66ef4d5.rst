64-entry derivative: bench at 64, outline, regions, entry-count paths and sign-off
==================================================================================

Run ``66ef4d5`` is the 64-entry derivative's sign-off run, ``make signoff-e64 SIGNOFF_RECORD=--record``
(``signoff run signoff/store_mshr_e64.toml --out build/signoff/e64 --record``), on the layout of ``make
e64-gds THREADS=5`` (final DEF SHA-1 ``ac1903a6``, the same at 8 threads) with the plan of ``a7fccea`` and
the views committed in ``18e0c44``. It ended in SIGNOFF PASS, 29 checks passed (frozen, antenna, levels,
faults and record not applicable), in 1,994 s, and wrote the derivative's 21 figures into
``runs/signoff.csv`` (``7c4b9b4``). ``make e64-eqcheck`` proved the routed netlist equal to the derivative's
RTL (EQUIVALENT, 21 s at 4 threads, on this layout before the run), and ``make e64-own-checks`` ran the derivative's own checks on
that layout with the bench logs of this run (see `Own checks`_).

The released layouts were rebuilt in the same working copy with the shared flow scripts as committed here
(their stage inputs unchanged since ``9ce2d02``): A0, B0, the grade, the compact and B1 came out with their
released final DEFs (``59135475``, ``5f46e66b``, ``7f925e84``, ``27318ec1``, ``9f8a9c70``). This is not
the release check, which is a ``make signoff`` from a clean checkout.

Bench at 64 entries first
-------------------------

Before the outline was fixed, all twelve runs of B1's bench ran against B1's RTL with ``ENTRIES`` at 64
(``signoff run --only lock,design,bench``, 643 s). Eleven passed. ``predictor_training`` then ``b1_rule``
failed in B0's pair cases:

.. code-block:: text

   ERROR ... training: snoop in entry 60 and line write in entry 61, shown -2 cycles apart ... expects 4

The pairs take their PCs from ``cause_pc(160 + 2 x index)`` and ``cause_pc(161 + 2 x index)``, and the
every-entry cases before them from ``cause_pc(100 + k)`` for every entry *k*. At 48 entries the latter end at
index 147; at 64 they reach 163, so the pairs' snoop and up PCs had been trained by the every-entry cases and
the pair found a confidence it did not expect. This is a bench defect that shows only at 64. The derivative's
bench patch moves the pairs' PCs to indices 200 to 203, the patch's only change to an existing line, and the
run passes. No check was removed or loosened.

Synthesis and outline
---------------------

The first synthesis at 64 entries (``make e64-synth``) gave 52,122 cells and 13,533 registers, 8,839.4
um\ :sup:`2` of cells with scan flops, against 43,250 cells and 7,471 um\ :sup:`2` for B0's RTL. With the
3,464.4 um\ :sup:`2` of macros that is 12,303.8 um\ :sup:`2`, and a core of 25,633 um\ :sup:`2` gives 48%.
Worked from the die height as for B0 and the compact, 84 core steps give 48.9% and 85 steps 47.8%, so the
core is 85 steps, 140.238 x 183.600 um, and the die 144.558 x 187.920 um (27,165 um\ :sup:`2`, ratio 1.2999).
The specification's section on the derivative has the arithmetic.

Regions
-------

A module-keeping synthesis (``make e64-module-areas``) gave the MSHR region's modules 4,423 um\ :sup:`2`
(3,371 at 48 entries), the merge channel 1,780, the east band 808, the predictor region 469, the west band
446 and 795 spread by synthesis into the top. The plan keeps B0's bands and lets the MSHR and predictor
regions take all the added width and the MSHR region the added height. Densities by cell centres, from
``reports/place_regions.txt`` (before the clock tree) and ``reports/cts_regions.txt``:

.. list-table::
   :header-rows: 1

   * - region
     - free um\ :sup:`2`
     - before the tree
     - after the tree
   * - west band
     - 1,102
     - 0.265
     - 0.280
   * - MSHR region
     - 8,550
     - 0.523
     - 0.534
   * - predictor region
     - 3,840
     - 0.520
     - 0.534
   * - merge channel
     - 3,957
     - 0.386
     - 0.398
   * - east band
     - 3,040
     - 0.402
     - 0.428

Every region is below the 60% limit before the tree.

Entry-count paths
-----------------

The slack of the entry-count paths at SS in B0's and the compact's final databases, the estimate at 64
entries and the derivative's result are in the specification's table (section "Entry-count paths"). The
flow's figures come from ``make path-groups`` on each final database with its own parasitics, the sign-off
figures from ``scripts/signoff_path_groups.py`` on the sign-off runs' timing tables: ``signoff run
--only slack`` on B0's and the compact's layouts as rebuilt here (final DEFs ``5f46e66b`` and
``27318ec1``, as released) and this run's for the derivative. The lowest oldest-entry pick lost the most,
from +132.3 ps in the compact to +63.2 ps (flow) and +71.8 ps (sign-off), 47 ps more than estimated. Every
path kept a positive slack and placed timing closed (+24.5 ps WNS at SS with scan flops, clock gates,
derates and uncertainty), so ``eco/e64_rtl.patch`` holds no timing fix. The estimate was written after this
placement had been seen, not before it.

Placement, routing and congestion
---------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS at SS
     - worst hold
     - overflow
   * - placement
     - 63,651 with 5,438 taps and 595 spares
     - +24.5 ps
     -
     -
   * - global route
     - 66,689
     - +37.2 ps
     -
     - 2 tracks on 2 gcell edges
   * - final
     - 61,251 without fill, taps and macros
     - +61.0 ps
     - +5.2 ps (FF)
     - 0 router violations

Global route (``make e64-column-congestion``) uses 94.8% of M4 over the 14 macros, 98.6 to 98.8% over the
predictor's four, and 68% of M5. The MSHR region is at most 51% on any layer and the merge channel at most
39%. The layout picture (``doc/routed_e64.png``, ``make e64-routed-picture``) shows the MSHR logic in the west
half below the predictor columns, and the 64x64 columns on the south edge with rows above them.

Timing in sign-off
------------------

Five worst setup and hold paths per mode, in ps, from the run's timing tables (``timing/MODE/CORNER/sta.tsv``):

.. code-block:: text

   func, setup at SS
      65.2  st_req_ready  <-  rst_n
      71.8  entries.evict_lowest[63]/D  <-  entries.evict_oldest[0]/QN
      73.4  writeout.pick_early_entry[0]/D  <-  entries.entry_committed[63]/QN
      76.4  entries.evict_lowest[61]/D  <-  entries.evict_oldest[0]/QN
      78.8  st_credit  <-  rst_n
   func, hold at FF
       6.9  config_slave.write_apply/D  <-  axi_wstrb[0]
       8.0  entries.entry[30].pc_hash_q[18]/SI  <-  entries.entry[25].pc_hash_q[19]/QN
       8.1  config_slave.write_address_ready/D  <-  axi_bready
       9.6  snoops.waiting_tag[436]/SI  <-  snoops.waiting_tag[442]/QN
       9.9  config_slave.write_word[5]/D  <-  axi_awaddr[7]
   shift, setup at SS
    3721.4  snp_ready  <-  rst_n
    3748.1  st_req_ready  <-  rst_n
    3748.6  axi_arready  <-  cfg_rst_n
    3749.2  axi_awready  <-  cfg_rst_n
    3749.2  axi_rvalid  <-  cfg_rst_n
   shift, hold at FF
       6.9  config_slave.write_apply/D  <-  axi_wstrb[0]
       8.0  entries.entry[30].pc_hash_q[18]/SI  <-  entries.entry[25].pc_hash_q[19]/QN
       8.1  config_slave.write_address_ready/D  <-  axi_bready
       9.6  snoops.waiting_tag[436]/SI  <-  snoops.waiting_tag[442]/QN
       9.9  config_slave.write_word[5]/D  <-  axi_awaddr[7]

The worst setup path is the reset input through the scan-mode mux to ``st_req_ready``, as in the compact
and B1 (+68.9 and +67.8 ps there). Hold at SS is at least +23.0 ps in both modes.

Power and IR drop
-----------------

The workload's power is 111.96 mW (110.0 in the compact). The die holds 12 bumps a rail on the 50 um grid
(9 in B0, 6 in the compact); the feed points were written again after sign-off's ``ir`` found a point on
no wire near the die's south and north edges (``c1cab52``). Static drop: 0.87% on VDD and 0.71% on VSS,
against 2% (1.86% on VSS in the compact). Leakage at TT (``make leakage``) is 1.847 mW, against 1.841 mW for
the compact and B1 measured the same way.

Bench figures
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - limit
   * - ``bench_store_gbps``
     - 28.80 GB/s
     - at least 28.8
   * - ``bench_store_gbps_long_latency``
     - 28.80 GB/s
     - at least 28.8
   * - ``bench_entries_in_use_long_latency``
     - 50
     -
   * - ``bench_store_gbps_under_fill``
     - 28.19 GB/s
     - at least 27.0
   * - ``bench_miss_to_request_cycles``
     - 4
     - at most 5
   * - ``bench_full_line_write_cycles``
     - 5
     - at most 6
   * - ``bench_written_answer_cycles``
     - 21
     - at most 83

``fill_all`` used every transaction ID from 0 to 63, and ``order_window`` found the snoop's down event at a
lookup accepted 9 cycles after the snoop and 31 before the fallback request. Scratch runs of
``long_latency`` put the longest sustained latency at 117 cycles at 64 entries and 85 at 48 (specification,
"Long L2 latency").

Own checks
----------

``make e64-own-checks`` passed every check on the signed-off layout, with the bench logs of this run:

- scan shift through all 32 chains (31 ``clk`` chains of 434 or 435 flops and the ``cfg_clk`` chain of
  95) and the four-state reset run of the netlist (no unknown output bit at the end);
- the timing views against the block at SS, TT and FF;
- the targets: SLVT 0%, die 144.558 x 187.920 um at a ratio of 1.3000, starting utilization 0.478 (48%
  within 0.5 points), every region at most 52.3% at global placement, halos, layers, ``cfg_clk`` insertion
  -3.0 ps against ``clk``, the bench figures, and the ``ID`` register's 64 entries in 21 resets of the 12
  bench logs;
- the pin rows against B0's (every row equal on edge, order, name, direction and layer, the side pins on
  B0's positions), the floorplan and scan check, and the spare check (35 clusters, 595 spares, farthest
  site 19.4 um from a cluster, every input tied, every output open, every flop on a chain);
- each fault twin failed as it must: a pin moved by a track, a die one site wider with planted misses, a
  48-entry bench log (``FAIL ID entries: ID reports 48 entries``), an outline at 50% (``FAIL starting
  utilization: 0.500``), a turned macro, and broken spares.

The floorplan check first failed on its own setting: it compared the plan's ``core_utilization`` (0.478,
from whole core steps) with 0.48. The check now takes the plan's value, and the targets check holds the
48% (``tools/e64_checks.mk``).

Mutants
-------

The run's mutant check caught 28 of 30 (all modules) and 19 of 20 (control), above the limits of 85% and
70%. The survivors were bit 0 of entry 20's age inverted in the last stage of the oldest search,
``write_launch`` stuck at 1 in entry 37's written flag, and the core reset stuck at 0 in fill slot 8's data
clock gate. Two bench parts were added for the first two (``age_order`` and ``commit_every_entry``,
``0316838``), each seen to fail on the mutated RTL in the simulator; sign-off's lock, design, bench,
coverage and mutant checks on ``0316838`` then caught 30 of 30 and 19 of 20. The third cannot be killed
at the ports: the slot's data register is loaded whole with every fill and read only while the slot is
valid. The layout and every other check of this run are unchanged by the two parts; sign-off's bench and
gate-level checks passed again with them on ``71d1189`` (16 of 16 and 24 of 24 items).

Continuous integration
----------------------

CI now runs the derivative's order-window probe on B1's function at 48 entries and on its mutant, its lock,
design, bench, coverage and mutant checks, its pin plan, synthesis, placement, constraint and floorplan
checks and its early sign-off, beside the other levels' steps. ``.ci/run`` on a clean clone with an empty
``HOME`` and nothing else on the machine passed in 1,127 s at ``7c4b9b4`` and in 1,156 s at ``0316838``,
with the two bench parts for the mutants, against the aim of 20 minutes (1,200 s). The margin is 44 s.

What limits the derivative, and what was not checked
----------------------------------------------------

- Hold at FF is +6.9 ps, on the AXI4-Lite inputs into the configuration slave, the thinnest margin, as in
  the compact (+4.8 ps).
- M4 over the predictor's macros is 98.6 to 98.8% used at global route, as in the compact.
- The oldest-entry pick is the worst register path (+71.8 ps) and grows with the entry count.
- The cell count (61,251 placed with spares) is 8.8% above the plan's estimate of 56,300 and 570 spares;
  the ceiling is 114,000.
- The entry-count estimate was written after the first placement, not before.
- The order-window probe exercises the eviction case's closing edge only: its ten older entries are
  evicted first, so the probed eviction is decided just before its request and its early effect is not
  exercised. A scratch stress case (eight lower entries committing full lines back to back with lookups
  in the same bank every cycle) showed lookups accepted 33 and 37 cycles after a snooped entry's fallback
  request still sending MakeUnique, past the interface's 32-cycle closing edge. That case is not in the
  bench, and the RTL is unchanged.
- ``fill_all`` checks that a store waits with every entry busy, but not that ``st_req_ready`` stays high
  while an entry is free.
