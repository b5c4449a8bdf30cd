Protocol models
===============

The coherence and ordering rules of the store MSHR unit are checked with two Murphi models before the RTL
of ``mshr_file``, ``snoop_lookup`` and ``line_writeout`` is written. The message model covers the
transactions between the MSHR entries, the L1D and the L2 home. The pipeline model covers the cycles of
the beat, test, fill and write-out paths that read the entry state and write it later. Both are checked
exhaustively with rumur at the smallest sizes at which requests collide. This chapter states the rules
that the models settled, which the RTL and the L2 tag pipeline must keep, and the testbench case that
each counterexample became.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16``, and runs it with a
limit of five minutes. It runs outside CI. The build folder is ``build/model``, and each run leaves its
log there. The target fails if a model finds an error, leaves a cover property unhit or runs past the
limit. It also builds a variant for each adopted fix, with the fix's constant set to false, and fails
unless that variant reports the error listed for it under `Counterexamples`_.

The figures below are from one ``make model`` run on the project machine, with the fixed models on four
threads and the variants on one. The whole target takes about 5.5 minutes, most of it spent compiling
the eighteen verifiers.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``messages``
     - 2 entries, 1 line, 2 bytes, 3 stores, 2 requests of another core
     - 79,217
     - 205,025
     - 1.4 s
   * - ``pipeline``
     - 2 entries, 2 lines, 2 bytes, 3 stores, 2 credits, fill buffers of 3
     - 705,917
     - 2,169,893
     - 64 s
   * - ``pipeline_ports``
     - as ``pipeline`` with 1 line and 3 fill beats of other entries
     - 357,110
     - 1,421,852
     - 22 s

Message model
-------------

``model/messages.m`` is an interleaving model: each rule is one message or one step of an agent, and any
order of steps is explored. The agents are the L1D, two MSHR entries, the L2 home, and another core whose
request makes the home snoop the unit.

The L1D issues three stores, each to one half of the line with a value of its own, and sends their beats
in request order. A store joins the open entry of the line or allocates a free entry, as MakeUnique or
ReadUnique. An entry sends its request, commits when full by its stores or complete through its fill,
writes the line, falls back on a snoop or an eviction, and is freed. The home takes the unit's requests,
serves them with a grant or two data beats, and may at any time first serve the other core, which it does
by snooping the unit and waiting for the answer. The other core then writes one byte and gives the line
back. Grants, data beats and snoops travel in one ordered channel from the home to the unit, as the
interface specification orders them. The line is two bytes, one for each half.

A message that the receiving entry does not expect stops the check: a grant or data beat for a free entry,
for an entry without that transaction outstanding, or for a half already received, and a second snoop for
an entry that still holds one.

The model checks these properties:

- Ownership. A line write is accepted only from the entry that owns the line, or from an entry whose
  transaction is still outstanding at the home, in which case the home keeps it hidden. Every other line
  write is an error, and so is a "written" answer while the unit still owns the line.
- Data. The home's memory always equals the last write in visibility order, kept as a separate record. A
  line write becomes visible when the home accepts it as the owner's, or when the home completes the
  transaction of a hidden write. Stores to one byte must become visible in program order, and once the unit
  is idle every store must be visible exactly once.
- Order. The home serves the unit's transactions on the line in the order received, and the unit sends a
  request only after the line writes of older entries of the line. One transaction ID never has two
  transactions outstanding.
- Deadlock. A state without an enabled rule is an error, except the idle state. A liveness property
  requires that the idle state can be reached from every state.

The model leaves out time: it has no cycles, so latency bounds, the fill buffers and the write-out pipeline
are the pipeline model's. It also leaves out the predictor, training, reset, the configuration registers,
snoop tags (the home has one snoop outstanding at a time) and a second line, whose entries would share
nothing with the first but the free entries.

Pipeline model
--------------

``model/pipeline.m`` is a cycle model: its one rule is a rising edge of ``clk``, with every input of that
edge chosen freely (a store request, a beat, a fill beat, a grant or eviction, and the opcode of an
allocation). Each edge computes every register from the values before it, so every same-cycle meeting of
the paths below is explored. The model holds the pairing FIFO, the entry table, the mask and data macro
rows, whose contents after power-up are all ones, and the fill buffers of both halves.

The model follows one store from request to line write:

.. list-table::
   :header-rows: 1

   * - edge
     - request
     - beat
   * - W0
     - registered
     -
   * - W0+1
     - matched (M1), entry joined or allocated, entry number into the pairing FIFO
     -
   * - B0 (at or after W0)
     -
     - registered
   * - B0+1
     -
     - moves to the pairing stage, takes the entry number at the head of the FIFO
   * - B0+2
     -
     - written into the data banks of its half and into both mask rows, pending count decremented
   * - B0+3
     -
     - store-side mask row read, unless the same row is written at this edge
   * - B0+4
     -
     - commit decided from the read in the cycle before, eight-bank read
   * - B0+5
     -
     - ``wr_valid`` launched

A fill beat registered at F0 enters the fill buffer of its half at F0+1. Its snoop-side mask row is read at
F0+1 if the read port is free and no store beat writes that row at that edge, or later, oldest fill first.
It writes at an edge after its read at which no store beat writes its half.

The model checks these properties:

- Data. At every eight-bank read, each byte of the line equals the last store of the entry to that byte,
  or the fill data where no store of the entry wrote. A byte that neither a store nor a fill wrote is an
  error. Once the unit is idle, every store has been in exactly one line write.
- Single commit and no lost beat. Each beat is paired with the entry that its request joined and is
  written into an open entry. A beat for a committed or free entry is an error.
- No row read at the edge it is written, for the store-side mask, the snoop-side mask and the data banks.
- Bounds. A line full by its stores commits at its last beat's test, so its ``wr_valid`` leaves five
  edges after the last beat. The pairing FIFO and the fill buffers never overflow, a store beat is never
  displaced by a fill, and credits are conserved.
- Deadlock. The model is checked for stuttering: a state whose every edge leads back to itself while work
  remains is an error. The idle state toggles a flag, so it does not count.

The main run has two lines. The ``pipeline_ports`` run checks the bank write port and the credits with
three fill beats of entries outside the model, which compete for half 0. It has one line, because the same
run with two lines and two such fill beats did not finish in five minutes.

The pipeline model leaves out snoops and the closing of an entry at a snoop, which the message model
covers, the L2 request path and the predictor, the cycles in which ``st_req_ready`` is held low for a
fallback or a training read, and the credit return after reset (the L1D starts with all its credits). A
line has one byte in each half, so the byte enables of a beat are that byte.

Rules for the RTL and the L2
----------------------------

The models settled the rules below. Each is checked by the model named, and each is needed: the variants
without them fail, as listed under `Counterexamples`_.

Snoops and ownership (message model):

1. An entry holds its line from the arrival of its grant, or of the second data beat of its ReadUnique,
   until its line write has left. At most one entry of a line holds it. An entry that does not hold the line
   answers "not held" at once and changes nothing, even when it is committed before its grant, whether or
   not its write has left.
2. A snoop that finds the holding entry committed waits in that entry's tag flops and is answered "written"
   at an edge after the write has left. A snoop that finds it open after a MakeUnique grant is answered
   "released", and the entry falls back. A snoop that finds it open after ReadUnique data closes it at once,
   waits in its tag flops, and is answered "written" after its line write.
3. The snoop decision, the commit and the eviction of an entry read the same state flops and follow one
   priority rule in a cycle. The message model shows that either order of a snoop decision and a commit
   is safe as long as both sides see the same one. The RTL takes the commit first: a commit decided in
   the cycle of a snoop decision counts as done for that snoop, which then waits for the write. A commit
   overrides an eviction in the same cycle (pipeline model), and a snoop overrides an eviction as its
   cause.
4. An entry falls back only while it holds the line after a MakeUnique grant and is open. Its ReadUnique
   uses the same transaction ID. An entry that has fallen back is freed only after both data beats have
   been merged or dropped and its line write has left. An entry written before its transaction completed
   stays allocated until it completes.
5. An entry's line write leaves at an edge after the edge that launched the entry's own request, its
   allocating request or its fallback ReadUnique. This matters after a fallback, when the stores can fill
   the line before the ReadUnique has found a request slot.
6. A request for a line leaves at or after the edge of the line write of every older entry of that line.

For the L2 tag pipeline (message model):

7. The L2 serves this unit's transactions on one line in the order it received them, and holds a later one
   until the earlier has completed.
8. A line write that arrives while the writing entry's transaction is outstanding at the L2, a MakeUnique
   or a ReadUnique, is kept hidden from every requester until the L2 sends that transaction's completion.
   It then becomes the line's data. The ReadUnique data beats that the L2 sends with that completion may
   carry the data from before the write, because the entry drops them. The interface specification states
   this rule for the grant only and must add the ReadUnique.
9. The L2 may serve another core's request for the line ahead of a waiting transaction of this unit and
   hold that transaction's grant until the unit has answered the snoop. The unit never waits for a grant to
   answer a snoop or to write a full line.

Pipeline (pipeline model):

10. The pending-beat count of an entry rises at the M1 edge of each request that joins it and falls at the
    edge that writes each beat into the banks and masks.
11. The store-side mask row is read one edge after a beat writes it, and the read is skipped when a beat
    writes the same row at that edge. The later beat's own read then tests the line.
12. An entry commits by its stores when that read shows all bytes written, its pending count is zero and
    no request matches it in M1 in the cycle of the decision. Such a request joins the entry, which stays
    open. The byte enables of beats still in flight are not added to the test. The pending count covers them,
    and the last pending beat's own read tests the line.
13. The first beat of an entry writes its whole mask row, and until then the entry's mask reads as zero on
    both sides. The macro rows hold arbitrary contents after power-up and the previous line's mask after a
    reuse.
14. A fill beat writes under the inverse of its snoop-side mask read, combined with the byte enables of the
    store beats for its entry written after that read. A read that meets a store beat to the same row at
    the same edge is held back and repeated before the fill writes. A fill beat whose half is fully covered
    is dropped without taking the write port.
15. A store beat always takes its half's bank write port. The unit returns a credit only while the credits
    it owes exceed the fill beats waiting (in the fill register and both buffers). Each half's fill buffer
    has one place for each credit and one more: 9 places at the unit's 8 credits. The model at 2 credits
    overflows with 2 places and passes with 3, and at 3 credits passes with 4.
16. An entry completed through its fill commits when both fill beats have been merged or dropped, its
    pending count is zero and no request matches it in M1. A line committed by its stores wins the
    eight-bank read in that cycle.
17. An entry's ReadUnique has completed, for freeing the entry, when both fill beats have been merged or
    dropped, not when they arrive. A fill beat can still wait in its buffer after the line has been written.
18. ``st_req_ready`` is registered and high only while the free entries exceed the requests waiting in W0,
    so every accepted request finds an entry.

Counterexamples
---------------

Each variant below clears one fix. Its counterexample is the shortest, from a run on one thread. Edges
are counted from the first edge of the trace. In the pipeline traces, store ``s`` writes value ``s``.

.. list-table::
   :header-rows: 1

   * - variant
     - error reported
     - trace
   * - ``messages``, R1 (full line waits for its grant)
     - deadlock
     - A MakeUnique entry collects both halves and commits, and waits for its grant to write. The home
       serves another core first and snoops the unit. The snoop finds the committed entry and waits for
       its write, the write waits for the grant, and the home holds the grant until the snoop's answer.
   * - ``messages``, R4 (snoop decided apart from commit and eviction)
     - second transaction with one transaction ID
     - An entry has its grant. A snoop decides "released", an eviction makes the entry fall back and send
       a ReadUnique, and the snoop's decision then applies a second fallback with a second ReadUnique. A
       second trace, found with more errors allowed, is the race of the review: the snoop decides
       "released" for a full entry, the entry commits, the answer releases the line to the other core,
       and the entry writes it afterwards (line write without ownership).
   * - ``messages``, R6 (fallback before the grant)
     - second transaction with one transaction ID
     - A MakeUnique entry is evicted before its grant and sends a ReadUnique while its MakeUnique is
       outstanding.
   * - ``messages``, second review case 1 (snoop after ReadUnique data)
     - line write without ownership
     - A ReadUnique entry receives both data beats. A snoop arrives before the commit, the entry answers
       "not held", the other core takes the line, and the entry then commits and writes it.
   * - ``messages``, second review case 2, L2 side (L2 serves a later request early)
     - stores to one byte made visible out of program order
     - Entry 0 writes a full line (stores 1 and 2) before its grant. Store 3 to byte 0 allocates entry 1,
       whose ReadUnique leaves after that write. The L2 serves it before entry 0's grant, with the old
       data. Entry 1 writes store 3 over it. The grant then makes entry 0's hidden write visible, and store
       1 overwrites store 3.
   * - ``messages``, second review case 2, unit side (request before the older write)
     - line write without ownership
     - Entry 0 has its grant and commits a full line. Entry 1 is allocated for the line and its MakeUnique
       leaves before entry 0's write. The L2 serves it, entry 1 owns the line, and entry 0 then writes.
   * - ``messages``, rule 5 (write before own request)
     - line write without ownership
     - A new entry is full by its stores and writes before its request has left, so the L2 has no
       transaction to hide the write under. In the RTL a new entry's request always leaves first (at most
       four edges after W0, against at least five for the write), so the case that matters is a fallback
       ReadUnique that waits for a request slot.
   * - ``messages``, rule 8 (no hiding before ReadUnique data)
     - line write without ownership
     - A ReadUnique entry is full by its stores and writes before its data beats. The L2 hides only
       writes before a grant, so the write lands while the unit does not own the line.
   * - ``pipeline``, R3 (no pending count)
     - line write differs from the stores of its entry over the fill data
     - Edges 1 and 2: stores 1 (half 0) and 2 (half 1) with their beats. Edge 4: store 3 to half 0, no
       beat. The mask read at edge 5 shows the line full, it commits at edge 6, and its byte 0 carries
       store 1 instead of store 3.
   * - ``pipeline``, R3 (commit despite a same-cycle hit)
     - beat for a committed or free entry
     - Edges 1 and 2: stores 1 and 2 with their beats. Edge 5: store 3 to the line with its beat. Its M1
       match falls in the cycle of the commit decision at edge 6, it joins the committed entry, and its
       beat reaches that entry at edge 7.
   * - ``pipeline``, R3 (no mask-written flag)
     - line write of a byte neither stored nor filled
     - Edge 1: store 1 to half 0 with its beat, on an entry whose mask row holds ones from power-up. The
       read at edge 4 shows the line full, and the line commits with half 1 unwritten.
   * - ``pipeline``, R11 (mask read at the edge of the write)
     - store-side mask row read at the edge it is written
     - Edge 1: one store with its beat. The beat's write at edge 3 meets its own read.
   * - ``pipeline``, second review case 3, store side (read not skipped)
     - store-side mask row read at the edge it is written
     - Edges 1 and 2: two stores to one half of the line, each with its beat. The first beat's read at
       edge 4 meets the second beat's write.
   * - ``pipeline``, second review case 3, fill side (fill read not held)
     - snoop-side mask row read at the edge it is written
     - Edge 1: a store (ReadUnique). Edge 2: its beat. Edge 3: a fill beat for the same entry. The fill's
       read at edge 4 meets the beat's write.
   * - ``pipeline_ports``, second review case 5 (no credit holding, two fill places)
     - store beat displaced by a fill
     - Edges 1 and 2: two stores to half 0, each with its beat, and a half-0 fill beat of another entry at
       each edge. Both fills wait behind the beat written at edge 3, the buffer is full, and at edge 4 the
       fill takes the write port from the second beat.

Testbench cases
---------------

Each counterexample becomes a directed testbench case. Run every case with a macro model that flags a read
of a row at the edge it is written, and with the L2 model checking rules 7 to 9.

.. list-table::
   :header-rows: 1

   * - case
     - stimulus and expected result
   * - ``grant_held_for_snoop``
     - A confident PC writes both halves of a line. The L2 model serves another core first, snoops the
       line before the grant and holds the grant until the answer. The line is written within 6 edges of
       the last beat, the snoop is answered "not held", and a watchdog of 200 cycles sees the entry freed
       after the grant.
   * - ``snoop_meets_last_beat``
     - An entry with its grant and one half written is completed by a beat. Sweep the snoop from 3 cycles
       before to 3 after that beat, and repeat with an eviction (``EVICT_AGE`` 0) in the snoop's cycle.
       Either the answer is "written" after the only line write, or it is "released" and the line is
       written once after the fill. There is never a second ReadUnique.
   * - ``evict_before_grant``
     - With ``EVICT_AGE`` 0, a confident PC writes one half and the grant comes 40 cycles later. No
       ReadUnique leaves before the grant. Then a snoop releases the entry, a second snoop 2 cycles later
       is answered "not held", and only one ReadUnique leaves. Run at ``ENTRIES`` 64.
   * - ``snoop_after_fill_data``
     - An unconfident PC stores to half 0, and its beat lags by 3 cycles. Both data beats arrive, then a
       snoop. The answer is "written", at an edge after ``wr_valid``. A store to the line in the next
       cycle allocates a new entry, whose request leaves at or after that write.
   * - ``second_entry_before_grant``
     - A confident PC writes a full line and the grant is held for 40 cycles. An unconfident PC then
       stores 8 bytes to the line. Its ReadUnique leaves after the first line write, the L2 model holds it
       until the grant and serves it from the written way, and the final line in the L2 model holds the
       first line with the 8 bytes over it.
   * - ``request_after_older_write``
     - An unconfident PC writes a full line, and a store to the same line follows on each of the 6 cycles
       after its last beat. Every later request for the line leaves at or after the edge of the older
       entry's ``wr_valid``.
   * - ``fallback_full_before_request``
     - A snoop releases a granted entry that has one half, and its other half arrives in the next cycle
       while new misses fill every request slot. ``wr_valid`` for the line comes at an edge after its
       fallback ReadUnique.
   * - ``full_before_read_data``
     - An unconfident PC writes a full line, and the L2 model holds the data beats for 40 cycles. The line
       is written within 6 edges of the last beat, the L2 model keeps it hidden until it sends the data,
       and both data beats are dropped.
   * - ``rewrite_after_full``
     - Stores to half 0, half 1 and half 0 of one line, the third rewriting bytes of the first, with the
       third beat lagging by 1 to 8 cycles. One line write carries the third store's bytes.
   * - ``hit_in_commit_cycle``
     - Stores to half 0 and half 1 of a line with their beats, and a third store to the line accepted 4
       edges after the first, so that its M1 match meets the commit decision. One line write carries all
       three stores.
   * - ``first_beat_clears_row``
     - Preset every mask row to ones, or reuse an entry whose last line was full, then store to one half
       of a new line through an unconfident PC. No line write happens before the fill, and the line has the
       store over the fill data.
   * - ``back_to_back_beats``
     - Two beats to one entry in consecutive cycles, then to one half only, with the macro model returning
       X on a same-row collision. The line commits once with the right data and no collision is flagged.
   * - ``fill_read_meets_beat``
     - An unconfident PC stores to half 0, its beat is sampled at edge n and the fill beat for half 0 at
       edge n+1. The store's bytes survive the fill.
   * - ``fills_against_store_stream``
     - Stores to half 0 of new lines at every credit, while the L2 model sends half-0 fill beats of other
       entries every cycle. No store beat is delayed (``FIGURE full_line_write_cycles`` at most 6), no fill
       is lost, and credits are held back while fills wait.

Open points
-----------

- The interface specification states rule 8 for the grant only. It must extend the hiding to a write made
  before the ReadUnique data, or the unit must hold such a write until its data has arrived.
- Rule 15 sets each half's fill buffer at 9 places of 256 bits, about 4,600 flops for both halves, against
  the plan's two places. The register estimate should be updated, or the credits reduced.
- The message model has one line and the pipeline model two, with one byte in each half. Partial halves
  under the fill mask are covered only at that granularity.
