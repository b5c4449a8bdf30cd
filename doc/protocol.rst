Store MSHR unit protocol models
===============================

The coherence and ordering rules of the store MSHR unit are checked with two Murphi models before the RTL
of ``mshr_file``, ``snoop_lookup`` and ``line_writeout`` is written. The message model covers the
transactions between the MSHR entries, the L1D and the L2 home. The pipeline model covers the cycles of
the beat, test, fill and write-out paths, which read the entry state and write it later. Both are checked
exhaustively with rumur at the smallest sizes at which requests collide. This chapter states the rules
that the models settled, which the RTL and the L2 tag pipeline must keep, and the testbench case that
each counterexample became.

Running the models
------------------

``make model`` generates each verifier with rumur, compiles it with ``cc -O2 -mcx16``, and runs it with a
limit of five minutes. It runs outside CI, and each run leaves its model, verifier and log in
``build/model``. The target fails if a model finds an error, leaves a cover property unhit or runs past
the limit. It also builds a variant for each adopted fix, with the fix's constant set to false, and fails
unless that variant reports the error listed for it under `Counterexamples`_.

The figures below are from one ``make model`` run of the models at commit ``a974f39`` on the project
machine, with the fixed models on three threads (``MODEL_THREADS=3``) and the variants on one. The whole
target took about 9 minutes, most of it spent compiling the 22 verifiers, and every model passed and every
variant failed with its listed error.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``messages``
     - 2 entries, 1 line, 3 stores, 2 requests of another core, snoop stall after 2 passes
     - 221,649
     - 639,989
     - 3.4 s
   * - ``pipeline``
     - 2 entries, 1 line, 3 stores, 2 beat places, 4 fill slots, snoop events
     - 111,701
     - 323,285
     - 15.6 s
   * - ``pipeline_lines``
     - as ``pipeline`` with 2 lines and without snoop events
     - 1,501,669
     - 4,063,609
     - 175 s
   * - ``pipeline_ports``
     - as ``pipeline`` with 3 fill beats of other entries and without snoop events
     - 841,116
     - 3,101,259
     - 74 s

In every model a line has two bytes, one for each half.

Message model
-------------

``model/messages.m`` is an interleaving model: each rule is one message or one step of an agent, and any
order of steps is explored. The agents are the L1D, two MSHR entries, the L2 home, and another core whose
request makes the home snoop the unit.

The L1D issues three stores, each to one half of the line with a value of its own, and sends their beats
in request order. A store joins the open entry of the line or allocates a free entry, as MakeUnique or
ReadUnique. An entry sends its request, commits when full by its stores or complete through its fill,
writes the line, falls back on a snoop or an eviction, and is freed in a step of its own, since the RTL
can keep it while its training event waits. The home takes the unit's requests, serves them with a grant
or two data beats, and may at any time first serve the other core, which it does by snooping the unit and
waiting for the answer. The other core then writes one byte and gives the line back. Grants, data beats
and snoops travel in one ordered channel from the home to the unit, as the interface specification orders
them.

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

The snoop response register is modelled only where a written answer is ready. Then a snoop of another
line, answered at once, may take the register ahead of it, and after two such snoops the snoop port
stalls until the written answers have left. A variant without the stall must report a written answer
passed over a third time.

The model leaves out time, so latency bounds, the fill slots and the write-out pipeline are the pipeline
model's. It also leaves out the predictor, training, reset, the configuration registers, snoop tags (the
home has one snoop outstanding at a time) and a second line, whose entries would share nothing with the
first but the free entries.

Pipeline model
--------------

``model/pipeline.m`` is a cycle model: its one rule is a rising edge of ``clk``, with every input of that
edge chosen freely. The inputs are a store request, a beat, a fill beat, one entry event (a grant, an
eviction, a snoop that releases an entry, or a snoop that closes an entry holding the line after
ReadUnique data), and the opcode of an allocation. Each edge computes every register from the values
before it, so every same-cycle meeting of the paths is explored. The model holds the pairing FIFO, the
entry table, the mask and data macro rows, whose contents after power-up are all ones, the fill slots and
the credit count. It follows the stages of the microarchitecture chapter, with edges counted from the one
that samples the transfer:

.. list-table::
   :header-rows: 1

   * - edge
     - store path
     - fill path
   * - 0
     - request (W0) or beat (B0) registered
     - fill beat registered (F0)
   * - 1
     - request matched in M1, entry joined or allocated, pending count raised, entry number queued
     - fill takes a slot and reads its snoop-side mask row, unless an unread slot takes the read port or
       a store beat writes the row at this edge
   * - 2
     - beat written into the data banks of its half and both mask rows, pending count lowered
     - slot cover formed from the read and the store beat written at this edge
   * - 3
     - store-side mask row read, skipped when a beat writes the same row at this edge
     - oldest ready slot merged or dropped, when no store beat writes its half
   * - 4
     - commit decided from that read, eight-bank read
     -
   * - 5
     - ``wr_valid`` launched
     -

The model checks these properties:

- Data. At every eight-bank read, each byte of the line equals the last store of the entry to that byte,
  or the fill data where no store of the entry wrote. A byte that neither a store nor a fill wrote is an
  error. Once the unit is idle, every store has been in exactly one line write.
- Single commit and no lost beat. Each beat is paired with the entry that its request joined and is
  written into an entry that is valid and not committed.
- No macro row read at the edge it is written, for the store-side mask, the snoop-side mask and the data
  banks.
- Bounds. A line full by its stores commits at its last beat's test, so its ``wr_valid`` leaves five edges
  after the last beat. The pairing FIFO and the fill slots never overflow, a store beat is never displaced
  by a fill, and credits are conserved.
- Deadlock. The model is checked for stuttering: a state whose every edge leads back to itself while work
  remains is an error. The idle state toggles a flag, so it does not count.

The main run has one line, so that the snoop events fit in the time limit. ``pipeline_lines`` adds a
second line without the snoop events, so that the entries of two lines meet at M1, at the pairing FIFO and
on the bank ports. ``pipeline_ports`` checks the bank write port and the credits with three half-0 fill
beats of entries outside the model. With two lines and all events the model did not finish in five
minutes (more than 1.6 million states).

The pipeline model leaves out the snoop answers and tags, which the message model covers, the L2 request
path and the predictor, the cycles in which ``st_req_ready`` is held low for a fallback or a training read,
and the credit return after reset (the L1D starts with all its credits). It has 2 beat places where the
unit has 8. The slot count was also checked at 3 places with 4 fill beats of other entries (1,430,502
states, 111 s, run by hand).

Rules for the RTL and the L2
----------------------------

The models settled the rules below. Each is needed: the variants without them fail, as listed under
`Counterexamples`_.

Snoops and ownership (message model):

1. An entry holds its line from the arrival of its grant, or of the second data beat of its ReadUnique,
   until its line write has left. An entry that stays allocated after its write, for example while its
   training event waits, no longer holds the line, and at most one entry of a line holds it. An entry that
   does not hold the line answers "not held" at once and changes nothing, even when it is committed before
   its grant, whether or not its write has left.
2. A snoop that finds the holding entry committed waits in that entry's tag flops and is answered "written"
   at an edge after the write has left. A snoop that finds it open after a MakeUnique grant is answered
   "released", and the entry falls back. A snoop that finds it open after ReadUnique data closes it at once,
   waits in its tag flops, and is answered "written" after its line write.
3. The snoop decision, the commit and the eviction of an entry read the same state flops and follow one
   priority rule in a cycle. A snoop that releases an entry blocks its commit in that cycle, and the entry
   later completes through its fill, even when its stores have filled the line. A commit overrides an
   eviction in the same cycle, and a snoop overrides an eviction as the cause of a fallback.
4. An entry falls back only while it holds the line after a MakeUnique grant and is open. Its ReadUnique
   uses the same transaction ID. An entry that has fallen back is freed only after both data beats have
   been merged or dropped and its line write has left. An entry written before its transaction completed
   stays allocated until it completes.
5. An entry's line write leaves at an edge after the edge that launched the entry's own request, its
   allocating request or its fallback ReadUnique. This matters after a fallback, when the stores can fill
   the line before the ReadUnique has found a request slot.
6. A request for a line leaves at or after the edge of the line write of every older entry of that line.
   The message model closes an entry only by its commit, so it does not cover an older entry closed by a
   snoop while a beat was pending. The RTL keeps ``st_req_ready`` low in that case until the closed entry's
   write has left, and the testbench's ``snoop`` run checks the order.

For the L2 tag pipeline (message model):

7. The L2 serves this unit's transactions on one line in the order it received them, and holds a later one
   until the earlier has completed.
8. A line write that arrives while the writing entry's transaction is outstanding at the L2, a MakeUnique
   or a ReadUnique, is kept hidden from every requester until the L2 sends that transaction's completion.
   It then becomes the line's data. The ReadUnique data beats that the L2 sends with that completion may
   carry the data from before the write, because the entry drops them.
9. The L2 may serve another core's request for the line ahead of a waiting transaction of this unit and
   hold that transaction's grant until the unit has answered the snoop. The unit never waits for a grant to
   answer a snoop or to write a full line.

Pipeline (pipeline model):

10. The pending-beat count of an entry rises at the M1 edge of each request that joins it and falls at the
    edge that writes each beat into the banks and masks.
11. The store-side mask row is read one edge after a beat writes it, and the read is skipped when a beat
    writes the same row at that edge. The later beat's own read then tests the line.
12. An entry commits by its stores when that read shows all bytes written, its pending count is zero, no
    request matches it in M1 in the cycle of the decision and no snoop releases it in that cycle. A
    request that matches it joins the entry, which stays open. The byte enables of beats still in flight
    are not added to the test, because the pending count covers them and the last beat's own read tests
    the line.
13. The first beat of an entry writes its whole mask row, and until then the entry's mask reads as zero on
    both sides. The macro rows hold arbitrary contents after power-up and the previous line's mask after a
    reuse.
14. A fill beat merges under the inverse of its cover: its snoop-side mask read, combined with the byte
    enables of every store beat to its entry and half written after that read. A read that meets a store
    beat's write of the same row is held back, and unread slots take the read port before a new fill. One
    ready slot, the oldest that can go, is merged or dropped each cycle, and a slot whose cover holds its
    whole half is dropped without taking the write port.
15. A store beat always takes its half's bank write port. A credit is sent only while the free beat places
    outnumber the fill slots that hold credits back: a slot that waits for the banks counts once, a slot
    whose mask read was held back counts twice, and a slot in its read is not counted. The fill slots,
    shared by both halves, number the beat places and two more: 10 at the unit's 8 places. Under this rule
    the model passes with 4 slots at 2 places (run ``a974f39``). Under the earlier rule, which counted
    every occupied slot once and sent no credit while a slot was unread, the model overflowed with 3 slots
    at 2 places, passed with 4, and passed with 5 at 3 places. Those three sizes have not been run again
    under the current rule.
16. A line completed through its fill is picked a cycle ahead, when both fill beats have been merged or
    dropped and its pending count is zero, and it commits in the next cycle unless a store commit takes the
    eight-bank read or M1 matches it. The pick must also skip an entry that M1 matches in the cycle of the
    pick, because that request raises the pending count only at the edge of the pick.
17. An entry's ReadUnique has completed, for freeing the entry, when both fill beats have been merged or
    dropped, not when they arrive. A fill beat can still wait in its slot after the line has been written.
18. ``st_req_ready`` is registered and high only while the free entries exceed the requests waiting in W0,
    so every accepted request finds an entry.

Snoop response register (message model):

19. A snoop answered at once takes the response register ahead of a ready "written" answer, so the unit
    stops taking snoops once written answers have waited a fixed number of cycles, until they have all
    left. The RTL lowers ``snp_ready`` after 16 such cycles. The model, which has no cycles, stalls after
    two snoops of other lines have passed a ready written answer over.

Counterexamples
---------------

Each variant below clears one fix. Its counterexample is the shortest, from a run on one thread. In the
pipeline traces edges are counted from the first edge of the trace, and store ``s`` writes value ``s``.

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
   * - ``messages``, second review case 2, L2 side (later request served early)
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
   * - ``messages``, rule 1 (entry holds the line after its write)
     - answered written before the line write
     - Entry 0 completes a ReadUnique line and writes it, and stays allocated. Entry 1 takes the line with
       a MakeUnique and receives its grant. A snoop finds entry 0 first and answers "written" while entry 1
       still owns the line with its stores unwritten.
   * - ``pipeline``, R3 (no pending count)
     - line write differs from the stores of its entry over the fill data
     - Edges 1 and 2: stores 1 (half 0) and 2 (half 1) with their beats. Edge 4: store 3 to half 0, no
       beat. The mask read at edge 5 shows the line full, it commits at edge 6, and its byte 0 carries
       store 1 instead of store 3.
   * - ``pipeline``, R3 (commit despite a same-cycle hit)
     - beat for a committed or free entry
     - Edge 1: store 1 (half 0), edge 3: store 2 (half 1), edge 6: store 3 (half 0), each with its beat.
       Store 3 meets M1 in the cycle of the commit decision at edge 7, joins the committed entry, and its
       beat reaches that entry at edge 8.
   * - ``pipeline``, R3 (no mask-written flag)
     - line write of a byte neither stored nor filled
     - Edge 1: store 1 to half 0 with its beat, on an entry whose mask row holds ones from power-up. The
       read at edge 4 shows the line full, and the line commits with half 1 unwritten.
   * - ``pipeline``, R11 (mask read at the edge of the write)
     - store-side mask row read at the edge it is written
     - Edge 1: one store with its beat. The beat's write at edge 3 meets its own read.
   * - ``pipeline``, second review case 3, store side (read not skipped)
     - store-side mask row read at the edge it is written
     - Edges 1 and 2: two stores to half 0 of the line, each with its beat. The first beat's read at edge
       4 meets the second beat's write.
   * - ``pipeline``, second review case 3, fill side (fill read not held back)
     - snoop-side mask row read at the edge it is written
     - Edge 1: a store (ReadUnique), edge 2: its beat, edge 3: a fill beat for the same entry. The fill's
       read at edge 4 meets the beat's write.
   * - ``pipeline``, rule 16 (fill pick ignores a hit in its own cycle)
     - line write differs from the stores of its entry over the fill data
     - Edge 1: store 1 to half 0 (ReadUnique). Edges 3 and 4: both fill beats. Edge 5: store 1's beat,
       written at edge 7. Edge 7: store 2 to half 0. The pick in the cycle of store 2's M1 sees a pending
       count of zero, the line commits at edge 9, and it carries store 1 where store 2 belongs.
   * - ``messages``, rule 19 (no snoop stall)
     - written answer passed over past the stall
     - A ReadUnique entry receives both data beats and commits. A snoop of the line waits for its write,
       and the entry writes. Snoops of other lines then take the response register three times in a row
       ahead of the ready written answer.
   * - ``pipeline_ports``, second review case 5 (no credit holding, two slots for each half)
     - store beat displaced by a fill
     - Edges 1 and 2: half-0 fill beats of other entries. Edge 2: a store to half 0 with its beat. At edge
       4 both fills wait, the first ready and blocked by the beat's write, so the fill takes the write port
       from the beat.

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
   * - ``snoop_with_written_entry``
     - Keep the training queue full (one PC writing full lines), so that entries stay allocated after
       their writes. A confident PC writes a full line, and its grant arrives. A store to one half of the
       same line through a confident PC follows, and after its grant the L2 model snoops the line. The
       snoop is answered "released" by the new entry, not "written" by the old one.
   * - ``rewrite_after_full``
     - Stores to half 0, half 1 and half 0 of one line, the third rewriting bytes of the first, with the
       third beat lagging by 1 to 8 cycles. One line write carries the third store's bytes.
   * - ``hit_in_commit_cycle``
     - Stores to half 0 and half 1 of a line with their beats, and a third store to the line accepted 3
       edges after the second beat was sampled, so that its M1 match meets the commit decision. One line write
       carries all three stores.
   * - ``hit_in_fill_pick_cycle``
     - An unconfident PC stores to half 0, both fill beats arrive, and a second store to half 0 of the
       line is accepted at each of the 4 edges around the fill-completed commit. Every run writes one line
       with the second store's bytes.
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
       is lost, and no credit is returned while the fill slots that hold credits back (rule 15) reach the
       free places.

Open points
-----------

- The interface specification states rule 8 for the grant only. It must extend the hiding to a write made
  before the ReadUnique data, or the unit must hold such a write until its data has arrived.
- The microarchitecture chapter must add rule 16's exclusion to the fill-completed pick, and state in its
  snoop table that an entry stops holding the line when its write leaves (rule 1).
- The models have one byte in each half, so partial halves under the fill cover are checked only at that
  granularity, and 2 beat places stand for the unit's 8.
