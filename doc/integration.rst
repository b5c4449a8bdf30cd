Store MSHR unit integration notes
=================================

The store MSHR unit is a hard block that you place once in every core's private L2, so the 96-core die
carries 96 instances. Each instance is the same layout, signed off on its own, with every port registered at
its edge except the clocks, resets and scan ports. Its west edge faces the L1D write path, its east edge
the L2 tag pipeline and data array, and its north edge the L2 clock controller, the configuration master
and the scan network. The L2 tag partition abuts the south edge, which has no pins.

The ports, their encodings and the rules on both sides are specified in *Store MSHR unit interface*, and
the budgets and floorplan in *Store MSHR unit specification*. This note covers what you need to place,
connect, clock, reset and power the block.

Pins
----

Pins on the west and east edges are on M4 and M6, and pins on the north edge on M5 and M7, alternating
between the two layers. Each pin stands as near as the pin pitch allows to the logic that it serves, so the
order along an edge follows the floorplan. Within a group, bits run in ascending order from south to north
on the side edges and from west to east on the north edge. The block's LEF holds the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 10 60 12 18

   * - edge
     - group
     - pins
     - placed at
   * - west
     - ``st_beat_data`` and ``st_beat_byte_en``, each 64 data bits with their 8 enables at the row of the
       data banks that they write
     - 288
     - bank rows 0 to 3
   * - west
     - ``st_req_*`` and ``st_resp_*``
     - 103
     - middle of the MSHR region
   * - west
     - ``st_beat_valid``, ``st_beat_half``, ``st_credit``
     - 3
     - middle of the bank rows
   * - east
     - ``wr_data`` and ``fill_data``, each 64-bit group at the row of its data banks
     - 768
     - bank rows 0 to 3
   * - east
     - ``l2_req_*``, ``snp_*``, ``snp_resp_*``, ``fill_*`` controls, ``wr_valid``, ``wr_line_addr``
     - 158
     - mask row, above the data
   * - north
     - ``axi_*``, ``cfg_clk``, ``cfg_rst_n``
     - 108
     - over the predictor channel
   * - north
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - 4
     - middle of the edge
   * - north
     - ``scan_in`` and ``scan_out``, chain by chain
     - 64
     - spread evenly

The south edge has no pins.

The block's area is closed to chip wiring on every layer: signals use M1 to M7 and the power mesh M8 and
M9.

Clocks
------

You supply two clocks from the L2 clock controller. ``clk`` runs at 1.111 ns. ``cfg_clk`` runs at 2.222 ns,
is divided from ``clk``, and rises with every other rising edge of ``clk``. Paths between them are timed as
synchronous single-cycle paths, so the two clocks must arrive at the block's clock pins with those rising
edges aligned. Inside the block the insertion delay of ``cfg_clk`` matches that of ``clk`` within 30 ps. Any
skew between the two pins is yours, and it adds to that figure. The Liberty views give each clock pin's
insertion delay at each corner. In the ``shift`` mode both clocks run at 10 ns.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain. You may assert either at any
time, without regard to the clocks, and release it at any time, because the block synchronizes the release
itself.
Both clocks must run for at least four edges after the release. Count the rising edges of a domain's clock
after its reset port rises as 1, 2, 3 and so on.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - neighbour
     - reset with
     - after the release
   * - L1D write path
     - ``rst_n``
     - Its first request is accepted when ``st_req_ready`` rises at the end of the 128-cycle predictor
       sweep. It sends a beat only against a credit, counting credits up from zero, and the 8 initial
       credits come one a cycle once the core domain has left reset.
   * - L2 tag pipeline
     - ``rst_n``
     - Sends no snoop or fill that edges 1 to 4 would sample. From edge 5 on, snoops are answered, also
       during the sweep. It holds no transaction of this unit from before the reset.
   * - L2 data array
     - ``rst_n``
     - Takes line writes as they come. None is launched before edge 5.
   * - AXI master
     - ``cfg_rst_n``
     - Starts no transfer that ``cfg_clk`` edges 1 to 4 would sample.

The handshake outputs (``st_req_ready``, ``st_credit``, and the AXI ready and valid outputs) fall as soon
as their domain's reset port falls. When you reset one domain alone, the other goes on running, and the
interface specification states what each does.

Obligations of the L2 tag pipeline
----------------------------------

The east channels carry no ready, so the L2 tag pipeline takes on the rules of *Store MSHR unit interface*,
sections *L2 requests and fills* and *Snoops*. Two of them shape the L2's design more than the others:
the hold on a request for a line on which this unit has a transaction outstanding, and the line that this
unit writes while its transaction is outstanding, MakeUnique or ReadUnique, which other requesters must
not see until the L2 has sent that transaction's completion.

Port timing
-----------

Each port budget is the time that the neighbour may use outside the block. It counts from the mean arrival
of the clock at the block's registers, not from the clock pin, and the Liberty views carry that insertion
delay. The budgets are locked with the sign-off limits and tabled in the specification's section *Timing
budgets*. The block assumes a ``BUFx4_ASAP7_75t_L`` driver on every input and a load of 5 fF on
every output.

Power
-----

The block's grid is fed from the chip's bumps over it, with each rail's bumps 50 um apart and a feed point on
the M9 strap under each bump. The block's static drop limit is 2% of the supply per rail, measured from
those feed points down. The block's IR analysis uses the power of its sign-off workload.

Hand-off views
--------------

``make views`` writes the timing views, parasitics, abstract and constraints from the routed database into
``build/pnr/views/``. ``make gds`` writes the layout as ``build/pnr/6_final.gds``, and ``make final`` the
final netlist and parasitics beside it. ``make signoff`` rebuilds all of them from a clean checkout. The
revision B0 database gets the same set.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - The routed block. The 14 register-file macros have no layout in the kit and stay as black boxes, so
       you merge their layouts at the chip level.
   * - LEF
     - Outline, pins and obstructions, for placement and routing at the chip level. The pin order, as
       placed, is part of it.
   * - Liberty
     - The timing abstract, one file for each of the slow, typical and fast corners, each written in a
       session of its own so that no corner takes another's delays.
   * - netlist
     - The final Verilog netlist with the scan chains stitched and the macros as instances.
   * - SPEF
     - Extracted parasitics, one file for each corner.
   * - SDC
     - The block's functional constraints as the routed database holds them. The constraints of both
       modes, ``func`` and ``shift``, stand in the repository's ``constraints`` folder.

What the block does not check
-----------------------------

The block trusts its neighbours to keep the interface rules and detects no violation of them. Among
others, it does not check:

- that a beat comes with a credit, follows its request, or has some byte enabled
- that a waiting request holds its fields steady
- that a fill belongs to an outstanding transaction, or that a ReadUnique's two beats cover both halves
- that the L2 sends only one snoop for a line until its answer, or reuses no waiting tag
- that the L2 holds a request for a line with this unit's transaction outstanding
- the phase of ``cfg_clk`` against ``clk``
- AXI4-Lite protocol errors other than an access to an unused or read-only address

A violation gives undefined results, which may include a lost store or a hung channel.
