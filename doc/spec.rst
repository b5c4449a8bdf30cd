Store MSHR unit specification
=============================

The store MSHR unit (``store_mshr``) sits in the private L2 of a server core, between the L1D write path on
its west edge and the L2 tag pipeline and data array on its east edge. It gathers the stores of lines that
miss in its MSHR entries (48 in the plan), and predicts for each store PC whether the line will be written
whole. For a confident PC it asks the L2 for ownership only (MakeUnique), and otherwise for the data
(ReadUnique). A line whose 64 bytes have all been written leaves as one 512-bit write to the L2 data array. A
partial line that is snooped or evicted falls back to a data fetch, and the fill data is merged under its byte
mask. The unit takes one store miss and one 32-byte beat per cycle, which is 28.8 GB/s at 900 MHz.

The unit is built in ASAP7 for 900 MHz at the slow corner (SS, 0.63 V, 100 C), and is hardened as one
flat block of about 51,000 placed cells and 14 SRAM macros. A partition would cut through the merge
datapath, which holds the congested and timing-critical wiring. There is one instance in each core.

What you see at the ports and registers, with every rule that a testbench needs, is specified in *Store
MSHR unit interface*. The stage-by-stage tables of each pipeline are in *Store MSHR unit
microarchitecture*, and the two protocol models with the rules that they settled in *Store MSHR unit protocol models*.
This document is the plan. It gives the structure, the physical design and the budgets, and derives the
sizes and margins that the other documents use.

Units
-----

The top module holds instances only. Each unit below is one module.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - function
   * - ``store_intake``
     - West port registers, the beat register, beat credits for 8 beat places, and the pairing of each beat
       with its request's entry. It also makes the cycles with ``st_req_ready`` low that open a request
       slot or a training read.
   * - ``line_match``
     - Compares a store's line address with every open entry and allocates a free entry, in one cycle.
   * - ``mshr_file``
     - Entry state (open, committed, fallen back, grant seen, mask written), line address, PC hash and
       predictor slot, transaction, pending beat count, age, and eviction.
   * - ``snoop_lookup``
     - Compares a snoop's line address with every entry and decides the answer from the entry's state. A
       snoop that waits for a line write keeps its tag in its entry.
   * - ``request_slot``
     - Sends one L2 request per cycle, for new misses and for fallbacks.
   * - ``store_predictor``
     - Lookup pipeline, training queue of 4 events, read-modify-write with same-set bypass, and the
       initialization sweep.
   * - ``line_merge``
     - Write data and bit masks for the data and mask macros, from store beats and from fill beats, and the
       ten slots in which fill beats wait.
   * - ``line_writeout``
     - Commit, the read of all eight data banks, the 512-bit line write and the line responses.
   * - ``config_regs``
     - AXI4-Lite slave and configuration registers, on ``cfg_clk``.
   * - ``event_counters``
     - Nine 32-bit event counters on ``clk``, read through ``config_regs``.
   * - ``sram_1r1w_64x64``, ``sram_1r1w_128x64``
     - Wrappers of the two macros.
   * - ``clock_gate``
     - Wrapper of the integrated clock gate ``ICGx1_ASAP7_75t_L``.
   * - ``reset_sync``
     - Reset synchronizer, one for each clock domain.

Operation
---------

Latencies count rising edges of ``clk`` from the edge that samples a transfer at its port to the edge that
launches the result, as the interface specification defines them.

A store request is registered at the west edge. In the next stage its line address is compared with every
open entry and with the entry being allocated in the same cycle, and a free entry is taken on a miss. Only
a request that allocates reads the predictor, so a run of stores to one line leaves the predictor banks free
for training. The tags of both ways are compared in the following stage, the opcode is chosen, and the
request is launched at most 4 edges after its acceptance, one under the bound of 5. A fallback request
takes a cycle in which no allocating request needs the slot, and ``st_req_ready`` is held low for one cycle
when none has come within four cycles.

A beat is registered at the west edge, moves to the beat register and is paired with its request's entry,
which a beat that arrives with its request takes directly from the match stage's result register. It is
written into the four data banks of its half and into both copies of the byte mask two edges after it was
sampled. A store beat never waits, so the 8 beat places behind the credits hold no data and exist only as a
count. The full-line test reads the store-side mask row one cycle after the write. An entry commits once, when
its mask is full and none of its beats is pending. The commit reads all eight banks, and their outputs load
the ``wr_*`` port register directly. From the last beat to the line write takes 5 edges, so one cycle of the
bound of 6 is spare.

A fill beat is registered at the east edge, takes a fill slot, reads the snoop-side mask of its entry, and
is written into the four banks of its half under the inverse of that mask, combined with the byte enables
of store beats written since the read. It is written in a cycle in which no store beat writes that half. A
fill for a half that the stores already cover is not written.

A snoop is registered at the east edge, compared with every entry and answered from the entry's state
flops. A snoop that must wait for a line write keeps its tag in its entry until the write has left. Such a
"written" answer takes the response register only in a cycle without an answer of a new snoop, so after 16
cycles in which written answers wait, ``snp_ready`` is lowered until they have all left. Their wait is
therefore bounded by ``ENTRIES`` + 19 cycles from the line write.

Training events come from the MSHR file when a line is committed full by its stores and when the fallback
request of an entry has left. They wait in the training queue, read the predictor bank in stage T0, are
modified in T1 and are written back in T2. A training read takes a bank in any cycle in which no lookup
needs it. A queue that is full, or whose head has waited 6 cycles, holds ``st_req_ready`` low for one cycle
for each event it holds, so that a down event is read within 28 cycles of its fallback request. Up events
reach the predictor in commit order, and while an up event committed 30 or more cycles ago is unread,
``st_req_ready`` stays low until it is read, so that no request accepted after its window closes misses it.

After the core domain leaves reset, a sweep clears all 512 predictor sets in 128 cycles, with the four
banks in parallel. ``st_req_ready`` stays low until it ends. The masks need no sweep, because an entry's
mask reads as zero until its first beat, which writes the whole row.

Rules for requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The design keeps these rules, which the protocol models check and the interface specification states at the
ports:

- An entry holds at most one L2 transaction. A fallback waits for its MakeUnique grant and reuses the
  transaction ID.
- A committed entry is closed to new stores. A request that hits an entry in the cycle its commit is
  decided, or in the cycle its fill-completed line is picked, keeps the entry open.
- A request for a line never leaves before the line write of an older entry of the same line. While an
  entry closed by a snoop waits for a late beat, ``st_req_ready`` stays low until its write has left. The
  L2 tag pipeline holds a request for a line on which this unit has a transaction outstanding.
- An entry's line write leaves after the entry's own request, which matters for a fallback whose ReadUnique
  waits for a request slot while the stores fill the line. The L2 keeps a line written before its
  transaction completes, whether a MakeUnique or a ReadUnique, hidden from other requesters until it has
  sent that completion.
- An entry holds its line from its grant, or from the second data beat of its ReadUnique, until its line
  write leaves. An entry that stays allocated after its write, for example while its training event waits,
  answers a snoop "not held".
- An entry that holds its line after the data of its ReadUnique has arrived answers a snoop "written" after
  its line write, and closes to new stores when the snoop arrives.
- No macro row is read at the edge at which it is written. When the full-line test would read a row that a
  later beat writes at the same edge, the read is skipped, and the later beat's own test takes its place.
  A fill beat's mask read that meets a store beat's write of the same row is held back and repeated before
  the fill writes.
- A store beat wins the data banks' write port over a fill beat, and never waits for one. The unit holds
  back one beat credit for each fill beat that waits, so that only the store beats already credited can
  still take the port, and the ten fill slots hold every fill beat that can wait in the meantime.
- A store-completed line wins the eight-bank read over a fill-completed one.

Memories
--------

All 14 macros are the kit's register files with one read and one write port, a bit write mask, and both
clocks tied to ``clk``. Read data is valid in the cycle after the edge that sampled the read enable and
holds while the read enable is low. Every signal pin is on M4 along the west long edge in the R0
orientation, and the macros obstruct M1 to M4 over their whole area.

.. list-table::
   :header-rows: 1
   :widths: 20 8 17 30 25

   * - macro
     - count
     - size (um)
     - contents
     - ports
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - Predictor banks of 128 sets, both ways of a set in one row (32 bits a way: valid, 3-bit confidence,
       11-bit partial tag, replacement bit).
     - Written by training and the sweep. Read by lookups and training.
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - Store-side byte masks, one row for each entry.
     - Written by every store beat. Read by the full-line test.
   * - ``fakeregfile_64x64``
     - 1
     - 8.36 x 28.0
     - Snoop-side byte masks, with the same writes.
     - Written by every store beat. Read by the fill merge.
   * - ``fakeregfile_64x64``
     - 8
     - 8.36 x 28.0
     - Partial line data. Bank *k* holds bytes 8\ *k* to 8\ *k*\ +7 of every entry, so banks 0 to 3 take
       half 0 and banks 4 to 7 half 1.
     - Written by store and fill beats. Read by the line write.

For a PC hash ``h``, the predictor set is ``h[8:0]``, the bank is the set's two low bits and the row is
``h[8:2]``. The macros' timing views are typical only, so they are timed with a 10% derate, which gives
240 ps from clock to read data and 55 ps of setup and hold at their inputs at every corner. Figures that
rest on these views are estimates.

Clocks and resets
-----------------

``clk`` (1.111 ns) and ``cfg_clk`` (2.222 ns) come from the L2 clock controller. ``cfg_clk`` is divided
from ``clk`` and rises with every other rising edge of ``clk``, so paths between the two are synchronous
single-cycle paths, timed with 1.111 ns between launch and capture and crossing with no synchronizer. The
configuration slave and its registers run on ``cfg_clk``, everything else on ``clk``.

Each domain has its own ``reset_sync``. Its two stages are cleared asynchronously by the reset port and are
not scanned, so their output falls as soon as the port falls and rises at the second rising edge after
the port rises. The synchronous reset of the domain (``core_reset`` or ``cfg_reset``) is that output passed
through two further plain flops. The port gate (``reset_sync_n``) is low while either the second stage or the
second plain flop is low, so it falls at once and rises at the fourth edge, also after a pulse that ends
before the plain flops have seen it. It is used for one purpose only: it gates the handshake and valid
outputs after their registers, so that they fall at once, no transfer completes while the logic behind the
port is in reset, and no work from before the reset leaves the unit. The logic therefore leaves reset after the fourth edge, and the
first edge at which a port of the domain samples a transfer is the fifth. On assertion, the two plain flops
also resolve the asynchronous fall, so every register of the domain enters reset at one edge. Every signal
that the other domain samples comes from a register of this synchronous part, never from
``reset_sync_n``. This keeps a reset of one domain from reaching the running domain as an unsynchronized
change, such as a mix of old and reset values of ``EVICT_AGE``, or a counter hold-off seen differently by
two flops of the AXI slave.

The cost of the two plain flops is that the logic keeps running for two edges after the port falls, while
the gated pins already refuse every transfer and launch nothing. In the core domain nothing that those edges take outlives
the reset, since every register is reset at the third edge and the predictor is swept. A configuration
write would reach the running core domain, so the slave holds each write's data for two edges before the
registers take it, and the reset drops a write taken in those two edges.

The scan flops of ASAP7 have no asynchronous reset, so all other registers use the synchronous reset. In
``scan_mode`` the synchronizer hands the reset port straight to both outputs, so that the tester controls
reset directly.

What a reset of one domain alone does to traffic and to the registers, and what the neighbouring units must
do after it, is stated in the interface specification.

Clocking
--------

Clock gates sit in the ``clock_gate`` wrapper with their test enable on ``scan_en``. There is one for the
address and PC hash of each MSHR entry, one for the beat register, one for the data of each fill slot, one
for the fill write register, one for the line write registers and one for each group of event counters. Each enable also holds during the
synchronous reset, so that the reset reaches the gated registers.

The macros are clocked from a branch of their own that leads the registers around them by about 100 ps at
SS. The lead is set by hold at the macro inputs at the fast corner:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - term at FF (0.77 V, 0 C)
     - ps
   * - macro hold, with its 10% derate
     - 55
   * - hold uncertainty
     - 8
   * - 5% derate on the launch and capture branches after their common point (about 80 ps each)
     - 8
   * - less the shortest clock to output of a launching register, derated
     - -20
   * - lead needed at FF
     - 51

Cell delays at FF are about 0.52 of those at SS in this kit, so a lead of 51 ps at FF needs about 100 ps
at SS. With a lead of 40 to 60 ps, each of the 1,996 macro data, address and enable inputs would need about
two hold buffers. Setup into the macros keeps about 850 ps for logic and wire even with the lead, and the
lead helps the read paths out of the macros, which start 100 ps early.

The ``cfg_clk`` tree is built after the ``clk`` tree, with its insertion delay matched to the mean
insertion delay of ``clk`` at its registers within 30 ps, so that the paths between the domains see no more
skew than the uncertainty already allows. Clock slew is at most 60 ps at the typical corner, and the port
registers lie within the sign-off window of the mean insertion delay.

Timing budgets
--------------

The core period is 1,111 ps. Setup is checked with 30 ps and hold with 8 ps of uncertainty, with 5% derates
on cells and wires and 10% on the macros. A register of this kit has about 80 ps from clock to output and
about 40 ps of setup at SS with the loads seen here.

Every port is one register and a short wire from its pin. The time left inside the block is the period
less the external budget and the uncertainty:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - port group
     - external (ps)
     - inside (ps)
     - used inside for
   * - ``st_req_*``, ``st_beat_*`` in
     - 500
     - 581
     - wire and setup
   * - ``st_req_ready``, ``st_credit``, ``st_resp_*`` out
     - 500
     - 581
     - clock to output, gate and wire
   * - ``l2_req_*`` out
     - 450
     - 631
     - clock to output and wire
   * - ``snp_*`` in
     - 500
     - 581
     - wire and setup
   * - ``snp_ready`` out
     - 450
     - 631
     - clock to output, gate and wire
   * - ``snp_resp_*`` out
     - 550
     - 531
     - clock to output and wire
   * - ``fill_*`` in
     - 550
     - 531
     - wire and setup
   * - ``wr_*`` out
     - 450
     - 631
     - clock to output and wire
   * - ``axi_*`` (on ``cfg_clk``, 2,222 ps)
     - 1,000
     - 1,192
     - both ways
   * - scan ports in ``shift`` (10,000 ps)
     - 3,000
     - 6,970
     - both ways

Two internal paths set the clock. The first is the loop in the match stage. The incoming address fans out
as a buffer tree to 48 comparators, and the hits are combined into the miss, which is registered with the
free entry chosen a cycle ahead. The entry takes its allocation from those registers, and a request in the
next cycle already compares with it. The path has the period less the uncertainty, the register's clock to
output and setup, and 5% of derate, about 915 ps, for about 20 cell levels. The comparators sit beside the
entries' address registers to keep its wire short. The second is the line write. A data bank read starts at
the macro edge, 100 ps before the register edge, and the read data arrives 240 ps later, which leaves about
900 ps for the 40 um from a bank of the western column to the ``wr_*`` register.

The plan is met when placed timing at SS, with scan flops, clock gates, derates and uncertainty, is within
5% of the period, which is a worst setup slack of -55 ps on ``clk``.

Floorplan
---------

The core is a rectangle whose north-south side is 1.3 times its east-west side, sized for 48% starting
utilization and fixed at RTL freeze. Starting utilization is the area of the cells that placement starts
from (the synthesized netlist with its scan flops, before the clock tree and timing repair) together with
the macros, over the core area. The die adds 2.16 um, eight rows, on each side for pin access, which keeps
its own ratio within 1% of the core's. The south edge carries no pins, because the L2 tag partition abuts
it.

The core area follows from the estimated areas:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - um\ :sup:`2`
   * - standard cells at the start of placement, about 40,000 with 11,100 scan flops (estimate)
     - 6,800
   * - ten 64x64 macros at 8.36 x 28.0
     - 2,341
   * - four 128x64 macros at 8.36 x 33.6
     - 1,124
   * - total
     - 10,265
   * - core at 48%
     - 21,385

The core is therefore about 128.3 um by 166.3 um, with its height a whole number of 2.16 um steps, and the
die about 132.6 um by 170.6 um. The clock tree and timing repair then bring the block to about 48,000 cells in the first estimate (51,000 in the layout, see `Entry count`_)
and 7,300 um\ :sup:`2`, or about 50% of the core. These figures rest on the estimated cell area, and the
first synthesis replaces them (see `Entry count`_).

The macros stand in four columns. A column of 64x64 macros is 148 um tall: five macros of 28.0 um with
four gaps of 2 um, each gap holding the 1 um halos of its two neighbours. It is 10.4 um wide: 8.36 um of
macro and a halo of 1 um on either side, rounded up. Both columns stand on the south core edge, with the
data banks in bank order from the south and the mask copy on top. The two predictor columns hold two
128x64 macros each, flush with the north core edge. They are 69.2 um tall (two macros of 33.6 um and a gap
of 2 um), or 70.2 um with the halo toward the south. The macros keep R0 or MY, so that their pin edge faces
the channel that they serve.

The regions are laid out from the east edge, and x counts from the west core edge:

.. list-table::
   :header-rows: 1
   :widths: 18 14 40 14 14

   * - region
     - x (um)
     - contents
     - cells (um\ :sup:`2`)
     - density
   * - west band
     - 0 to 6
     - West port registers, credits and the pairing queue, over the full height.
     - 210
     - 21%
   * - MSHR region
     - 6 to 69.3, y 0 to 96.1
     - MSHR file, both comparator arrays, allocation, eviction, request pipeline and request slot.
     - 3,360
     - 55%
   * - predictor region
     - 6 to 69.3, y 96.1 to the top
     - Two predictor columns, pins facing a 20 um channel with the lookup compare, training queue,
       read-modify-write and bypass. ``config_regs`` and ``event_counters`` beside them, under the north
       edge's AXI pins.
     - 800
     - 27%
   * - western macro column
     - 69.3 to 79.7
     - Data banks 0 to 3 and the store-side mask, in MY with pins facing east.
     - none
     -
   * - merge channel
     - 79.7 to 101.3
     - Beat register, beat and fill write formation, fill slots and fill write register, full-line test and
       commit.
     - 1,810
     - 50%
   * - eastern macro column
     - 101.3 to 111.7
     - Data banks 4 to 7 and the snoop-side mask, in R0 with pins facing west.
     - none
     -
   * - east band
     - 111.7 to 128.3
     - East port registers: ``l2_req_*``, ``snp_*``, ``snp_resp_*``, ``fill_*``, and the ``wr_*`` registers
       that the banks load directly.
     - 520
     - 19%

Densities are taken over each region's area less its macros and halos, before the clock tree, and are held
to at most 60%. The cell areas are estimates at 48 entries, from the register counts of `Sizes and
margins`_ at 0.36 um\ :sup:`2` for a scan flop and about 0.095 um\ :sup:`2` for other cells. The MSHR
region is the densest, and it grows and shrinks with the entry count. The west band is narrow because the
beat path keeps no beat buffer. At the 14 um of the first plan, the MSHR region would be 63% full.

The beat port register sits at the west edge and the beat register in the merge channel, so the 289-bit
beat crosses the MSHR region in one stage, on M4 and M6. Data bank *k* and bank *k* + 4 stand side by side
in row *k*, so a row's store and fill data, its ``wr_data`` bits and its pins share one span of the height.
A fill beat crosses the eastern column from its port register to its slot.

Buses cross the macro columns on M6 over the macros and on M2 and M4 in the gaps between them. Pins are on
M4 and M6 on the west and east edges and on M5 and M7 on the north edge, ordered to match the banks and
regions that they serve. The integration notes give the pin order. The flow's scripts find macros, pins
and regions by query.

Power grid
----------

The standard-cell rails are on M1 and M2. Straps on M5 run across the macros and reach the macros' supply
pins, which are M4 stripes across each macro. Straps on M6 and M7 carry the supply down from a mesh on M8 and
M9, on which nothing else runs. Signals are routed on M1 to M7 only. Over the macros the M5 straps are
0.312 um wide every 1.08 um and M7 strap pairs stand every 2.7 um; over the logic M5 pairs stand every 2.7 um
and M7 pairs every 5.4 um. The mesh straps are 2 um wide at 6 um pitch.

The block is fed from the chip's bumps over it, taken as each rail's bumps 50 um apart, with the feed points
on the M9 straps under each bump. The static drop limit is 2% of the supply per rail (14 mV at the typical
corner of 0.7 V). The block is one level of the chip's hierarchy and the drops of the levels add, so the
limit is shared: the block's grid, from the feed points down to every cell and macro pin, may drop 1.5%
(10.5 mV), and the chip, from its bumps through the pads and its wiring down to the feed points, 0.5%
(3.5 mV). The locked limits carry the whole 2%, so each level's sign-off configuration adds a goal of at
most 1.5% on the drop figure. The drop is analysed at the power of the sign-off workload, with 1.4 mW added
for each 64x64 macro and 1.8 mW for each 128x64 macro, 21.2 mW in all.

B0's first grid, with M5 macro straps 0.12 um wide every 2.16 um, no M7 over the macros and M5 and M7 over
the logic every 5.4 and 10.8 um, dropped 1.86% on VSS and 1.61% on VDD (run ``add199b``), at the two south
data banks, which reach the mesh through those straps. With the grid above, A0 drops 1.28% on VSS and 1.21%
on VDD in sign-off (run ``3fea75d``), and B0 the same.

Test
----

The unit has full scan. Every register except the two stages of each reset synchronizer is a scan flop
(``SDFHx*``). There are 32 chains, each on one clock so that no lockup latch is needed: 31 of equal length
on ``clk`` and one on ``cfg_clk``. At 48 entries a ``clk`` chain holds 372 or 373 flops. The chains are
first stitched by placement after the first global placement. Once the clock tree is built they are
stitched again by clock leaf, so that consecutive flops share a leaf buffer or clock gate. A link between
flops on leaves whose clock paths part near the root loses the derate on the unshared path as hold slack,
and would need a hold buffer. Where a link must cross leaves, it goes from the later-clocked flop to the
earlier one. ``scan_en`` has its own buffer tree.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 48

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - clocks and resets
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.111 ns and ``cfg_clk`` at 2.222 ns, resets through the synchronizers
   * - ``shift``
     - 1
     - 1
     - both clocks at 10 ns, clock gates open, resets from the ports

The constraints set both test inputs by case analysis in each mode. The scan ports are declared in the RTL,
with ``scan_out`` tied low until the chains are stitched.

Entry count
-----------

The entry count is the parameter ``ENTRIES`` of ``store_mshr``. It is 48 in the plan, may be set from 32
to 64, and is fixed after the first synthesis. Entry numbers and transaction IDs are 6 bits at every size,
and the ``ID`` register reports the count. Each entry costs about 330 placed cells (about 95 flops of
state and waiting snoop tag, two 40-bit comparators, its logic and its clock gate), and the rest of the
block does not depend on the count.

The first synthesis is run at 48 entries. Its cell count, scaled by 1.2 for scan, the clock tree and
repair, gives the placed count, and ``ENTRIES`` is set to the value within 32 to 64 that comes nearest
48,000 placed cells. The outline is then sized again from the measured cell area, as `Floorplan`_ shows.
The estimate at 48 entries is about 49,000 placed cells, so the count is expected to stay at 48 or a few
entries below it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - figure set by the first synthesis
     - value
   * - cells after synthesis at 48 entries
     - 42,208 (run ``ec27c41``), 46,728 placed without taps
   * - ``ENTRIES``
     - 48
   * - standard-cell area at that count
     - 7,344 um\ :sup:`2` with scan flops
   * - core and die at RTL freeze
     - core 131.922 x 172.800 um, die 136.242 x 177.120 um (run ``d66e9eb``)

At 48 entries the placed count after detailed placement came nearest 48,000, so the count stayed at 48.
The RTL, ``ENTRIES`` and the outline are frozen from commit ``a497a2a``, and a later RTL change needs a
reason from a report, a review or a failing test.

The 48,000 placed cells were an estimate made before the first layout. With ``ENTRIES`` at 48, the block
needs about 51,000 once the tree is built and timing and hold are repaired: 50,802 cells without fill, taps
or macros in the layout of ``f656028``, of which about 11,650 are scan flops and about 1,300 hold buffers (run ``3dffcf2``).
Until the chains were stitched by clock leaf, hold repair added about 4,700 buffers on the scan inputs
alone, and the block held 55,000 to 55,500 cells.
After the clock tree and repair the block holds about 54,000 cells, because hold repair adds about 6,500
buffers on the scan inputs. That growth is a layout matter and is recorded with the runs.

Revision B
----------

Revision A0 trains the predictor up by one for each line committed full by its stores and down by one for
each fallback. Revision B0 keeps the increment and changes the decrement by cause: a fallback caused by a
snoop leaves the confidence as it is, and one caused by an eviction takes two off, saturating at zero. The
core's performance team has not yet approved the rule on its traces, so A0 ships without it and B0 carries
it. Both are delivered and signed off. *Store MSHR unit interface* states the rule, and *Store MSHR unit
microarchitecture* the registers that carry the cause.

The cause is flagged in each MSHR entry with its down flag, and joins the training event, each training
queue entry and T1, where the read-modify-write reads it. T2 and the bypass carry the modified row, which
already holds the new confidence, so they need no cause. The per-entry flags lie in the MSHR region and the
rest in the predictor channel, which is placed at no more than 60% density so that the change can be made
on the routed A0 database.

The A0 RTL, testbench and scripts stay as they are, so that make rebuilds the A0 database from them. The B0
changes to the RTL and to the testbench are patches kept in ``eco/``. ``make revb-src`` copies the committed
``rtl/`` and ``tb/`` into ``build/revb/src`` and applies the patches, and stops on any hunk that does not
apply exactly. The B0 testbench holds both training rules in its reference model, and its predictor run
goes on to the B0 training cases: each cause alone, saturation at zero and at seven, a snoop and an
eviction fallback from every entry, two events of one set through T0 one and two cycles apart for every
ordered pair of causes, an eviction held off by a snoop of another entry of the same PC in its cycle, and
an up flag set in the cycle of a snoop release in the entry below. The same testbench passes on the A0 RTL
under the A0 rule.

Revision B0 is made as an ECO on the routed A0 database, with these limits:

- The macros, ports, power grid and clock tree are frozen.
- At most 300 instances are added, resized or moved, repair included.
- New flops join existing leaves of the clock tree beside them and existing scan chains.
- The ECO netlist is proved equivalent to the revision-B RTL and is signed off to the same targets, under
  a sign-off configuration of its own with the same limits and a table of what is frozen.

Synthesis of both revisions from the RTL of commit ``abfebf8`` (``make revb-synth revb-synth-a0``) gives:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - A0
     - B0
     - difference
   * - registers
     - 11,653
     - 11,707
     - +54
   * - cells
     - 43,194
     - 43,264
     - +70
   * - area (um2)
     - 9,991.7
     - 10,011.5
     - +19.8

The 54 new registers are the 48 per-entry cause flags, the cause bit of the event register, of each of the
four queue entries and of T1. The cell count of a whole new synthesis moves by more than the change itself,
so it does not measure the ECO. Of the cells that feed the new registers, 93 feed no A0 register
(``make revb-cones``). The
predictor synthesized alone, without timing (``make revb-synth-predictor`` at the same commit), has 1,069
cells in A0 and 1,070 in B0, 5 of the difference being registers, so the new confidence step takes no more
gates than the old one. The ECO therefore adds
about 150 instances (54 flops and about 93 gates) and rewrites a few tens of gates in T1, which leaves more
than 100 of the 300 for repair. These counts come from synthesis, and the ECO netlist gives the final ones.

1.0 GHz grade
-------------

The 1.0 GHz grade is revision B's function closed at 1.000 ns at SS, as a drop-in for the same slot of
the L2. It keeps B0's outline, pins and pin order, and is a new layout from B0's RTL, not an ECO of B0's
layout. Everything else in this specification holds for it, with these targets:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - target
   * - ``clk``
     - 1.000 ns at SS, 30 ps setup and 8 ps hold uncertainty, 5% derates; hold also at FF
   * - ``cfg_clk``
     - 2.000 ns, divided from ``clk``, synchronous; insertion within 30 ps of that of ``clk``
   * - scan shift
     - 10 ns on both clocks
   * - port budgets
     - unchanged in picoseconds outside (500 for the west ports and the snoop inputs, 450 for
       ``l2_req_*``, ``wr_*`` and ``snp_ready``, 550 for ``snp_resp_*`` and the fills, 1,000 for AXI each
       way), which leaves 470, 520, 420 and 970 ps inside after the uncertainty
   * - store rate
     - at least 32.0 GB/s, and 30.0 GB/s under a 64-beat fill stream (0.9375 beats a cycle)
   * - latency
     - miss to request at most 5 cycles, last beat to line write at most 6
   * - SLVT
     - at most 25% of the cells
   * - static IR drop
     - at most 1.5% per rail, the block's share, from the same M9 feed points, with 1.56 mW per 64x64
       macro and 2.00 mW per 128x64 macro
   * - outline and pins
     - die 136.242 x 177.120 um; every pin of B0 at the same edge, layer and position, in the same order
   * - cells
     - about 51,000 placed, 102,000 at most

The grade's sources are A0's with B0's two patches applied (``make grade-src`` into ``build/grade/src``),
and its design description is ``eco/design_1ghz.json``. A timing change to the RTL would be a patch of its
own, applied after B0's, but none was needed: synthesis at 1,000 ps with SLVT in reach, and repair after the
tree, cleared the paths that miss at 1.0 GHz in B0's layout, the counters' 32-bit increment among them.

The plan file ``flow/plan_1ghz.tcl`` takes B0's plan and fixes what the flow would otherwise derive. The core
is B0's (131.922 x 172.800 um), not sized from the synthesized area, and every signal pin is placed from
B0's pin order before the macros, so a macro or region move can't move a pin. The starting utilization is
measured and recorded (0.484 in run ``51a3bc0``), not held to 48%, and the regions keep the 60% density limit. Macros and
regions stay where B0 has them, because no failing path gave a reason to move one.

SLVT joins LVT and RVT for logic, in synthesis and in repair, within the 25% limit and well below it.
Registers and clock gates stay LVT (RVT and SLVT flops are barred). The clock tree keeps B0's policy: the
flow's own macro tree and delay buffers are named LVT cells, and the tree builder, offered every Vt, chose
RVT buffers for the register trees as it did in A0 (1,240 in the grade, 1,090 in A0), and no SLVT cell, so
that the tree's insertion and skew keep B0's behaviour across corners. The grade places 2.3% SLVT cells
(1,232 of 53,053 placed cells, run ``51a3bc0``).

The grade's constraints (``constraints/func_1ghz.sdc``) are B0's with the 1,000 and 2,000 ps periods, and
one change: the reset ports' input delay names its clock without the tree's reference pin. The bound of one
period on a reset ignores clock latency, but an input delay against the reference pin still counted that
pin's 380 ps of insertion from the port. At 1.0 GHz that left 118 ps for the reset's path to
``st_req_ready`` and ``st_credit``, which the timer takes through the scan-mode reset mux although
``scan_mode`` is held at 0.

The grade takes the block's grid (`Power grid`_) and its feed points. At the grade's macro power (1.56 mW
for each 64x64 macro, 2.00 mW for each 128x64) B0's first grid dropped 2.07% on VSS, 14.5 mV at data bank
4, and a grid with the M5 macro straps 0.312 um wide every 2.16 um and M7 pairs every 2.7 um over the
macros dropped 1.71% on VSS and 1.44% on VDD (sign-off run ``51a3bc0``), over the block's 1.5% share. With
the block's grid the grade drops 1.42% on VSS and 1.31% on VDD in sign-off (run ``3fea75d``). An earlier variant with the M5 macro straps
every 1.08 um but the logic's straps every 5.4 and 10.8 um took 68% of M5 over the macros and overflowed three
gcell edges at global route.

Compact derivative
------------------

The compact derivative carries revision B's function at 900 MHz into a slot of at most 80% of B0's die
area, 19,305 um\ :sup:`2` of 24,131 um\ :sup:`2`, so that the 96 copies on the L2's die take less room. It
keeps B0's clocks, port budgets, pins and pin order, and is a new layout from B0's RTL, not an ECO. It also
carries spare cells, because later functional changes to it are to be made in the metal layers alone.
Everything else in this specification holds for it, with these targets:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - target
   * - ``clk``
     - 1.111 ns at SS, 30 ps setup and 8 ps hold uncertainty, 5% derates; hold also at FF
   * - ``cfg_clk``
     - 2.222 ns, divided from ``clk``, synchronous; insertion within 30 ps of that of ``clk``
   * - scan shift
     - 10 ns on both clocks; full scan, spare flops included
   * - port budgets
     - B0's, unchanged
   * - store rate
     - at least 28.8 GB/s, and 27.0 GB/s under a 64-beat fill stream
   * - latency
     - miss to request at most 5 cycles, last beat to line write at most 6
   * - SLVT
     - at most 25% of the cells
   * - static IR drop
     - at most 1.5% per rail, the block's share, with 1.4 mW per 64x64 macro and 1.8 mW per 128x64 macro,
       from the feed points of `Power grid`_ (each rail's bumps on a 50 um grid centred on the die)
   * - outline
     - die at most 19,305 um\ :sup:`2`, its north-south side 1.3 times its east-west side within 0.5%
   * - pins
     - every pin of B0 on the same edge, in the same order, with the same name, direction and layer; west
       and east pins at B0's distances from the south edge; north pins spread along the shorter edge; no
       south pins
   * - spare cells
     - about 1% of the placed cells in about 30 clusters, every standard-cell site within 20 um of one
   * - cells
     - about 51,500 placed, 102,000 at most

The compact's sources are A0's with B0's two patches applied (``make compact-src`` into
``build/compact/src``), and its design description is ``eco/design_compact.json``. No RTL change was needed,
so there is no patch of the compact's own and ``rtl/`` is unchanged. Synthesis reads B0's plan and
thresholds (LVT and RVT), and the compact's layout uses no SLVT cell.

Outline
~~~~~~~

The die is the largest within 80% of B0's whose north-south side is 1.3 times its east-west side, worked
out from the height as B0's was: a core of 71 steps of 2.16 um (153.360 um, eight rows and 45 M4 tracks a
step), a die 4.32 um taller (157.680 um), a die width of 157.680 / 1.3 = 121.292 um snapped to the site,
121.284 um, and a core width 4.32 um less, 116.964 um (2,166 sites). The die is 19,124 um\ :sup:`2`
(99.1% of the ceiling) at a ratio of 1.3001. A core taken at 1.3 instead gives a die ratio of 1.2892, which
the 0.5% bound fails. The plan file ``flow/plan_compact.tcl`` gives this core as fixed, so the flow does not
size it from the synthesized area. The starting utilization that it gives, 7,471 um\ :sup:`2` of cells with
scan flops and 3,464 um\ :sup:`2` of macros over 17,938 um\ :sup:`2` of core, is 0.610, held to the plan's
0.615 within 0.01.

Regions
~~~~~~~

The macro columns keep their 10.4 um and their place on the south core edge, 148 um tall with 4.4 um of
rows above their halo; the predictor columns keep their 70.2 um under the north edge. The 14.96 um of width
that the core loses is taken from the bands and from the MSHR and predictor regions, in proportion to
their room: B0's east band was 41 to 45% full and its west band 30 to 32%, so the east band goes from
16.6 to 12.42 um and the west band from 6 to 4.32 um, and the MSHR and predictor regions from 66.8 to
57.7 um. The merge channel keeps its 21.6 um, which the 512-bit bank read and the 256-bit fill and beat
buses cross, and which the placer uses for the logic that the narrower regions push out. The MSHR logic
uses the strips beside the predictor columns, as the placer finds it.

A synthesis that keeps the modules (``make compact-module-areas``, ``scripts/module_areas.py``) gives each
region's share of the cells, with the registers at their scan flops' area:

.. list-table::
   :header-rows: 1
   :widths: 22 40 14

   * - region
     - modules
     - um\ :sup:`2`
   * - west band
     - ``store_intake``
     - 431
   * - MSHR region
     - ``mshr_file``, ``snoop_lookup``, ``request_slot``, ``line_match``, the reset synchronizers
     - 3,371
   * - predictor region
     - ``store_predictor``, ``event_counters``, ``config_regs``
     - 463
   * - merge channel
     - ``line_merge``
     - 1,777
   * - east band
     - ``line_writeout``
     - 690
   * - spread
     - logic that synthesis moved across the modules' borders into the top
     - 624

The placement measures the regions by the cells whose centres lie in them, over their area less the macros
and halos, after placement and before the clock tree. The table gives the layout of run ``5cc7ebd``, which
was signed off, spare cells included. The predictor region is 0.2 points over the 65% limit and stays open
in the sign-off pending list. Every other region is within the limit.

.. list-table::
   :header-rows: 1
   :widths: 18 26 12 12 32

   * - region
     - x, y (um from the core's south-west corner)
     - free um\ :sup:`2`
     - density
     - reason above 60%
   * - west band
     - 0 to 4.32
     - 663
     - 55.0%
     -
   * - MSHR region
     - 4.32 to 62.0, y 0 to 83.1
     - 4,802
     - 63.8%
     - the MSHR file and both comparator arrays, the densest logic, in a region 12% smaller than B0's
   * - predictor region
     - 4.32 to 62.0, y 83.1 to the top
     - 2,601
     - 65.2%, over the limit
     - the strips beside the predictor columns take MSHR logic, as the plan allows
   * - western macro column
     - 62.0 to 72.4
     - 45
     -
     -
   * - merge channel
     - 72.4 to 94.2
     - 3,339
     - 59.6%
     -
   * - eastern macro column
     - 94.2 to 104.5
     - 45
     -
     -
   * - east band
     - 104.5 to 116.96
     - 1,902
     - 61.6%
     - the write-out logic, in a band a quarter narrower than B0's

The placer's density target is the plan's limit of 65% (``region_density_limit``), against B0's 60%.
The whole placed core, cells, taps, spares and macros together, is held to 66%, because the macro columns
count as full and the core can pass a region's limit while every region is within it. It is 65.5%.
Global routing of that placement ended with no overflow, with 2.0% of the die above 100% of what detailed
routing can fill, and detailed routing ended without a violation.

Pins
~~~~

Every pin of B0 keeps its edge, order, name, direction and layer. The west and east pins lie between y 16.2
and 151.4 um in B0, inside the compact's shorter side edges, so they keep their distances from the south
edge, and the east pins their distance from the east edge. The north pins are spread along the shorter north
edge from B0's rows: each aims at its B0 position scaled to the compact core, takes the nearest slot of its
own layer (M5 on even and M7 on odd slots of 0.096 um), and moves east past its predecessor, so no pin
changes layer and the order holds. ``scripts/compact_pins.py`` writes this pin plan into
``flow/compact_pins.txt``, which the floorplan places before the macros. The pin-row check compares the
built pin order with B0's on edge, order, name, direction and layer, and on position for the side pins.

Grid of the compact
~~~~~~~~~~~~~~~~~~~

The feed points follow `Power grid`_: each rail's bumps on a 50 um grid centred on the die, the rails'
grids offset by a quarter pitch, with four points on each M9 strap under a bump's 16 um pad. The compact
die holds two columns of bumps for each rail where B0 held three: VDD at x 48.1 and 98.1 um and VSS at
x 23.1 and 73.1 um, each at three heights, 6 bumps and 72 points a rail. The east column and band lie 28
to 46 um east of the nearest VSS bumps.

The grid study placed and routed the first floorplan, spare cells included, with five grids, and judged each
by sign-off's ``ir`` check and by its congestion at global route over the macros and the regions
(``make compact-column-congestion``). M6 over the columns keeps B0's straps, left to the buses.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 24 24

   * - grid
     - VSS drop
     - VDD drop
     - M5 / M6 / M7 used over the macros
     - M5 / M7 used over the regions
   * - g0: the speed grade's grid (M5 macro straps 0.312 um every 2.16 um, M7 pairs every 2.7 um over
       the macros), B0's over the logic
     - 2.079%
     - 1.749%
     - 44 / 57 / 49%
     - 35 / 39%
   * - g1: g0 with M7 pairs every 5.4 um over the logic
     - 2.048%
     - 1.612%
     - 44 / 57 / 49%
     - 36 / 45%
   * - g2: g1 with M5 pairs every 2.7 um over the logic
     - 2.032%
     - 1.474%
     - 45 / 57 / 50%
     - 41 / 47%
   * - g3: g2 with the M5 macro straps every 1.08 um
     - 1.863%
     - 1.363%
     - 70 / 52 / 54%
     - 46 / 48%
   * - g4: g3 with M7 pairs every 1.35 um over the macros
     - 1.789%
     - 1.310%
     - 72 / 52 / 81%
     - 48 / 55%
   * - m1: g3 with the mesh of straps 0.48 um wide at 0.04 um spacing
     - 1.547%
     - 1.185%
     - not measured
     - not measured
   * - m2: m1 with M7 pairs every 1.35 um over the macros
     - 1.493%
     - 1.139%
     - not measured
     - not measured

In g0 the drop builds up east of the VSS bumps: cells of the east band sit at 9 to 12 mV and the east
column's macros at 11 to 14.6 mV, against 1 to 3 mV in the western half, which has VSS bumps at x 23.1 and
73.1 um. Most of it lies in the M8 and M9 mesh between the bumps and the east band, which is already at its
widest, and the rest in the macros' own straps, 1.6 mV at data bank 4 over the cells beside it. Denser
straps over the logic (g1, g2) took 0.05 points, and denser M5 straps down to the macros' M4 bars (g3) 0.17
more. At global route the router left 2 to 9 tracks short, one on each of as many gcell edges (3 with g0 and
g3, 9 with g1, 5 with g2, 2 with g4), and all five routed without a violation. g4 gains 0.07 points over g3
but takes 81% of M7 over the macros, where a later metal-only change needs free tracks to reach its spares.

The mesh rules ask for 1.0 um of spacing beside a strap 1.0 um wide or more, but only 0.04 um beside one
narrower than 0.5 um, so straps 0.48 um wide at a 1.04 um pitch give each rail 46% of M8 and M9 instead of a
third. With that mesh over g3 (m1) the drop fell to 1.547% on VSS, still 0.05 points over the block's 1.5%
share: the east band and column sit at 8 to 10 mV, 35 to 48 um east of the VSS bumps at x 73.1 um, along M8
straps that are now at their densest. With M7 pairs every 1.35 um over the macros as well (m2) it is 1.493%
on VSS and 1.139% on VDD, with setup slack at +49.4 ps in the flow and no router violation (run ``4059ce7``,
grid study), and the compact takes m2. Its layout of the mended RTL drops 1.491% on VSS and 1.150% on VDD in
sign-off (run ``3fea75d``), and B1 the same. The margin is 0.009 points, and it takes M7 over the macro columns
that g4 took to 81%, where a metal-only change such as B1's routes to its spares. m1's layout passed
sign-off's DRC deck on 42 of the die's 208 windows.

Spare cells
~~~~~~~~~~~

Thirty clusters of spare cells are spread over the standard-cell area (``flow/spares.tcl``). The core is
cut into a grid of about 30 cells in its own proportions; each grid cell that holds rows outside the macro
halos seeds a cluster at the centroid of that area, and eight rounds of nearest-centre assignment even out
the reach. Every site then lies within 17.7 um of a cluster's centre (20 um allowed). Each cluster holds
17 spare cells, 510 in all, about 1% of the placed cells: two INVx1, an INVx4, two BUFx2, a BUFx4f, three
NAND2x1, two NOR2x1, an AOI21x1, an OAI21x1, an AOI22x1, an OAI22x1 and an XOR2x1 (RVT), and an SDFHx1
scan flop (LVT, as every register). The gates' inputs are tied low through TIELOx1 cells of at most eight
loads each (five a cluster), and their outputs are open. Gates and tie cells are dont_touch, so that repair
leaves them as they are.

The spare cells are placed after the first global placement, at their clusters, and put back there after
the incremental placement that follows the port buffering; detailed placement then fits them into the
nearest free sites. Each spare flop is clocked from ``clk``, takes ``scan_en`` like every scan flop and has
its data input tied low. It joins the chains stitched after that placement, becomes a sink of the clock
tree, and joins its nearest leaf's chain when the chains are stitched again by leaf after the tree, so full
scan still holds every flop and the 31 ``clk`` chains stay within one flop of each other. The spare flops are
not dont_touch, because the tree builder stops on such a sink.

A metal-only change uses them as follows. The change's new logic is mapped onto the nearest clusters' cells
(the integration notes list each cluster's cells and place); a gate is taken into use by cutting its inputs
from the tie net and wiring them to the new signals, and its output to its loads, all in the metal and via
layers. A spare flop taken into use keeps its clock leaf, scan enable and place in its chain; its data input
is cut from the tie and wired to the new logic, and its output, which already drives the chain's next scan
input, also drives the new loads. The layers below M1 do not change, so the change's masks are the metal and
via masks alone. Its own sign-off then checks the changed nets as an ECO's, with the spare check showing
which spares are left.

Revision B1
-----------

Revision B1 is the compact's next stepping. It adds ``CTRL.base_rule`` (bit 2), with which software chooses
between revision B's training rule (0, the reset value) and A0's (1); the interface's section on revision B1
gives the bit's function, the edge from which it applies and its resets. B1 is made in the metal and via
layers alone on the compact's released routed database (final DEF SHA-1 ``27318ec1``): no cell is added,
removed, resized or moved, fillers and taps included, and the change takes only spare cells into use.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - target
   * - function
     - B0's, plus ``CTRL.base_rule``; bits 3 to 7 of ``CTRL`` read 0
   * - clocks, modes, budgets, rates, latency, IR drop, outline, pins, layers, DRC, LVS, coverage, mutants
     - the compact's, unchanged
   * - cells
     - none added, removed, resized or moved
   * - frozen against the compact
     - ports, pins, pin order, outline, clock tree, placement and base layers; V7, M8, V8 and M9
   * - equivalence
     - the routed netlist proved equal to B1's RTL
   * - spare use
     - every gate of the change on a spare cell; spares used and left reported per cluster

B1's RTL and bench are patches after B0's, ``eco/b1_rtl.patch`` and ``eco/b1_bench.patch``, applied to a copy
in ``build/compact_b1/src`` (``make compact-b1-src``), with the design description ``eco/design_compact_b1.json``.
``rtl/`` and the compact's plan and scripts are unchanged, so make still rebuilds the database that B1 starts
from.

Register
~~~~~~~~

The configuration registers run on ``cfg_clk``, but the compact's only spare flops are the 30 SDFHx1 flops on
``clk`` leaves, so the bit is a ``clk`` register in the configuration slave, cleared by the configuration
domain's logic reset. The slave's ``CTRL`` write term is high for one whole ``cfg_clk`` cycle, from the edge
after the data is held to the effect edge. A ``clk`` register that loaded on the term alone would change at
the ``clk`` edge in the middle of that cycle, half a ``cfg_clk`` cycle before bits 1 and 0, and a read
registered at the effect edge would return the new bit 2 with the old bits 1 and 0 (0x3 written with 0x4
would read 0x7). A second spare flop therefore marks the term's first ``clk`` cycle, and the bit loads only
in the second, at the effect edge itself. Both flops keep their clock leaf and their place in their scan
chain. ``cfg_clk`` is divided from ``clk``, so the paths between the slave and the two flops are timed as
related clocks with a full ``clk`` cycle and no synchronizer. The read mux of ``CTRL`` returns the register
in bit 2.

Rule select
~~~~~~~~~~~

The select sits in T1's read-modify-write. For a down event that matches a way, with the bit set, the way's
new confidence is the saturating decrement of the confidence read (from the macro, the written-row bypass or
T2); otherwise it is B0's. The change is made at the data inputs of the six confidence bits of T2's row
register: each takes ``select ? decrement : old input``, where the select is the bit, T1 valid outside core
reset, a down event, and a match of that way (way 1 only without a match of way 0). The event fields, the
queue and the bypasses are unchanged, because the row that leaves T1 already carries the stepped confidence.

Metal-only change
~~~~~~~~~~~~~~~~~

The ECO is a scripted stage on the compact's final database (``make compact-b1-eco``):

#. B1's RTL is synthesized with the compact's settings, and the registers whose inputs differ from the
   compact's synthesis are found by function (``scripts/eco_diff.py``): the six row bits, bit 2 of the read
   data register, and the two new registers. The synthesis's own cones for them hold 62 cells of masters
   that no spare has, so they are not copied.
#. The change is written once as a netlist of the spare masters (``eco/b1_change.v``, 34 gates): two
   saturating decrements, the select term, six two-stage selects, the register's load, hold and clear, and
   the read bit. Its inputs are functions that the compact's logic already computes: each way's confidence
   read in its true polarity and bit 0's complement, both matches (``match1`` in its true polarity, with a spare inverter for its complement), T1 valid outside reset, the event's direction, the write term, the
   held data bit, the read decode and the resets. ``scripts/eco_taps.py`` finds every net of the routed
   netlist equal to each of them or its complement by simulation and proves each with a SAT solver; the
   nearest is taken.
#. Both cones are mapped by master before clusters are chosen. Only clusters 09, 10 and 11 lie in the
   channel between the predictor's macro columns, each with one AOI22, OAI22, AOI21 and OAI21. The old data
   input of each row bit is its latest signal, so each select is two stages near its register, a partner
   gate on the old input and the select itself, and each way uses one select of each kind (AOI22 and OAI22
   after an inverter, AOI21 after a NOR2). The six selects then fit clusters 10 and 11, 10 to 15 um from the
   row register. The configuration cone has a full cycle and takes the north clusters 17 and 23, so
   cluster 11 is left to the T1 cone. ``scripts/eco_bind.py`` binds each gate to the nearest free spare of its master in
   its cone's clusters, the gates next to the registers first (``eco/b1_points.txt`` names the layout point
   of every port and each cone's clusters).
#. ``flow/eco_b1.tcl`` releases the bound spares from dont_touch, cuts their inputs from the tie nets,
   wires them and the two flops, routes the changed nets again in an incremental session, checks that no
   cell was added, removed, resized or moved, extracts and times both corners. Timing is repaired only by
   binding other spares, by spare buffers or by restructuring the mapped logic; no repair command runs.

The change takes 36 of the 510 spares (34 gates and both flops of clusters 11 and 17), and sign-off counts 81
nets that differ from the compact's. The row bits keep at least +118.7 ps of setup at SS in the stage's
timing, so the block's worst paths stay the compact's, in run ``4c48caa``. It takes each way's confidence
bits in their true polarity, with bit 2 of each decrement one OAI21 or AOI22, since the compact's layouts
hold no inverted copy of some of them. A first binding with single-stage selects put two of them in
cluster 09 and missed setup by up to 48.6 ps; its record gives the cause.

64-entry derivative
-------------------

The 64-entry derivative is for a core whose L2 misses wait longer, behind a farther memory or a larger
mesh. It keeps one store beat a cycle, 28.8 GB/s, with every L2 answer 100 cycles after its request, which
48 entries can't sustain (see `Long L2 latency`_). It carries revision B1's function with ``ENTRIES`` at 64,
and is a new layout at 900 MHz in its own outline, at 48% starting utilization, with the compact's spare
cells. Everything else in this specification holds for it, with these targets:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - target
   * - function
     - B1's, with 64 entries: the ``ID`` register reports 64, 64 lines in flight, transaction ID 63 in use
   * - clocks, modes, uncertainty, derates, port budgets, layers, halo, Vt mix, IR drop with the macro powers
     - the compact's and B1's
   * - store rate
     - at least 28.8 GB/s in the workload and with every grant and fill 100 cycles after its request, and
       27.0 GB/s under a 64-beat fill stream
   * - latency
     - miss to request at most 5 cycles, last beat to line write at most 6, a written snoop answer at most
       ``ENTRIES`` + 19 = 83 edges
   * - outline
     - a die 1.3 times as tall as wide within 0.5%, at 48% starting utilization, at most 28,000 um\ :sup:`2`
   * - pins
     - B0's edges, names, directions, layers and order; none on the south edge
   * - spare cells
     - the compact's scheme: about 1% of the placed cells in clusters, every site within 20 um of one, a scan
       flop on a ``clk`` leaf in each
   * - scan
     - 32 chains (31 on ``clk`` and the ``cfg_clk`` chain), shift at 100 MHz
   * - cells
     - about 56,300 placed and 570 spares (estimate), at most 114,000

The derivative's sources are A0's with B0's and B1's patches and its own two, ``eco/e64_rtl.patch`` and
``eco/e64_bench.patch``, applied to a copy in ``build/e64/src`` (``make e64-src``), with the design
description ``eco/design_e64.json``. The RTL patch sets the default of ``ENTRIES`` in ``store_mshr`` to 64
and changes nothing else, because neither a design description nor the testbench may override a parameter.
No timing fix was needed at 64 entries, so the patch holds no other change. Synthesis reads B0's plan and
thresholds (LVT and RVT), and the layout uses no SLVT cell.

The first synthesis at 64 entries gives 52,122 cells with 13,533 registers; placement adds the taps, the
clock gates' buffers and 595 spare cells, for 58,213 cells without taps before the clock tree, against the
estimate of 56,300 and 570 spares.

Outline
~~~~~~~

The outline follows from the first synthesis at 64 entries by A0's rule, worked from the die height as for
B0 and the compact. The cells with their scan flops take 8,839.4 um\ :sup:`2` and the macros
3,464.4 um\ :sup:`2`, 12,303.8 um\ :sup:`2` in all, so a core of 25,633 um\ :sup:`2` gives 48%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - step
     - 84 steps
     - 85 steps
   * - core height (2.16 um steps)
     - 181.440 um
     - 183.600 um
   * - die height (core + 4.32 um)
     - 185.760 um
     - 187.920 um
   * - die width (height / 1.3, snapped to the site)
     - 142.884 um
     - 144.558 um
   * - core width (die - 4.32 um)
     - 138.564 um
     - 140.238 um
   * - core area
     - 25,141 um\ :sup:`2`
     - 25,748 um\ :sup:`2`
   * - starting utilization
     - 48.9%
     - 47.8%

Eighty-five steps come nearer 48%, so the core is 140.238 x 183.600 um and the die 144.558 x 187.920 um,
27,165 um\ :sup:`2` at a ratio of 1.2999, under the ceiling of 28,000 um\ :sup:`2`. The plan file
``flow/plan_e64.tcl`` gives this core as fixed and the starting utilization as 0.478. A core fitted to a
ratio of 1.3 would give a die ratio of 1.291, outside the 0.5% bound.

Regions
~~~~~~~

The derivative keeps B0's bands, channels and macro columns: the west band of 6 um, the merge channel of
21.6 um between the two 64x64 columns on the south core edge, the east band of 16.6 um and the predictor
columns flush with the north edge. The MSHR and predictor regions take all the added width and the MSHR
region the added height, so it is 75.4 x 113.3 um against B0's 66.8 x 102.5 um, 25% larger. The 64x64
columns now have about 33 um of rows above them.

A synthesis that keeps the modules at 64 entries (``make e64-module-areas``) gives each region's cells,
with the registers at their scan flops' area:

.. list-table::
   :header-rows: 1
   :widths: 22 40 14 14

   * - region
     - modules
     - 48 entries, um\ :sup:`2`
     - 64 entries, um\ :sup:`2`
   * - west band
     - ``store_intake``
     - 431
     - 446
   * - MSHR region
     - ``mshr_file``, ``snoop_lookup``, ``request_slot``, ``line_match``, the reset synchronizers
     - 3,371
     - 4,423
   * - predictor region
     - ``store_predictor``, ``event_counters``, ``config_regs``
     - 463
     - 469
   * - merge channel
     - ``line_merge``
     - 1,777
     - 1,780
   * - east band
     - ``line_writeout``
     - 690
     - 808
   * - spread
     - logic that synthesis moved across the modules' borders into the top
     - 624
     - 795

The MSHR region's modules grow by 1,052 um\ :sup:`2`, 31%, against the region's 25%. Measured after placement and before the clock tree (run ``66ef4d5``), with the spares, every region
is below the 60% limit, which the placer also takes as its density target:

.. list-table::
   :header-rows: 1
   :widths: 24 36 14 14

   * - region
     - x, y (um from the die's south-west corner)
     - free um\ :sup:`2`
     - density
   * - west band
     - 2.2 to 8.2
     - 1,102
     - 26.5%
   * - MSHR region
     - 8.2 to 83.6, y 2.2 to 115.5
     - 8,550
     - 52.3%
   * - predictor region
     - 8.2 to 83.6, y 115.5 to 185.8
     - 3,840
     - 52.0%
   * - merge channel
     - 93.9 to 115.5
     - 3,957
     - 38.6%
   * - east band
     - 125.8 to 142.4
     - 3,040
     - 40.2%

Pins
~~~~

Every pin of B0 keeps its edge, order, name, direction and layer. The die is 10.8 um taller than B0's and
the macro rows stand where B0's stood, so the west and east pins keep their distances from the south edge
(y 16.2 to 151.4 um), next to the banks that they serve. The north pins are spread along the 144.6 um north
edge by the compact's rule (x 4.8 to 140.6 um). ``scripts/compact_pins.py`` writes the pin plan into
``flow/e64_pins.txt``.

Entry-count paths
~~~~~~~~~~~~~~~~~

Five places scale with the entry count: the one-cycle line-match and allocation loop (the address fan-out
to every comparator, the hit, the free-entry choice made a cycle ahead and the entry's write enable), the
oldest-pick search for eviction, the commit pick from the pending flags, the snoop lookup with its one-hot,
and the wait of a "written" answer, whose bound grows to ``ENTRIES`` + 19 edges. The table gives each
path's setup slack at SS in the final databases of B0, the compact and the derivative, twice: from the
flow's timing of the group's worst path with the database's own parasitics (``make path-groups``, with the
groups of ``flow/path_groups.tcl``), and from sign-off's timing table, which lists only each endpoint's
worst path (``scripts/signoff_path_groups.py``). The second is not available (n/a) where no endpoint's worst
path starts in the group.

.. list-table:: Setup slack at SS, in ps
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9

   * - path
     - B0 flow
     - B0 sign-off
     - compact flow
     - compact sign-off
     - estimate at 64
     - 64 flow
     - 64 sign-off
   * - match loop: address to comparators
     - 94.8
     - 112.0
     - 94.0
     - 114.1
     - 71
     - 80.6
     - 96.9
   * - match loop: free-entry choice, one-hot
     - 128.8
     - n/a
     - 97.1
     - 115.5
     - 73
     - 94.2
     - 105.9
   * - match loop: free-entry choice, encoded
     - 92.5
     - 103.8
     - 123.5
     - n/a
     - 101
     - 86.3
     - 99.4
   * - match loop: entry write enable
     - 154.9
     - 191.8
     - 175.2
     - 195.6
     - 150
     - 136.9
     - 155.1
   * - match loop: free count
     - 79.2
     - 97.6
     - 75.3
     - 95.7
     - 53
     - 66.4
     - 81.0
   * - oldest pick: age search
     - 89.6
     - 102.2
     - 93.5
     - 101.1
     - 72
     - 83.4
     - 105.0
   * - oldest pick: lowest oldest entry
     - 91.8
     - 100.5
     - 132.3
     - 141.0
     - 111
     - 63.2
     - 71.8
   * - commit pick from the pending flags
     - 120.9
     - 141.6
     - 94.3
     - 109.0
     - 72
     - 64.4
     - 73.4
   * - snoop lookup: compare
     - 177.2
     - 199.2
     - 129.5
     - 143.8
     - 100
     - 104.7
     - 124.7
   * - snoop lookup: one-hot
     - 114.4
     - n/a
     - 163.0
     - n/a
     - 139
     - 189.4
     - n/a
   * - written answer: wait
     - 408.2
     - n/a
     - 309.7
     - 326.3
     - 286
     - 396.8
     - n/a
   * - written answer: pick
     - 81.3
     - 91.9
     - 65.9
     - 77.2
     - 44
     - 72.1
     - 82.2

The trees over the entries keep their depth at 64 (six levels of two-input logic, or three of four-input
logic, cover both 48 and 64), so the estimate takes one more buffer level on the larger loads, 20 ps, and
15% more wire at 0.25 ps/um on the compact's path, from the compact's slack. Every path kept a positive
slack at 64 entries, and placed timing closed without a change to the RTL. The oldest pick's last stage lost
69 ps against the compact and 47 ps more than the estimate, the most of any path, and the encoded
free-entry choice, the write enable and the commit pick lost 8 to 15 ps more than estimated; the others
lost less. The estimate was written after the first placement at 64 entries had been seen, not before it as
the plan asked, so it is not a blind prediction. The table's figures come from the databases of the runs
named in `Result of the derivative`_.

Spare cells and scan
~~~~~~~~~~~~~~~~~~~~

The compact's cluster (17 gates, an SDFHx1 scan flop and the tie cells) is placed 35 times, 595 cells or
1.0% of the placed cells, and every site lies within 19.4 um of a cluster centre in the final layout. Scan has 32 chains:
13,469 flops on ``clk`` in 31 chains of 434 or 435, and 95 on ``cfg_clk``.

Power grid
~~~~~~~~~~

The grid is the block's (`Power grid`_), with B0's mesh. Each rail's bumps stand on the 50 um grid centred
on the die, 12 for VDD and 12 for VSS on this die against B0's 9, each fed at the points of its M9 strap
under the 16 um pad. With the workload's power (111.96 mW) and the macro powers of the limits, the static
drop is 0.87% on VDD and 0.71% on VSS (run ``66ef4d5``), within the block's 1.5% share.

Long L2 latency
~~~~~~~~~~~~~~~

An entry is held from its allocation to its free for *L* + 4 cycles when every grant and fill comes *L*
cycles after its request: 4 cycles to the request, *L* to the grant, which completes the full line already
written (104 cycles at *L* = 100 in a traced scratch run). A stream of one 32-byte beat a cycle brings a new line every other cycle. The rate breaks fit
*L* + 11 cycles for each line, 7 more than the entry is held, which amounts to about 3.5 entries that the
stream cannot use: ``st_req_ready`` falls while too few entries are free for the requests still in the
pipeline, and a freed entry is chosen a cycle ahead. This split was read from the rate breaks, not traced
in the RTL. 28.8 GB/s holds while (*L* + 11) / 2 is at most ``ENTRIES``, so the longest
latency is 2 x ``ENTRIES`` - 11 cycles, 117 at 64 entries and 85 at 48. The part ``long_latency`` at other
latencies (``+l2_latency=N``, scratch runs on the RTL at commit ``66ef4d5``) gives:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - entries
     - L2 latency, cycles
     - store rate, GB/s
     - most entries in use, as the testbench counts them
   * - 64
     - 100
     - 28.80
     - 50
   * - 64
     - 117
     - 28.80
     - 59
   * - 64
     - 118
     - 28.58
     - 59
   * - 64
     - 130
     - 26.19
     - 64
   * - 48
     - 85
     - 28.80
     - 43
   * - 48
     - 86
     - 28.51
     - 43
   * - 48
     - 100
     - 24.94
     - 48

The testbench counts an entry from its L2 request to the later of its grant and its line write, about 5
cycles fewer at each end than the unit holds it, so at the limit it counts 59 where the unit uses all 64.
At 100 cycles the derivative keeps 17 cycles of latency in hand; 48 entries fall short by 15.

Result of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~

Run ``66ef4d5`` signed the derivative off (SIGNOFF PASS, recorded) on its layout of final DEF SHA-1
``ac1903a6``, with every target of the table above met:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - run ``66ef4d5``
   * - setup at SS, worst path
     - +65.2 ps (reset input to ``st_req_ready``); +71.8 ps on a register path (the oldest pick)
   * - hold, worst at FF
     - +6.9 ps (AXI4-Lite input into the configuration slave)
   * - store rate: workload, long latency, under fill
     - 28.80, 28.80 and 28.19 GB/s
   * - latency: miss to request, last beat to write, written answer
     - 4, 5 and 21 cycles
   * - cells
     - 52,108 after synthesis in sign-off's count, 61,251 placed with 595 spares and 175 tie cells
   * - die
     - 144.558 x 187.920 um, 27,165 um\ :sup:`2`, ratio 1.2999, starting utilization 47.8%
   * - static IR drop
     - 0.87% on VDD, 0.71% on VSS
   * - power at the workload, leakage at TT
     - 111.96 mW, 1.847 mW

The placed count is 8.8% above the estimate of 56,300 and 570 spares. Synthesis alone grew by 8,726 cells
from B1's RTL at 48 entries (43,396), 545 cells for each added entry, where the plan took about 330 placed
cells. The thinnest margins are the hold
of the AXI4-Lite inputs at FF, as in the compact, and M4 over the predictor's macros, 98.6 to 98.8% used at
global route.

Sizes and margins
-----------------

The sizes below are derived once here and used by the other documents.

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - registers at 48 entries
     - flops
     - source
   * - MSHR file
     - 4,200
     - entry flags, addresses, PC hashes, counts, ages, free-entry choice
   * - waiting snoop tags
     - 430
     - a wait flag and an 8-bit tag for each entry
   * - request pipeline
     - 330
     - request port registers with four copies of the line address, stages M1 to M4, request slot
   * - beat path
     - 640
     - beat port and beat registers, pairing queue of 8 entry numbers, credits
   * - fill path
     - 3,550
     - fill port register, ten fill slots of about 299 bits (data, cover, entry, half, state) and the fill
       write register
   * - snoop path
     - 120
     - snoop port register, hit vector, response
   * - write-out path
     - 600
     - ``wr_data``, ``wr_line_addr``, ``st_resp_line_addr`` and control
   * - predictor
     - 600
     - lookup and training pipeline, queue, bypass, sweep
   * - configuration and counters
     - 600
     - registers, slave, nine counters
   * - total
     - 11,070
     -

The beat path holds no beat buffer, as `Operation`_ explains. The number of beat places and of fill slots
follows from the credit loop and from the fill beats that can wait while the credited store beats take the
write port. The microarchitecture derives both, 8 places and ten slots.

Every snoop waits at most for one line write, and the L2 sends at most one snoop for a line until it has
its answer, so one waiting tag for each entry is enough.

The pin count is 1,497: 394 on the west edge, 927 on the east edge and 176 on the north edge. On the east
edge that is one pin for every 0.18 um of edge, on two layers with track pitches of 48 nm and 64 nm.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - margin
     - size
   * - request latency
     - 4 edges against a bound of 5
   * - last beat to line write
     - 5 edges against a bound of 6
   * - placed timing before routing
     - 5% of the period
   * - region density before the clock tree
     - at most 60%
   * - macro clock lead
     - about 100 ps at SS, for 51 ps needed at FF
   * - static drop
     - 1.5% per rail from the M9 feed points, the block's share

Verification
------------

The protocol models check ownership, data, order and deadlock at the smallest size at which requests
collide, and ``make model`` runs them outside CI. A reference model and a self-checking top-level testbench
are written from the interface specification by someone other than the RTL's author, and ``make sim`` runs
them. The testbench has short directed runs for the review's findings, a random run, and the sustained
``workload`` run that measures the store bandwidth and gives the switching activity for the power and IR
analysis. Scan shift through every chain and a four-state simulation after reset run on the final netlist.
*Store MSHR unit verification* lists the runs, and *Store MSHR unit design review* maps each finding to the
run that covers it.
