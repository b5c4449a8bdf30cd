Store MSHR unit design review
=============================

The plan was reviewed twice against the requirements, by reviewers who had no part in it, before design
work. Each row is a failing case that held for the plan as it then stood, with the fix that the plan now
carries and the run or check that shows the case closed. Rows R1 to R15 come from the first review and rows
S1 to S5 from the second. Rows C1 to C5 come from a third review, of the plan as changed during design (the
beat buffer dropped, ten shared fill slots with held credits, waiting snoop tags per entry, the ready hold
behind an entry closed by a snoop, and the extra reset flops). Rows G1 to G6 come from a review of the plan
for the 1.0 GHz grade, rows H1 to H5 from a review of the plan for the compact derivative, rows J1 and
J2 from a review of the plan for its metal-only revision B1, and rows K1 to K5 from a review of the plan for
the 64-entry derivative. Row V1 comes from B1's testbench, whose author found that the interface and the
RTL disagree on the predictor's order-free window, and row V2 from a stress case of the training path under
load.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A predicted full line waited for its grant before its line write, which broke the 6-cycle bound and
       deadlocked against a snoop that the L2 held the grant for.
     - serious
     - A full line is written as soon as it is full. The L2 hides the written way until the grant, and the
       entry stays allocated until its transaction completes.
     - Runs ``latency`` and ``protocol`` (case ``grant_held_for_snoop``). Message model and its R1 variant.
   * - R2
     - The write-out took 7 to 8 cycles, through a beat that waited for its entry number and two 512-bit
       registers after the banks.
     - serious
     - A beat takes its entry from the match stage's result register, and the bank outputs load the ``wr_*``
       register directly. Five edges, one spare.
     - Run ``latency``. Placed timing of the bank-to-``wr_data`` paths.
   * - R3
     - The full-line test could commit with a beat still pending, commit twice, or read a reused entry's old
       full mask.
     - serious
     - One commit per entry, only with a full mask and no beat pending. Committed entries are closed, a
       same-cycle hit keeps an entry open, and a mask-written flag makes a new entry's mask read as zero.
     - Runs ``commit`` and ``protocol`` (cases ``rewrite_after_full``, ``hit_in_commit_cycle``,
       ``hit_in_fill_pick_cycle`` and ``first_beat_clears_row``). Pipeline model and its R3 variants.
   * - R4
     - Snoops and fill beats competed for the snoop-side mask's one read port, and a snoop racing the
       completing beat answered "no data" for a line that was then written.
     - serious
     - Snoops decide from per-entry state flops under one priority rule with the commit. The snoop-side mask
       serves the fill merge only, and a snoop on a committed line waits for its write.
     - Runs ``snoop`` and ``protocol`` (case ``snoop_meets_last_beat``). Message model and its R4 variant.
   * - R5
     - Lookups always won the predictor banks, so the training queue overflowed after about 8 cycles of one PC
       writing full lines.
     - serious
     - Only allocating requests look up. Training reads take any bank cycle without a lookup, and a full queue
       holds ``st_req_ready`` low for one cycle (since row V2, one cycle for each event it holds).
     - Run ``predictor``.
   * - R6
     - An evicted entry could be freed and reused while its ReadUnique was outstanding, so the old fill landed
       in another line. A snoop before the grant or after a fallback gave an entry two transactions.
     - serious
     - One transaction per entry. A fallback waits for the grant, a snoop before the grant or after a fallback
       changes nothing, and a fallen-back entry is freed only after its line write. A snoop wins over a
       same-cycle eviction as the cause.
     - Runs ``fallback`` and ``protocol`` (case ``evict_before_grant``), also at 64 entries. Message model and
       its R6 variant.
   * - R7
     - A request completed its handshake at the edge that reset the logic behind it, and a snoop in the first
       cycle after reset got no answer.
     - serious
     - The synchronized reset gates every handshake output. Neighbours send nothing until the release that the
       interface states, and snoops are answered during the predictor sweep.
     - Runs ``reset_core`` and ``reset_cfg``. Four-state netlist simulation after reset.
   * - R8
     - A fill beat took the write port from a completing store beat, and a fill-completed line could delay a
       predicted one, with no spare cycle in the bound.
     - serious
     - Store beats win the write port and store-completed lines win the eight-bank read. Superseded in part by
       S5.
     - Runs ``latency`` and ``fill_pressure``.
   * - R9
     - The MSHR region would have been 75 to 80% full before the clock tree, while the east band was about 12%
       full.
     - serious
     - The east band is narrowed, and the west band later too, once the beat buffer was dropped, so the MSHR
       region is widened. Every region is sized for at most 60%.
     - Per-region utilization and the match loop's slack at global placement.
   * - R10
     - With the macros clocked 40 to 60 ps early, hold at the macro inputs failed at FF by about 30 ps.
     - serious
     - The macro branch leads by about 100 ps at SS.
     - Hold at FF and SS to every macro input after the clock tree with repair off, and the count of hold
       buffers left on macro inputs.
   * - R11
     - Every beat read its mask row in the cycle it wrote it, which a macro model giving X would never see as
       full.
     - serious
     - The row is read one cycle after its write. Completed by S3.
     - Runs ``commit`` and ``protocol`` (case ``back_to_back_beats``), with the macro models flagging a
       collision. Pipeline model and its R11 variant.
   * - R12
     - Chains of at most 300 flops overflowed above 49 entries.
     - minor
     - 32 chains, 31 of equal length on ``clk`` and one on ``cfg_clk``.
     - Scan shift simulation through every chain.
   * - R13
     - Macro columns were drawn 8 um wide against 8.36 um of macro and two halos.
     - minor
     - Columns are 10.4 um wide.
     - Floorplan check in CI.
   * - R14
     - The beat buffer alone had more flops than the beat path's whole estimate.
     - minor
     - The register estimate was raised. The beat buffer was later dropped, because a store beat never waits
       and its places need only a count.
     - Register count at the first synthesis.
   * - R15
     - Fill beats for a half that the stores already covered still took the write port.
     - minor
     - Such a fill beat is not written.
     - Run ``fill_pressure``.
   * - S1
     - A fallen-back entry whose ReadUnique data had arrived answered a snoop "not held" and then wrote its
       line as owned, so two cores owned the line.
     - serious
     - Such an entry answers "written" after its line write and closes when the snoop arrives. Waiting snoops
       keep their tag in their entry, in place of a four-deep queue.
     - Runs ``snoop`` and ``protocol`` (cases ``snoop_after_fill_data`` and ``snoop_with_written_entry``).
       Message model and its variant for this case.
   * - S2
     - A second entry for a line written before its grant fetched the old data, and its line write dropped the
       first entry's bytes.
     - serious
     - The L2 holds a request for a line with an outstanding transaction of this unit. The unit never sends a
       request for a line before the line write of an older entry of that line.
     - Runs ``fallback`` and ``protocol`` (cases ``second_entry_before_grant`` and
       ``request_after_older_write``). Message model and its two variants for this case.
   * - S3
     - In ordinary full-line traffic a mask row was read at the edge at which the next beat wrote it, which is
       undefined in the macro.
     - serious
     - No row is read at the edge it is written. The full-line read is skipped and taken again by the later
       beat, and a colliding fill mask read is held back and repeated.
     - Runs ``commit`` and ``protocol`` (cases ``back_to_back_beats`` and ``fill_read_meets_beat``), with the
       macro models flagging a collision on every run. Pipeline model and its two variants for this case.
   * - S4
     - The asynchronous assertion of one domain's reset reached registers that the other, running domain
       samples, so it could see a mix of old and reset values.
     - serious
     - The asynchronously cleared output gates handshake outputs only. Register resets and every signal seen
       by the other domain come from a copy through two further plain flops.
     - Runs ``reset_core`` and ``reset_cfg``. Clock-domain crossing check at sign-off.
   * - S5
     - Fill beats at one per cycle filled a two-beat fill buffer and took the write port from several store
       beats in a row, so a line took 8 edges against the bound of 6.
     - serious
     - Fill beats never displace store beats. One beat credit is held back for each waiting fill beat, and ten
       fill slots, shared by both halves, hold every fill beat that can wait.
     - Runs ``fill_pressure`` and ``protocol`` (case ``fills_against_store_stream``). Pipeline model
       (``pipeline_ports`` run) and its variant for this case.
   * - C1
     - ``st_req_ready`` was held low only for an entry closed by a snoop with a beat pending at the decision.
       A request admitted in the cycle of the close still joined the entry, and an entry that held its line
       after ReadUnique data could still wait for a fill write. A new entry's ReadUnique then left before
       the older entry's line write.
     - serious
     - Ready stays low from the snoop's decision until the line write of every entry that a snoop closed.
     - Run ``snoop`` sweeps a store from 1 to 6 edges after the close of an entry that holds its line after
       ReadUnique data, with and without a beat pending, and after the close of one that waits only for a
       fill write. Every run checks that no request for a line leaves before an older entry's write.
   * - C2
     - One held-back fill mask read left each later fill of a flowing stream one cycle behind, and no credit
       was sent while any fill slot was unread, so store beats stopped for the length of the fill stream.
     - minor
     - Credits count unread slots with the waiting ones, where the fill-slot bound allows it; otherwise the
       cost stands and is stated in the microarchitecture.
     - Run ``fill_pressure`` measures the store rate across 64 fill beats behind a held-back mask read, with
       the fill port busy in every cycle, and fails under the microarchitecture's 27.0 GB/s.
   * - C3
     - A fill whose cover had just become full could still write its row, with an empty mask, at the edge at
       which the commit read all eight banks of that row.
     - minor
     - A fill write whose own cover is full is dropped.
     - The macro models' assertion on a row read at the edge it is written, in every run.
   * - C4
     - After an asynchronous reset assertion the logic keeps running for two edges behind the gated pins, so
       an AXI write whose data the master still drives can take effect (a counter clear) although the pin
       refused it.
     - minor
     - A configuration write takes effect two ``cfg_clk`` edges after its data is accepted, with
       ``axi_bvalid``, so the reset drops a write that the logic took after the port fell. The core domain
       resets at the third edge all that it took. No asynchronous path is added, and the interface no
       longer relies on the neighbours' valids falling with the reset.
     - Run ``reset_cfg`` asserts ``cfg_rst_n`` 0 to 3 cycles after the master offers a ``COUNTER_CLEAR``
       write's data and checks the counters, and runs ``reset_core`` and ``reset_cfg`` let the neighbours go
       on offering transfers through some resets. Every run checks the output valids against the
       interface's reset table.
   * - C5
     - A waiting "written" answer takes the response register only in a cycle without an immediate answer,
       so a snoop every cycle could starve it.
     - minor
     - ``snp_ready`` is added. After 16 cycles in which written answers wait, it falls until they have
       all left, so each leaves within ``ENTRIES`` + 19 cycles of its line write. The snoop port had no
       backpressure, and without it a bounded wait would need a queue of up to ``ENTRIES`` immediate answers
       and a longer bound on them.
     - Run ``snoop_stream`` sends a snoop in every cycle that ``snp_ready`` allows while written answers
       wait, and every run checks each written answer within ``ENTRIES`` + 19 edges of its line write.
       On the RTL before the fix the run failed, with one answer passed over for 220 edges (commit
       ``e51e0c6``). Message model and its variant without the stall.
   * - G1
     - The flow sizes the outline from the synthesized area at 48%, so the grade's few percent more cells
       would move the outline by a row, and its pins with it.
     - serious
     - The grade's plan takes B0's core (131.922 x 172.800 um) and die as given, and places every pin from
       B0's committed pin order before the macros, so no macro or region move can move a pin.
     - The floorplan check, the grade's pin-row check (``make check-grade-pins``) and sign-off's
       ``die_area_um2`` goal of the grade, all passing in run ``51a3bc0``.
   * - G2
     - A ``[[rebuilt]]`` comparison of the grade's pin-order file with B0's fails on its first line, which
       names the revision.
     - minor
     - The grade's own check compares the pin rows (edge, order, name, direction, layer, position) with
       B0's instead.
     - ``make check-grade-pins`` and its fault twin ``check-grade-pins-fault``, which fails on one pin moved
       by a track (both as expected in run ``51a3bc0``).
   * - G3
     - A parameter default for the grade can't be set by sign-off, so bench, coverage, mutants and ``rtl``
       would judge the old RTL, and an edit near B0's hunks would stop B0's patch from applying.
     - serious
     - The grade's RTL changes would be a patch of their own, applied after B0's to a copy of the sources,
       named by the grade's own design description. No RTL change was needed, so no such patch exists, and
       ``rtl/`` is unchanged.
     - A0 rebuilding byte for byte with the grade's flow changes (run ``51a3bc0``; B0 and all three levels
       in release 1.1's ``make signoff``), and the grade's ``bench``, ``rtl`` and ``mutants`` in its sign-off
       run ``51a3bc0``.
   * - G4
     - M8 and M9 are already at their widest, so the IR margin of about 0.07% that the grade lacks must come
       from M7, M5 and the vias near the macros.
     - serious
     - Denser straps and vias over the macro columns, with M6 over the columns left to the buses. See the
       specification's 1.0 GHz grade section.
     - The grade's ``ir`` check (1.71% on VSS, 1.44% on VDD) with its worst points, and the congestion over
       the columns at global route, in the record of run ``51a3bc0``.
   * - G5
     - CI would not see the grade's constraints, outline or libraries.
     - minor
     - CI runs the grade's lock, design and bench checks, its synthesis, placement, constraint check and
       early sign-off beside A0's steps.
     - ``make ci`` (``grade-ci``), which passed from a clean clone with an empty home folder in 19 minutes
       (the record of run ``51a3bc0``).
   * - G6
     - The locked bench's 27.0 GB/s under fill is looser at 1.0 GHz, where 0.9375 beats a cycle is 30.0 GB/s.
     - minor
     - The grade's limits hold ``bench_store_gbps_under_fill`` at 30.0 GB/s.
     - Sign-off's ``goals`` check of the grade (31.32 GB/s under fill in run ``51a3bc0``).
   * - H1
     - The first plan took the 1.3 ratio on the core, which gave a die of 122.310 x 157.680 um at a ratio of
       1.2892, 0.83% short of the 0.5% bound on the die's ratio.
     - serious
     - The die is 121.284 x 157.680 um (19,124 um\ :sup:`2`, ratio 1.3001) around a core of 116.964 x
       153.360 um, worked out from the height as B0's was, and the plan gives it as fixed.
     - The compact's targets check (die size, ratio 1.3001, starting utilization 0.610) and sign-off's
       ``die_area_um2`` goal, in run ``3d9ac66``.
   * - H2
     - Kept as in B0, the MSHR region shrinks to about 53 x 83 um and is 76 to 86% full before the tree.
     - serious
     - The width is shared: the east band goes to 12.42 um and the west band to 4.32 um, the MSHR logic uses
       the strips beside the predictor columns, and the merge channel keeps its 21.6 um. The specification's
       compact section gives each region's density before the tree in the layout that was signed off, and
       the reason for each above 60%. The predictor region is over its 65% limit there and stays open.
     - The compact's floorplan check (``make check-compact-floorplan``) and the congestion at global route,
       in the records of runs ``3d9ac66`` (first plan) and ``21cd512`` (the layout that was signed off).
   * - H3
     - 6 bumps a rail where B0 had 9, each carrying half as much current again; scaled from the speed grade's
       grid the drop is about 1.9 to 2.3%.
     - serious
     - A grid study on the first layout, feed points unchanged: the speed grade's grid over the macros
       dropped 2.08% on VSS; denser M7 and M5 over the logic took 0.05 points and denser M5 straps down to
       the macros' M4 bars 0.17 more. The compact takes the last (see the specification's compact section).
     - Sign-off's ``ir`` on each study layout and on run ``3d9ac66``, with the bumps per rail and the worst
       points in its record.
   * - H4
     - Spare flops off the chains fail the scan-chain and floorplan checks and leave a later ECO flop
       unscanned.
     - serious
     - Each spare flop is clocked from ``clk`` with its data tied low, joins the chains stitched after the
       first placement and its leaf's chain after the tree, and is not dont_touch.
     - Scan shift through every chain (``check-scan``), the compact's floorplan check (scan coverage) and
       the spare-cell check (``make check-compact-spares``) with its fault twin, in run ``3d9ac66``.
   * - H5
     - The pin script takes each pin's layer from the parity of its slot, so spreading the pins on a
       narrower core moves 32 to 48 north pins between M5 and M7 and swaps pins in the order.
     - minor
     - The pins come from B0's rows: west and east at B0's positions, north pins on B0's layers in B0's order,
       each on a slot of its own layer (``scripts/compact_pins.py``).
     - The compact's pin-row check (``make check-compact-pins``) and its fault twin, which fails on one west
       pin moved by a track, in run ``3d9ac66``.
   * - J1
     - Only clusters 09, 10 and 11 lie in the channel between the predictor's macro columns, with 39 logic
       cells and six AOI22 or OAI22 between them, fewer than the plan's 40 to 60 gates. Four of six selects
       would sit about 26 um from the T1 logic or across a macro column, and no repair spare would be left
       near it.
     - serious
     - Both cones are mapped by master before clusters are chosen: the T1 cone takes clusters 09 to 11, the
       configuration cone the north clusters alone. The confidence path's slack in the compact's sign-off is
       read before the binding is fixed. The change has 36 gates, and each select takes
       two stages of one kind per way (AOI22, OAI22, AOI21), so all six fit clusters 10 and 11.
     - The binding table and the touched paths' timing before and after, in the record of the ECO run;
       ``slack`` of B1's sign-off.
   * - J2
     - The slave's write term is high for a whole ``cfg_clk`` cycle, so a ``clk`` register loading on it
       changes half a cycle before bits 1 and 0, and a read firing then returns a value never written (0x3
       written with 0x4 reads 0x7).
     - serious
     - A second spare flop marks the term's first ``clk`` cycle, and bit 2 loads in the second, at the
       ``cfg_clk`` edge where bits 1 and 0 change.
     - The bench's read of ``CTRL`` that fires in the cycle the write takes effect, in both directions.
   * - K1
     - A design description sets no parameter, the RTL sets 48 entries and the testbench may not override
       it, and the testbench accepts any count from 32 to 64, so a build left at 48 would pass every run
       under the derivative's name. Only two runs had ever run at 64 entries.
     - serious
     - The derivative's RTL patch sets the default of ``ENTRIES`` to 64. All twelve runs of B1's testbench
       ran at 64 entries before the outline was fixed, and the one that failed was fixed in the testbench
       (a PC index collision that shows only at 64). The targets check reads 64 from the ``ID`` value in
       every bench log.
     - The derivative's ``bench`` in run ``66ef4d5``; the targets check (``make check-e64-targets``) with its
       fault twin on a 48-entry bench log.
   * - K2
     - The workload keeps about 13 entries in use, and no run measured a rate with 64 lines in flight, which
       is the derivative's purpose.
     - serious
     - A long-latency part of the workload, with every grant and fill 100 cycles after its request, prints
       the rate and the most entries in use, and the specification derives the longest latency at which
       28.8 GB/s holds.
     - Sign-off's goal ``bench_store_gbps_long_latency`` and the entries-in-use figure in run ``66ef4d5``.
   * - K3
     - A core fitted to 1.3 gives a die ratio of 1.291, outside the 0.5% bound.
     - moderate
     - The outline is worked from the die height: core of 85 steps, die 144.558 x 187.920 um, ratio 1.2999.
     - The targets check's die ratio and starting utilization, with its fault twin on an outline at 50%.
   * - K4
     - A floor taken from A0 would drop the 27.0 GB/s under a fill stream, which matters more with 64 data
       fetches outstanding.
     - moderate
     - Both floors, 28.8 GB/s and 27.0 GB/s under a fill stream, are kept in the derivative's limits.
     - Sign-off's goal ``bench_store_gbps_under_fill`` in run ``66ef4d5``.
   * - K5
     - CI was already past its 20 minutes with B1's steps, measured beside a release run, and the derivative
       adds the largest synthesis and its bench at 64.
     - moderate
     - The derivative's CI steps are named and run beside the other levels', and CI is measured alone.
     - CI alone on a clean clone of ``0316838``: 1,156 s, within the 20 minutes (record of run ``66ef4d5``).
   * - V1
     - The interface tied a down event's order-free window to the launch of the fallback request, while the
       unit applies the event when it decides the fallback, up to 30 to 40 cycles earlier under load, and no
       run checked the window.
     - moderate
     - The interface is corrected for every revision: the window opens 8 cycles before the edge that
       accepted the snoop, or before the eviction bound, and closes 32 cycles after the fallback request
       launched. The unit is unchanged.
     - The testbench's ``order_window`` part, run by sign-off at 64 entries (run ``66ef4d5``) and by CI on
       B1's function at 48 (``make e64-window-b1``), and its mutant that holds the event until the
       fallback's data and fails (``make e64-window-mutant``). The closing edge under a training backlog
       is row V2.
   * - V2
     - Eight up events of lower entries raised back to back, the probed entry falling back 2 to 4 cycles
       later, and an allocating request of the same bank in every cycle: the down event waits behind the
       up events, which are picked lowest entry first and get the bank only through a hold once in 7
       cycles, and requests accepted 33 to 37 cycles after the fallback request still send MakeUnique.
     - serious
     - A down event is picked once its fallback request has left and then ahead of every up event, the pick
       holds until taken, and a backed-up queue asks for a hold for every event that the holds in flight do
       not cover. The down event is read at most 28 cycles after its fallback request (*Store MSHR unit
       microarchitecture*, section Training events).
     - The testbench's ``window_under_load`` part, by snoop and by eviction, at A0, B0, B1 and the 64-entry
       derivative, which fails on the RTL before the change at every level.
   * - V3
     - Thirty full lines of one predictor bank written one a cycle in descending entry order, with a snoop
       fallback every three cycles, and for each line a store of its PC offered 32 cycles after its line
       write: up events wait behind the down events and behind the up events of lower entries, and requests
       accepted 33 to 46 cycles after their line writes still send ReadUnique (7 of 120 at 48 entries, 4 or
       5 of 160 at 64).
     - serious
     - Up events go to the predictor in commit order, and the predictor holds ``st_req_ready`` low while an
       up event committed 30 or more cycles ago is unread, so no request is accepted after its window closes
       before the event is read (*Store MSHR unit microarchitecture*, section Bound on an up event).
     - The testbench's ``up_window_under_load`` part at every level, which fails on the RTL before the
       change, and the predictor's unit test of the late hold.
