Store MSHR unit microarchitecture
=================================

The store MSHR unit is built as four pipelines that meet in the MSHR file and in the ten 64x64 macros: the
request pipeline from the west request port to the L2 request port, the beat pipeline from the west beat
port through the data and mask banks to the line write, the fill pipeline from the east fill port into the
data banks, and the snoop pipeline from the east snoop port to the snoop response. This chapter gives each
pipeline stage by stage, with its registers, its macro accesses, its stalls and bypasses, and derives the
latencies and buffer sizes. The ports and the rules seen at them are those of *Store MSHR unit interface*,
the plan and budgets are those of *Store MSHR unit specification*, and the ordering rules that the design
keeps are those of *Store MSHR unit protocol models*, which this chapter cites by their numbers.

A stage is one cycle of ``clk`` and is named by the edge at which it ends. Stage 0 of a pipeline is its
port register, loaded at edge 0, the edge that samples the transfer. Stage 1 is the cycle after edge 0 and
ends at edge 1, and so on. A macro access "at edge *n*" is the macro's own clock edge, about 100 ps before
the registers' edge *n*, with the address, data and enables formed in stage *n*.

Request pipeline
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 52 38

   * - stage
     - work
     - registers loaded at the end
   * - W0
     - The request port registers take the request when ``st_req_valid`` and ``st_req_ready`` are high.
     - request valid, PC hash, and four copies of the line address
   * - M1
     - The line address is compared with every open entry. On a hit the request joins that entry. On a miss
       it takes the free entry offered in this cycle. The next free entry is chosen.
     - match result (valid, entry, hit vector, allocated), ``lookup_valid`` and ``lookup_pc_hash`` for an
       allocating request, the offered entry's line address and PC hash, next offered entry
   * - M2
     - The predictor reads the set's bank at edge 2.
     - entry and line address carried
   * - M3
     - The predictor compares both ways' tags and confidences and gives ``lookup_make_unique``. The opcode
       is chosen.
     - entry, line address, opcode
   * - M4
     - The request slot takes the allocating request, or, when there is none, a waiting fallback.
     - ``l2_req_*``

An allocating request accepted at edge 0 is launched at edge 4, one under the bound of 5. A request that
joins an entry stops after M1, so its M2 to M4 slots are free for fallbacks and its predictor slot is free
for training reads.

Match and allocate
~~~~~~~~~~~~~~~~~~

M1 is a one-cycle loop: an entry allocated at the end of one M1 is compared in the next, because the next
request may store to the same line. The loop runs from the entries' address registers and open flags
through the 40-bit comparators and the OR of the 48 hits to the miss flop. Everything else that an
allocation changes is kept off the loop:

- The free entry is offered a cycle ahead, as a one-hot register. The choice for the next cycle is formed
  from registers before the match result and leaves out the entry offered in this cycle. A miss takes the
  offered entry and loads the choice in its place, and a hit keeps the offered entry, so the miss only
  selects between two registered values and every free entry can be used.
- The offered entry loads the request's line address and PC hash in every cycle it is offered, whether or
  not the request allocates it, through a clock gate enabled by the one-hot register. A free entry's
  fields are read by nobody.
- The match result register holds the hit vector and the miss. An entry counts as valid, open and holding
  one pending beat from the cycle after its allocation, from these registers, and writes its own valid
  flag at the next edge. The miss therefore loads a handful of flops and no entry state.
- The pending count of every entry is formed both ways before the hit arrives, and the entry's own hit
  selects one.
- The line address is registered in four copies: two feed half of the comparators each, one feeds the
  commit's comparators (see `Commit`_), and one the entries' address registers.

An entry is open from its allocation until it is committed or closed by a snoop. The match stage reads a
per-entry copy of the closed flag (``match_closed``), one cycle late, so the last request admitted before
ready falls still joins the closed entry, and the match-allocate loop reads only that flop. A request that hits an
entry in the cycle its commit is decided keeps it open (rule 12): the hit blocks that entry's commit in the
same cycle, and the entry commits later with the new store.

Ready
~~~~~

``st_req_ready`` is a register, loaded at edge *k* from a decision made in the cycle before, so it admits a
request at edge *k* + 1. It is low in a cycle for any of these causes:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cause
     - condition, seen in the cycle before the ready register is loaded
   * - reset
     - ``core_reset``, and the output is also gated by the synchronizer's asynchronous output
   * - predictor sweep
     - ``sweep_busy``
   * - free entries
     - no more free entries, in an exact count of this cycle, than the requests that may take one before
       the admitted request reaches M1: the one in M1 and one accepted at the next edge
   * - pairing places
     - more than 5 requests waiting for their beats, counted from the request port register: three more may
       be admitted before the count sees them, and the pairing queue holds 8
   * - fallback slot
     - one cycle when a fallback has waited 4 cycles for a free request slot
   * - training slot
     - one cycle for each hold that the predictor's training queue asks for while it is backed up, and
       every cycle of the late hold (``train_hold``, see `Training events`_)
   * - closed by a snoop
     - from the snoop's decision until the line write of every entry that a snoop closed, whether or not a
       beat of it is pending, so that no later store to the line allocates an entry whose request would
       leave before that write

A cycle with ready low for the fallback or training cause leaves a later M4 cycle, or a later predictor
read, empty, and the waiting fallback or training read takes it. Holds for a fallback are
spaced by at least 7 cycles, so one waiting fallback costs one request cycle. A training hold leaves the
predictor without a lookup four cycles after it is asked for, and each hold serves one queued event.

Fallback requests
~~~~~~~~~~~~~~~~~

A fallback is marked pending in its entry. The request slot picks the lowest pending entry, reads its line
address in the next cycle, and then holds the request until a cycle in which M4 carries no allocating
request. The entry's pending flag clears at the edge that launches the ReadUnique, which carries the entry's
own transaction ID.

Beat pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - stage
     - work
     - macro access at the end
   * - B0
     - The beat port register takes every beat.
     -
   * - B1
     - The beat moves to the beat register (clock gated), with one select for each data bank.
     -
   * - B2
     - The beat is paired with its entry, and the bank and mask writes are formed.
     - four data banks of the beat's half and both mask copies written
   * - B3
     - The full-line test is issued for the entry written at edge 2, and that entry's line address is
       fetched.
     - store-side mask row read
   * - B4
     - The full-line test and the commit decision. A committed line starts its read.
     - all eight data banks read
   * - B5
     - The bank outputs load ``wr_data``, and the committed line's address loads ``wr_line_addr`` and
       ``st_resp_line_addr``.
     -

The last beat of a line full by its stores, sampled at edge 0, is therefore launched at edge 5 on
``wr_valid``, one under the bound of 6. No stage of this pipeline waits: a store beat always takes its
half's write port, the mask copies have no other writer, and a store-completed line always wins the
eight-bank read. The five edges hold for every last beat, whatever the traffic around it, with one
exception that the protocol rules require: a line that fell back before its last beat is written only after
its fallback ReadUnique has left (rule 5), which can take several more cycles.

Pairing
~~~~~~~

Beats arrive in the order of their requests, so B2 pairs each beat with the oldest request that has no beat
yet. The match result register holds the newest request's entry, and a queue of 8 entry numbers holds the
older ones. A beat that arrives with its request (both sampled at edge 0) reaches B2 in the cycle in which
that request's entry is in the match result register, and the queue is empty, so it takes the entry from
there. Otherwise it takes the queue's head. A match result that no beat takes in its own cycle is pushed
into the queue. The head and the empty flag are registers, and the head is also kept as a one-hot vector,
so the beat's entry number and its one-hot entry come from registers through one multiplexer.

Each entry counts the beats still pending: the count rises at the edge after every M1 that allocates or
joins the entry, and falls at the edge that writes a beat of the entry (rule 10). Four bits are enough,
because the pairing queue bounds the requests that wait for a beat.

Credits and the beat register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The unit has 8 beat places. After reset it returns a credit for each, one a cycle, and then one for each
place that a written beat frees. A place is taken when its credit is sent and freed at the edge that writes
its beat. Since a store beat never waits for the write port, a beat is written two edges after it is
sampled, so the places hold no data: the beat path has two registers, the port register and the beat
register, and the places exist only as a count. The loop from a credit to the write that frees its place is
five edges (credit register, the L1D's sample, the beat port, the beat register and the write), so 8 places
sustain one beat a cycle with three to spare.

A credit is sent only while the free places outnumber the fill slots that wait (rule 15). A slot that
waits for the data banks counts once, and a slot whose mask read was held back counts twice, once for the
read still to come and once for its write. A fill on its normal way through the port register, its read
and the fill write register is not counted, so a stream of fill beats that flows does not cost store beats. `Fill slots`_
derives the bound that this gives.

While the fill port carries a fill beat or a grant in every cycle, the store beats of predicted full lines
must keep at least 27.0 GB/s (15 beats in 16 cycles), which leaves one beat in 16 for the credits that a
held-back mask read and the fill beats waiting behind it hold back. The rate holds (28.80 GB/s over 64
back-to-back data beats, run part ``fill_stream_order``) when the L2 sends its due grants ahead of data.
Under the other fill orders that the interface allows it falls, as low as 6.75 GB/s when every line's
half-1 data beat comes first (7.50 at 1.0 GHz). Fills of one half then take that
half's data banks in every cycle, the waiting fills hold the credits back, and the L1D waits for them.

Mask writes
~~~~~~~~~~~

Both mask copies take the same write in B2: row = entry, and the 32 bits of the beat's half are set under its
byte enables. Each entry has a mask-written flag, cleared when the entry is freed and set at the edge of the
entry's first beat write. While the flag is clear the row still holds an older mask, so the first beat
writes the whole row, with zeros outside its byte enables, and every read of the row before that edge is
taken as zero (rule 13).

Full-line test
~~~~~~~~~~~~~~

The test of a beat written at edge 2 reads the store-side mask row at edge 3. When the beat in B2 writes the
same row at edge 3, the read is skipped, and that beat runs its own test one edge later (rule 11). The read
therefore returns every byte written by the entry's beats up to edge 2, and no beat of the entry is written
at edge 3. The byte enables of beats in flight are not added (rule 12): a beat still to come is pending, so
the entry cannot commit, and that beat's own test sees the line. The last beat of an entry is never skipped,
because no later beat of the entry writes at its read edge.

Commit
~~~~~~

In B4 an entry commits full by stores when all of these hold:

- the row read at edge 3 is all ones
- its pending count is zero and it is not committed
- its own request has left, and no fallback ReadUnique of it is still waiting for the request slot
  (rule 5)
- M1 does not hit it in the same cycle (rule 12)

The same-cycle hit is found by a comparator of its own, on the tested entry's line address fetched in B3
and the commit's copy of the request address, so the commit does not wait for the 48 comparators of M1.

The commit sets the entry's committed flag at edge 4, which closes it to M1, and reads row = entry of all
eight data banks at edge 4. The rows hold every store beat of the entry, since the last was written at
edge 2 at the latest, and no fill beat of the entry writes at edge 4, because its cover is already full
(see `Fill pipeline`_). The bank outputs load ``wr_data`` directly at edge 5.

A line whose test shows it full while its fallback ReadUnique still waits for the request slot is marked
full-held. It commits later from the entry's state, as a line full by its stores.

A line completed through its fill also commits from the entry's state: both fill beats of its ReadUnique
merged or dropped, pending count zero, not committed (rule 16). The state path picks one ready entry two
cycles ahead, the pick in one stage and its line address in the next, and commits it in a cycle without a
store commit and without a same-cycle hit, found by a second comparator on the picked line's address. The
picked entries are left out of the next pick, so a line held back by a hit does not block the others.

The state path also holds back an entry whose beat was written at the edge before. That beat no longer
counts as pending, but its full-line test decides only in the next cycle, and a line that the beat has
just made full must commit through that test, so that its write is counted in ``CNT_FULL_LINES`` and
trains its PC up. A flag registered beside the pick marks the case, so the commit decision gains one gate
input. A line that the test leaves partial is picked again, three cycles later. No latency bound applies
to a line completed through its fill.

Fill pipeline
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - stage
     - work
     - macro access at the end
   * - F0
     - The fill port register takes every fill. A grant sets the entry's grant flag, and a data beat sets
       the entry's fill-arrived flag for its half, at edge 1.
     -
   * - F1
     - A data beat takes a fill slot at edge 1 and issues its snoop-side mask read, unless a slot waiting
       for its read takes the read port or the read would meet a store beat's write of the same row.
     - snoop-side mask row read
   * - F2
     - The read returns. The slot's cover is the half of the row, zero if the entry's mask-written flag is
       clear, together with the byte enables of a store beat to the same entry and half written at edge 2.
     -
   * - F3
     - One waiting slot is chosen a cycle, from the beat port register, which takes its half's banks at
       edge 4. A slot whose cover is full needs no port. The slot moves to the fill write register (clock
       gated), and its cover takes the store beat written at edge 3.
     -
   * - F4
     - The fill write register is written into the four banks of its half under the inverse of its cover,
       or dropped when the cover is full.
     - four data banks of the fill's half written

From F2 on, every store beat written to the slot's entry and half adds its byte enables to the slot's
cover, so the cover holds every byte that the stores have written before the fill's write edge, and the
fill never overwrites a store's byte (rule 14). A fill beat written or dropped at edge 4 reports its entry
and half to the MSHR file, which counts it done from that edge (rule 17).

Each slot also keeps a covered flag, the AND of its cover, which follows the cover by one edge. Covers only
grow, so a set flag is never wrong, and a late one costs at most a cycle of waiting for the port. F4 drops a
fill whose own cover in the fill write register is full, so no bank write goes out with an empty mask, and a
fill whose cover filled up just before it was chosen never writes a row at the edge at which the commit
reads it.

Mask read retry
~~~~~~~~~~~~~~~

A snoop-side mask read is never issued at an edge that writes the same row. The read is issued in the stage
before that edge, when the beat in B2 names the row that it writes, so the check compares two entry
numbers. A fill whose read is held back stays in its slot, marked unread, and is read again in a later
cycle. Unread slots take the read port before a new fill. A read is held back only while store beats to the
fill's own entry are written in consecutive cycles. Credits go on while a slot is unread, so a stream of
fills that runs one cycle behind a held read does not stop the store beats. A long run of store beats to the
entry delays only that entry's commit through its fill, for which no latency bound is given. The
mask-written flag for a read is looked up in the cycle after the read, since no beat writes the row at the
read edge and the flag cannot change there.

Fill slots
~~~~~~~~~~

Fill beats have no ready, so the slots must hold every fill beat that can wait. The unit has 10 slots,
shared by both halves, each with a 256-bit data register (clock gated), its entry, half, state, a 32-bit
cover and the covered flag.

Take the sum of all fill beats in the unit and the credited places whose beats are not yet written. A
credit is sent only while the free places outnumber the counted fill beats, each counted at least once, and
at most 4 fill beats are on their way uncounted (port register, the slot in its read, the slot whose cover
has just been registered and the fill write register), so the sum is at most 12 right after any credit. A store beat written lowers it by
one, a fill beat written or dropped lowers it by one, and a fill arriving raises it by one. In a cycle in
which no store beat is written, both halves' ports are free, so a fill past its read leaves, and the sum can
only grow by fills still on their way. The largest case is 8 places credited but not yet used while fills
stream: the 8 store beats then arrive in a row, each blocks one fill of its half and lowers the places by
one, so the sum holds. Once the store beats hold the port no fill is chosen, the fill write register
empties, and at most 10 of the fill beats are in slots. They then drain at one a cycle. A mask read held
back happens only in a cycle with a store beat to the same entry, which also lowers the sum. The slot that
leaves at an edge may take the fill arriving at that edge, so 10 slots are enough.

A fill that finds no free slot fails an assertion. In a trial run, half-0 fill beats of 20 ReadUnique
entries streamed against 20 half-0 beats that completed predicted lines. The slots peaked at 9, and the
same run overflowed with 8 slots.

Line write-out
--------------

The eight-bank read is issued by the commit in B4, with a store-completed line before one from the entry
state. The ``wr_*`` registers are clock gated and load only after a read. ``wr_valid`` and ``st_resp_valid``
pulse in the same cycle with the same line address, which is the tested or picked line's address carried
from B3. The MSHR file marks the entry written at that edge. The event counters take copies of the port
registers, so each port register drives its pin alone.

Snoop pipeline
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - stage
     - work
     - registers loaded at the end
   * - S0
     - The snoop port register takes every snoop.
     - valid, line address, tag
   * - S1
     - The line address is compared with every valid entry.
     - valid, tag, hit vector
   * - S2
     - The answer is decided from the holding entry's state flops.
     - ``snp_resp_*``, or the entry's waiting tag

An entry holds its line from the arrival of its grant, if it has not fallen back, or from the arrival of
both data beats of its ReadUnique, until its line write has left (rule 1). The decision takes the one hit
entry that holds the line:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - holding entry
     - answer
     - action
   * - none
     - 0, at edge 2
     - none
   * - after its grant, not committed
     - 1, at edge 2
     - falls back: pending ReadUnique and a training down event
   * - committed, or committing in this cycle
     - 2, after the write
     - tag kept in the entry
   * - after its ReadUnique data, not committed
     - 2, after the write
     - closes to new stores, tag kept in the entry

A commit decided in the cycle of the decision counts as done (rule 3). That commit can only be the line
tested in B4 in that cycle, so the decision is formed without it, and the late commit result turns a release
of the tested line into a wait through one gate.

Each entry has one waiting tag, because the L2 sends at most one snoop for a line until it has its answer.
A waiting tag is answered "written" in a cycle after its entry's line write has launched. The entry to answer
is picked a cycle ahead, and takes the response register in a cycle in which S2 has no snoop that may be
answered at once. The entry is not freed while its tag waits.

A snoop in every cycle would hold such an answer back for good, and the snoop port has no other way to make
room, so the pipeline stops taking snoops for a while. A 4-bit counter counts the cycles in which some
written tag is ready to answer and clears in a cycle in which none is. When it has counted 16, the stall
flop is set and ``snp_ready`` falls. The snoops in S0 and S1 are answered in the next two cycles, and from
then on the picked written tags take the response register, one per cycle, in entry order. The stall flop
clears in the cycle after no written tag is ready. At most ``ENTRIES`` tags can be ready, so a written answer
leaves at most 16 + 3 + ``ENTRIES`` cycles after its line write. The snoop port register takes a snoop from
the valid pin and the stall flop, not from the gated ``snp_ready`` pin, so that the reset port never
reaches its data between edges.

Entry state
-----------

Each entry keeps these flops. Freeing an entry clears all of them, so an allocation needs only the
valid flag.

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - field
     - bits
     - meaning
   * - ``valid``
     - 1
     - allocated, and taken from the match result register in the cycle after the allocation
   * - ``line_addr``
     - 40
     - line address (clock gated with the entry, loaded while the entry is offered)
   * - ``pc_hash``
     - 20
     - PC hash of the allocating request, for training (clock gated with the entry)
   * - ``make_unique``
     - 1
     - the allocating request left as a MakeUnique
   * - ``launched``
     - 1
     - the allocating request has left
   * - ``granted``
     - 1
     - the MakeUnique grant has arrived
   * - ``fallen``
     - 1
     - a fallback was decided
   * - ``fallback_pending``
     - 1
     - the fallback ReadUnique has not left yet
   * - ``fill_arrived``
     - 2
     - each data beat of the ReadUnique has arrived
   * - ``fill_done``
     - 2
     - each data beat has been merged or dropped
   * - ``committed``
     - 1
     - the line write is decided, and the entry is closed to new stores
   * - ``closed``
     - 1
     - closed to new stores by a snoop
   * - ``full_held``
     - 1
     - full by its stores while its fallback had not left, so it commits from the state
   * - ``written``
     - 1
     - the line write has launched
   * - ``mask_written``
     - 1
     - the entry's mask row holds its own bytes
   * - ``pending``
     - 4
     - beats of joined requests still to be written
   * - ``age``
     - 7
     - age in steps of 16 cycles, stopping at 64, so that ``EVICT_AGE`` 63 still evicts
   * - ``train_down``, ``train_up``
     - 2
     - training events not yet taken by the predictor

The states of the protocol models are combinations of these flags:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - state
     - flags
   * - free
     - not ``valid``
   * - open
     - ``valid``, not ``committed``, not ``closed``
   * - holds the line
     - ``valid``, not ``written``, and either ``make_unique``, ``granted`` and not ``fallen``, or both
       ``fill_arrived``
   * - transaction complete
     - ``make_unique``, ``granted`` and not ``fallen``, or both ``fill_done``
   * - may commit
     - ``valid``, not ``committed``, ``pending`` zero, ``launched`` and not ``fallback_pending``
   * - freed at the next edge
     - ``valid``, ``written``, transaction complete, no waiting snoop tag, no training flag

Eviction
--------

An entry may be evicted when it is open, holds its line after its grant, and either its age exceeds
``EVICT_AGE`` or the free entries are fewer than ``EVICT_RESERVE``. The candidates are registered each cycle,
and the oldest is found over three more registered stages, three age bits in the first and two in the others, keeping at each bit only the
candidates that have it where any do. A fourth stage keeps the lowest entry number among equals. In the next
cycle that entry falls back if it is still a registered candidate, still open and holding its line, not
tested in B4, and no snoop in S2 may release an entry. A commit can only come from that test, so a commit
overrides an eviction, and a snoop overrides an eviction as its cause (rule 3). At most one entry falls back
a cycle. The age counts a global 16-cycle tick while the entry is valid.

Training events
---------------

Each entry keeps one down flag and one up flag. A fallback sets the down flag, and a commit full by stores
sets the up flag. The event to send is picked a cycle ahead as a one-hot vector, which selects its PC hash.
One event waits in a register in front of the predictor's queue of four and is loaded from the pick whenever
the register is empty or the queue takes its event. The pick keeps its entry until the register takes it,
and the next pick leaves that entry out, so the queue's ready only chooses between two registered values.
No event is lost, because an entry with a flag is not freed.

The pick takes a down event only once the entry's fallback request has left, and then ahead of every up
event. Down events go lowest entry first. Up events go in commit order: a commit full by stores is
registered and writes its entry number into a queue of ``ENTRIES`` places at the next edge, and the pick
takes the head of that queue when no down event is ready. An entry is queued once, since it is not freed
while its up flag is set, so the queue can't overflow. An entry commits only after its fallback request has
left, so its down event goes before its up event. Fallback requests leave at least three cycles apart, so
down events reach the pick no faster than that.

The head of the queue reads its bank in T0 in any cycle in which no lookup of that bank reads it. The queue
backs up when it is full or when its head has waited 6 cycles, and stays backed up until it is empty. While
it is backed up, the predictor asks for a hold (``train_hold``) in every cycle in which the queued events
and the one in the register are not fewer than the holds of the last four cycles. Each hold frees the bank
four cycles later, so a backed-up queue is read at one event a cycle, at the cost of one request cycle for
each event and at most one more when it empties. In the workload the lookups come every other cycle and
spread over the four banks, so no head waits 6 cycles and no hold is asked for.

The predictor also counts the up events that are committed and not yet read in T0, and the commits of the
last 29 cycles. Up events reach T0 in commit order, so while the first count is the larger, the oldest
unread up event was committed at least 30 cycles ago, and the predictor asks for a hold in every cycle
until it is read (the late hold). An event dropped while ``CTRL.train`` is 0 counts as read.

Bound on a down event
~~~~~~~~~~~~~~~~~~~~~

The order-free window of a down event closes for requests accepted more than 32 cycles after its fallback
request leaves at edge *L* (*Store MSHR unit interface*, section Predictor). A lookup accepted at edge *A*
reads its bank at edge *A* + 2 and takes a row that T2 writes at that edge from the written-row bypass, and
T2 writes two edges after T0, so the event must be read in T0 at edge *L* + 33 at the latest. The pick, the
queue and the holds bound that read to edge *L* + 28:

- When the fallback request leaves, the pick may hold another event, and at most two lower down events
  whose requests left earlier can be picked first, because a full queue holds the pick for at most five
  cycles. The down event then reaches the queue by edge *L* + 5.
- While the queue is not backed up it holds at most three events, and each head is read within 6 cycles
  or backs the queue up in its seventh.
- Once the queue is backed up, the first hold frees the bank within four cycles, and one event is read in
  every cycle after that.

The worst case combines them: two events ahead of the down event in the queue, and lookups that leave the
bank free in the last cycle before each of those heads would back the queue up. The down event then waits 6
cycles itself, backs the queue up and is read four cycles later, at edge *L* + 28. A stall limit of *N*
cycles gives *L* + 3 *N* + 10, so the earlier limit of 8 would give *L* + 34. Neither the entry count nor
the training rule enters the bound, so it holds at 48 and 64 entries, for every revision and for both causes,
with 5 cycles to spare.

Bound on an up event
~~~~~~~~~~~~~~~~~~~~

The window of an up event closes for requests accepted more than 32 cycles after its line write launched
at edge *W*. The commit sets the entry's up flag at edge *W* - 1 and is registered at the same edge, so the
counts take the event at edge *W*, and from the cycle after edge *W* + 29 the late hold is asked for while
the event is unread. The hold register loads at edge *W* + 30 and the ready register at edge *W* + 31, so no
request is accepted from edge *W* + 32 until the event has been read. A request accepted at edge *A* after
the read at edge *E* reads its bank at *A* + 2 >= *E* + 2 and sees the event, from the bank or the
written-row bypass. The bound holds whatever the load, at 48 and 64 entries and for every revision, with one
edge to spare. Down events keep their bound, since the late hold only adds cycles in which the bank is free.

While the late hold stands, no lookup reads the predictor, so the queued events are read one a cycle and
the hold falls once every up event older than 29 cycles has been read. It rises only when up events arrive
faster than the free bank cycles can read them, as in a burst of full lines with a down event every three
cycles. The workload never raises it.

Revision B
----------

Revision B0 carries the cause of each fallback from its entry to the predictor's read-modify-write. The
patch adds these registers to A0, and changes no other register:

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - register
     - flops
     - contents
   * - ``train_evict_flag``, one per entry
     - 48
     - set by an eviction of the entry, cleared only when the entry is freed
   * - ``train_evict``, beside ``train_up``
     - 1
     - cause of the event waiting in front of the predictor
   * - ``queue[i]`` cause bit
     - 4
     - cause of each training queue entry
   * - ``t1_event`` cause bit
     - 1
     - cause of the event in T1

The pick selects the cause with the PC hash, from the same one-hot vector. A snoop that may release an entry
holds every eviction off in its cycle (see `Eviction`_), so an eviction never meets a release and the flag
needs the eviction alone as its input. The flag stays set after the down event is taken, because the
predictor reads the cause only with a down event. The cause bit leads the event's fields, so the A0 bits of
the queue entries and of ``t1_event`` keep their numbers.

A training event reads its bank in T0, is modified in T1 and is written back in T2. Only T1 reads the
cause, in the confidence step of the matching way: an up event adds one up to 7, a down event caused by an
eviction takes two off down to 0, and a down event caused by a snoop leaves the confidence and still moves
the replacement bit. An event one cycle behind another of its set takes T2's row into T1, and one two cycles
behind takes the row written at the last edge. Both carry rows that already hold the first event's
confidence, so the bypass needs no change and T2 holds no cause: the second event steps the value that the
first one left, whatever either cause.

The per-entry flags sit in the MSHR region with the other entry flags, and the six other flops in the
predictor channel.

Clock gates
-----------

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - registers
     - flops at 48 entries
     - enable
   * - line address and PC hash of each entry
     - 60 each
     - the entry is offered to M1
   * - beat register
     - 289
     - a beat in the beat port register
   * - data of each fill slot
     - 256 each
     - a fill loading the slot
   * - fill write register
     - 295
     - a slot chosen in F3
   * - ``wr_data``, ``wr_line_addr``, ``st_resp_line_addr``
     - 592
     - a bank read in the cycle before

Every enable also holds during ``core_reset``, so that the synchronous reset reaches the gated registers.

Checks in the RTL
-----------------

The RTL holds immediate assertions on its invariants, which the simulator checks in every run:

- no beat reaches B2 without a request to pair with, the pairing queue never overflows, and its registered
  head and empty flag match the queue
- a request that misses always finds an offered entry, at most one open entry matches a line, and an
  offered or just allocated entry is not valid
- a fill always finds a free slot, and a fill is never written in a cycle in which a store beat writes its
  half
- no entry is committed twice, committed while it may not commit, or evicted in the cycle of its commit
- at most one snoop releases an entry a cycle, and at most one entry holds a snooped line
- no macro row is read at the edge at which it is written, for both mask copies and the data banks
