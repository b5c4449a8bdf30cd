# Store MSHR unit

The store MSHR unit sits in a server core's private L2, between the L1D write path and the L2 tag pipeline.
It collects the stores of missing lines in 48 MSHR entries, predicts per PC whether a line will be written
whole, and asks the L2 for ownership only (MakeUnique) or for the data (ReadUnique). A line whose 64 bytes
are all written leaves as one 512-bit write to the L2 data array, and a partial line that is snooped or
evicted falls back to a data fetch and merges the fill under its byte mask. It is one flat ASAP7 block of
about 51,000 placed cells and 14 register-file macros, built for 900 MHz at the slow corner.

![Routed block](doc/routed.png)

The picture shows the routed A0 layout that run `5cc7ebd` signed off, with the
register-file macros in light green.

Two revisions are planned. A0 is the design as frozen. B0 changes the predictor's training rule and is made
as a functional ECO of A0's routed layout (see [Revision B](#revision-b)). A speed grade of B0 at 1.0 GHz
is a new layout of B0's RTL in B0's outline and pins (see [The 1.0 GHz grade](#the-10-ghz-grade)), and a
compact derivative is a new layout of B0's RTL at 900 MHz in 80% of B0's die area, with B0's pins and spare
cells for metal-only changes (see [The compact derivative](#the-compact-derivative)). Revision B1 adds a
register bit that chooses the training rule, made in the metal and via layers alone on the compact's routed
layout with its spare cells (see [Revision B1](#revision-b1)). The 64-entry derivative carries B1's function
with 64 entries, for L2 answers up to 117 cycles late, as a new layout in its own outline (see
[The 64-entry derivative](#the-64-entry-derivative)).

**Status: every level is laid out from the RTL with up events in commit order and the late hold, and with
the macro wrappers' read hold in reset. One `make signoff` (run `21cd512`) signed off all six levels, A0,
B0, the 1.0 GHz grade, the compact, B1 and the 64-entry derivative (SIGNOFF PASS), with every own check and
proof, and exited 0. It ran on the builds of run `5cc7ebd`, which had built all six layouts from an empty
`build/` to the same final DEFs. None of these layouts is released: release 1.4 (commit `fc98e8c`) is
the latest release, and its layouts carry none of the mends from `f11a3b7` on and miss the drop share.**

Release 1.4 is commit `fc98e8c`: one `make signoff` from a fresh clone of it rebuilt all six layouts to their
released final DEFs and signed off five levels with every own check, B1 passed in a second run on the same
build, and the 64-entry derivative's release run passed (run `fc98e8c`). Release 1.3 is commit `bc35337`: one
`make signoff` from a fresh clone of it signed off all five levels with
every own check (run `bc35337`, 3 h 25 min), and B1's release run (`--release`) passed on that build (see
[Release 1.3](#release-13)). Release 1.2 is commit `072f123`: one `make signoff` from a fresh clone of it
signed off the first four levels with every own check (run `072f123`, 2 h 40 min), and the compact's release
run passed on that build (see [Release 1.2](#release-12)). Release 1.1 is commit `1e82909`, which added the
1.0 GHz grade (first signed off in run `51a3bc0`), and release 1.0 is commit `add199b`, with A0 and B0 (see
[Release 1.1](#release-11) and [Release 1.0](#release-10)). The compact derivative was first signed off in
run `3d9ac66`.

## Targets and results

Every figure comes from the sign-off runs of run `21cd512` (`runs/21cd512.rst`), one `make signoff` that
passed at all six levels, on the layouts that the committed tree builds (their final DEFs equal those that
run `5cc7ebd` built from an empty `build/`). Paths into and out of the macros rest on their typical-only timing views, so
every timing figure that they bind is an estimate. The die, the pins and the outline are unchanged from the
layouts before (the sign-off `rebuilt` check compares the committed abstract and pin order), and the ECO
figures of B0 and B1 are in their sections below.

| target | specification | A0 | B0 | 1.0 GHz grade | compact derivative | revision B1 | 64-entry derivative |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock, setup at SS with 5% derates and 30 ps uncertainty | 1.111 ns; grade 1.000 ns | slack +20.8 ps | slack +20.8 ps | slack +56.6 ps | slack +39.0 ps | slack +39.3 ps | slack +16.3 ps |
| hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +4.9 ps | +4.9 ps | +6.6 ps | +6.6 ps | +6.6 ps | +7.3 ps |
| scan shift at 10 ns | met | setup slack +3,708 ps | setup slack +3,708 ps | setup slack +3,623 ps | setup slack +3,703 ps | setup slack +3,703 ps | setup slack +3,705 ps |
| throughput, workload run | >= 28.8 GB/s; grade >= 32.0 | 28.80 GB/s | 28.80 GB/s | 32.00 GB/s | 28.80 GB/s | 28.80 GB/s | 28.80 GB/s |
| store rate under a 64-beat fill stream | >= 27.0 GB/s; grade >= 30.0 | missed: 28.19 GB/s in `fill_pressure`; 28.80 with due grants ahead of data, as low as 6.75 under other fill orders | missed: 28.19 GB/s in `fill_pressure`; 28.80 with due grants ahead of data, as low as 6.75 under other fill orders | missed: 31.32 GB/s in `fill_pressure`; 32.00 with due grants ahead of data, as low as 7.50 under other fill orders | missed: 28.19 GB/s in `fill_pressure`; 28.80 with due grants ahead of data, as low as 6.75 under other fill orders | missed: 28.19 GB/s in `fill_pressure`; 28.80 with due grants ahead of data, as low as 6.75 under other fill orders | missed: 28.19 GB/s in `fill_pressure`; 28.80 with due grants ahead of data, as low as 6.75 under other fill orders |
| store miss to L2 request | <= 5 cycles | 4 | 4 | 4 | 4 | 4 | 4 |
| last beat of a predicted full line to its line write | <= 6 cycles | 5 | 5 | 5 | 5 | 5 | 5 |
| written snoop answer after its line write | <= `ENTRIES` + 19 edges | 20 | 20 | 20 | 20 | 20 | 21 |
| static IR drop, worse rail, from the M9 feed points | <= 1.5%, the block's share of the 2% limit | 1.282% | 1.282% | 1.424% | 1.498% | 1.498% | 0.873% |
| power at the workload |  | 110.2 mW | 110.3 mW | 122.0 mW | 110.4 mW | 110.4 mW | 112.4 mW |
| leakage at TT (sign-off's power check) |  | 1.846 mW | 1.846 mW | 1.872 mW | 1.846 mW | 1.846 mW | 1.854 mW |
| cells after synthesis, registers | about 40,000 | 44,503, 12,010 | 44,641, 12,064 | 44,783, 12,064 | 44,641, 12,064 | 45,150, 12,066 | 53,950, 13,986 |
| placed cells, without fill, taps and macros | about 51,000; grade and compact at most 102,000 | 52,677 | 52,922 | 52,068 | 52,797 | 52,797 | 63,475 |
| line and branch coverage | >= 90% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% |
| mutants caught, all modules and control | 26 of 30 and 14 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 | 30 of 30 and 19 of 20 |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |

`runs/runs.rst` has the table of runs and a record of each run that decided something, `runs/21cd512.rst`
the record of the runs above, `runs/5cc7ebd.rst` that of the same layouts' build from an empty `build/` and
of the grade's scan-enable repair, `runs/4c48caa.rst` that of the layouts' first runs, `runs/8e97582.rst` and `runs/51a3bc0.rst` those of the grade (B0 timed at
1.0 GHz, the first layout, the power grid study and its first sign-off), and `runs/signoff.csv` the recorded
figures of every level. `make leakage` (`flow/leakage.tcl`) measures leakage on a final layout as well.

## Release 1.0

Release 1.0 is commit `add199b` (tagged `release-1.0` in the repository where it was made). Both revisions
were built from a fresh clone of it and signed off there, and the release runs judged that build:

| revision | configuration | `make signoff` (recorded) | `signoff run --release` |
| --- | --- | --- | --- |
| A0 | `signoff/store_mshr.toml` | SIGNOFF PASS, every own check passed | SIGNOFF PASS, 30 checks passed, record 21 of 21 matched (06:36 to 07:19) |
| B0 | `signoff/store_mshr_revb.toml` | SIGNOFF PASS, every own check passed, equivalence proved | SIGNOFF PASS, 31 checks passed, record 22 of 22 matched (07:19 to 07:59) |

The hand-off views below are those of that build; the committed abstract, timing views and pin order in
`views/a0/` and `views/b0/` equal the rebuilt ones (the sign-off command's `rebuilt` check).

## Release 1.1

Release 1.1 is commit `1e82909` and adds the 1.0 GHz grade. One `make signoff THREADS=8
SIGNOFF_RECORD=--record` in a fresh clone of it, with an empty `HOME`, rebuilt all three levels (A0's and
B0's final DEFs equal release 1.0's, the grade's that of run `51a3bc0`), signed each off and ran every own
check; `runs/signoff.csv` came out unchanged. The grade's release run followed on that build
(`runs/1e82909.rst`). Later commits change only the README, the integration notes and the run records.

| level | configuration | `make signoff` (recorded) | `signoff run --release` |
| --- | --- | --- | --- |
| A0 | `signoff/store_mshr.toml` | SIGNOFF PASS, every own check passed (2,655 s) | not repeated: same layout, configuration and record as release 1.0, whose release run passed |
| B0 | `signoff/store_mshr_revb.toml` | SIGNOFF PASS, every own check passed, equivalence proved (2,255 s) | not repeated, as for A0 |
| 1.0 GHz grade | `signoff/store_mshr_1ghz.toml` | SIGNOFF PASS, every own check passed, equivalence proved (2,706 s) | SIGNOFF PASS, 30 checks passed, record 21 of 21 matched (15:57 to 16:54) |

## Release 1.2

Release 1.2 is commit `072f123`, which adds the compact derivative. One `make signoff THREADS=8
SIGNOFF_RECORD=--record` in a fresh clone of it, with an empty `HOME`, rebuilt all four levels (every
final DEF equal to the one signed off before), signed each off and ran every own check and equivalence
proof; `runs/signoff.csv` came out unchanged (`runs/072f123.rst`). The compact's release run then passed
on the same build, with the recorded figures matched.

| level | configuration | `make signoff` (recorded) | `signoff run --release` |
| --- | --- | --- | --- |
| A0 | `signoff/store_mshr.toml` | SIGNOFF PASS, every own check passed (2,228 s) | not repeated: same layout, configuration and record as release 1.0 |
| B0 | `signoff/store_mshr_revb.toml` | SIGNOFF PASS, every own check passed, equivalence proved (2,179 s) | not repeated, as for A0 |
| 1.0 GHz grade | `signoff/store_mshr_1ghz.toml` | SIGNOFF PASS, every own check passed, equivalence proved (2,233 s) | not repeated: same layout, configuration and record as release 1.1 |
| compact derivative | `signoff/store_mshr_compact.toml` | SIGNOFF PASS, every own check passed, equivalence proved (1,793 s) | SIGNOFF PASS, 30 checks passed, lock passed, record 21 of 21 matched (23:17 to 23:48, 1,886 s) |

While the clone stood outside the project's parent folder, sign-off's `lock` check was not applicable in
`make signoff`'s four runs. The clone was then moved beside the working copy: there the release run's `lock`
check passed, and `signoff run --only lock` passed for A0, B0 and the grade.

## Release 1.4

Release 1.4 is commit `fc98e8c`, which adds the 64-entry derivative. One `make signoff THREADS=8
SIGNOFF_RECORD=--record` in a fresh clone of it beside the working copy, with an empty `HOME`, rebuilt all
six levels (every final DEF equal to the one signed off before, the derivative's `ac1903a6`), ran every
level's own checks and equivalence proof, and signed off five levels; `runs/signoff.csv` came out unchanged.
B1's sign-off run was killed by the kernel for memory in its `power` check, with jobs outside the release
beside it, so that `make signoff` ended with exit 1. `make signoff-compact-b1 THREADS=8 SIGNOFF_RECORD=--record`
then signed B1 off on the same build. The derivative's release run followed on that build
(`runs/fc98e8c.rst`).

| level | configuration | `make signoff` (recorded) | `signoff run --release` |
| --- | --- | --- | --- |
| A0 | `signoff/store_mshr.toml` | SIGNOFF PASS, every own check passed (1,213 s) | not repeated: same layout, configuration and record as release 1.0 |
| B0 | `signoff/store_mshr_revb.toml` | SIGNOFF PASS, every own check passed, equivalence proved (1,380 s) | not repeated, as for A0 |
| 1.0 GHz grade | `signoff/store_mshr_1ghz.toml` | SIGNOFF PASS, every own check passed, equivalence proved (1,555 s) | not repeated: same layout, configuration and record as release 1.1 |
| compact derivative | `signoff/store_mshr_compact.toml` | SIGNOFF PASS, every own check passed, equivalence proved (1,148 s) | not repeated: same layout, configuration and record as release 1.2 |
| revision B1 | `signoff/store_mshr_compact_b1.toml` | killed for memory (01:39 to 02:08); own checks and equivalence passed; SIGNOFF PASS, 30 checks, in a second run on the same build (1,398 s) | not repeated: same layout, configuration and record as release 1.3 |
| 64-entry derivative | `signoff/store_mshr_e64.toml` | SIGNOFF PASS, every own check passed, equivalence proved (2,143 s) | SIGNOFF PASS, 30 checks passed, lock passed, record 23 of 23 matched (03:31 to 04:03, 1,920 s) |

The clone stood beside the working copy, so sign-off's `lock` check applied in every run and passed. The
derivative's first release attempt lost a router process to the same memory limit and was stopped.

## Release 1.3

Release 1.3 is commit `bc35337`, which adds revision B1. One `make signoff THREADS=8
SIGNOFF_RECORD=--record` in a fresh clone of it beside the working copy, with an empty `HOME`, rebuilt all
five levels (the four released final DEFs unchanged, B1's `9f8a9c70`), signed each off and ran every own
check and equivalence proof in 12,279 s; it wrote B1's rows into `runs/signoff.csv`, committed in `cd11a72`,
and left the other rows unchanged (`runs/bc35337.rst`). B1's release run then passed on the same build, reading
the record that this `make signoff` had written in the clone, the file that `cd11a72` commits (SIGNOFF PASS,
31 checks passed, lock passed, record 22 of 22 matched, 05:30 to 06:09, 2,326 s).

| level | configuration | `make signoff` (recorded) | `signoff run --release` |
| --- | --- | --- | --- |
| A0 | `signoff/store_mshr.toml` | SIGNOFF PASS, every own check passed (2,237 s) | not repeated: same layout, configuration and record as release 1.0 |
| B0 | `signoff/store_mshr_revb.toml` | SIGNOFF PASS, every own check passed, equivalence proved (2,567 s) | not repeated, as for A0 |
| 1.0 GHz grade | `signoff/store_mshr_1ghz.toml` | SIGNOFF PASS, every own check passed, equivalence proved (2,270 s) | not repeated: same layout, configuration and record as release 1.1 |
| compact derivative | `signoff/store_mshr_compact.toml` | SIGNOFF PASS, every own check passed, equivalence proved (1,784 s) | not repeated: same layout, configuration and record as release 1.2 |
| revision B1 | `signoff/store_mshr_compact_b1.toml` | SIGNOFF PASS, 30 checks passed with the frozen table and the zero-cell goal, every own check passed, equivalence proved (1,992 s) | SIGNOFF PASS, 31 checks passed, lock passed, record 22 of 22 matched (05:30 to 06:09, 2,326 s) |

The clone stood beside the working copy, so sign-off's `lock` check applied in every run and passed.

## Revision B

Revision A0 trains a PC's 3-bit confidence down by one for every fallback. In B0 a fallback caused by a
snoop leaves the confidence as it is, one caused by an eviction takes two off (saturating at zero), and a
completed line still adds one (saturating at seven). The cause is flagged in each MSHR entry and rides the
training queue and T1 into the read-modify-write.

The A0 RTL, testbench and scripts stay exactly as they are, so make rebuilds A0's database from them. B0's
RTL and testbench changes are patches in `eco/`, which `make revb-src` applies to a copy in
`build/revb/src`. `make eco` synthesizes that copy, finds the registers and cones that differ from A0,
copies them into A0's routed database with every other cell locked, joins the new flops to the clock leaves
and scan chains beside them, routes the touched nets and writes B0's layout. B0 is signed off by
`signoff/store_mshr_revb.toml`, with the same locked limits, a table of what the ECO must leave frozen (ports,
pins and their order, outline, clock tree, the M8 and M9 grid) and a goal of at most 300 cells added,
resized or moved.

On A0's layout of run `5cc7ebd`, the ECO (`make eco`) adds, resizes or moves 284 cells against the limit of
300: 54 flops (the 48 per-entry cause flags, the event register's cause bit, the four queue entries' and
T1's) and 230 gates, four of them buffers that feed a layout net's new loads where more than eight would hang
on it; it removes the 39 gates of the old confidence step and moves none. Registers pair by name, and only
a register that A0's netlist lacks is paired by function. Every reused net of A0's layout is proven equal by
the layout's own logic, and each new load of a widely shared signal such as the core reset is fed from the
nearest of the layout's equal drivers, at most four new loads a driver. Setup slack at SS is +11.5 ps in the
stage's own timing and hold at FF +6.1 ps. Each new flop joins the clock leaf and the scan chain of the
nearest flop on its clock, and takes that flop's branch of the scan-enable tree. The equivalence checker
proves B0's layout netlist equal to B0's RTL (`make eco-eqcheck`), and the stage routes 695 nets again.

## The 1.0 GHz grade

The grade is revision B's function closed at 1.000 ns on `clk` and 2.000 ns on `cfg_clk` at SS, as a
drop-in for B0's slot: B0's die, pins, pin layers, positions and order, with the same port budgets in
picoseconds outside the block. It is a new layout from B0's RTL, not an ECO. `make grade-src` copies A0's
sources into `build/grade/src` and applies B0's two patches; no RTL change was needed for the faster clock,
so the grade has no patch of its own and `rtl/` is unchanged. Its plan (`flow/plan_1ghz.tcl`) takes B0's
core and die as given, places every pin from B0's committed pin order before the macros, lets synthesis and
repair use SLVT cells for logic (registers and clock gates stay LVT), and strengthens the power grid over
the macros (wider M5 straps and M7 strap pairs), which took the drop from 2.07% to 1.71% on VSS at the
grade's macro power, over the block's 1.5% share; the block's grid now set in `flow/plan.tcl` gave 1.42% in
a study layout. Its constraints are `constraints/func_1ghz.sdc`, its design description
`eco/design_1ghz.json`, and it is signed off by `signoff/store_mshr_1ghz.toml` with its own locked limits.
The specification's 1.0 GHz grade section gives the targets and the reasons.

![Routed 1.0 GHz grade](doc/routed_1ghz.png)

The picture is the grade's routed layout of run `5cc7ebd`, drawn by `make grade-routed-picture` (supply
straps hidden, register-file macros in light green).

B0's layout at 1.0 GHz missed setup at 189 register endpoints by up to 87.3 ps (run `8e97582`). The
functional constraints hold `scan_en` and `scan_mode` at 0, and the timer gives a constant net no slew, so
the flow's repair never saw the scan-enable tree; sign-off's `electrical` check times it, and the grade's
layout of run `3e8b0f1` failed there on one branch (an INVx1 driving seven scan enables and a buffer on a
net of 66 um half-perimeter, 9 pins up to 19 ps over the 320 ps limit). The grade's plan now frees both controls for the design
repair at global route (`repair_test_controls_free`, with the 10% slew margin), and its worst slew with them
free fell from 355.3 ps to 268.7 ps in the flow's extraction. That layout (run `5cc7ebd`) meets setup by
56.6 ps and hold by 6.6 ps in sign-off, drops 1.424% on the worse rail and passes every check (worst slew
260.9 ps at SS in sign-off's `electrical` check).

## The compact derivative

The compact derivative is revision B's function at 900 MHz in a die of 121.284 x 157.680 um (19,124 um2,
79.3% of B0's and under the 19,305 um2 ceiling), at B0's 1.3 ratio, with B0's clocks, port budgets and
pins: every pin on B0's edge, in B0's order and on B0's layer, the west and east pins at B0's distances
from the south edge and the north pins spread along the shorter edge (`scripts/compact_pins.py` writes
the pin plan `flow/compact_pins.txt` from B0's pin order). It is a new layout from B0's RTL, with no RTL
change of its own and no SLVT cell. Its plan (`flow/plan_compact.tcl`) gives the outline as fixed, narrows
the east and west bands, keeps the merge channel, allows 65% per region before the tree, strengthens the
power grid, and places 30 clusters of spare cells after the first global placement (`flow/spares.tcl`).
Its design description is `eco/design_compact.json`, and `signoff/store_mshr_compact.toml` signs it off
with its own locked limits. The specification's compact section gives the targets, the outline, the
regions, the grid and the spare cells.

![Routed compact derivative](doc/routed_compact.png)

The picture is the compact's routed layout of run `5cc7ebd`, drawn by `make compact-routed-picture`
(supply straps hidden, register-file macros in light green).

The die holds 6 bumps a rail where B0's held 9, and the east column lies 28 to 46 um from the nearest VSS
bumps. With the grade's grid the drop was 2.08% on VSS; M5 straps every 1.08 um down to the macros' M4 bars
and denser M5 and M7 over the logic bring it to 1.86% (grid study in `runs/3d9ac66.rst`), and a mesh of
straps 0.48 um wide at 0.04 um spacing with M7 pairs every 1.35 um over the macros, in its plan, to 1.493%
in a study layout (`runs/4059ce7-grid.rst`). The layout of run `5cc7ebd` drops 1.498% on the worse rail, 0.002
points inside the block's 1.5% share. Its predictor region is 65.2% full before the tree, over the plan's
65% (`signoff/pending`, row `compact_floorplan_region_predictor`), and every other region at most 63.8%. Each
spare cluster holds inverters, buffers, NAND2, NOR2, AOI, OAI and XOR gates
with tied inputs and open outputs, and a scan flop on a `clk` leaf and on a chain; every site lies within
17.6 um of a cluster. The integration notes list the clusters and the north pins' positions against B0's.

## Revision B1

Revision B1 is the compact's next stepping. It adds `CTRL.base_rule` (bit 2 of `CTRL`, reset 0): at 0 the
predictor trains with revision B's rule, at 1 every down event takes one off the matching way's confidence,
saturating at 0, whatever its cause (A0's rule). The bit is a `clk` register loaded in the second `clk`
cycle of the configuration slave's write term, so it changes at the same `cfg_clk` edge as bits 1 and 0,
and it follows the configuration domain's reset. The interface's section on revision B1 gives its rules,
and the specification's section how it is made.

B1 is made in the metal and via layers alone on the compact's routed database: no cell is added, removed,
resized or moved, and only spare cells are taken into use. B1's RTL and bench are patches after B0's
(`eco/b1_rtl.patch`, `eco/b1_bench.patch`) on a copy in `build/compact_b1/src`, with the design description
`eco/design_compact_b1.json`; `rtl/` and the compact's plan and scripts are unchanged. `make compact-b1-gds`
runs the ECO stage on the compact's final database: it synthesizes B1's RTL and finds the changed registers
(`scripts/eco_diff.py`), finds the nets of the compact's layout that equal the change's inputs and proves
them (`scripts/eco_taps.py`), binds the change's 34 gates (`eco/b1_change.v`, on the spare masters alone)
and two spare flops to spares by cluster (`scripts/eco_bind.py`, `eco/b1_points.txt`), and rewires and routes
the changed nets (`flow/eco_b1.tcl`), then writes the GDS. `signoff/store_mshr_compact_b1.toml` signs it off
with the compact's locked limits, a table of what must stay frozen against the compact's final DEF (ports,
pins, pin order, outline, clock tree, placement, base layers, and V7, M8, V8, M9) and a goal of zero cells
added, removed, resized or moved.

![Revision B1, rerouted nets](doc/routed_compact_b1.png)

The picture shows the north part of B1's layout with only the rerouted nets drawn (run `5cc7ebd`'s layout,
`make compact-b1-picture`). 36 spares are used (34 gates and two flops), in clusters 09 (3), 10 (11), 11
(13), 17 (7) and 23 (2), and the stage routes 77 nets again. The change taps `match1` and both ways'
confidence bits in their true polarity (bit 0 also inverted), since the compact's layouts hold no inverted
copy of the others:
a spare inverter makes `match1`'s complement, and bit 2 of each decrement is one OAI21 or AOI22 on the true
bits. The configuration cone (a full cycle of slack) is bound to the north clusters alone, so that cluster
11 is left to the T1 cone, and way 1's bit-0 select and its partner are kept in cluster 10, next to their
register. The six row bits of T2's register keep at least +118.7 ps of setup at SS and every endpoint of
the change at least +38.8 ps of hold at FF in the stage's own timing; the block's worst paths are the
compact's. `runs/4c48caa.rst` has the binding, `runs/3fea75d.rst` the binding on the layout before the up-event
mend, and `runs/bc35337.rst` the binding on the released layout. The change as released in 1.3 and 1.4, on
the compact's released layout, runs at commit `fc98e8c`. No other ECO script or patch was left unused by the
new layouts: B0's ECO and B1's change run again on them.

## The 64-entry derivative

The 64-entry derivative is revision B1's function with `ENTRIES` at 64, for a core whose L2 misses wait
longer: it keeps 28.8 GB/s of stores with every L2 grant and fill 100 cycles after its request, which 48
entries can't sustain. It is a new layout at 900 MHz in its own die of 144.558 x 187.920 um (27,165 um2,
ratio 1.2999) at 47.8% starting utilization, worked out from the first synthesis at 64 entries by A0's rule
from the die height, with B0's clocks, port budgets, pins and pin order, and the compact's spare-cell scheme
(35 clusters, 595 cells, every site within 19.4 um of one). Its RTL is B1's with `eco/e64_rtl.patch`, which
sets the default of `ENTRIES` to 64 and changes nothing else, on a copy in `build/e64/src`; its bench adds
`eco/e64_bench.patch`; its plan is `flow/plan_e64.tcl`, its design description `eco/design_e64.json`, and
`signoff/store_mshr_e64.toml` signs it off with its own locked limits. The specification's section on the
derivative gives the outline arithmetic, the region plan from the module areas, the entry-count paths at 48
and 64 entries, and the longest L2 latency at which the rate holds.

![Routed 64-entry derivative](doc/routed_e64.png)

The picture is the derivative's routed layout of run `5cc7ebd`, drawn by `make e64-routed-picture` (supply
straps hidden, register-file macros in light green).

The first synthesis at 64 entries gave 52,122 cells, 8,726 more than B1's RTL at 48 entries. All twelve of
B1's bench runs ran at 64 entries before the outline was fixed; one failed on a bench defect that shows only
at 64 (two groups of cases drew the same PCs), which the derivative's bench patch fixes. Every region is at
most 52.3% before the clock tree, and every entry-count path kept a positive slack at 64 entries, so the RTL
patch holds no timing fix: the lowest oldest-entry pick lost the most, to +71.8 ps in sign-off (run
`66ef4d5`). The layout of run `5cc7ebd` meets setup by 16.3 ps and hold by 7.3 ps in sign-off, drops
0.873% on the worse rail and passes every check. The derivative keeps 28.80 GB/s with every L2 answer 100 cycles late and holds the rate up to
117 cycles (85 with 48
entries). Its 12 bumps a rail leave a static drop of 0.87% on VDD and 0.71% on VSS. `runs/66ef4d5.rst` has
the outline arithmetic, the regions, the entry-count paths, the five worst paths per mode, the congestion and
what limits the derivative.

The order-free window of a down event is corrected for every revision (*Store MSHR unit interface*,
section Predictor): the window now opens 8 cycles before the edge that accepts the snoop, or before the eviction
bound, since the unit of release 1.3 applies the event when it decides the fallback, and closes 32 cycles
after the fallback request as before. Since commit `a9155ed` the RTL applies a down event only after its
fallback request and meets the closing edge under any load (review row V2). The bench part `order_window`
checks both edges on the derivative in sign-off and on B1's function at 48 entries in CI, and fails on a
mutant that holds the event until the fallback's data.

## Using the repository

You need the tools of the ASAP7 flow on this machine's image: the sign-off command `signoff`, the team's
synthesis, place-and-route, simulation and equivalence tools (named, with their versions and the step each
runs, in `tools/README.rst`), OpenROAD, Verilator, KLayout and Python 3 with the packages of
`requirements.txt`. The protocol models also need the Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through detailed placement with its constraint and floorplan checks, equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and B0's lock, design and bench checks; beside them the grade's lock, design and bench checks, synthesis, placement, constraint check and early sign-off, and the compact's lock, design and bench checks, pin plan, synthesis, placement, constraint and floorplan checks and early sign-off, and B1's lock, design, bench, coverage and mutant checks, and the 64-entry derivative's order-window probe on B1's function at 48 entries and on its mutant, its lock, design, bench, coverage and mutant checks, pin plan, synthesis, placement, constraint and floorplan checks and early sign-off (2,612 s, 44 minutes, from a clean clone of `6b12a31` with an empty `HOME` and nothing else on the machine, where sign-off's lock check had no locked files beside the clone to compare and was not applicable; 3,679 s in the CI run of `3e8b0f1`, against 1,156 s from a clean clone of `0316838` before the defect and window parts; the bench's build holds one generated C++ file of about 39 MB, compiled at -O1 in about 5 minutes in sign-off's bench check of run `3e8b0f1`, and each check that builds the bench builds it again; how the 3,679 s divide among the steps was not measured) |
| `make sim`, `make sim-verilator` | the twelve A0 testbench runs in the four-state simulator or in Verilator |
| `make sim-revb` | the B0 testbench on the B0 RTL |
| `make sim-entries64` | the transaction-ID runs with `ENTRIES` at 64 |
| `make unit` | the unit benches of the predictor, configuration slave, counters and reset synchronizer |
| `make model` | the two protocol models (outside CI, about 9 minutes) |
| `make place`, `make final`, `make gds` | A0's flow to detailed placement, to the final routed database and to GDS |
| `make eco` | B0 as the ECO of A0's final database, to GDS |
| `make views REV=a0`, `make views REV=b0` | the hand-off views of a revision from its final layout |
| `make grade-gds`, `make grade-views` | the 1.0 GHz grade from B0's RTL to GDS in `build/grade/pnr`, and its views |
| `make grade-eqcheck`, `make grade-own-checks` | the grade's routed netlist proved equal to its RTL, and its own checks (those of A0 and B0, the pin rows against B0's, the targets with the grade's options) |
| `make grade-column-congestion` | global-route use on M4 to M7 over each macro |
| `make compact-gds`, `make compact-views` | the compact derivative from B0's RTL to GDS in `build/compact/pnr`, and its views |
| `make compact-eqcheck`, `make compact-own-checks` | the compact's routed netlist proved equal to its RTL, and its own checks (those of A0 and B0, the pin rows against B0's, the targets and floorplan with the compact's outline, the spare cells), each with its fault twin |
| `make compact-b1-gds`, `make compact-b1-views` | revision B1 as the metal-only ECO of the compact's final database, to GDS in `build/compact_b1/pnr`, and its views |
| `make compact-b1-eqcheck`, `make compact-b1-own-checks` | B1's routed netlist proved equal to B1's RTL, and its own checks (the compact's, with its pin rows against B0's, its abstract and pin rows against the compact's, and the spares used and left), each with its fault twin |
| `make compact-b1-picture` | B1's layout with the rerouted nets alone (`doc/routed_compact_b1.png`) |
| `make compact-column-congestion`, `make compact-module-areas`, `make compact-pin-plan` | global-route use over the macros and regions; cell area by module and region; the pin plan from B0's pin order |
| `make e64-gds`, `make e64-views` | the 64-entry derivative from B1's RTL with its own patch to GDS in `build/e64/pnr`, and its views |
| `make e64-eqcheck`, `make e64-own-checks` | the derivative's routed netlist proved equal to its RTL, and its own checks (those of A0 and B0, the pin rows against B0's, the targets with 48%, its die and 64 entries from the `ID` value, the floorplan, the spare cells), each with its fault twin |
| `make e64-window-b1`, `make e64-window-mutant` | the order-window probe on B1's function at 48 entries, and on a mutant that holds a down event until the fallback's data, where it must fail |
| `make e64-module-areas`, `make e64-pin-plan`, `make e64-routed-picture` | cell area by module and region at 64 entries; the pin plan from B0's pin order; the picture `doc/routed_e64.png` |
| `make path-groups PG_DB=... PG_PLAN=...`, `make leakage PNR_DIR=...` | slack of the entry-count path groups on any level's database; leakage at TT on any level's final database |
| `make signoff` | first checks that the Python packages of `requirements.txt` are installed, and stops with the install command if not; then builds A0 and B0, the 1.0 GHz grade, the compact derivative, B1 and the 64-entry derivative from a clean checkout, three builds side by side (B1 after the compact, the 64-entry derivative after the grade), and runs the sign-off command on each level in turn, with each level's own checks beside the next level's run: scan shift through every chain, a four-state reset run of the netlist, the timing views against the block, the targets that the command does not measure, for B0, the grade, the compact and B1 the equivalence checker's proof, for the compact its pin, floorplan and spare checks, for B1 its pin rows, abstract against the compact's and spares used and left, and for the 64-entry derivative its pin, targets, floorplan and spare checks (4 h 43 min, 16,969 s, for six levels in run `21cd512` with the layouts already built and 8 cores a sign-off run; 2 h 54 min, 10,464 s, from an empty build in run `5cc7ebd`, whose B1 run, with every core, was killed after 15 minutes; 3 h 25 min for five levels in run `bc35337`, 2 h 40 min for four in run `072f123`; the sign-off runs go one after the other, since side by side they outgrew the machine's 47 GB, and each has 8 cores, `SIGNOFF_JOBS`, since with every core one alone did) |

Build products go to `build/`, which you can make a link to a roomy disk. Nothing in `build/` is committed.

## Hand-off views

`make views REV=a0` (or `REV=b0`, or `make grade-views`, or `make compact-views`) writes into
`build/pnr/views/` (or `build/revb/pnr/views/`, `build/grade/pnr/views/`, `build/compact/pnr/views/`):

| view | file | committed |
| --- | --- | --- |
| layout | `store_mshr.gds` | no |
| abstract | `store_mshr.lef` | `views/a0/`, `views/b0/`, `views/1ghz/`, `views/compact/`, `views/compact_b1/`, `views/e64/` |
| timing at SS, TT and FF | `store_mshr_slow.lib`, `store_mshr_typical.lib`, `store_mshr_fast.lib` | `views/a0/`, `views/b0/`, `views/1ghz/`, `views/compact/`, `views/compact_b1/`, `views/e64/` |
| pin order: every pin with its edge, layer and position, in order along each edge | `store_mshr_pins.txt` | `views/a0/`, `views/b0/`, `views/1ghz/`, `views/compact/`, `views/compact_b1/`, `views/e64/` |
| netlist | `store_mshr.v` | no |
| parasitics at each corner | `store_mshr_slow.spef`, `store_mshr_typical.spef`, `store_mshr_fast.spef` | no |
| constraints for each mode | `store_mshr_func.sdc`, `store_mshr_shift.sdc` | no |

Each corner's timing view and parasitics come from a session that loads that corner alone. The sign-off
command compares the committed abstract, timing views and pin order with the ones it rebuilds (both
revisions passed that in run `add199b`, the grade in run `51a3bc0`), and `make check-abstract` compares
each timing view's arcs with the block's own timing at that corner. The grade's pin order names its
revision in its first line, so `make check-grade-pins` compares its pin rows with B0's instead, and
`make check-compact-pins` the compact's (its side pins' positions, and edge, order, name, direction and
layer of every pin). `doc/integration.rst` tells how to use them.

## Documents

- `doc/spec.rst`: the plan, with the floorplan, clocking, budgets, sizes and margins, and revision B's plan
- `doc/interface.rst`: ports, registers, rules and outcomes, complete enough to verify from
- `doc/microarchitecture.rst`: each pipeline stage by stage
- `doc/protocol.rst`: the protocol models and the rules they settled
- `doc/verification.rst`: the testbench, its runs and checks
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration and the hand-off views

## RTL freeze

The RTL, `ENTRIES` (48) and the outline (core 131.922 x 172.800 um, die 136.242 x 177.120 um, die area
24,131 um2) are frozen from commit `a497a2a`, and the locked limits hold the die area. A later RTL change
needs a reason from a report, a review or a failing test. These have been made since:

- `db01d02`: an eviction pick whose three-stage oldest-entry search spanned an age step is dropped, after
  the testbench's oldest-first check failed on the frozen RTL.
- `01137d9`, case C5 of the third review: the new output `snp_ready` falls after 16 cycles in a row in
  which a "written" snoop answer is ready, and stays low until those answers have left, so each leaves
  within `ENTRIES` + 19 edges of its line write. Before, a snoop in every cycle could starve it.
- `abfebf8`, case C4 of the third review: a configuration write takes effect two `cfg_clk` edges after its
  data is accepted, together with `axi_bvalid`, so the logic's reset drops a write that the gated pins
  refused after `cfg_rst_n` fell. No asynchronous path was added.
- `f11a3b7`: a commit from the entry state waits for the full-line test of a beat written at the edge
  before, so a line that a store completes just after its fill is written as full, counted in
  `CNT_FULL_LINES` and trains its PC up. The bench part `full_after_fill` failed on the frozen RTL at every
  level.
- `c6bec3e` and `6f5ca1c`: a counter reads as zero while the core logic reset is high, so a read accepted at
  A1 of a core reset returns the cleared value, and the port gate of each domain stays low from the fall of
  its reset port until the logic reset ends, also gating `st_resp_valid`, `l2_req_valid`, `snp_resp_valid`
  and `wr_valid`, so that no transfer completes and no work from before a short reset leaves the unit. This
  adds an asynchronous arc from `rst_n` to those four outputs, like the handshake outputs' own. The bench
  parts `reset_read_edge`, `reset_short_pulse` and `reset_glitch` failed on the frozen RTL at every level.
- `a9155ed`, review row V2: a down event goes to the predictor once its fallback request has left, and then
  ahead of every up event, the training pick holds until it is taken, and a training queue that is full or
  whose head has waited 6 cycles asks for a hold for every event it holds. Every down event is then read
  within 28 cycles of its fallback request, inside its window. The bench part `window_under_load` failed on
  the frozen RTL at every level, and `eco/revb_rtl.patch` was rebased (one hunk's context).
- `8517a96`, review row V3: up events go to the predictor in commit order from a queue of `ENTRIES` entry
  numbers, every slot reset, and the predictor holds `st_req_ready` low while an up event committed 30 or
  more cycles ago is unread, so no request accepted after an up event's window closes misses it. The bench
  part `up_window_under_load` failed on the RTL before it at A0, B1 and the 64-entry derivative. The patches
  apply with offsets only, and the window probe's mutant was rebased.
- `b800690`: the macro wrappers hold reads off while the core logic reset is high, after sign-off's run of
  A0's final netlist from a random start found a predictor bank read and written in one row at the first
  edge, before the reset had cleared the registers behind both enables.

The layouts of run `5cc7ebd` carry every mend above; the layouts of release 1.4 and earlier
carry none from `f11a3b7` on.

## Closed since the last sign-off

- One `make signoff` at all six levels: run `21cd512` (`make signoff THREADS=8 SIGNOFF_RECORD=--record`,
  8 cores a sign-off run) signed off A0, B0, the grade, the compact, B1 and the 64-entry derivative with
  every own check and proof, and exited 0 (4 h 43 min, on the builds of run `5cc7ebd`). In run `5cc7ebd`,
  with every core a run, B1's run had outgrown the machine's 47 GB and been killed.

- The grade's `electrical` failure on its scan-enable tree (9 pins up to 339.0 ps against 320 in run
  `3e8b0f1`): the grade's repair at global route now sees the tree, which the functional constraints hold
  constant (`flow/global_route.tcl`, `repair_test_controls_free` in the grade's plan), and the final stage
  of every level also lists electrical violators with `scan_en` and `scan_mode` free
  (`final_electrical_test_free.txt`, empty at every level in run `5cc7ebd`). The grade passed sign-off in
  run `5cc7ebd` with its own checks and proof.

- The up event's window under load (review row V3): up events go to the predictor in commit order and a late
  hold keeps requests back while an old one is unread (`8517a96`); the bench part `up_window_under_load`
  checks it at every level. The grade's view check on `st_credit` passes since the timing views time a
  gate's inputs on one net one by one (row `grade_abstract_st_credit` is gone). Layouts of every level
  in run `4c48caa`.

- The five RTL mends and the block's 1.5% drop share: every level was laid out again from the mended RTL
  with the new grid, B0 as the ECO of A0's new layout and B1 as the metal-only change of the compact's, and
  signed off (run `3fea75d`; B0 in run `ba8f319`). Each level drops at most 1.5% per rail, so the drop share is
  met everywhere. The store rate under a fill stream stays a listed miss.

- The 64-entry derivative: signed off in run `66ef4d5` (SIGNOFF PASS, recorded in `runs/signoff.csv`, every
  own check passing, equivalence proved), its views committed in `views/e64/`, its CI steps beside the
  others, and review rows K1 to K5 closed (`doc/design_review.rst`). Leakage at TT is now measured for B1
  (1.841 mW) and the derivative (1.847 mW).

- The order-free window of a down event: the interface is corrected for every revision, and the bench part
  `order_window` checks it with a mutant that fails (review row V1). The closing edge now holds under load
  in the RTL (review row V2, commit `a9155ed`), which the bench part `window_under_load` checks at every
  level.

- Revision B1: signed off in run `bc35337` (SIGNOFF PASS, recorded in `runs/signoff.csv`, every own check
  passing, equivalence proved) as a metal-only ECO of the compact with zero cells added, removed, resized or
  moved; its views committed in `views/compact_b1/`, its CI steps beside the others, and review rows J1 and
  J2 closed (`doc/design_review.rst`).

- The compact derivative: signed off in run `3d9ac66` (SIGNOFF PASS, recorded in `runs/signoff.csv`, every
  own check passing, equivalence proved), its views committed in `views/compact/`, its CI steps beside the
  others, and review rows H1 to H5 closed (`doc/design_review.rst`). `make signoff` checks the Python
  packages before it builds anything, builds the layouts side by side and runs each level's own checks
  beside the next sign-off run.

- Release 1.1 (`1e82909`): one `make signoff` from a fresh clone signed off A0, B0 and the 1.0 GHz grade
  with every own check, and the grade's release run passed (run `1e82909`).

- The 1.0 GHz grade of revision B: signed off in run `51a3bc0` with every own check, its views committed in
  `views/1ghz/`, its CI steps beside A0's, and review rows G1 to G6 closed (`doc/design_review.rst`). A0
  rebuilt byte for byte with the grade's power grid change in place (final DEF SHA-1 `59135475`, as released,
checked on the flow of `727fc02`).

- Both revisions pass `make signoff` from one fresh clone (run `add199b`), and the release runs
  (`signoff run --release`) pass on both; release 1.0 is commit `add199b`.
- `make signoff` runs the two sign-off runs one after the other: side by side, A0's run was killed for memory
  at `9dbab35` with nothing else running.
- A0 passed the sign-off command and every own check from a clean checkout in run `d37ca98`, and B0 after
  its scan-enable fix in run `5323b56`; run `add199b` rebuilt both layouts unchanged.
- Third review, each with its run in `doc/design_review.rst`: C1 (stores swept across a snoop's close, run
  `snoop`), C2 (store rate under a 64-beat fill stream, at least 27.0 GB/s, run `fill_pressure`), C4 (the
  RTL fix above, with a counter-clear write cut by the reset, run `reset_cfg`) and C5 (the RTL fix above,
  with a snoop stream that starved the answer before it, run `snoop_stream`).
- Mutants: the survivors in the oldest-entry search order, the up-training flag of entry 45 and `wr_valid`
  in reset are killed, the last after the interface gave a table of every output in reset. No mutant
  survives on A0 or on B0.
- The reset synchronizer's scan-mode arm is covered by the run `reset_core`, and lines and branches are at
  100%.
- The pipeline model follows the RTL's credit rule and the message model the C5 stall; `make model` passes
  and each variant without its fix fails (run `a974f39`, `doc/protocol.rst`).
- The equivalence job no longer treats an X of the RTL as any value and starts both designs from their
  resets. Registers stay unpaired by name, with the reason in `tools/README.rst`.
- Scan hold buffers: the chains are stitched again by clock leaf after the tree, so hold repair puts 319
  buffers on scan inputs instead of 4,715 (run `3dffcf2`), and the block holds 50,802 placed cells. The
  specification now plans about 51,000.
- Hand-off views of both revisions, the pin order, the timing view check and the integration notes.

## Open items

- Only the grade's repair frees the test controls. The other levels' scan-enable and test-mode trees were
  never repaired with them free. With them free, the flow's extraction gives worst slews of 226.6 ps (A0 and
  B0), 234.8 ps (compact and B1) and 280.9 ps (the derivative, on a scan enable) against the 320 ps limit,
  measured on the layouts of run `3e8b0f1`, whose final DEFs run `5cc7ebd` rebuilt unchanged, and
  sign-off's `electrical` check passed on each.
- The compact's predictor region is 65.2% full before the clock tree, over the plan's 65%
  (`signoff/pending`, row `compact_floorplan_region_predictor`, which the compact's floorplan check reports as
  open), and the compact and B1 drop 1.498% on the worse rail, 0.002 points inside the block's 1.5% share.
  A new placement can move either figure by more than its margin.
- No bench run raises the late hold. A probe of the hold and of the oldest unread up event, in a scratch
  copy of the RTL that is not committed, ran every run of the benches of A0, B0, B1 and the 64-entry
  derivative in the simulator (48 runs): the hold stayed low throughout, and the oldest unread up event was
  at most 23 cycles old (25 in the derivative, both in `commit_and_up_window_under_load`), against the 30
  at which the hold rises; two scratch variants of that part at A0 reached 10 (32 snooped lines, one a cycle) and 6
  (34 partial lines evicted by `EVICT_RESERVE` while 10 full lines commit). The predictor's unit test shows the
  hold rising 31 edges after a commit and falling once the event is read, but no run checks the requests
  that it holds back at the unit's ports, so a mutant that removed the hold would survive the bench.
- A mutant that holds one entry's up flag at 0 (entry 45) frees the entry while its up event is queued. A
  case for it was tried and did not catch it (the entry is not offered again before its event leaves), so it
  would survive if the mutant check drew it; every mutant that the checks of run `5cc7ebd` drew was caught.
- Sign-off's random-start run of A0's netlist found a predictor bank read and written in one row at the
  first clock edge (mended in `b800690`). The macros' collision check covers reads only while the core logic
  is out of reset; writes in reset are not checked.
- Two sign-off runs side by side, with own checks or a layout build beside them, ran out of memory three
  times in run `4c48caa` (a B0 run twice and a bench compile once); `make signoff` runs them one after the
  other, as it should.
- The bench's Verilator build with its default optimization (`make sim-verilator`) took over 50 minutes on a
  loaded machine, since one generated file is about 40 MB; sign-off builds it at -O1, and the simulator's
  runs (`make sim`) take seconds.
- The store rate under a 64-beat fill stream misses its target at every level under fill orders that the
  interface allows (`signoff/pending`, row `store_rate_fill_order`). It holds (28.80 GB/s) when the L2
  sends its due grants ahead of data, and under the other fill orders it falls, as low as 6.75 GB/s when
  every line's half-1 data beat comes first (7.50 at 1.0 GHz). The locked goal reads `fill_pressure`'s
  28.19, and no check of the project's own reads the part's figure yet.
- The locked bench's counter-read check rejects two acceptances that the interface allows (a read first
  offered up to 2 cycles after the fall and accepted at A3 or A4, and one accepted at A1 to A4 of a pulse
  that has already risen), so `reset_read_edge` leaves those phases out; the unit returns 0 for each in a
  scratch run.
- The four gated valid outputs may glitch high for a few ps at edge 2 of a pulse that ends before edge 1, as
  the handshake gates already can, and a fall within the setup window of that edge may leave the logic
  reset covering edge 4 alone; the RTL simulation cannot show either.
- In a clone outside the project's parent folder, sign-off's `lock` check is not applicable (release
  1.2's `make signoff` runs, run `072f123`); the release run was made after moving the clone beside the
  working copy, where it passed.
- The plan's review took B0's east band as 20% full (the specification's estimate); B0's placement measured
  it at 40 to 45%, so the east band gave up less width than the plan's review assumed, and the merge
  channel took the logic that the narrower regions pushed out.
- The compact's spare check measures each site's distance to the nearest cluster centre; B1's also gives,
  for each master, the farthest site from a cluster that still has a free spare of it (29.0 um for NAND2,
  INV, AOI22, OAI22 and XOR2, 37.1 um for AOI21, OAI21 and the flop, 41.0 um for NOR2, in the channel
  between clusters 10 and 11 and at the north edge), which is informational and bounded by no limit.
- After B1, clusters 10 and 11 in the predictor's channel have only buffers left, so a later metal-only change
  near T1 must take its gates 26 um away in cluster 09 or beyond a macro column, and a repair there has only
  buffers near.
- B1's ECO stage needs the compact's routed database, which CI does not build, so CI runs B1's lock, design,
  bench, coverage and mutant checks but not its ECO; `make signoff` runs the ECO (about two minutes in the
  working copy: synthesis, changed points, taps, binding, layout and GDS).
- The equivalence checker proves B1 on a copy of the routed netlist in which the two spare flops carry the
  names that synthesis gave their registers (`scripts/rename_registers.py`); on the netlist as routed, the
  pairing search ran out of its 900 s budget without an answer (exit 2). Sign-off's `equiv` and `rtl`
  checks passed on the netlist as routed.
- B1's timing views come from its own layout and differ slightly from the compact's; the difference was
  not measured.
- The bench's reference model still ties a down event's window to the fallback request. Since `a9155ed` the
  unit applies a down event only after that request, so no run can see the early effect that the corrected
  interface allows; `order_window` still takes its own PC's set out of the model's check. Its eviction case
  exercises only the closing edge, since the ten older entries ahead of it are evicted first and the probed
  eviction is decided just before its request.
- The bench reads a "not held" answer to a held, granted entry as an eviction already decided and wants the
  fallback request within 24 edges. An entry released by a snoop and snooped again before its fallback
  request has left answers "not held" as the interface says, but under a training and fallback backlog
  its request can leave later than that (94 edges in a scratch stress case), and the bench then reports an
  error, with the RTL before and after `a9155ed` alike. The interface gives a fallback request no bound.
- Three mutants survived on the 64-entry derivative in run `66ef4d5` (28 of 30 and 19 of 20 caught, above
  the limits of 85% and 70%). Two now have better tests in the derivative's bench, `age_order` (bit 0 of
  entry 20's age inverted in the oldest search) and `commit_every_entry` (`write_launch` stuck at 1 in entry
  37's written flag), each seen to fail on the mutated RTL in the simulator, and sign-off's mutant check on
  commit `0316838`
  (lock, design, bench, coverage and mutants only) caught 30 of 30 and 19 of 20. The third, the core
  reset stuck at 0 in fill slot 8's data clock gate, cannot be killed at the ports, since the slot's data
  register is loaded whole with every fill and read only while the slot is valid. In run `3fea75d` the
  mutant check proved that mutant equivalent and caught 30 of 30 and 20 of 20; in `0316838` it could not
  prove it.
- The entry-count estimate at 64 entries was written after the first placement had been seen, not before
  it. Sign-off's timing table lists each endpoint's worst path only, so its column of the specification's
  path table is missing where no endpoint's worst path starts in a group. The plan's `loop_from` pattern
  (`flow/plan.tcl`) does not name the comparators' own copy of the request address; the path-group study
  does, and the plan was left as it is because every released layout reads it.
- `fill_all` checks that a store waits while every entry is busy, but not that `st_req_ready` stays high
  while an entry is free. At 64 entries the run `predictor_training` then `b1_rule` takes 33,265 of the
  40,000 edges that the bench's watchdog allows.
- The derivative's placed count (61,251 with spares) is 8.8% above the plan's estimate; cluster 21's spare
  flop was sized up to SDFHx2 by repair after the clock tree.
- Release 1.4's `make signoff` did not pass in one invocation: B1's sign-off run was killed for memory while
  grid studies and testbench compiles ran beside it, and B1 passed in a second run on the same build.
- The compact's worst output path is the reset arc from `rst_n` to `snp_resp_valid` (+48.5 ps; +48.3 ps in
  B1, run `3fea75d`), bounded from the tree's reference pin as in B0; the grade's constraints count that
  bound from the port instead, and the compact keeps B0's.

- Release 1.1 ran no release run of A0 or B0, whose layouts, configurations and records are release
  1.0's. Its `make signoff` needed the SAT package of `requirements.txt` installed first (it stopped at B0's
  patch search on a machine set up again, and ran through after the install).
- The grade's worst setup slack in the flow fell from +82.7 ps (B0's grid) to +41.6 ps with the new grid,
  on another path (the oldest-pick search); the layouts differ from placement on, and the cause was not
  analysed further. Sign-off keeps +48.6 ps.
- The CI time with the grade's steps (19 and 22 minutes) was measured with other runs beside it (drop
  analyses and a layout build, then a sign-off run), not alone; with the compact's steps it took 16 minutes
  alone (`9daebca`).
- The timing-view check had read only LVT and RVT libraries, which the grade's SLVT cells broke; it now
  reads every threshold that the layout uses and stops on a cell without a view (`e086b12`). A0's and B0's
  results are unchanged, since they have no SLVT cell.

- A sign-off run needs about 25 GB. `make signoff` runs the three one after the other and took 3 h 21 min in
  run `1e82909`; nothing heavy may run beside it on a machine of 47 GB.
- The command refuses `--release` together with `--record`, so a release needs runs of its own after the
  recorded one, about 40 minutes for each revision.
- The flow stitches the chains again at the clock tree, after CI's last layout step, so CI's equivalence
  job does not see that step. A fault there was found only by sign-off (run `6297739`).
- The equivalence job compares from the resets, so a difference that shows only from a state that no reset
  reaches is not looked for.
- The bound on a written snoop answer (`ENTRIES` + 19 edges) is loose, because ready answers leave lowest
  entry first; the message model's stall is abstract (two passed-over snoops stand for 16 cycles).
- B0's bench places the same-set training pairs through T0 by measured trigger delays; a change to the
  training pipeline's own timing could move a pair off its case without a failure.
- The ECO's patch script needs the SAT package of `requirements.txt` (a development release, as that
  package publishes all of them).
- The fakeregfile macros have typical-only timing views, so the timing into and out of them is an estimate.
  The DRC deck ran on 51 of the die's 252 windows, as the sign-off command draws them.
- The scan chain ends lie 8 to 126 um from their pins, and no check bounds that.
