Store MSHR unit interface
=========================

The store MSHR unit (``store_mshr``) takes store misses and their data beats from the L1D write path on its
west edge, asks the L2 tag pipeline on its east edge for ownership (MakeUnique) or for the data
(ReadUnique), and writes completed 64-byte lines to the L2 data array. This document states what you see at
the ports and registers, completely enough to build a testbench from it. The ports of the east side carry
no ready, so the rules that the L2 tag pipeline must keep are stated here as well.

Byte ``b`` of a line sits at bits ``8b+7:8b`` of ``wr_data``. A half is 32 bytes: half 0 holds bytes 0 to
31, half 1 bytes 32 to 63. Within a beat of either half, byte ``i`` sits at bits ``8i+7:8i`` and is enabled
by bit ``i`` of its byte enables. A line address is the byte address divided by 64.

Clocks and resets
-----------------

``clk`` runs at 1.111 ns. ``cfg_clk`` runs at 2.222 ns, divided from ``clk`` by the L2 clock controller,
with its rising edges on every other rising edge of ``clk``. Every port is sampled and launched on the
rising edge of its clock. The AXI4-Lite ports are on ``cfg_clk``, all others on ``clk``.

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain. Both are active low and may
be asserted at any time, without regard to the clock. Count the rising edges of a domain's clock after its
reset port rises as 1, 2, 3 and so on. The logic of that domain leaves reset after edge 4, so edge 5 is the
first edge at which the unit samples a transfer on that domain's ports.

The units on the other side of the port (the L1D write path and the L2 tag pipeline for ``rst_n``, the AXI
master for ``cfg_rst_n``) are normally reset with it, but the unit does not rely on that. From the instant
a reset port falls until edge 4 after it rises, no transfer on that domain's ports completes and none that
a neighbour offers has any effect, whether it is held at a low ready or is a store beat or a fill, which
have no ready. The logic behind the ports still runs for two edges after the port falls, because its
synchronous reset takes two edges to resolve the asynchronous fall, so a configuration write takes effect
only two edges after its data is accepted (see `When a configuration change takes effect`_).

The outputs behave as follows. Edge A1 is the first rising edge of the domain's clock after the reset
port falls, A2 the next, and so on. An assertion within the setup window of an edge may count that edge as
A1 or not. Edges 1 to 4 are counted after the port rises, as above. A reset that is released before A3
behaves the same from its release on.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - outputs
     - from the instant the port falls to edge A2
     - from edge A3 while the port is low
     - from the port's rise to edge 4
   * - ``st_req_ready``, ``st_credit``, ``snp_ready``, ``axi_awready``, ``axi_wready``, ``axi_arready``,
       ``axi_bvalid``, ``axi_rvalid``, ``st_resp_valid``, ``l2_req_valid``, ``snp_resp_valid``, ``wr_valid``
     - low, falling at once without a clock edge
     - low
     - low

After edge 4, ``snp_ready`` and ``axi_awready`` are high in the cycle before edge 5, ``axi_arready`` rises
one cycle after ``axi_arvalid`` as usual, and ``st_req_ready`` and ``st_credit`` follow the predictor
sweep and the credit rule below. The other outputs stay low until new work reaches them.

When ``rst_n`` is asserted alone, every MSHR entry, the beat places and fill slots, the training queue and all pending
snoops are dropped, and the event counters clear. The configuration registers keep their values and the
AXI4-Lite slave goes on serving them. A counter read may be accepted at a ``cfg_clk`` edge up to A4 of a core
reset, and one accepted at A1 or later returns the cleared value. From then until the core domain has left
reset, ``axi_arready`` stays low for a counter read, and a counter read held there returns the cleared value
once it is accepted.

When ``cfg_rst_n`` is asserted alone, the AXI4-Lite slave accepts nothing and the configuration registers
return to their reset values while the core domain goes on running. A write whose data was accepted before
the port fell takes effect at its usual edge, and its response is lost with the reset. A register's reset value takes effect on
traffic as a write to it would (see `When a configuration change takes effect`_).

After the core domain leaves reset, the unit clears the predictor. ``st_req_ready`` stays low for the 128
cycles of that sweep and then rises. It is first launched high at edge 133. Snoops and fills are accepted
from edge 5 on. A snoop during the sweep finds no entry and is answered "not held".

Ports
-----

Every port is registered at the block edge, except the clocks, the resets and the scan ports.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 1.111 ns
   * - ``cfg_clk``
     - in
     - 1
     - configuration clock, 2.222 ns, rising with every other ``clk`` edge
   * - ``rst_n``
     - in
     - 1
     - core domain reset, active low, asynchronous assertion
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration domain reset, active low, asynchronous assertion
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - test mode; 0 in functional mode
   * - ``scan_in``
     - in
     - 32
     - scan chain inputs
   * - ``scan_out``
     - out
     - 32
     - scan chain outputs (low in the RTL)
   * - ``st_req_valid``
     - in
     - 1
     - store request valid
   * - ``st_req_ready``
     - out
     - 1
     - store request ready, registered
   * - ``st_req_line_addr``
     - in
     - 40
     - line address of the store
   * - ``st_req_pc_hash``
     - in
     - 20
     - hash of the store's PC
   * - ``st_beat_valid``
     - in
     - 1
     - store beat valid
   * - ``st_beat_half``
     - in
     - 1
     - half of the line that the beat writes
   * - ``st_beat_data``
     - in
     - 256
     - 32 bytes of store data
   * - ``st_beat_byte_en``
     - in
     - 32
     - byte enables of the beat
   * - ``st_credit``
     - out
     - 1
     - one beat credit returned
   * - ``st_resp_valid``
     - out
     - 1
     - a line has been written
   * - ``st_resp_line_addr``
     - out
     - 40
     - line address of that line
   * - ``l2_req_valid``
     - out
     - 1
     - request to the L2 tag pipeline
   * - ``l2_req_opcode``
     - out
     - 1
     - 1 MakeUnique, 0 ReadUnique
   * - ``l2_req_line_addr``
     - out
     - 40
     - line address
   * - ``l2_req_txn_id``
     - out
     - 6
     - transaction ID, equal to the MSHR entry number
   * - ``snp_valid``
     - in
     - 1
     - snoop from the L2 tag pipeline
   * - ``snp_line_addr``
     - in
     - 40
     - line address of the snoop
   * - ``snp_tag``
     - in
     - 8
     - tag that the response returns
   * - ``snp_ready``
     - out
     - 1
     - snoop ready, registered
   * - ``snp_resp_valid``
     - out
     - 1
     - snoop response
   * - ``snp_resp_tag``
     - out
     - 8
     - tag of the answered snoop
   * - ``snp_resp_state``
     - out
     - 2
     - 0 not held, 1 released, 2 written; 3 is never sent
   * - ``fill_valid``
     - in
     - 1
     - fill beat or grant from the L2 tag pipeline
   * - ``fill_txn_id``
     - in
     - 6
     - transaction that the fill completes or feeds
   * - ``fill_dataless``
     - in
     - 1
     - 1 for the grant of a MakeUnique, 0 for a data beat of a ReadUnique
   * - ``fill_beat``
     - in
     - 1
     - half of the line that a data beat carries
   * - ``fill_data``
     - in
     - 256
     - 32 bytes of line data
   * - ``wr_valid``
     - out
     - 1
     - line write to the L2 data array
   * - ``wr_line_addr``
     - out
     - 40
     - line address
   * - ``wr_data``
     - out
     - 512
     - the 64 bytes of the line
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - AXI4-Lite read data

Store requests and beats
------------------------

A store request is accepted at a rising edge of ``clk`` at which ``st_req_valid`` and ``st_req_ready``
are both high. The L1D holds a request's fields steady while it waits for ready. ``st_req_ready`` may be
low in any cycle, and is low in these: reset, the predictor sweep, a cycle held for a fallback request or a
training read, while an up event waits for the predictor near the end of its window (see `Predictor`_),
while the unit has too few free entries or pairing places for another request, and while an entry closed
by a snoop waits for its line write. A request that has been accepted is never delayed by
the unit.

Each accepted request stores into one half of one line and has exactly one beat. Beats are sent in the
order of their requests. A beat is sampled at the edge that accepts its request or at a later one, never
earlier. Its byte enables are never all zero.

Beats carry no ready. The L1D sends a beat only against a credit. It counts the edges at which it samples
``st_credit`` high, and a credit sampled at one edge may be used by a beat sampled at any later edge. After
the core domain leaves reset the unit returns 8 credits, one a cycle, and then one for each beat-buffer
place that a written beat frees. The unit may hold back credits while fill beats wait for the data banks
(see `Requests that meet`_). With the L1D sending as soon as it may, a stream of one request and one beat
per cycle is sustained indefinitely when no fill beats or fallbacks compete.

``st_resp_valid`` pulses in the cycle of each line write, with ``st_resp_line_addr`` equal to
``wr_line_addr``.

Entries and lines
-----------------

The unit keeps one MSHR entry for each line that has stores in flight. The first request to a line that
has no open entry allocates one, and the later requests to that line join it while it is open. An entry
closes when it is committed, and a later request to the same line then allocates a new entry. The stores
of one entry are therefore a run of consecutive requests to that line, and each line write carries the
bytes of exactly the stores of one entry, with the later request's byte winning where two stores overlap.

An entry commits in one of two ways:

- full by stores: all 64 bytes have been written by its stores and no beat of a request that joined it is
  still pending. It is written at once, whether or not its MakeUnique grant or ReadUnique data has arrived.
- complete through the fill: both data beats of its ReadUnique have arrived and no beat of a request that
  joined it is still pending. Its line write carries the stores' bytes over the fill data.

An entry is freed when its line has been written and its transaction has completed. A fill for a half that
the entry's stores already cover is dropped. An entry holds at most one L2 transaction at a time, and its
transaction ID is its entry number.

L2 requests and fills
---------------------

The allocating request of an entry is sent as a MakeUnique if the predictor is confident for its PC and as
a ReadUnique otherwise. A MakeUnique completes with one dataless fill (the grant). A ReadUnique completes
with two data fills, one for each half, in either order and with any gap. The L2 sends at most one fill per
cycle and only for a transaction that is outstanding.

A fallback turns an entry that sent a MakeUnique into a data fetch. It happens only after the grant has
arrived and only while the entry is open and not yet full. The entry then sends a ReadUnique with the same
transaction ID, and completes through the fill. A fallback has two causes: a snoop (see below) and an
eviction.

An entry is evicted when it has received its MakeUnique grant, is open and partial, and either its age
exceeds ``EVICT_AGE`` or the number of free entries is below ``EVICT_RESERVE``. Its age counts the ticks of a
free-running 16-cycle counter since its allocation and stops at 64, so an entry becomes old enough between
16 x ``EVICT_AGE`` + 1 and 16 x (``EVICT_AGE`` + 1) cycles after its allocation. When several entries may be
evicted for the reserve, the oldest goes first (the highest age; among equal ages the order is free). At most
one entry falls back per cycle.

The L2 tag pipeline must keep these rules:

- It takes one request, one snoop and one fill-side slot per cycle, and one line write per cycle.
- It holds a snoop's ``snp_valid``, ``snp_line_addr`` and ``snp_tag`` steady while ``snp_ready`` is low.
- A request for a line on which this unit already has a transaction outstanding is served only after that
  transaction has completed.
- The data of a ReadUnique includes every line write for that line that the unit launched at or before the
  edge that launched the request. A write and a request launched at the same edge are ordered write first.
- A line written while its entry's transaction is outstanding, MakeUnique or ReadUnique, is kept hidden
  from other requesters until the L2 has sent that transaction's completion (the grant or the second data
  beat).
- The L2 serves this unit's transactions on one line in the order in which it received them. It may hold a
  grant until the unit has answered a snoop, because the unit never waits for a grant.

The unit keeps this rule: a request for a line never leaves before the line write of an older entry for
the same line. An older entry is either committed, and then its write leaves at once, or closed by a snoop
(see `Snoops`_), and then its write may still wait for a beat, a fill or its commit. ``st_req_ready`` stays
low from the snoop's decision until the line write of every entry that a snoop closed, so no request can
allocate behind such an entry.

Snoops
------

A snoop asks for the line ``snp_line_addr``. It is accepted at a rising edge of ``clk`` at which
``snp_valid`` and ``snp_ready`` are both high. Each accepted snoop is answered exactly once, with its
``snp_tag``.
Responses to different snoops may come in any order. The L2 sends at most one snoop for a line until it has
its response, and never reuses a tag that is waiting for its response. A snoop ordered by the L2 before the
completion of one of this unit's transactions on the line arrives before that completion's fill, and one
ordered after arrives after it. A snoop sampled at the same edge as the fill that completes a transaction on
its line is ordered after that completion.

The unit holds a line from the completion of its transaction on it (the grant of a MakeUnique, or both
data beats of a ReadUnique) until the edge that launches that entry's line write, or until the entry falls back. An entry that stays
allocated after its write, or that was committed before its completion arrived, does not hold the line. The answer depends on the entry that holds the line:

.. list-table::
   :header-rows: 1

   * - entry for the line
     - answer
     - what the entry does
   * - none, or none that holds the line
     - 0 (not held), within 3 cycles
     - nothing changes
   * - holds it after a MakeUnique, open and partial
     - 1 (released), within 3 cycles
     - falls back, sends a ReadUnique with its transaction ID
   * - holds it and is committed
     - 2 (written), at an edge after the one that launched its line write
     - is freed after the write as usual
   * - holds it after a ReadUnique (fill complete), not yet written
     - 2 (written), at an edge after the one that launched its line write
     - closes at once, so later stores allocate a new entry

An entry that sent a ReadUnique and has not yet received both data beats does not hold the line, and a snoop
to it is answered "not held". The stores that the unit writes after such an answer are ordered after the
snooping request.

A "written" answer is ready from the edge that launches its entry's line write. It takes the response
register only in a cycle in which no snoop is being answered "not held" or "released", so a snoop in every
cycle could hold it back. To bound that wait, the unit lowers ``snp_ready``:

- ``snp_ready`` falls at the edge that ends the 16th cycle in a row in which at least one "written" answer
  is ready and not yet launched.
- It rises at the edge after the one that launches the last ready "written" answer.
- Outside reset it is high at every other edge.

While ``snp_ready`` is low, the snoops already accepted are answered first and then the waiting "written"
answers, one per cycle. A "written" answer is therefore launched at least 2 and at most ``ENTRIES`` + 19
edges (67 at 48 entries) after the edge that launched its entry's line write.

Line writes
-----------

``wr_valid`` launches one line write, with the full 64 bytes in ``wr_data``. Each committed entry writes its
line exactly once. A line full by its stores wins the data banks' read port over a line that is completed
through its fill.

Latency
-------

A latency is counted in rising edges of ``clk``, from the edge that samples a transfer at its port (edge 0)
to the edge that launches the result at the other port.

- From the edge that accepts an allocating request to the edge that launches its ``l2_req_valid``: at most
  5. A fallback request has no bound of this kind.
- From the edge that samples the last beat of a line full by its stores, whose request was a MakeUnique and
  which has not fallen back, to the edge that launches its ``wr_valid``: at most 6. A line that fell back
  before its last beat is written only after its ReadUnique has left, so it has no bound of this kind. The last beat is the one after which all 64 bytes are
  written and no beat of the entry is pending.

The testbench prints these figures, each on a line of its own:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
     - bound
   * - ``FIGURE store_gbps X``
     - in the run named ``workload`` only: store bytes accepted on the beat channel per second, over the
       steady window from the first to the last beat of the stream, at the run's clock period
     - at least 28.8
   * - ``FIGURE miss_to_request_cycles N``
     - the largest allocating-request latency of the run
     - at most 5
   * - ``FIGURE full_line_write_cycles N``
     - the largest last-beat-to-write latency of predicted full lines in the run, printed by runs that
       have such lines
     - at most 6

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line, accepted at consecutive edges
     - the second joins the entry that the first allocated; one L2 request
   * - a request to a line whose entry commits at the same edge as the request's line match
     - the request joins the entry, which stays open, and the entry commits later with that store
   * - a request to a line whose entry has committed
     - a new entry is allocated; its request leaves after the older entry's line write
   * - a snoop and the beat that completes a line, within a few cycles of each other
     - order free: either the line commits and the answer is "written" after its write, or the answer is
       "released", the entry falls back, and its line is written after the fill
   * - a snoop and an eviction for one entry in the same cycle
     - the snoop is the cause of the fallback
   * - a fill beat and a store beat for the same half of the data banks
     - the store beat is written first; the fill waits and is merged under the stores' bytes
   * - a fill-completed line and a store-completed line ready for the read port together
     - the store-completed line is written first
   * - a training event and a predictor lookup for the same set
     - order free (see `Predictor`_)
   * - two training events for the same set
     - applied in the order given under `Predictor`_
   * - a snoop in every cycle while a "written" answer is ready
     - the "written" answer waits at most as stated under `Snoops`_; ``snp_ready`` falls to let it out
   * - two entries fall back in the same cycle
     - one waits a cycle
   * - a request for a line with a transaction of this unit still outstanding
     - the L2 holds it until that transaction completes
   * - ``rst_n`` alone, in mid-traffic
     - the core domain drops everything in flight, as stated under `Clocks and resets`_; no handshake
       completes from the edge at which reset is asserted
   * - ``cfg_rst_n`` alone, in mid-traffic
     - the AXI slave accepts nothing; traffic goes on with the configuration registers at their reset values

Predictor
---------

The predictor has 1,024 entries: 512 sets of two ways. For a PC hash ``h``, the set is ``h[8:0]`` and the
partial tag is ``h[19:9]``. Each way has a valid bit, an 11-bit tag and a 3-bit confidence, and each set has
one replacement bit that names the way to replace next. After reset every way is invalid.

A lookup is made only for an allocating request. It predicts MakeUnique if ``CTRL.predict`` is 1, a valid
way of the set has the request's tag, and that way's confidence is at least ``PRED_THRESHOLD``.

A training event carries the PC hash of the entry that caused it:

- up: the line write of an entry whose stores covered all 64 bytes.
- down: a fallback, of either cause (revision A).

An event on a valid way whose tag matches changes its confidence by one, saturating at 0 and 7, and points the
set's replacement bit at the other way. An up event that matches no way allocates the way that the
replacement bit names, with confidence 1, unless the other way is invalid and the named one is valid, in
which case the invalid way is taken; the replacement bit then points at the other way. A down event that
matches no way changes nothing. Events are applied only while ``CTRL.train`` is 1.

An event and a lookup meet in a free order within a window around the event, because the prediction is
only a hint. A lookup for a request accepted before the window opens never sees the event, and one for a
request accepted after it closes always does. The window is set by edges that the ports show.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - event
     - window opens for requests accepted from
     - window closes after requests accepted up to
   * - up
     - 8 cycles before its line write launched
     - 32 cycles after its line write launched
   * - down, fallback caused by a snoop
     - 8 cycles before the edge that accepted the snoop
     - 32 cycles after the fallback request launched
   * - down, fallback caused by an eviction
     - 8 cycles before the eviction bound
     - 32 cycles after the fallback request launched

The eviction bound is the edge that delivered the entry's MakeUnique grant. If ``EVICT_RESERVE`` has been 0
ever since that edge, the eviction was by age, and the bound is no earlier than 16 x ``EVICT_AGE`` + 1
cycles after the edge that accepted the entry's allocating store, with the smallest ``EVICT_AGE`` in force
since the grant. A snoop that meets an entry after an eviction has made it fall back is answered "not held",
and the eviction stays the cause.

Up events of one set are applied in the order of their line writes, and a down event before the up event
of every line write launched at or after the edge that launched its fallback request. Any other two events
of one set are applied in either order within their windows.

Erratum, every revision. Up to release 1.3 this section opened and closed a down event's window around the
launch of the fallback request. The unit of release 1.3 applies a down event when it decides the fallback,
and under load the request then waits for the L2 request port, so the decision can come 30 to 40 cycles
before the launch, and a lookup accepted well before the launch could already see the event. The window now
opens at the earliest edge at which the ports show that the fallback can have been decided. The closing edge
and the rule for up events are unchanged. The unit now applies a down event only after its fallback request
has launched, which the window allows.

Revision B
----------

Revision B0 changes the training rule and nothing else: its ports, registers and the rules of every other
section are those of revision A0. A down event carries its cause, which is the snoop that released the entry
or the eviction that made it fall back. The table gives the change of a matching way's confidence.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event
     - A0
     - B0
   * - up: the line write of an entry whose stores covered all 64 bytes
     - +1, saturating at 7
     - +1, saturating at 7
   * - down: a fallback caused by a snoop
     - -1, saturating at 0
     - unchanged
   * - down: a fallback caused by an eviction
     - -1, saturating at 0
     - -2, saturating at 0

A down event of either cause still points the set's replacement bit at the other way when it matches a way,
and changes nothing when it matches none. When a snoop and an eviction meet one entry in the same cycle, the
snoop is the cause. An entry falls back at most once, so it gives at most one down event.

Two events of one set taken by the predictor in consecutive cycles leave the confidence that the same two
events leave far apart, whatever their causes. The order-free window of `Predictor`_ applies to B0 unchanged.

Revision B1
-----------

Revision B1 adds one register bit to revision B0, ``CTRL.base_rule`` (bit 2), and changes nothing else: its
ports, the other registers and the rules of every other section are those of B0. While the bit is 0 the
predictor trains with B0's rule. While it is 1, every down event that matches a way takes one off that way's
confidence, saturating at 0, whatever its cause, which is A0's rule. Up events, the replacement bit and a
down event that matches no way are the same under both settings.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - event
     - ``base_rule`` = 0
     - ``base_rule`` = 1
   * - up
     - +1, saturating at 7
     - +1, saturating at 7
   * - down: a fallback caused by a snoop
     - unchanged
     - -1, saturating at 0
   * - down: a fallback caused by an eviction
     - -2, saturating at 0
     - -1, saturating at 0

The bit's reset value is 0, so ``CTRL`` still resets to 0x3. Bits 3 to 7 of ``CTRL`` read 0 and ignore
writes, and a write of 0 to bit 2 keeps B0's rule, so software that leaves the reserved bits at 0 sees no
change from B0. A write that leaves ``axi_wstrb[0]`` low changes none of the three bits.

When the bit takes effect. As for every register, a write of ``CTRL`` takes effect at the second ``cfg_clk``
edge after the edge that accepts its data, the edge that raises ``axi_bvalid``; bit 2 changes at that edge
together with bits 1 and 0, so a read of ``CTRL`` returns either the whole old value or the whole new one.
The predictor reads the bit in the ``clk`` cycle in which an event is in its T1 stage. An event in T1 in the
``clk`` cycle that begins at the effect edge, or in any later cycle, is applied with the new rule; an event
in T1 in an earlier cycle is applied with the old one. An event already in the training queue at the effect
edge is applied with the rule that holds when it reaches T1. For an event caused before that edge, either
value of ``train`` and either rule may apply, each independently of the other. Every event caused after that
edge is applied with the new rule.

Resets. The bit belongs to the configuration domain, like ``CTRL.predict`` and ``CTRL.train``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reset
     - ``CTRL.base_rule``
   * - ``cfg_rst_n`` alone
     - returns to 0. From the ``cfg_clk`` edge at which ``CTRL.predict`` and ``CTRL.train`` take their reset
       values, events are applied with B0's rule; between the assertion of ``cfg_rst_n`` and that edge
       either rule may apply. The first read after the reset ends returns 0x3 unless ``CTRL`` was written
       since.
   * - ``rst_n`` alone
     - keeps its value; the core domain's events after the reset are applied with the rule it names.
   * - both
     - returns to 0.

Configuration registers
-----------------------

Accesses are 32 bits wide at word addresses. Writes honour ``axi_wstrb``. An access to an address that no
register uses returns SLVERR (``2'b10``) and reads as 0; a write to a read-only register is ignored and
returns SLVERR. Every other access returns OKAY. The slave takes one read and one write at a time. It accepts a write's data only after its address, and
answers two ``cfg_clk`` edges after it accepts the data. ``axi_arready`` rises one cycle after ``axi_arvalid``, because the
slave first decides whether the address may be served. It launches a read's response at the ``cfg_clk`` edge
after the one that accepts its address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - ``0x534D00nn``
     - ``[7:0]`` is ``ENTRIES``
   * - 0x004
     - ``CTRL``
     - RW
     - 0x3
     - ``[0]`` predict: allow MakeUnique; ``[1]`` train: apply training events; ``[2]`` base_rule: train
       with the base rule (revision B1 only, see `Revision B1`_; reads 0 and ignores writes elsewhere)
   * - 0x008
     - ``PRED_THRESHOLD``
     - RW
     - 0x2
     - ``[2:0]`` least confidence for a MakeUnique
   * - 0x00C
     - ``EVICT_AGE``
     - RW
     - 0x8
     - ``[5:0]`` age limit in steps of 16 cycles
   * - 0x010
     - ``EVICT_RESERVE``
     - RW
     - 0x4
     - ``[5:0]`` free entries below which the oldest partial granted entry is evicted
   * - 0x014
     - ``COUNTER_CLEAR``
     - WO, reads 0
     - 0x0
     - writing 1 to ``[0]`` clears every event counter
   * - 0x100
     - ``CNT_STORES``
     - RO
     - 0
     - store requests accepted
   * - 0x104
     - ``CNT_ALLOCS``
     - RO
     - 0
     - entries allocated
   * - 0x108
     - ``CNT_MAKE_UNIQUE``
     - RO
     - 0
     - MakeUnique requests sent
   * - 0x10C
     - ``CNT_READ_UNIQUE``
     - RO
     - 0
     - ReadUnique requests sent, fallbacks included
   * - 0x110
     - ``CNT_FULL_LINES``
     - RO
     - 0
     - line writes of entries full by their stores
   * - 0x114
     - ``CNT_LINE_WRITES``
     - RO
     - 0
     - line writes
   * - 0x118
     - ``CNT_SNOOPS``
     - RO
     - 0
     - snoops received
   * - 0x11C
     - ``CNT_FALLBACK_SNOOP``
     - RO
     - 0
     - fallbacks caused by a snoop
   * - 0x120
     - ``CNT_FALLBACK_EVICT``
     - RO
     - 0
     - fallbacks caused by an eviction

Bits outside a register's fields read 0 and ignore writes. Counters are 32 bits and wrap. They count on
``clk`` and are read through the configuration slave.

When a configuration change takes effect
----------------------------------------

A register write takes effect at the second ``cfg_clk`` edge after the one that accepts its data, which is
also the edge that raises ``axi_bvalid``. A read accepted before that edge may return the old value.
``CTRL.predict`` and ``PRED_THRESHOLD`` apply to every request accepted after that edge; a request already
accepted may use either value. ``CTRL.train`` applies to every event caused after that edge. ``EVICT_AGE``
and ``EVICT_RESERVE`` apply from the next ``clk`` cycle to every entry, those already allocated included.
``COUNTER_CLEAR`` clears the counters during the ``cfg_clk`` cycle that follows that edge, so they read zero
from the next ``clk`` edge on. Events in those two ``clk`` cycles are not counted.
