Store MSHR unit verification
============================

The store MSHR unit is verified by one self-checking top-level testbench, ``store_mshr_tb`` in
``tb/store_mshr_tb.sv``, written from the interface specification (*Store MSHR unit interface*), the
architecture and the design review, without reference to the RTL. It instantiates ``store_mshr`` at its
own parameters, drives every port as the neighbouring units would, and judges only what the ports show.
The scoreboard uses the reference model in ``tb/store_mshr_ref.sv``, a package of classes for the
expected line images, the predictor, the configuration registers and the event counters.

Running the testbench
---------------------

The bench selects one run with ``+test=NAME`` and takes the clock period from ``+period_ns``, which must
be the last plusarg. ``clk`` runs at that period and ``cfg_clk`` at twice it, rising with every other
``clk`` rise. A passing run ends with the line ``BENCH PASS``. Any failed check prints a line starting
with ``ERROR``, the edge number and the run, and the run ends with ``BENCH FAIL`` and the first reason. A
cycle watchdog and a time watchdog end a hung run with ``BENCH FAIL``.

.. list-table::
   :header-rows: 1

   * - make target
     - what it runs
   * - ``make sim``
     - every run in the simulator, four-state
   * - ``make sim-verilator``
     - every run in Verilator, built with ``--binary --timing`` as sign-off builds it
   * - ``make sim-entries64``
     - the runs ``fallback`` and ``protocol`` in Verilator with ``ENTRIES`` at 64, through the bench
       define ``BENCH_ENTRIES``, which only this target sets

Each target prints one line per run with its result and time, keeps each run's log in ``build/tb/``, and
fails when any run fails. ``BENCH_RUNS`` selects fewer runs. The targets and sign-off read A0's bench from
``build/a0/src``, where ``make a0-src`` copies the committed bench and applies ``eco/fix_bench.patch``, as
every other level's copy does after its own bench patches.

The bench reads ``ENTRIES`` from the ``ID`` register after reset and uses it for the transaction-ID and
reserve checks. It overrides no parameter, reaches into no instance, uses no DPI and writes no file. It
drives every input at the falling ``clk`` edge and samples every output there, so a value seen after rising
edge ``n`` is the one that edge ``n`` launched, and an input driven then is sampled at edge ``n+1``. Both
resets are asserted a quarter period after a falling edge and released a quarter period after one, so the
next rising edge is edge 1 of the interface's count. No output is judged before the first reset has acted.
Data inputs carry random values while their valid is low. Every variable of the bench and of its classes
is given its value where it is declared, and no handle is tested in the same expression that follows it, so
the bench also runs as sign-off builds it for coverage and mutants, from random or all-ones initial values.

Models of the neighbours
------------------------

The L1D model sends each store request as soon as its planned edge has come and ``st_req_ready`` is
high, holds the fields while it waits, and sends the beats in request order, each at its planned lag after
its request's acceptance and only against a credit sampled at an earlier edge. It counts credits up from
zero after each reset.

The L2 model keeps the line memory and serves this unit's requests for one line in arrival order, holding
a request while an earlier transaction of the unit on that line is outstanding. A MakeUnique gets one grant
and a ReadUnique two data beats, in either order and with any gap, after delays that each run sets. The
data come from the memory as it stands when the beat is sent, so they include every earlier line write and
every write of another core. A line write made before its entry's transaction completed stays hidden and
becomes the line's data when the L2 sends the completion. The model sends at most one snoop for a line
until it is answered and reuses no waiting tag. A snoop for a line whose transaction has not yet sent a
beat is ordered ahead of that transaction, whose grant or data then wait for the answer. A snoop is never
sent for a line whose ReadUnique has sent one of its two beats, except in one case of the run ``snoop``,
where a core that only reads the line snoops between the two beats. After every other answer another core
writes a random run of bytes into the line, and the unit's later stores are ordered after it. A snoop
that ``snp_ready`` does not take is held, with its line address and tag, until an edge at which it is
high.

The AXI4-Lite master drives one read and one write at a time, with a configurable delay before each valid
and before each ready, and presents its first access at ``cfg_clk`` edge 5 after ``cfg_rst_n``.

The neighbours normally drop their valids as a reset port falls. In some resets of the runs ``reset_core``
and ``reset_cfg`` they go on offering transfers instead, until edge 4 after the release: the L1D and the
L2 model hold every valid high with random fields, and the AXI master offers a ``COUNTER_CLEAR`` write of
1, a counter read and both response readies. None of these may have an effect.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - rule of the interface specification
   * - Each line write equals a run of the oldest unwritten stores of its line, the later store winning,
       over the fill data of its entry where the entry fetched. A partial line is never written before
       both its data beats.
     - Entries and lines
   * - When a line write becomes visible in the L2, the line equals the model in which every store and
       every write of another core is applied in visibility order. The final memory is compared line by
       line at the end of each run.
     - Snoops, L2 requests and fills
   * - Every store is written exactly once. Nothing is left pending after the traffic drains.
     - Entries and lines
   * - A store that needs a new entry reaches ``l2_req_valid`` within 5 edges. A request for a line leaves
       at or after the line write of the line's older entry, and an entry's line write after its own
       request. No store is accepted while an entry that a snoop closed with a beat still to come has not
       written its line, from 5 edges after that snoop.
     - Latency, L2 requests and fills
   * - A transaction ID is below ``ENTRIES`` and carries one transaction at a time. A second request on a
       busy ID is only a fallback ReadUnique, after the grant, before the line write.
     - Entries and lines, L2 requests and fills
   * - An eviction comes no earlier than 16 x ``EVICT_AGE`` + 1 edges after the store that allocated the
       entry, unless ``EVICT_RESERVE`` is set and explains it. A granted, open and partial entry falls back within 32
       edges of the instant it is old enough, plus 8 for each other fallback in between. That instant is
       16 x (``EVICT_AGE`` + 1) edges after its request, or its grant, or the last change of
       ``EVICT_AGE``, whichever comes last. An entry evicted for the reserve leaves no granted, open and
       partial entry behind whose store was accepted 16 or more edges before its own.
     - L2 requests and fills
   * - Each snoop is answered once, with its tag, as the snoop table states for the entry that holds the
       line at the snoop's edge, "not held" and "released" within 3 edges and "written" 2 to ``ENTRIES`` +
       19 edges after the line write. An entry holds its line from its completion until the edge that
       launches its write. A released entry falls back. An entry that answers "written" takes no store
       accepted more than 4 edges after the snoop.
     - Snoops
   * - ``snp_ready`` is low only in a cycle after one in which a "written" answer was ready and not yet
       launched, and it falls only after 16 such cycles in a row.
     - Snoops
   * - ``st_resp_valid`` pulses with each line write and names its line.
     - Store requests and beats
   * - The credits held by the L1D never exceed 8, 8 credits return after each reset, and all 8 are back
       when the traffic drains.
     - Store requests and beats
   * - The opcode of each allocating request is one that the predictor model allows, with every event
       applied that launched more than 32 cycles before the request, none that launched more than 8
       cycles after it, and any subset of those between.
     - Predictor
   * - A predicted full line is written at most 6 edges after its last beat.
     - Latency
   * - While the fill port carries a fill or a grant in every cycle, the store beats of predicted full
       lines keep at least 27.0 GB/s, the bound of the microarchitecture's credit rules.
     - Store requests and beats
   * - Every register read and write, its response and its data, ``axi_bvalid`` exactly two ``cfg_clk``
       edges after the write data, and each event counter against the model at the end of each run. A
       write takes effect at the edge of ``axi_bvalid``, a read of the register taken before that edge may
       return either value, and events in the four ``clk`` cycles after a counter clear may or may not be
       counted.
     - Configuration registers, When a configuration change takes effect
   * - The handshake outputs fall as each reset is asserted and stay low through edge 4 after its
       release. ``st_resp_valid``, ``l2_req_valid``, ``snp_resp_valid`` and ``wr_valid`` are low from edge A3
       of a core reset through edge 4 after it, and what they launch at A1 and A2 is not judged. A counter
       read waits while the core domain is in reset, unless it was offered before the reset and is accepted
       in the ``cfg_clk`` cycle in which the reset starts. ``st_req_ready`` stays low through the 128-cycle
       predictor sweep and rises after it. A configuration write whose data was taken before
       ``cfg_rst_n`` fell still takes effect, and only its counter clear outlives the reset.
     - Clocks and resets
   * - No control output is unknown after reset.
     - Ports

The macro models flag a row read at the edge it is written, on every run.

Runs
----

Every run prints ``FIGURE miss_to_request_cycles``, and ``FIGURE full_line_write_cycles`` when it had
predicted full lines and ``FIGURE written_answer_cycles`` (the longest wait of a "written" answer after its
line write) when it had such answers. Each run trains the PCs it needs from a cleared predictor. Sign-off
allows twelve runs, so the register checks share the run ``reset_cfg``.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - covers
   * - ``workload``
     - After the sweep and the training of four PCs, 1,500 predicted full lines from those PCs, one request
       and one beat a cycle, with grants 6 to 20 cycles after each request. Prints ``FIGURE store_gbps``
       over the stream's beats and fails if one beat a cycle is not held. This run gives the activity for
       power.
     - throughput, latency bounds
   * - ``latency``
     - Full lines with grants 1, 2, 8 and 40 cycles after the request. Grants held until the answer to a
       snoop sent before them. Last beats lagging 0, 1 and 3 cycles. A fill beat 1 cycle before, with and
       after a last beat on the same half, for both halves.
     - R1, R2, R8
   * - ``commit``
     - Three stores where the third rewrites bytes of the first after the line looks full. Beats lagging
       1 to 8 cycles. A third store swept across the commit of its line's entry. Six beats to one entry on
       consecutive cycles. Twice ``ENTRIES`` full lines, then twice ``ENTRIES`` partial lines, so every
       entry is reused after a full line. A fill beat 1 cycle before, with and after a store beat of its
       entry. A store swept over 11 edges across the pick of a fill-completed line, with all entries but
       the highest 11 busy.
     - R3, R11, S3
   * - ``snoop``
     - A snoop swept from 3 cycles before to 3 after the beat that completes a granted line. A snoop
       2 cycles before to 2 after a fill beat. A snoop right after a ReadUnique completes. A snoop after
       the ReadUnique data with a store beat still pending, by a first ReadUnique and after a fallback, with
       a later store to the line. A store to the line swept from 1 to 6 edges after a snoop that closes an
       entry holding its line after its ReadUnique data, with and without a beat pending, so that one is
       admitted in the cycle of the close. The same sweep against an entry that waits only for a fill
       write, held back by sixteen store beats on its half, which checks that the entry waited at least 4
       edges after the snoop. Every entry in turn, a snoop between its two ReadUnique data beats and
       one right after the second. Every entry busy with its grant held, a snoop before each grant and one
       after it. 160 snoops on consecutive cycles against fills on most cycles.
     - R4, S1, C1
   * - ``predictor``
     - One PC writing 256 full lines from a cleared predictor at one beat a cycle, with the data of its
       first ReadUniques held past the stream so that no fill beat competes, then a probe at
       ``PRED_THRESHOLD`` 7. Four rounds of up events of one PC against fallbacks of another in the same
       cycles, each probed at thresholds 3 to 5. One PC for each entry but the highest 3, trained by two
       full lines held in those entries at once and completed on consecutive cycles, then probed. A PC
       trained by two full lines in entry ``ENTRIES`` - 3 while the entries below hold lines whose data are
       held, then probed. Twice, 12 full lines completed on consecutive cycles and 16 granted partial lines
       released by snoops in the same cycles, all in entries below ``ENTRIES`` - 3, while a full line of
       one PC commits in entry ``ENTRIES`` - 3, so that its up event waits behind theirs, then that PC
       probed. Two PCs in the two ways of one set. A fallback that waits behind ten others and a request
       stream, with a lookup of its PC in between.
     - R5
   * - ``fallback``
     - Eviction by age. A snoop after the grant. A snoop before the grant. A second snoop after a
       fallback. A late store joining a fallen-back entry. Every entry evicted by age at ``EVICT_AGE`` 63.
       Every entry's grant held for 136 age steps and then released, so that only an age stopped at 64
       evicts it at once. Eviction by age at ``EVICT_AGE`` 2 and 8 of entries above the lowest 8, which
       hold ReadUnique lines whose data are held. Snoops swept across the eviction instant. A full line written before its grant
       followed by a partial store to it. Entries 7 and 37 evicted for the reserve before entries 6 and 36,
       which were allocated 16 edges later above lower entries that cannot be evicted, each at two
       phases of the age step. Every entry busy with the
       grants held, every transaction ID used, then fallbacks on the highest IDs by snoop and on the rest
       by the reserve.
     - R6, S2
   * - ``reset_core``
     - ``rst_n`` alone, asserted while a store request is being accepted, with stores, fills and snoops in
       flight. A register read served and a counter read held during the reset. ``scan_mode`` raised for
       four cycles during the reset, with the handshake outputs still low. A snoop and a store request
       presented at edge 5, then new traffic. Then ``rst_n`` asserted 0 to 5 edges after the last beat of a
       full line, so that its line write falls before, on and after edge A3, with the neighbours offering
       transfers through the odd cases.
     - R7, S4, C4
   * - ``reset_cfg``
     - Every register's reset value, writes under every strobe pattern with channel delays, read-only
       and unused addresses, ``CTRL.predict`` and ``CTRL.train`` off, ``COUNTER_CLEAR`` with and without
       its strobe, and ``EVICT_RESERVE`` at 63. Then ``cfg_rst_n`` alone, asserted while a register write
       is being accepted, with core traffic running at non-reset settings. An AXI read and write presented
       at ``cfg_clk`` edge 5 after release. The traffic goes on with the reset values. Then, four times,
       ``cfg_rst_n`` asserted 0 to 3 cycles after the master offers the data of a ``COUNTER_CLEAR`` write,
       with traffic running, so that the clear is refused at the pins or taken before the reset, with the
       master offering a clear through the odd cases. The counters are read after each.
     - configuration registers, R7, S4, C4
   * - ``fill_pressure``
     - Ten completing beats on one half against a stream of fill beats of other entries, on each half.
       Three times, 160 beats of predicted full lines against the 64 data beats of 32 held ReadUniques,
       released one a cycle from 0, 1 and 2 cycles after three store beats to the first line's own entry,
       so that its mask read is held back. The grants of the full lines fill the other fill cycles. Prints
       ``FIGURE store_gbps_under_fill``, the lowest store rate over the span of the data beats, and fails
       under 27.0. Then 300 lines mixing predicted full lines, partial ReadUnique lines and full
       ReadUnique lines.
     - S5, R8, R15, C2
   * - ``random``
     - 1,500 cycles of random full and partial lines from trained and untrained PCs, lines stored again,
       beat lags of 0 to 8 cycles, snoops on recent and new lines, grants and data after 1 to 30 cycles,
       ``EVICT_AGE`` of 1 or 2 and a reserve of 6 to 11.
     - all rules together
   * - ``protocol``
     - The testbench cases of the protocol models, in the order of the chapter *Store MSHR unit protocol models*.
     - R1, R3, R4, R6, R11, S1 to S5
   * - ``snoop_stream``
     - Three times, an entry that holds its line after its ReadUnique data is snooped while a beat of it
       lags 16, 40 or 64 cycles, and snoops to other lines arrive in every cycle that ``snp_ready`` allows,
       240 of them, so that the "written" answer waits behind a snoop in every cycle.
     - C5

The runs ``fallback`` and ``protocol`` also run with ``ENTRIES`` at 64 in ``make sim-entries64``, which
covers transaction ID 63 and the eviction before the grant at that size.

Parts of the defect runs
~~~~~~~~~~~~~~~~~~~~~~~~

``eco/fix_bench.patch`` adds six parts to the bench of every level. Every level already has twelve runs, so
each part runs after one of them in the same simulation, as the run ``RUN_and_PART``, and the run passes only
if both parts pass. The first part draws exactly the random stream that it draws alone: the bench seeds its
random source from the run's name before ``start_bench``, which draws from it for the idle inputs, so the run
counts those draws and takes them again from the first part's own seed. Its notes, counts and figures are
those of the run alone. Its end is then checked as ``finish_run`` checks a run (drained traffic, credits,
released answers, counters and the memory image), and its figures are printed as a note. Both resets follow,
and the part starts from a cleared scoreboard, with the neighbours' settings at their start and the random
stream that it draws alone. The figures printed at the end cover both parts. You can run a part or the first
run alone with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - run
     - added part
     - findings
   * - ``latency_and_full_after_fill``
     - ``full_after_fill``: a store that completes a line is swept from the first ReadUnique data beat of its
       entry to 8 edges after the second, over both halves and both beat orders, for a first ReadUnique (PC
       at confidence 1) and for the fallback of a MakeUnique that a snoop released (PC at confidence 2), and
       then from 0 to 6 edges after the snoop. Every line write that its stores cover must be counted in
       ``CNT_FULL_LINES`` and must train its PC up, which a later line of the PC shows at a threshold taken
       from the reference model.
     - a line completed 4 edges after its data counted as partial and not trained
   * - ``reset_core_and_reset_short_pulse``
     - ``reset_short_pulse``: ``rst_n`` low over one ``clk`` edge (falling 600 to 1,100 ps after an edge and
       rising 5 to 500 ps after the next), and low with no edge, 16 times in traffic. The four output valids
       must be low from the rise through edge 4, and the unit must then take traffic again.
     - ``l2_req_valid`` launched after the rise
   * - ``reset_cfg_and_reset_read_edge``
     - ``reset_read_edge``: a ``CNT_STORES`` read after 12 stores, with ``rst_n`` falling at ten offsets from
       2.56 ns before to 3.02 ns after the edge that first samples the read address. A read accepted at edge A1
       or later must return 0, and no read may be accepted from A5 until edge 4 after the release.
     - 12 returned at A1
   * - ``snoop_stream_and_reset_glitch``
     - ``reset_glitch``: ``rst_n`` low for 60 to 450 ps within one ``clk`` cycle, 8 times in traffic. The
       handshake outputs must be low from the rise through edge 4, ``st_req_ready`` must first be high at
       edge 133 after the rise, and exactly 8 credits must come before it.
     - ``st_req_ready`` and ``st_credit`` high at edge 2
   * - ``random_and_fill_stream_order``
     - ``fill_stream_order``: four streams of predicted full lines, one request and one beat a cycle,
       against the 64 held data beats of 32 partial lines, under each of seven orders of the L2's fills
       (the fill due earliest with random, half-0 or half-1 first beats, or with every half-0 or every half-1
       beat first, a random due fill, and grants first). It reports the store rate over the span of the data
       beats as notes, with the lowest rate and the orders that keep 27.0 GB/s, and judges no rate.
     - 6.75 GB/s with every half-1 beat first
   * - ``protocol_and_window_under_load``
     - ``window_under_load``: a down event whose entry falls back by a snoop or an eviction just after eight
       up events of lower entries, while a store of the same bank is offered in every cycle. Every request
       of the probed PC accepted more than 32 cycles after the fallback request must see the event. The
       cases are described in `Window of a down event under load`_.
     - requests 33 to 37 cycles after the fallback request sent as MakeUnique

The findings are those of each part on the RTL before its mend (commit ``fc98e8c``), at A0 and at B1, where
every part but ``fill_stream_order`` fails. ``fill_stream_order`` gives the same rates there.

Revision B1's runs
~~~~~~~~~~~~~~~~~~

Revision B1's bench is this bench with revision B's patch and ``eco/b1_bench.patch``. Its reference model
holds ``CTRL.base_rule``: the register with bits 3 to 7 reading 0, the rule of each event, and the freedom
that the interface's section on revision B1 gives. An event caused at or before the write's effect edge may
take either rule, so the model keeps the lowest and highest confidence that the two rules give, and a read of
any register taken while a write to it waits for its effect edge must return the whole old or the whole new
value. The sign-off command allows twelve runs, so each B1 scenario runs after one of the twelve tests, in
the same simulation, after both resets (``+then=NAME``); the run passes only if both parts pass, and the
second part prints its figures as notes, so that the figures stay those of the first.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - run
     - B1 part
     - findings
   * - ``latency_and_full_after_fill``, then ``b1_register``
     - ``CTRL`` reads 0x3 after reset; bit 2 written both ways, alone and with bits 1 and 0; ones written to
       bits 3 to 7 read 0; writes with ``axi_wstrb[0]`` low change nothing; writes to other registers leave
       ``CTRL`` alone; random writes and reads.
     -
   * - ``commit_and_up_window_under_load``, then ``b1_read_race``
     - Ten writes of ``CTRL`` (0x3 to 0x7, 0x7 to 0x3, 0x3 to 0x4 and seven more), each with a read swept
       from two ``cfg_clk`` edges before the effect edge to four after: never a mix of old and new bits, and
       the new value from the effect edge on.
     - J2
   * - ``snoop``, then ``b1_write_midtraffic``
     - Writes of the bit in both directions during snoop sweeps (one snoop a cycle, from 12 edges before to 3
       after the effect edge), with and without lookups that hold events in the training queue, and two
       eviction series; each event's rule checked against what the interface allows it.
     -
   * - ``predictor_training``, then ``b1_rule``
     - With the bit at 1, a way walked down by snoops and by evictions, one a step, to 0 and twice more at
       0; with the bit at 0, snoops leave it and evictions take two; back-to-back event pairs on one set
       through both bypasses.
     -
   * - ``reset_core_and_reset_short_pulse``, then ``b1_resets``
     - ``rst_n`` alone in mid-traffic with the bit at 1 keeps it (``CTRL`` reads 0x7), with a snoop and a
       store at the first edge after; ``cfg_rst_n`` alone returns it to 0 and revision B's rule, and the
       first read reads 0x3; both resets.
     -
   * - ``fill_pressure``, then ``traffic_base_rule``
     - The workload's traffic with the bit at 1 (28.80 GB/s, as a note).
     -

Every part fails on the compact's RTL, which has no bit 2, and the B0 tests pass there.

The 64-entry derivative's runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's bench is B1's with ``eco/e64_bench.patch``, which adds five parts, each after one of the
twelve tests (``eco/design_e64.json``). Every part reads the entry count from the ``ID`` register, so each
also runs at 48 entries.

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - run
     - added part
     - findings
   * - ``random_and_fill_stream_order``, then ``long_latency``
     - The workload's stream of 1,500 full lines with every grant and fill 100 cycles after its request
       (``+l2_latency=N`` sets another latency). It prints the rate as ``FIGURE store_gbps_long_latency``
       and the most entries in use as ``FIGURE entries_in_use_long_latency``. These two are the part's own
       figures, so they are printed as figures although the part is a second part. The rate is judged by
       the sign-off goal, not by the part.
     - K2
   * - ``reset_cfg_and_reset_read_edge``, then ``fill_all``
     - Partial lines with their grants held take every entry, every transaction ID from 0 to ``ENTRIES`` - 1
       is used, and a store to another line waits 60 cycles without being accepted or requested. The grants
       are then released and every entry is evicted by age, and the waiting store must be accepted.
     - K1
   * - ``protocol``, then ``order_window``
     - The order-free window of a down event, once for a snoop (``CTRL.base_rule`` at 1) and once for an
       eviction by age (at 0). The probed PC stands at the threshold, so that one down event drops it
       below. Ten other entries fall back just ahead, so that the probed entry's request waits behind
       theirs, and its data comes 60 cycles after its request. Lookups of the PC are accepted every sixth
       cycle across the window: those accepted more than 8 cycles before the decision's bound must still
       send MakeUnique, and those accepted more than 32 cycles after the fallback request must send
       ReadUnique. The part needs at least two lookups on each side and a request at least 16 cycles after
       the bound, and prints where the first lookup saw the event. The reference model ties the window to
       the request alone, so the part takes the probed PC's set out of the model's opcode check and
       judges those lookups itself.
     - V1
   * - ``fallback``, then ``age_order``
     - Every other entry waits for a held grant while entry *e* takes a line early in an age step and entry
       *e* - 1 a line in the next step; entries are freed by a snoop after their grant, because with every
       entry busy the unit takes no store. ``EVICT_RESERVE`` then rises to 1 in the step where the older
       entry's age is 3 and the younger's 2, so that they differ in the lowest age bit alone. The
       scoreboard's oldest-first check judges each eviction, for every *e* from 1 to ``ENTRIES`` - 1, and
       the part requires every pair to be one step apart. ``PRED_THRESHOLD`` is 0 meanwhile, so that the
       evictions' down events leave every line a MakeUnique.
     - survivor of run ``66ef4d5``
   * - ``snoop_stream_and_reset_glitch``, then ``commit_every_entry``
     - Every entry but two waits for a held grant. A partial ReadUnique line takes entry *e*, its data comes
       7 and 8 cycles after its request, and a second store to the line follows 9 to 13 cycles after the
       request, across the pick of the entry for its commit, for every entry and every offset.
     - survivor of run ``66ef4d5``

``make e64-window-b1`` runs ``order_window`` on B1's function at 48 entries, and ``make
e64-window-mutant`` on the same RTL with ``tests/cases/window_mutant.patch``, which holds a down event until
the fallback's first data beat. The probe must fail on the mutant, and it does in both cases: lookups
accepted 36 to 67 cycles after the fallback request still send MakeUnique. CI runs both.

In the derivative's sign-off run ``66ef4d5`` the snoop's event reached a lookup accepted 9 cycles after the
snoop and 31 cycles before the fallback request, which the interface's window before its erratum did not
allow. The eviction's event was first seen by a lookup accepted 4 cycles after the request there, and 6 cycles
after it at 48 entries (``make e64-window-b1``), long after its bound; why it reached the predictor so late
was not traced. Since commit ``a9155ed`` a down event reaches the predictor only after its fallback request,
and ``make e64-window-b1`` shows the first lookups to see it accepted 16 cycles (snoop) and 15 cycles
(eviction) after the request. The mutant still fails there.

The mutant check of run ``66ef4d5`` left three survivors at 64 entries. Bit 0 of entry 20's age inverted in
the last stage of the oldest search shows only when entry 20 is one age step older than a lower entry at an
odd age; ``age_order`` makes that pair for every entry, and the mutant fails it (``txn 19 evicted for the
reserve before txn 20``). ``write_launch`` stuck at 1 in entry 37's written flag shows only when entry 37 is
picked for its commit and a store to its line holds the commit back; ``commit_every_entry`` makes that in
every entry, and the mutant fails it (``txn 37 sent for line ... while it is busy``). Both were run in the
simulator on the mutated RTL. The third, the core reset stuck at 0 in fill slot 8's data clock gate, cannot
be killed at the ports: the slot's data register is loaded whole with every fill and read only while the
slot is valid, so its reset value never reaches an output.

At 64 entries B0's training run first failed in its pair cases: the PCs of the pairs (indices 160 to 163)
collided with those of the every-entry cases (100 to 163), so a pair's snoop found a way that another case
had trained (``snoop in entry 60 and line write in entry 61 ... expects 4``). The patch moves the pairs'
PCs to indices 200 to 203. This is the patch's only change to an existing line, and no check changes.

Window of a down event under load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The part ``window_under_load``, which runs after ``protocol`` (see `Parts of the defect runs`_), checks the
closing edge of a down event's window while lookups keep the predictor's bank busy (review row V2). Each
case opens the probed entry, a MakeUnique line of a PC at the threshold with 8 bytes written, above eight
entries that it is older than, which hold
MakeUnique lines of eight PCs of the same bank with half 0 written and their grants in. The half-1 beats
of the eight lines then come in eight consecutive cycles, so that eight up events are raised back to back,
and the probed entry falls back a few cycles after they start: by a snoop 2, 3 or 4 cycles after the first
beat, or by an eviction once ``EVICT_AGE`` is lowered below the probed entry's age and above the eight
entries' (written 10, 8 and 6 cycles before the first beat is offered). From the first beat on, a store that allocates
in the same bank is offered in every cycle, with its data held by the L2, and once the fallback request has
been seen the last eight of them carry the probed PC. Every one of those accepted more than 32 cycles after
the fallback request must be sent as the reference model's settled confidence asks: a ReadUnique where the
level's rule takes confidence off, and a MakeUnique for a snoop under B0's rule, which keeps it. The snoop
cases set ``CTRL.base_rule`` where it exists and the eviction cases leave it clear, so B1 takes both rules.
A case fails when fewer than two such requests come, when the eight entries are not below the probed
one, or when the probed entry does not fall back by its cause.

On the RTL before commit ``a9155ed`` the part fails at A0, B1 and the derivative in its first case, with the
probed PC's requests accepted 33 to 37 cycles after the fallback request still sent as MakeUnique, and at
B0 in its first eviction case, since B0's rule keeps the confidence after a snoop. With the RTL of that
commit it passes at all four levels.

Window of an up event under load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco/up_window_bench.patch``, applied after ``eco/fix_bench.patch`` at every level, adds the part
``up_window_under_load``. It runs after ``commit`` in one simulation as ``commit_and_up_window_under_load``,
in the same way as the parts above, and checks the closing edge of an up event's window under load (review
row V3). Each of four bursts, one for each predictor bank, trains 5 x ``ENTRIES`` / 8 PCs of the bank to
confidence 2 with two full lines each, and ``ENTRIES`` - 4 - 5 x ``ENTRIES`` / 8 more PCs of the bank, each
in a set of its own. ``CTRL`` is 0x7, ``EVICT_AGE`` 63 and ``EVICT_RESERVE`` 0, and the L2 answers a
MakeUnique 2 cycles and a ReadUnique 6 cycles after the request. Every PC opens a MakeUnique line, the first
group with all of half 0 written and the second with bytes 8 to 23, and ``PRED_THRESHOLD`` is written to 3.
The half-1 stores of the full lines then come one a cycle, highest entry first, while snoops of the partial
lines come every third cycle and are released, so that their down events go ahead of the up events. For
each full line, a new line of its PC is offered for acceptance from 33 cycles after the line write. Every one
of these requests accepted more than 32 cycles after its line write must be sent as the reference model's
settled confidence asks, a MakeUnique, and the part fails when fewer than half of them come that late.

On the RTL before commit ``8517a96`` the part fails at A0, B1 and the 64-entry derivative: in each burst one or
two requests accepted 33 cycles after their line writes are sent as ReadUnique (2 of 30 a burst at 48
entries, 1 or 2 of 40 at 64). With the RTL of that commit all 120 requests at 48 entries and all 160 at 64
are sent as MakeUnique. What mends the part is the commit order: the part does not raise the late hold.
In a probe of the simulator (a scratch copy of the RTL, not part of the bench) the oldest unread up event
was at most 23 cycles old in this part at 48 entries and 25 at 64, against the 30 at which the hold rises,
and no other run of any level's bench came nearer. The late hold is checked by the predictor's unit test
alone, which the README lists as an open item.

Readings of the interface
-------------------------

Where the interface leaves a detail open, the bench accepts every outcome that a reading of it allows.

- A snoop is judged by the entry state at the edge that samples it. An entry whose line write was
  launched by the following edge may answer "not held", because the write has left when the unit
  decides.
- A held, open, granted entry that answers "not held" must fall back within 24 edges, as an eviction
  already decided.
- A line whose stores cover all 64 bytes counts as a full line and trains the predictor up. If both data
  beats had also arrived before its write, the full-line counter may or may not count it, and the
  predictor set is no longer checked.
- An entry that answers "not held" while the bench sees it holding must either fall back within 24 edges
  or show, by a full line written within 4 edges of its completion, that it had committed before the
  completion.
- The allocation of an entry is taken as the edge that accepts its allocating store, so an eviction by age
  is accepted from 16 x ``EVICT_AGE`` + 1 edges after that edge.
- An entry evicted for the reserve is compared only with entries granted at least 8 edges before, with
  no beat in the last 8 edges and no snoop waiting, so that the eviction pipeline has seen them.
- The interface gives no bound on a fallback request. The bench allows 32 edges from the instant an entry
  is old enough, and 8 more for each other fallback, since each takes a request slot ahead of it. An
  entry with a beat received in the last 8 edges, or whose stores cover the line, is not judged.

What the bench does not cover
-----------------------------

A fill sent in the first cycle after ``rst_n`` is not tested, because no transaction is outstanding then.
``scan_mode`` is raised only while ``rst_n`` is asserted, where the synchronizer's two paths agree, so the
scan shift simulation remains the check of scan mode itself. What the output valids launch at edges A1 and
A2 of a core reset is not judged, since the interface leaves it to the work that the unit held. A snoop between the
two data beats of a ReadUnique comes only from a core that reads the line, since a writing core would have
the L2 send beats of two different line images.
The bench checks the order of reserve evictions only between entries allocated 16 or more edges apart,
since closer ones may have the same age, and it does not check that two fallbacks in one cycle wait a
cycle, which the single request port already forces. The model lets training events that launch within 40
cycles of each other land in either order and keeps, for each way, the lowest and highest confidence that an
order gives, so the order that the interface gives for two events of one set is not checked, and a set in
which a third tag replaces a way is no longer checked. ``st_req_ready`` low
cycles are allowed anywhere except in the workload stream and the run ``predictor``. Scan shift, the
four-state netlist run and timing are outside this bench.

Results
-------

The sign-off command's coverage and mutant checks build the bench from the RTL as Yosys reads it (mutants)
or as written (coverage), with ``--x-initial unique``, and run every run with ``+verilator+seed+1``. The
figures below come from the bench and RTL at commit ad46e20, with the sign-off command at version 1.6d
(``signoff run signoff/store_mshr.toml -j 3 --only bench``, then ``--only mutants`` and ``--only
coverage``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bar
   * - lines covered, all runs
     - 100% (884 of 884)
     - 90%
   * - branches covered, all runs
     - 100% (343 of 343)
     - 90%
   * - mutants caught, all modules
     - 30 of 30 (2 more proved equivalent, 1 set aside)
     - 26 of 30
   * - mutants caught, control logic
     - 20 of 20 (1 more proved equivalent)
     - 14 of 20

The scan-mode arm of the reset synchronizer is reached by the run ``reset_core``. Of the four mutants that
survived at commit 312533f, the two in the search for the oldest evictable entry are caught by the run
``fallback`` and the one that keeps ``wr_valid`` out of reset for one edge by the run ``reset_core``.
No mutant survives. The last survivor, at commit 497dd86, dropped the hold of the up-training flag of
entry 45, so that entry's event was lost only when it waited behind the events of lower entries. A full
line in entry 45 right after 45 full lines below it did not catch it, because the training reads keep pace
with one commit a cycle and the event never waits. The run ``predictor`` now lets up events of full lines
and down events of snoop releases in the entries below arrive together, two a cycle, while entry 45
commits, so that its event waits behind more than ten others. The mutant then loses the event of both
rounds, and the probe of that PC is sent as a ReadUnique where the model allows only a MakeUnique.

The bench's own figures from the same run are ``store_gbps`` 28.8, ``store_gbps_under_fill`` 28.19,
``miss_to_request_cycles`` 4, ``full_line_write_cycles`` 5 and ``written_answer_cycles`` 20 (2 to 20 over
the runs). At commit e51e0c6, before ``snp_ready``, the run ``snoop_stream`` failed with a "written"
answer 220 edges after its line write, and the run ``snoop`` waited 86 edges in its stream of 160 snoops.

Run time
--------

A0's twelve runs take about 4 seconds together in Verilator as sign-off builds the bench, and about 4
seconds in the simulator. They simulate about 60,000 cycles together, and the run
``random_and_fill_stream_order`` is the longest, at about 12,500 cycles, of which ``fill_stream_order`` takes
10,500. The derivative's runs simulate about 142,000 cycles, and its longest run is still
``predictor_training`` with ``b1_rule``, at 33,267 of the 40,000 cycles that the watchdog allows.
