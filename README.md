# Store MSHR unit

The store MSHR unit sits in a server core's private L2, between the L1D write path and the L2 tag pipeline.
It collects the stores of missing lines in 48 MSHR entries, predicts per PC whether a line will be written
whole, and asks the L2 for ownership only (MakeUnique) or for the data (ReadUnique). A line whose 64 bytes
are all written leaves as one 512-bit write to the L2 data array, and a partial line that is snooped or
evicted falls back to a data fetch and merges the fill under its byte mask. It is one flat ASAP7 block of
about 55,500 placed cells and 14 register-file macros, built for 900 MHz at the slow corner.

![Routed block](doc/routed.png)

The picture shows the routed block: the four predictor macros at the north, the two columns of five 64x64
mask and data macros, and the merge channel between them.

**Status: not signed off.** The RTL frozen at `a497a2a` was signed off: `make signoff` from a clean checkout gave SIGNOFF PASS and every own check passed (run `a497a2a`). The RTL has changed once since (`db01d02`, see [RTL freeze](#rtl-freeze)), and that layout has not been through a whole sign-off, so the head of the repository is not signed off. The block also misses its own share of the IR-drop budget (see [Open items](#open-items)). The revision-B ECO has not been started.

## Targets and results

Figures come from the sign-off run `a497a2a` (`make signoff` from a clean checkout) unless the run column
names another. Paths into and out of the macros rest on their typical-only timing views, so every timing
figure that they bind is an estimate.

| target | specification | measured | run |
| --- | --- | --- | --- |
| core clock, setup at SS with 5% derates and 30 ps uncertainty | 1.111 ns | slack +24.2 ps | `a497a2a` |
| hold, every mode and corner, 8 ps uncertainty | slack >= 0 | +5.1 (FF, both modes) ps | `a497a2a` |
| configuration clock | 2.222 ns | met, within the setup slack above | `a497a2a` |
| scan shift | 10 ns | setup slack +3,736 ps | `a497a2a` |
| throughput, workload run | >= 28.8 GB/s | 28.80 GB/s | `a497a2a` |
| store miss to L2 request | <= 5 cycles | 4 | `a497a2a` |
| last beat of a predicted full line to its line write | <= 6 cycles | 5 | `a497a2a` |
| SLVT share of cells | <= 25% | 0% | `a497a2a` |
| outline, north-south over east-west | 1.3 | die 136.242 x 177.120 um, 1.3000 | `a497a2a` |
| starting utilization | 48% | 47.8% | `d66e9eb` |
| region density at global placement | <= 60% | 48.4% at most (MSHR region) | `d66e9eb` |
| macro halo | >= 1 um | met | `a497a2a` |
| signal layers | M1 to M7, M8 and M9 power only | met | `a497a2a` |
| `cfg_clk` insertion against `clk` | within 30 ps | +8.6 ps | `a497a2a` |
| static IR drop per rail, bumps 50 um apart | <= 2% (block share 1.5%) | 1.86% | `a497a2a` |
| power at the workload | | 109.5 mW | `a497a2a` |
| cells after synthesis | about 40,000 | 43,094 (11,635 registers) | `a497a2a` |
| placed cells | about 48,000 | 55,529 | `a497a2a` |
| DRC, LVS, router violations | clean | clean, clean, 0 | `a497a2a` |
| line and branch coverage | >= 90% | 100% and 99.7% | `a497a2a` |
| mutants caught | 26 of 30 and 14 of 20 | 28 of 30 and 18 of 20 | `a497a2a` |

Runs are named by the commit that they ran on. `runs/runs.rst` has the table of runs and a record of each
run that decided something, and `runs/signoff.csv` the figures of the recorded sign-off run.

## Using the repository

You need the tools of the ASAP7 flow on this machine's image: the sign-off command `signoff`, the team's
synthesis, place-and-route, simulation and equivalence tools (named, with their versions and the step each
runs, in `tools/README.rst`), OpenROAD, Verilator, KLayout and Python 3. The protocol models also need the
Debian package `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through detailed placement with its constraint and floorplan checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed layout (about 13 minutes) |
| `make sim`, `make sim-verilator` | the twelve testbench runs in the four-state simulator or in Verilator |
| `make sim-entries64` | the transaction-ID runs with `ENTRIES` at 64 |
| `make unit` | the unit benches of the predictor, configuration slave, counters and reset synchronizer |
| `make model` | the two protocol models (outside CI, about 8 minutes) |
| `make place`, `make final`, `make gds`, `make views` | the flow to detailed placement, to the final routed database, to GDS, and the hand-off views (LEF, Liberty and SPEF for each corner, SDC) |
| `make signoff` | everything from a clean checkout to GDS and views, then the sign-off command and the project's own checks: scan shift through every chain, a four-state reset run of the netlist, and the targets that the command does not measure (about an hour) |

Build products go to `build/`, which you can make a link to a roomy disk. Nothing in `build/` is committed.

## Documents

- `doc/spec.rst`: the plan, with the floorplan, clocking, budgets, sizes and margins
- `doc/interface.rst`: ports, registers, rules and outcomes, complete enough to verify from
- `doc/microarchitecture.rst`: each pipeline stage by stage
- `doc/protocol.rst`: the protocol models and the rules they settled
- `doc/verification.rst`: the testbench, its runs and checks
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/integration.rst`: notes for chip integration and the hand-off views

## RTL freeze

The RTL, `ENTRIES` (48) and the outline (core 131.922 x 172.800 um, die 136.242 x 177.120 um, die area
24,131 um2) are frozen from commit `a497a2a`. A later RTL change needs a reason from a report, a review or a
failing test. One has been made since: `db01d02` drops an eviction pick whose three-stage oldest-entry
search spanned an age step, after the testbench's oldest-first check failed on the frozen RTL. Its layout
passes CI (placement, equivalence and the early sign-off) but has not been through a whole sign-off.

## Open items

Each miss with a figure also stands in `signoff/pending`.

- Static IR drop is 1.86% on each rail (run `a497a2a`), within the locked 2% but over the block's own share
  of 1.5%, which the plan keeps because the chip's drop adds. The M8 and M9 straps are at their widest.
- The block holds 55,529 placed cells against about 48,000 in the plan. Hold repair puts about 6,500
  buffers on the scan inputs, and the stitching order has not been tuned against that.
- The head commit `db01d02` has not been through a whole sign-off. It passes CI.
- The third review's cases are listed in `doc/design_review.rst`. Case C1's two sequences and case C2's
  store rate under a long fill stream have no directed stimulus yet. Case C4 (the two edges in which the
  logic runs behind its gated pins after a reset assertion) rests on the interface's rule that the
  neighbours drop their valids with the reset. Case C5 (a waiting "written" answer can be starved by a
  snoop in every cycle) has no fix.
- Mutant survivors 19 and 25 (the order of the oldest-entry search), 97 (a training flag of entry 45) and
  103 (`wr_valid` during reset, which the interface does not specify) are not caught.
- The branch that hands the reset port to the handshake gate in scan mode is not covered by the functional
  bench.
- The pipeline model follows an older credit rule than the RTL's (rule 15 of the protocol chapter against
  the microarchitecture's credit paragraph), and has not been run again since the change.
- The equivalence job in CI treats an X of the RTL as any value and pairs no registers. The RTL no longer
  reads past its arrays, so the first setting can be dropped once the proof time is measured.
- The fakeregfile macros have typical-only timing views, so the timing into and out of them is an estimate.
  The DRC deck ran on 51 of the die's 252 windows, as the sign-off command draws them.
- The block is flat, so no timing across a hierarchy applies.
- Revision B has not been started. The A0 RTL keeps one pending down flag per entry, so the ECO needs a
  cause flop for each entry in the MSHR region as well as the predictor changes, about 170 instances of
  the 300 allowed. No spare cells are placed yet. The pin-order file and the timing abstract of the
  hand-off are built by `make views` (LEF, Liberty per corner) but have not been checked against a
  chip-level use.
