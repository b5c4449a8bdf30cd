Store MSHR unit integration notes
=================================

The store MSHR unit is a hard block that you place once in every core's private L2, so the 96-core die
carries 96 instances. Each instance is the same layout, signed off on its own, with every port registered at
its edge except the clocks, resets and scan ports. Its west edge faces the L1D write path, its east edge
the L2 tag pipeline and data array, and its north edge the L2 clock controller, the configuration master
and the scan network. The L2 tag partition abuts the south edge, which has no pins.

The ports, their encodings and the rules on both sides are specified in *Store MSHR unit interface*, and
the budgets and floorplan in *Store MSHR unit specification*. These notes cover what you need to place,
connect, clock, reset, power and time the block.

Instantiation
-------------

The block is the module ``store_mshr``, with no parameters left open. Instantiate it from the netlist of
its revision (see `Views by revision`_) and place it by its LEF abstract in orientation N, so that the
edges below face their neighbours. The outline is 136.242 um wide and 177.120 um tall.

Every port connects to the neighbour that its edge faces, and the two test controls come from the scan
network:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - port
     - connection
   * - ``scan_en``
     - The scan network's shift enable. It must be 0 in functional operation, where it also keeps every
       clock gate under its functional enable.
   * - ``scan_mode``
     - The scan network's test mode. It must be 0 in functional operation. At 1 it hands both resets
       to the ports, bypassing the synchronizers.

The 32 scan chains run from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 30 shift on ``clk`` and chain 31
on ``cfg_clk``. The kit's scan flops have an inverted output, so a chain with an odd number of flops
delivers its data inverted.

Clocks
------

You supply two clocks from the L2 clock controller. ``clk`` runs at 1.111 ns. ``cfg_clk`` runs at 2.222 ns,
is divided from ``clk``, and rises with every other rising edge of ``clk``. Paths between them are timed as
synchronous single-cycle paths, so the two clocks must arrive at the block's clock pins with those rising
edges aligned. Any skew between the two pins is yours, and it adds to the block's own. In the ``shift`` mode
both clocks run at 10 ns.

The block has its own clock trees. The macros hang on an early branch of ``clk``, so the least insertion
delay on ``clk`` is that of the macros, and the registers come later. The timing views carry these figures
as the clock pins' clock tree paths. Inside the block the ``cfg_clk`` tree is matched to the mean of ``clk``
at the registers within 30 ps.

.. list-table:: Clock insertion delay of the A0 views of ``3fea75d``, from the clock pin, with no input slew
   :header-rows: 1

   * - corner
     - ``clk`` least (macros)
     - ``clk`` most
     - ``cfg_clk`` least
     - ``cfg_clk`` most
   * - SS, 0.63 V, 100 C
     - 167 ps
     - 319 ps
     - 322 ps
     - 333 ps
   * - TT
     - 122 ps
     - 228 ps
     - 231 ps
     - 238 ps
   * - FF
     - 97 ps
     - 178 ps
     - 177 ps
     - 183 ps

The B0 views of ``96fa433`` give the same figures to within 1.4 ps (``clk`` most at FF, 179 ps).

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain. You may assert either at any
time, without regard to the clocks, and release it at any time, because the block synchronizes the release
itself. Both clocks must run for at least four edges after the release. Count the rising edges of a
domain's clock after its reset port rises as 1, 2, 3 and so on. The domain's logic leaves reset after edge
4, so edge 5 is the first edge at which the block samples a transfer on that domain's ports.

The neighbours are normally reset with the same port, but the block does not rely on that. From the instant
a reset port falls until edge 4 after it rises, no transfer on that domain's ports completes, and none that a
neighbour offers has any effect. The interface specification gives, in its section on clocks and resets, what
every output valid and ready does over that time. After the release the neighbours must keep to the table
below.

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

The handshake and valid outputs (``st_req_ready``, ``st_credit``, ``snp_ready``, ``st_resp_valid``,
``l2_req_valid``, ``snp_resp_valid``, ``wr_valid``, and the AXI ready and valid outputs) fall as soon as
their domain's reset port falls, through a gate after their registers, so they have a combinational arc
from the reset port in the timing views. When you reset one domain alone, the other
goes on running, and the interface specification states what each does.

Pins and port budgets
---------------------

Pins on the west and east edges are on M4 and M6, and pins on the north edge on M5 and M7, alternating
between the two layers. Each pin stands as near as the pin pitch allows to the logic that it serves, so the
order along an edge follows the floorplan. The pin order file of each revision lists every pin with its
edge, layer and centre, in order along the edge (south to north on the side edges, west to east on the north
edge). The table below gives the spans of the A0 pin order. B0 keeps the pins and the order of A0, and the
two pin order files differ only in their first line.

Each budget is the time that the neighbour may use outside the block, counted from the mean arrival of the
clock at the block's registers, not from the clock pin. It assumes a ``BUFx4_ASAP7_75t_L`` driver on every
input and a load of 5 fF on every output. The budgets are locked with the sign-off limits.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 10 8 16 14

   * - edge
     - ports
     - pins
     - direction
     - budget
     - span along the edge
     - hold slack at FF
   * - west
     - ``st_req_valid``, ``st_req_line_addr``, ``st_req_pc_hash``
     - 61
     - in
     - 500 ps
     - y 53.6 to 59.5 um
     - 28.6 ps
   * - west
     - ``st_beat_*``, each 64 data bits with their 8 enables at the row of the data banks that they write
     - 290
     - in
     - 500 ps
     - y 16.2 to 113.1 um
     - 12.1 ps
   * - west
     - ``st_req_ready``, ``st_credit``, ``st_resp_*``
     - 43
     - out
     - 500 ps
     - y 59.4 to 63.8 um
     - 45.4 ps
   * - east
     - ``l2_req_*``
     - 48
     - out
     - 450 ps
     - y 137.1 to 141.6 um
     - 51.8 ps
   * - east
     - ``snp_valid``, ``snp_line_addr``, ``snp_tag``
     - 49
     - in
     - 500 ps
     - y 141.7 to 147.5 um
     - 16.2 ps
   * - east
     - ``snp_resp_*``
     - 11
     - out
     - 550 ps
     - y 145.6 to 146.6 um
     - 70.9 ps
   * - east
     - ``snp_ready``, which the L2 samples in its tag pipeline
     - 1
     - out
     - 450 ps
     - y 145.5 um
     - 106.5 ps
   * - east
     - ``fill_*``, each 64-bit group of ``fill_data`` at the row of its data banks
     - 265
     - in
     - 550 ps
     - y 16.2 to 137.0 um
     - 17.9 ps
   * - east
     - ``wr_*``, each 64-bit group of ``wr_data`` at the row of its data banks
     - 553
     - out
     - 450 ps
     - y 22.4 to 151.4 um
     - 43.3 ps
   * - north
     - ``axi_*``, on ``cfg_clk``
     - 106
     - in, out
     - 1,000 ps
     - x 41.7 to 51.9 um
     - 6.8 ps in, 48.5 ps out
   * - north
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``, ``scan_mode``
     - 6
     - in
     - none
     - x 51.9 to 68.6 um
     - 
   * - north
     - ``scan_in`` and ``scan_out``, chain by chain
     - 64
     - in, out
     - 500 ps, 3,000 ps in ``shift``
     - x 4.4 to 132.2 um
     - 11.3 ps in, 43.7 ps out

The hold slack is the block's own at the FF corner with the budgets above (a neighbour that changes its
data at the mean clock arrival), with 8 ps of uncertainty, from the parasitics of the A0 views of
``3fea75d`` (``make check-abstract REV=a0``). It is the margin that your clock skew between the neighbour
and the block may use up. No such figures have been taken from the views of B0's layout. The supply pins
are described under `Power`_, and the south edge has no pins.

The block's area is closed to chip wiring on every layer: signals use M1 to M7 and the power mesh M8 and
M9.

Timing views
------------

Each corner's timing view is written from the routed block in a session that loads that corner alone, with
the constraints of the ``func`` mode less the drivers on the ports, so no arc carries a driver's delay. Read
each view in its own corner. The views count every setup, hold and clock-to-output arc from the clock pin,
with the block's clock tree inside, and leave the uncertainty to your constraints. Time them as follows:

- Derate the block's instance as your own cells (5% early and late). The clock-to-output arcs are written
  without derate, and the setup and hold arcs with the block's derates already inside.
- An output's load axis starts at the pin's own capacitance, which stands for the block's wire to the pin.
- ``rst_n`` and ``cfg_rst_n`` have only combinational arcs to the handshake outputs and checks of their
  own. Treat them as asynchronous, as the block does.

``make check-abstract`` compares each view, port by port, with the block's own timing from its netlist and
parasitics at the same corner. A view may be pessimistic by up to 15 ps and optimistic by 2 ps at most. On
the A0 views of ``3fea75d`` no figure is optimistic by more than 0.3 ps, and every figure is within 1.1 ps but
for the ports below, where the view is pessimistic. The cause of these differences has not been traced.
They lie on the safe side, and the check bounds them.

.. list-table:: Largest pessimism of the A0 views of ``3fea75d``, in ps
   :header-rows: 1

   * - ports
     - figure
     - SS
     - TT
     - FF
   * - AXI4-Lite inputs
     - hold
     - 14.4
     - 9.8
     - 7.2
   * - AXI4-Lite outputs
     - clock to output, late
     - 5.5
     - 3.9
     - 2.7
   * - ``st_req_ready``, ``st_credit``, ``st_resp_*``
     - clock to output, late
     - 2.2
     - 1.4
     - 2.1
   * - ``l2_req_*``
     - clock to output, late
     - 2.2
     - 1.2
     - 1.0
   * - ``snp_resp_*``
     - clock to output, late
     - 2.4
     - 1.4
     - 2.0
   * - ``snp_ready``
     - clock to output, late
     - 2.3
     - 2.7
     - 2.0
   * - ``wr_*``
     - clock to output, late
     - 2.3
     - 1.2
     - 0.7

B0's, the compact's, B1's and the 64-entry derivative's views pass the check at every corner. The grade's
views fail it at SS, where the early clock-to-output arc of ``st_credit`` is pessimistic by 16.1 ps (view
511.7 ps, block 527.8 ps), 1.1 ps over the bound, so the grade's view gives that output less hold margin than
the block has. The arc's earliest path runs from the core reset synchronizer through the port gate, whose
OA222 the view's timer takes at 32.5 ps and the check's at 48.0 ps.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's mesh, running north to south over the
whole block: 2 um wide at a 6 um pitch (22 of each on A0's die), or on the compact derivative and B1 0.48 um
wide at a 1.04 um pitch. You connect them from the chip's bumps directly above. The block was analysed with
each rail's bumps 50 um apart on a grid centred on the die, and four feed points on each M9 strap under each
16 um pad. The sign-off configuration lists those points.

The 2% static drop limit is shared between the chip and the block. The block's grid may drop at most 1.5%
per rail (10.5 mV at 0.7 V), from the feed points down to every cell and macro pin, and its sign-off holds it
to that. Your drop above the feed points, from the bumps through the pads and your wiring down to the M9
straps, must stay within 0.5% (3.5 mV), at every one of the 96 instances. Each level's figure is given
under `What is not signed off`_.

Views by revision
-----------------

``make views REV=a0`` builds the hand-off views of revision A0 from its final layout, and ``make views
REV=b0`` those of revision B0 from the layout of its ECO. Neither starts the flow, so build the layout first
(``make final gds`` for A0, ``make eco`` for B0). ``make views-commit REV=...`` copies the views that are
kept in the repository into ``views/a0/`` or ``views/b0/``, and the sign-off run checks that the committed
ones equal a rebuild.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - view
     - file
     - where
   * - GDS
     - ``store_mshr.gds``
     - built. The 14 register-file macros have no layout in the kit and stay as black boxes, so you merge
       their layouts at the chip level.
   * - LEF abstract
     - ``store_mshr.lef``
     - built and committed
   * - pin order
     - ``store_mshr_pins.txt``
     - built and committed
   * - Liberty, SS, TT, FF
     - ``store_mshr_slow.lib``, ``_typical``, ``_fast``
     - built and committed
   * - netlist
     - ``store_mshr.v``
     - built
   * - SPEF, SS, TT, FF
     - ``store_mshr_slow.spef``, ``_typical``, ``_fast``
     - built. The kit has one set of extraction rules, so the three differ only in their headers.
   * - SDC, ``func`` and ``shift``
     - ``store_mshr_func.sdc``, ``store_mshr_shift.sdc``
     - built. Each is the mode's constraints with the register that the budgets count from named in
       place, so it reads nothing outside the repository and the kit.

Built views go to ``build/pnr/views/`` for A0, ``build/revb/pnr/views/`` for B0 and ``build/grade/pnr/views/`` for
the 1.0 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - revision
     - committed views
     - state
   * - A0
     - ``views/a0/``
     - Committed in ``3fea75d`` from A0's final layout (``make final gds``, final DEF SHA-1 ``b851b63b``),
       and judged in sign-off run ``3fea75d``.
   * - B0
     - ``views/b0/``
     - Committed in ``96fa433`` from the layout of the ECO on that A0 layout (``make eco``, final DEF SHA-1
       ``fea5764c``), and judged in sign-off run ``ba8f319``. The abstract and the pin order equal A0's apart
       from their first line.
   * - 1.0 GHz grade
     - ``views/1ghz/``
     - Committed in ``3fea75d`` from the grade's final layout (``make grade-gds``, final DEF SHA-1
       ``fa865748``), and judged in sign-off run ``3fea75d``. The pin rows equal B0's.
   * - compact derivative
     - ``views/compact/``
     - Committed in ``3fea75d`` from the compact's final layout (``make compact-gds``, final DEF SHA-1
       ``04dadc1d``), and judged in sign-off run ``3fea75d``. The pin rows equal B0's on edge, order,
       name, direction and layer, and on position on the west and east edges.
   * - revision B1
     - ``views/compact_b1/``
     - Committed in ``3fea75d`` from the layout of B1's change on that compact layout
       (``make compact-b1-gds``, final DEF SHA-1 ``a669efb9``), and judged in sign-off run ``3fea75d``.
       The abstract and the pin order equal the compact's apart from their first line.
   * - 64-entry derivative
     - ``views/e64/``
     - Committed in ``3fea75d`` from the derivative's final layout (``make e64-gds``, final DEF SHA-1
       ``370085a6``), and judged in sign-off run ``3fea75d``. The pin rows equal B0's on edge, order, name,
       direction and layer, and on distance from the south edge on the west and east edges.

The 1.0 GHz grade
-----------------

The 1.0 GHz grade is revision B's function closed at 1.000 ns on ``clk`` and 2.000 ns on ``cfg_clk`` at SS,
as a drop-in for the same slot. Its die (136.242 x 177.120 um), pins, pin layers, positions and order are
B0's, so a chip built around B0 takes it without a change to its floorplan or wiring; only the clocks run
faster. The port budgets stay the same in picoseconds outside the block (see `Pins and port budgets`_, and
the specification's 1.0 GHz grade section), and the interface, resets and scan chains are B0's.

``make grade-gds`` builds the grade's layout in ``build/grade/pnr`` from B0's RTL (A0's sources with
revision B's patches, in ``build/grade/src``), and ``make grade-views`` writes its views into
``build/grade/pnr/views/``, the same set of files as for A0 and B0. The committed abstract, timing views and
pin order are in ``views/1ghz/``; the sign-off command checks that they equal a rebuild, and
``make check-grade-pins`` that every pin row of the grade's pin order (edge, order, name, direction, layer,
position) equals B0's.

.. list-table:: Clock insertion delay of the grade's views (``views/1ghz/``), from the clock pin, with no
   input slew
   :header-rows: 1

   * - corner
     - ``clk`` least (macros)
     - ``clk`` most
     - ``cfg_clk`` least
     - ``cfg_clk`` most
   * - SS, 0.63 V, 100 C
     - 189 ps
     - 344 ps
     - 345 ps
     - 355 ps
   * - TT
     - 139 ps
     - 247 ps
     - 244 ps
     - 251 ps
   * - FF
     - 110 ps
     - 196 ps
     - 185 ps
     - 191 ps

The grade uses SLVT cells on its critical paths (3.0% of the cells, 1,560 of 51,367), so its leakage and its
spread of delay across corners differ slightly from B0's; use its own timing views, not B0's at a shorter
period. Its power grid, supply pins and feed points are B0's, and the macros' power in the grade's analysis
is scaled with the clock (1.56 mW for each 64x64 macro, 2.00 mW for each 128x64).

The compact derivative
----------------------

The compact derivative is revision B's function at 900 MHz in a smaller slot: a die of 121.284 x
157.680 um (19,124 um\ :sup:`2`, 79.3% of B0's), with B0's clocks, port budgets, interface, resets and scan
chains, and spare cells for later changes in the metal layers. It is a new layout from B0's RTL.
``make compact-gds`` builds it in ``build/compact/pnr`` from A0's sources with revision B's patches (in
``build/compact/src``), and ``make compact-views`` writes its views into ``build/compact/pnr/views/``, the
same set of files as for the other levels. The committed abstract, timing views and pin order are in
``views/compact/``; the sign-off command checks that they equal a rebuild.

Pins
~~~~

Every pin keeps B0's edge, order, name, direction and layer, so the buses keep their order and layers at
the edges. The 394 west and 927 east pins keep B0's distances from the south edge (y 16.2 to 151.4 um);
the east pins stand on the compact's east edge, 14.958 um west of B0's. The 176 north pins keep their order
and layers and are spread along the shorter north edge, each near its B0 position scaled to the compact
core; the AXI group, which B0 packs at the minimum pitch, keeps its pitch and moves west with the
predictor channel. ``make check-compact-pins`` compares the built pin order with B0's. The north pins'
positions, from ``views/b0/store_mshr_pins.txt`` and ``views/compact/store_mshr_pins.txt`` (written by
``scripts/compact_tables.py``; y is 177.078 or 177.085 um in B0 and 157.638 or 157.645 um in the compact,
for M5 and M7):

=====  ====================  =====  ========  ==========
order  pin                   layer  B0 x um   compact x
=====  ====================  =====  ========  ==========
1      scan_in[0]            M5        4.428       4.428
2      scan_out[0]           M7        4.496       4.496
3      scan_in[1]            M5        8.652       8.076
4      scan_out[1]           M7        8.720       8.144
5      scan_in[2]            M5       12.876      11.916
6      scan_out[2]           M7       12.944      11.984
7      scan_in[3]            M7       17.168      15.632
8      scan_out[3]           M5       17.292      15.756
9      scan_in[4]            M7       21.392      19.280
10     scan_out[4]           M5       21.516      19.404
11     scan_in[5]            M7       25.616      23.120
12     scan_out[5]           M5       25.740      23.244
13     scan_in[6]            M5       29.964      26.892
14     scan_out[6]           M7       30.032      26.960
15     scan_in[7]            M5       34.188      30.732
16     scan_out[7]           M7       34.256      30.800
17     scan_in[8]            M5       38.412      34.380
18     scan_out[8]           M7       38.480      34.448
19     axi_araddr[0]         M7       41.744      37.328
20     axi_araddr[1]         M5       41.868      37.452
21     axi_araddr[2]         M7       41.936      37.520
22     axi_araddr[3]         M5       42.060      37.644
23     axi_araddr[4]         M7       42.128      37.712
24     axi_araddr[5]         M5       42.252      37.836
25     axi_araddr[6]         M7       42.320      37.904
26     axi_araddr[7]         M5       42.444      38.028
27     axi_araddr[8]         M7       42.512      38.096
28     axi_araddr[9]         M5       42.636      38.220
29     axi_araddr[10]        M7       42.704      38.288
30     axi_araddr[11]        M5       42.828      38.412
31     axi_arready           M7       42.896      38.480
32     axi_arvalid           M5       43.020      38.604
33     axi_awaddr[0]         M7       43.088      38.672
34     axi_awaddr[1]         M5       43.212      38.796
35     axi_awaddr[2]         M7       43.280      38.864
36     axi_awaddr[3]         M5       43.404      38.988
37     axi_awaddr[4]         M7       43.472      39.056
38     axi_awaddr[5]         M5       43.596      39.180
39     axi_awaddr[6]         M7       43.664      39.248
40     axi_awaddr[7]         M5       43.788      39.372
41     axi_awaddr[8]         M7       43.856      39.440
42     axi_awaddr[9]         M5       43.980      39.564
43     axi_awaddr[10]        M7       44.048      39.632
44     axi_awaddr[11]        M5       44.172      39.756
45     axi_awready           M7       44.240      39.824
46     axi_awvalid           M5       44.364      39.948
47     axi_bready            M7       44.432      40.016
48     axi_bresp[0]          M5       44.556      40.140
49     axi_bresp[1]          M7       44.624      40.208
50     axi_bvalid            M5       44.748      40.332
51     axi_rdata[0]          M7       44.816      40.400
52     axi_rdata[1]          M5       44.940      40.524
53     axi_rdata[2]          M7       45.008      40.592
54     axi_rdata[3]          M5       45.132      40.716
55     axi_rdata[4]          M7       45.200      40.784
56     axi_rdata[5]          M5       45.324      40.908
57     axi_rdata[6]          M7       45.392      40.976
58     axi_rdata[7]          M5       45.516      41.100
59     axi_rdata[8]          M7       45.584      41.168
60     axi_rdata[9]          M5       45.708      41.292
61     axi_rdata[10]         M7       45.776      41.360
62     axi_rdata[11]         M5       45.900      41.484
63     axi_rdata[12]         M7       45.968      41.552
64     axi_rdata[13]         M5       46.092      41.676
65     axi_rdata[14]         M7       46.160      41.744
66     axi_rdata[15]         M5       46.284      41.868
67     axi_rdata[16]         M7       46.352      41.936
68     axi_rdata[17]         M5       46.476      42.060
69     axi_rdata[18]         M7       46.544      42.128
70     axi_rdata[19]         M5       46.668      42.252
71     axi_rdata[20]         M7       46.736      42.320
72     axi_rdata[21]         M5       46.860      42.444
73     axi_rdata[22]         M7       46.928      42.512
74     axi_rdata[23]         M5       47.052      42.636
75     axi_rdata[24]         M7       47.120      42.704
76     axi_rdata[25]         M5       47.244      42.828
77     axi_rdata[26]         M7       47.312      42.896
78     axi_rdata[27]         M5       47.436      43.020
79     axi_rdata[28]         M7       47.504      43.088
80     axi_rdata[29]         M5       47.628      43.212
81     axi_rdata[30]         M7       47.696      43.280
82     axi_rdata[31]         M5       47.820      43.404
83     axi_rready            M7       47.888      43.472
84     axi_rresp[0]          M5       48.012      43.596
85     axi_rresp[1]          M7       48.080      43.664
86     axi_rvalid            M5       48.204      43.788
87     axi_wdata[0]          M7       48.272      43.856
88     axi_wdata[1]          M5       48.396      43.980
89     axi_wdata[2]          M7       48.464      44.048
90     axi_wdata[3]          M5       48.588      44.172
91     axi_wdata[4]          M7       48.656      44.240
92     axi_wdata[5]          M5       48.780      44.364
93     axi_wdata[6]          M7       48.848      44.432
94     axi_wdata[7]          M5       48.972      44.556
95     axi_wdata[8]          M7       49.040      44.624
96     axi_wdata[9]          M5       49.164      44.748
97     axi_wdata[10]         M7       49.232      44.816
98     axi_wdata[11]         M5       49.356      44.940
99     axi_wdata[12]         M7       49.424      45.008
100    axi_wdata[13]         M5       49.548      45.132
101    axi_wdata[14]         M7       49.616      45.200
102    axi_wdata[15]         M5       49.740      45.324
103    axi_wdata[16]         M7       49.808      45.392
104    axi_wdata[17]         M5       49.932      45.516
105    axi_wdata[18]         M7       50.000      45.584
106    axi_wdata[19]         M5       50.124      45.708
107    axi_wdata[20]         M7       50.192      45.776
108    axi_wdata[21]         M5       50.316      45.900
109    axi_wdata[22]         M7       50.384      45.968
110    axi_wdata[23]         M5       50.508      46.092
111    axi_wdata[24]         M7       50.576      46.160
112    axi_wdata[25]         M5       50.700      46.284
113    axi_wdata[26]         M7       50.768      46.352
114    axi_wdata[27]         M5       50.892      46.476
115    axi_wdata[28]         M7       50.960      46.544
116    axi_wdata[29]         M5       51.084      46.668
117    axi_wdata[30]         M7       51.152      46.736
118    axi_wdata[31]         M5       51.276      46.860
119    axi_wready            M7       51.344      46.928
120    axi_wstrb[0]          M5       51.468      47.052
121    axi_wstrb[1]          M7       51.536      47.120
122    axi_wstrb[2]          M5       51.660      47.244
123    axi_wstrb[3]          M7       51.728      47.312
124    axi_wvalid            M5       51.852      47.436
125    cfg_clk               M7       51.920      47.504
126    cfg_rst_n             M5       52.044      47.628
127    scan_in[31]           M7       52.112      47.696
128    scan_out[31]          M5       52.236      47.820
129    scan_in[9]            M7       52.304      47.888
130    scan_out[9]           M5       52.428      48.012
131    scan_in[10]           M7       52.496      48.080
132    scan_out[10]          M5       52.620      48.204
133    scan_in[11]           M7       52.688      48.272
134    scan_out[11]          M5       52.812      48.396
135    scan_in[12]           M5       55.500      49.548
136    scan_out[12]          M7       55.568      49.616
137    scan_in[13]           M5       59.724      53.388
138    scan_out[13]          M7       59.792      53.456
139    scan_in[14]           M5       63.948      57.036
140    scan_out[14]          M7       64.016      57.104
141    clk                   M7       68.240      60.944
142    rst_n                 M5       68.364      61.068
143    scan_en               M7       68.432      61.136
144    scan_in[15]           M5       68.556      61.260
145    scan_mode             M7       68.624      61.328
146    scan_out[15]          M5       68.748      61.452
147    scan_in[16]           M7       72.464      64.592
148    scan_out[16]          M5       72.588      64.716
149    scan_in[17]           M7       76.688      68.432
150    scan_out[17]          M5       76.812      68.556
151    scan_in[18]           M5       81.036      72.204
152    scan_out[18]          M7       81.104      72.272
153    scan_in[19]           M5       85.260      76.044
154    scan_out[19]          M7       85.328      76.112
155    scan_in[20]           M5       89.484      79.692
156    scan_out[20]          M7       89.552      79.760
157    scan_in[21]           M7       93.776      83.600
158    scan_out[21]          M5       93.900      83.724
159    scan_in[22]           M7       98.000      87.248
160    scan_out[22]          M5       98.124      87.372
161    scan_in[23]           M7      102.224      91.088
162    scan_out[23]          M5      102.348      91.212
163    scan_in[24]           M5      106.572      94.860
164    scan_out[24]          M7      106.640      94.928
165    scan_in[25]           M5      110.796      98.700
166    scan_out[25]          M7      110.864      98.768
167    scan_in[26]           M5      115.020     102.348
168    scan_out[26]          M7      115.088     102.416
169    scan_in[27]           M7      119.312     106.256
170    scan_out[27]          M5      119.436     106.380
171    scan_in[28]           M7      123.536     109.904
172    scan_out[28]          M5      123.660     110.028
173    scan_in[29]           M7      127.760     113.744
174    scan_out[29]          M5      127.884     113.868
175    scan_in[30]           M5      132.108     117.516
176    scan_out[30]          M7      132.176     117.584
=====  ====================  =====  ========  ==========

.. list-table:: Clock insertion delay of the compact's views (``views/compact/``), from the clock pin, with
   no input slew
   :header-rows: 1

   * - corner
     - ``clk`` least (macros)
     - ``clk`` most
     - ``cfg_clk`` least
     - ``cfg_clk`` most
   * - SS, 0.63 V, 100 C
     - 165 ps
     - 296 ps
     - 303 ps
     - 313 ps
   * - TT
     - 121 ps
     - 214 ps
     - 215 ps
     - 223 ps
   * - FF
     - 96 ps
     - 169 ps
     - 165 ps
     - 171 ps

The feed-point rule is B0's, but the die holds 6 bumps a rail where B0's held 9. The M8 and M9 mesh is made
of the narrow straps given under `Power`_, and below it the M7 strap pairs over the macros stand every
1.35 um where B0's stand every 2.7 um (the specification, grid of the compact).

Spare cells
~~~~~~~~~~~

The compact carries 30 clusters of spare cells, 510 cells in all, for a later change in the metal layers.
Every cluster holds the same cells: two INVx1, an INVx4, two BUFx2, a BUFx4f, three NAND2x1, two NOR2x1, an
AOI21x1, an OAI21x1, an AOI22x1, an OAI22x1 and an XOR2x1 (all RVT), an SDFHx1 scan flop (LVT), and five
TIELOx1 cells that tie the spare inputs low, at most eight inputs each. A cluster's instances are named
``spare_NN_<cell>_<copy>`` (such as ``spare_07_NAND2x1_2``), its ties ``spare_NN_tie_<k>`` and their nets
``spare_NN_low_<k>``. The gate outputs are open. Each spare flop is clocked from a ``clk`` leaf of the
tree, its data input is tied low, its scan enable is ``scan_en`` and it sits in the scan chain of its
leaf, so a flop taken into use is already scanned; its output ``QN`` drives the chain's next scan input.

Every standard-cell site lies within 17.6 um of a cluster's centre. The centres below are the means of the
cluster cells' centres in the final layout of run ``3fea75d``, in um from the die's south-west corner, and
the spread is the farthest cell from its centre (the spare check's cluster table, written by
``scripts/check_spares.py`` and printed by ``scripts/compact_tables.py``):

=======  =========  =========  ========
cluster  centre x   centre y   spread
=======  =========  =========  ========
00           12.60      15.94      1.88
01           12.60      40.71      1.43
02           12.69      64.41      2.85
03           10.44      88.20      1.54
04            9.42     116.31      1.53
05            9.39     143.31      1.51
06           34.28      14.76      2.30
07           34.31      39.54      1.60
08           33.13      66.56      1.41
09           35.27      90.28      1.47
10           36.36     116.49      1.41
11           36.42     142.24      1.48
12           54.84      15.89      1.37
13           53.69      39.60      1.48
14           53.75      63.30      1.90
15           55.81      84.89      1.59
16           60.16     115.39      1.69
17           61.21     145.42      1.44
18           85.08      15.89      1.58
19           84.96      40.71      1.32
20           84.99      66.60      1.42
21           84.96      92.44      1.62
22           84.90     117.33      1.56
23           86.11     143.28      1.58
24          113.07      14.70      1.43
25          113.08      40.84      1.79
26          113.09      65.60      1.48
27          113.12      92.41      1.40
28          113.01     118.54      1.70
29          112.00     144.36      1.45
=======  =========  =========  ========

A change takes a cluster's cells by cutting their inputs from the tie net and wiring them, and their
outputs, to its signals in the metal and via layers; the cells themselves do not move. The spare check
(``make check-compact-spares``) lists what is left after a change; `Revision B1`_ gives what B1 used.

Revision B1
-----------

Revision B1 is the compact with one register bit more, ``CTRL.base_rule`` (bit 2 of ``CTRL`` at 0x004,
reset 0). It chooses the predictor's training rule:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - ``CTRL.base_rule``
     - training rule
   * - 0 (reset)
     - revision B's: a down event caused by a snoop leaves the matching way's confidence unchanged, one caused
       by an eviction takes two off, saturating at 0
   * - 1
     - A0's: every down event that matches a way takes one off, saturating at 0, whatever its cause

Up events are the same under both. ``CTRL`` still resets to 0x3, and bits 3 to 7 read 0, so software that
writes ``CTRL`` with bit 2 at 0 keeps revision B's behaviour. Like bits 1 and 0, the bit takes effect at
the edge that raises ``axi_bvalid`` of its write, and a read of ``CTRL`` returns the whole old or the whole
new value. A training event already queued at that edge may be applied with either rule. The bit returns to
0 under ``cfg_rst_n`` and keeps its value under ``rst_n`` alone. The interface's section on revision B1
gives the exact rules.

B1 is a metal-only change of the compact's routed layout. Its cells, their places, the fill and taps, the
clock tree, the pins and the M8 and M9 mesh are the compact's; only metal and vias up to M7 changed.
``make compact-b1-gds`` builds it in ``build/compact_b1/pnr`` from the compact's final database, and
``make compact-b1-views`` writes its views; the committed ones are in ``views/compact_b1/``. B1's abstract
and pin rows equal the compact's but for their first line, which names the revision
(``make check-compact-b1-views``), so a slot laid out for the compact takes B1 unchanged. Its timing views
are written from B1's own layout, and the rerouted nets change some of their table entries slightly, so
use B1's views for B1; no figure of that difference was measured.

The change routes 77 nets again, and sign-off counts 81 nets that differ from the compact's (the sign-off's
``nets_rerouted``), since the router moved the wires of some neighbouring nets while it fitted them. It binds
34 spare gates and takes two spare flops into use (``spare_11_SDFHx1_0`` holds the bit,
``spare_17_SDFHx1_0`` marks the first ``clk`` cycle of a ``CTRL`` write). The spares used and those left,
from the spare check of B1's layout of run ``4c48caa`` (``make check-compact-b1-spares``):

=======  ====  ====  ==================================================================================
cluster  used  left  left in the cluster
=======  ====  ====  ==================================================================================
09       3     14    every kind but the AOI22 and OAI21, one INVx1 fewer
10       11    6     two BUFx2, a BUFx4f, two NAND2 and the SDFHx1
11       13    4     two BUFx2, a BUFx4f and a NAND2
17       7     10    an INVx1, an INVx4, two NAND2, two BUFx2, a BUFx4f, the AOI22, OAI22 and XOR2
23       2     15    every kind but the NOR2
others   0     17    every kind
=======  ====  ====  ==================================================================================

36 of the 510 spares are used and 474 are left. The channel between the predictor's macro columns
(clusters 09 to 11) now has only buffers and NAND2 gates left in clusters 10 and 11, so a later change near
the predictor's T1 stage has to take most of its gates from cluster 09 or from beyond a macro column.

The 64-entry derivative
-----------------------

The 64-entry derivative is revision B1's function with 64 MSHR entries, for a core whose L2 answers come
later: it keeps 28.8 GB/s of stores with every L2 grant and fill 100 cycles after its request, where a
48-entry block falls short. Its clocks, port budgets, interface, registers, resets and scan ports are B1's,
and it is a new layout at 900 MHz in its own die of 144.558 x 187.920 um (27,165 um\ :sup:`2`), 8.3 um wider
and 10.8 um taller than B0's. ``make e64-gds`` builds it in ``build/e64/pnr`` from A0's sources with the
patches of revisions B0 and B1 and the derivative's own (in ``build/e64/src``), and ``make e64-views`` writes
its views into ``build/e64/pnr/views/``; the committed abstract, timing views and pin order are in
``views/e64/``, and the sign-off command checks that the abstract and timing views equal a rebuild.

What software and the L2 see:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - item
     - 64-entry derivative
   * - ``ID`` register
     - reports 64 entries
   * - transaction IDs
     - 0 to 63, still 6 bits; every ID names an entry
   * - lines in flight
     - up to 64
   * - written snoop answer
     - at most ``ENTRIES`` + 19 = 83 edges after its line write
   * - L2 latency at which 28.8 GB/s holds
     - up to 117 cycles from each request to its grant or fill (85 for a 48-entry block); at 100 cycles
       it keeps 28.80 GB/s
   * - ``CTRL.base_rule``
     - as in B1

Pins
~~~~

Every pin keeps B0's edge, order, name, direction and layer. The 394 west and 927 east pins keep B0's
distances from the south edge (y 16.2 to 151.4 um), beside the same macro rows; the east pins stand on the
derivative's east edge, 8.316 um east of B0's. The 176 north pins keep their order and layers and are spread
along the 144.6 um north edge, from x 4.8 to 140.6 um, by the compact's rule. ``views/e64/store_mshr_pins.txt``
gives every position, and ``make check-e64-pins`` compares its rows with B0's.

Spare cells
~~~~~~~~~~~

The derivative carries the compact's cluster 35 times, 595 cells in all, named as in the compact
(``spare_NN_<cell>_<copy>``). Every standard-cell site lies within 19.4 um of a cluster's centre. Cluster 21's
flop was sized up to SDFHx2 by timing repair; it is still a spare, on its leaf and chain. The centres below
are from the spare check of the final layout of run ``3fea75d`` (``make check-e64-spares``), in um from the
die's south-west corner:

=======  =========  =========  ========
cluster  centre x   centre y   spread
=======  =========  =========  ========
00           15.86      15.87      1.30
01           15.88      41.70      1.68
02           15.85      67.72      1.31
03           15.81      94.60      2.27
04           14.78     119.63      1.94
05           14.73     146.60      1.61
06           14.78     173.55      1.30
07           43.83      15.92      3.01
08           43.95      41.76      1.40
09           43.98      67.77      1.31
10           41.95      92.56      2.20
11           46.04     116.31      1.47
12           46.09     144.41      1.51
13           46.05     172.44      1.83
14           70.00      15.82      1.52
15           70.90      41.76      1.50
16           69.87      68.73      1.73
17           69.82      93.69      1.78
18           73.28     119.60      2.81
19           75.29     147.68      2.00
20           77.41     173.59      1.57
21          105.37      16.02      3.51
22          105.53      41.81      1.38
23          105.61      68.83      1.34
24          105.50      94.71      1.30
25          105.50     120.70      1.87
26          104.23     148.84      1.82
27          102.26     173.55      1.30
28          134.70      15.93      1.73
29          134.72      41.83      1.47
30          134.67      68.83      1.63
31          134.70      94.71      1.63
32          134.56     122.74      2.14
33          133.58     150.87      1.30
34          128.20     174.63      1.34
=======  =========  =========  ========

What is not signed off
----------------------

Every level was laid out again from the RTL as it now stands and with the grid for the block's 1.5% share of
the drop limit. A0, the grade, the compact, B1 and the 64-entry derivative were judged in one
``make signoff`` at commit ``3fea75d`` (run ``3fea75d``), and B0 in run ``ba8f319``. Both ran in the working
copy, not from a fresh clone, and none of these layouts is released. The figures of release 1.4 belong to
its own layouts and no longer describe the views in ``views/``.

.. list-table::
   :header-rows: 1
   :widths: 16 10 20 22 10 9 13

   * - level
     - run
     - sign-off command
     - own checks
     - setup slack at SS
     - hold slack at FF
     - static drop, VSS and VDD
   * - A0
     - ``3fea75d``
     - SIGNOFF PASS
     - passed
     - +12.5 ps
     - +6.5 ps
     - 1.278%, 1.206%
   * - B0
     - ``ba8f319``
     - SIGNOFF PASS, with its frozen table and 298 cells added (at most 300)
     - passed, equivalence proved
     - +6.2 ps
     - +6.5 ps
     - 1.278%, 1.206%
   * - 1.0 GHz grade
     - ``3fea75d``
     - SIGNOFF PASS
     - failed on the timing view check
     - +85.7 ps at 1.000 ns
     - +7.3 ps
     - 1.419%, 1.312%
   * - compact derivative
     - ``3fea75d``
     - SIGNOFF PASS
     - passed at ``ba8f319``, after the spare check's mend
     - +40.2 ps
     - +6.9 ps
     - 1.491%, 1.150%
   * - revision B1
     - ``3fea75d``
     - SIGNOFF PASS, with its frozen table and zero-cell goal
     - passed
     - +40.2 ps
     - +6.9 ps
     - 1.491%, 1.150%
   * - 64-entry derivative
     - ``3fea75d``
     - SIGNOFF PASS
     - passed
     - +26.7 ps
     - +6.4 ps
     - 0.710%, 0.866%

- The grade's own checks failed in run ``3fea75d`` on the timing view check alone, at SS on ``st_credit``
  (see `Timing views`_).
- The compact's own checks failed in run ``3fea75d`` on the spare check alone. Timing repair fed the scan
  input of ``spare_01_SDFHx1_0`` through a pair of inverters, and the check followed buffers only, so it
  found no chain driver. The scan shift through that chain passed. The check now follows inverters as well
  (commit ``ba8f319``), and the compact's own checks and equivalence proof passed with it on the same layout,
  outside ``make signoff``. B1's and the derivative's own checks in run ``3fea75d`` already used it.
- The store rate under a 64-beat fill stream is a listed miss at every level (``signoff/pending``), because
  the interface allows fill orders under which it falls below its target.
- No timing of the block inside a chip (flat, with the chip's wires around it) was run. Hold inside a
  block can come out a few ps worse there than in the block alone; A0 keeps 6.5 ps at FF inside, and its
  ports' hold margins are in `Pins and port budgets`_.
- The register-file macros have a typical-only Liberty view, timed with a 10% derate, so every figure on a
  path through a macro is an estimate.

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
