include = "signoff/store_mshr.limits.toml"
design = "eco/design_revb.json"
patience = 3

# The clock controller divides cfg_clk from clk, so their rising edges coincide on every other clk edge.
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/revb/pnr/1_synth.v"
def = "build/revb/pnr/6_final.def"
gds = "build/revb/pnr/6_final.gds"

# Revision B is an ECO of A0's routed layout
# Ports, pins, outline and clock tree stay, and so do the grid's top layers M8 and M9 with their vias.
# The grid's lower rails and straps share M1, M2 and M5 to M7 with the signal wires and their pin vias,
# so those layers are left out. The new flops are the clock tree's only new sinks.
[frozen]
start = "build/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["entries.train_evict*", "predictor.queue*21*", "predictor.t1_event*21*"]
reason = "revision B's flag per entry, its event register and the cause bit of the four queue entries and T1 join existing clock leaves"

# ECO budget of the specification: cells added, resized or moved, repair included
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 300

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "each reset port is asserted asynchronously and released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "scan_mode hands the resets to the ports, so the tester drives them directly while shifting"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after the first global placement"

# Scan ports in functional mode carry the west-edge budget, since their registers sit at the edge too
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# The snoop ready output joined the east edge for the bound on a waiting written answer; the locked snoop
# group budgets inputs only, so it takes the L2 request output budget
[[timing.port]]
name = ["snp_ready"]
modes = ["func"]
output_ns = [0.0, 0.45]

# Unread AXI4-Lite bits
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "accesses are whole words, so the two low address bits carry nothing, and every register field lies in bits 5:0 of byte 0, so the higher data bits and strobes 1 to 3 have nothing to write"

# The block's share of the static drop limit: 1.5% per rail, of the 2% that the chip above the feed points
# and the block share
[[goal]]
figure = "ir_drop_pct"
max = 1.5

# Feed points: each rail's bumps on a 50 um grid centred on the die, four points on the M9 strap under each
# 16 um pad. Written by scripts/power_sources.py from the final DEF.
[power]
mode = "func"
sources.VDD = [["M9", 7.160, 20.060], ["M9", 7.160, 24.060], ["M9", 7.160, 28.060], ["M9", 7.160, 32.060], ["M9", 13.160, 20.060], ["M9", 13.160, 24.060], ["M9", 13.160, 28.060], ["M9", 13.160, 32.060], ["M9", 49.160, 20.060], ["M9", 49.160, 24.060], ["M9", 49.160, 28.060], ["M9", 49.160, 32.060], ["M9", 55.160, 20.060], ["M9", 55.160, 24.060], ["M9", 55.160, 28.060], ["M9", 55.160, 32.060], ["M9", 61.160, 20.060], ["M9", 61.160, 24.060], ["M9", 61.160, 28.060], ["M9", 61.160, 32.060], ["M9", 97.160, 20.060], ["M9", 97.160, 24.060], ["M9", 97.160, 28.060], ["M9", 97.160, 32.060], ["M9", 103.160, 20.060], ["M9", 103.160, 24.060], ["M9", 103.160, 28.060], ["M9", 103.160, 32.060], ["M9", 109.160, 20.060], ["M9", 109.160, 24.060], ["M9", 109.160, 28.060], ["M9", 109.160, 32.060], ["M9", 7.160, 70.060], ["M9", 7.160, 74.060], ["M9", 7.160, 78.060], ["M9", 7.160, 82.060], ["M9", 13.160, 70.060], ["M9", 13.160, 74.060], ["M9", 13.160, 78.060], ["M9", 13.160, 82.060], ["M9", 49.160, 70.060], ["M9", 49.160, 74.060], ["M9", 49.160, 78.060], ["M9", 49.160, 82.060], ["M9", 55.160, 70.060], ["M9", 55.160, 74.060], ["M9", 55.160, 78.060], ["M9", 55.160, 82.060], ["M9", 61.160, 70.060], ["M9", 61.160, 74.060], ["M9", 61.160, 78.060], ["M9", 61.160, 82.060], ["M9", 97.160, 70.060], ["M9", 97.160, 74.060], ["M9", 97.160, 78.060], ["M9", 97.160, 82.060], ["M9", 103.160, 70.060], ["M9", 103.160, 74.060], ["M9", 103.160, 78.060], ["M9", 103.160, 82.060], ["M9", 109.160, 70.060], ["M9", 109.160, 74.060], ["M9", 109.160, 78.060], ["M9", 109.160, 82.060], ["M9", 7.160, 120.060], ["M9", 7.160, 124.060], ["M9", 7.160, 128.060], ["M9", 7.160, 132.060], ["M9", 13.160, 120.060], ["M9", 13.160, 124.060], ["M9", 13.160, 128.060], ["M9", 13.160, 132.060], ["M9", 49.160, 120.060], ["M9", 49.160, 124.060], ["M9", 49.160, 128.060], ["M9", 49.160, 132.060], ["M9", 55.160, 120.060], ["M9", 55.160, 124.060], ["M9", 55.160, 128.060], ["M9", 55.160, 132.060], ["M9", 61.160, 120.060], ["M9", 61.160, 124.060], ["M9", 61.160, 128.060], ["M9", 61.160, 132.060], ["M9", 97.160, 120.060], ["M9", 97.160, 124.060], ["M9", 97.160, 128.060], ["M9", 97.160, 132.060], ["M9", 103.160, 120.060], ["M9", 103.160, 124.060], ["M9", 103.160, 128.060], ["M9", 103.160, 132.060], ["M9", 109.160, 120.060], ["M9", 109.160, 124.060], ["M9", 109.160, 128.060], ["M9", 109.160, 132.060]]
sources.VSS = [["M9", 22.160, 45.060], ["M9", 22.160, 49.060], ["M9", 22.160, 53.060], ["M9", 22.160, 57.060], ["M9", 28.160, 45.060], ["M9", 28.160, 49.060], ["M9", 28.160, 53.060], ["M9", 28.160, 57.060], ["M9", 34.160, 45.060], ["M9", 34.160, 49.060], ["M9", 34.160, 53.060], ["M9", 34.160, 57.060], ["M9", 76.160, 45.060], ["M9", 76.160, 49.060], ["M9", 76.160, 53.060], ["M9", 76.160, 57.060], ["M9", 82.160, 45.060], ["M9", 82.160, 49.060], ["M9", 82.160, 53.060], ["M9", 82.160, 57.060], ["M9", 88.160, 45.060], ["M9", 88.160, 49.060], ["M9", 88.160, 53.060], ["M9", 88.160, 57.060], ["M9", 124.160, 45.060], ["M9", 124.160, 49.060], ["M9", 124.160, 53.060], ["M9", 124.160, 57.060], ["M9", 130.160, 45.060], ["M9", 130.160, 49.060], ["M9", 130.160, 53.060], ["M9", 130.160, 57.060], ["M9", 22.160, 95.060], ["M9", 22.160, 99.060], ["M9", 22.160, 103.060], ["M9", 22.160, 107.060], ["M9", 28.160, 95.060], ["M9", 28.160, 99.060], ["M9", 28.160, 103.060], ["M9", 28.160, 107.060], ["M9", 34.160, 95.060], ["M9", 34.160, 99.060], ["M9", 34.160, 103.060], ["M9", 34.160, 107.060], ["M9", 76.160, 95.060], ["M9", 76.160, 99.060], ["M9", 76.160, 103.060], ["M9", 76.160, 107.060], ["M9", 82.160, 95.060], ["M9", 82.160, 99.060], ["M9", 82.160, 103.060], ["M9", 82.160, 107.060], ["M9", 88.160, 95.060], ["M9", 88.160, 99.060], ["M9", 88.160, 103.060], ["M9", 88.160, 107.060], ["M9", 124.160, 95.060], ["M9", 124.160, 99.060], ["M9", 124.160, 103.060], ["M9", 124.160, 107.060], ["M9", 130.160, 95.060], ["M9", 130.160, 99.060], ["M9", 130.160, 103.060], ["M9", 130.160, 107.060], ["M9", 22.160, 145.060], ["M9", 22.160, 149.060], ["M9", 22.160, 153.060], ["M9", 22.160, 157.060], ["M9", 28.160, 145.060], ["M9", 28.160, 149.060], ["M9", 28.160, 153.060], ["M9", 28.160, 157.060], ["M9", 34.160, 145.060], ["M9", 34.160, 149.060], ["M9", 34.160, 153.060], ["M9", 34.160, 157.060], ["M9", 76.160, 145.060], ["M9", 76.160, 149.060], ["M9", 76.160, 153.060], ["M9", 76.160, 157.060], ["M9", 82.160, 145.060], ["M9", 82.160, 149.060], ["M9", 82.160, 153.060], ["M9", 82.160, 157.060], ["M9", 88.160, 145.060], ["M9", 88.160, 149.060], ["M9", 88.160, 153.060], ["M9", 88.160, 157.060], ["M9", 124.160, 145.060], ["M9", 124.160, 149.060], ["M9", 124.160, 153.060], ["M9", 124.160, 157.060], ["M9", 130.160, 145.060], ["M9", 130.160, 149.060], ["M9", 130.160, 153.060], ["M9", 130.160, 157.060]]

# Hand-off views of revision B, committed by make views-commit REV=b0
[[rebuilt]]
committed = "views/b0/store_mshr.lef"
built = "build/revb/pnr/views/store_mshr.lef"

[[rebuilt]]
committed = "views/b0/store_mshr_*.lib"
built = "build/revb/pnr/views/store_mshr_*.lib"

[[rebuilt]]
committed = "views/b0/store_mshr_pins.txt"
built = "build/revb/pnr/views/store_mshr_pins.txt"
