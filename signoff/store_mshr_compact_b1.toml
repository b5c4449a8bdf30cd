include = "signoff/store_mshr_compact.limits.toml"
design = "eco/design_compact_b1.json"
patience = 3

# Revision B1: the compact with CTRL.base_rule, made in the metal and via layers of the compact's routed
# layout with spare cells alone

# The clock controller divides cfg_clk from clk, so their rising edges coincide on every other clk edge.
related_clocks = [["clk", "cfg_clk"]]

[vars]
layout = "build/compact_b1/pnr"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# A metal-only change of the compact's released layout
# Every cell, filler and tap keeps its master and place, and the grid's top layers M8 and M9 with their vias
# stay. The lower grid layers share their tracks with the rerouted signal wires, so they are left out.
[frozen]
start = "build/compact/pnr/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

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

# Feed points: each rail's bumps on a 50 um grid centred on the die, four points on the M9 strap under each
# 16 um pad; the compact die holds 6 bumps a rail. Written by scripts/power_sources.py from the compact's DEF.
[power]
mode = "func"
# The workload's own run; the other runs' names do not hold the word
workload = "test=workload"
sources.VDD = [["M9", 43.160, 10.340], ["M9", 43.160, 14.340], ["M9", 43.160, 18.340], ["M9", 43.160, 22.340], ["M9", 49.160, 10.340], ["M9", 49.160, 14.340], ["M9", 49.160, 18.340], ["M9", 49.160, 22.340], ["M9", 55.160, 10.340], ["M9", 55.160, 14.340], ["M9", 55.160, 18.340], ["M9", 55.160, 22.340], ["M9", 91.160, 10.340], ["M9", 91.160, 14.340], ["M9", 91.160, 18.340], ["M9", 91.160, 22.340], ["M9", 97.160, 10.340], ["M9", 97.160, 14.340], ["M9", 97.160, 18.340], ["M9", 97.160, 22.340], ["M9", 103.160, 10.340], ["M9", 103.160, 14.340], ["M9", 103.160, 18.340], ["M9", 103.160, 22.340], ["M9", 43.160, 60.340], ["M9", 43.160, 64.340], ["M9", 43.160, 68.340], ["M9", 43.160, 72.340], ["M9", 49.160, 60.340], ["M9", 49.160, 64.340], ["M9", 49.160, 68.340], ["M9", 49.160, 72.340], ["M9", 55.160, 60.340], ["M9", 55.160, 64.340], ["M9", 55.160, 68.340], ["M9", 55.160, 72.340], ["M9", 91.160, 60.340], ["M9", 91.160, 64.340], ["M9", 91.160, 68.340], ["M9", 91.160, 72.340], ["M9", 97.160, 60.340], ["M9", 97.160, 64.340], ["M9", 97.160, 68.340], ["M9", 97.160, 72.340], ["M9", 103.160, 60.340], ["M9", 103.160, 64.340], ["M9", 103.160, 68.340], ["M9", 103.160, 72.340], ["M9", 43.160, 110.340], ["M9", 43.160, 114.340], ["M9", 43.160, 118.340], ["M9", 43.160, 122.340], ["M9", 49.160, 110.340], ["M9", 49.160, 114.340], ["M9", 49.160, 118.340], ["M9", 49.160, 122.340], ["M9", 55.160, 110.340], ["M9", 55.160, 114.340], ["M9", 55.160, 118.340], ["M9", 55.160, 122.340], ["M9", 91.160, 110.340], ["M9", 91.160, 114.340], ["M9", 91.160, 118.340], ["M9", 91.160, 122.340], ["M9", 97.160, 110.340], ["M9", 97.160, 114.340], ["M9", 97.160, 118.340], ["M9", 97.160, 122.340], ["M9", 103.160, 110.340], ["M9", 103.160, 114.340], ["M9", 103.160, 118.340], ["M9", 103.160, 122.340]]
sources.VSS = [["M9", 16.160, 35.340], ["M9", 16.160, 39.340], ["M9", 16.160, 43.340], ["M9", 16.160, 47.340], ["M9", 22.160, 35.340], ["M9", 22.160, 39.340], ["M9", 22.160, 43.340], ["M9", 22.160, 47.340], ["M9", 28.160, 35.340], ["M9", 28.160, 39.340], ["M9", 28.160, 43.340], ["M9", 28.160, 47.340], ["M9", 64.160, 35.340], ["M9", 64.160, 39.340], ["M9", 64.160, 43.340], ["M9", 64.160, 47.340], ["M9", 70.160, 35.340], ["M9", 70.160, 39.340], ["M9", 70.160, 43.340], ["M9", 70.160, 47.340], ["M9", 76.160, 35.340], ["M9", 76.160, 39.340], ["M9", 76.160, 43.340], ["M9", 76.160, 47.340], ["M9", 16.160, 85.340], ["M9", 16.160, 89.340], ["M9", 16.160, 93.340], ["M9", 16.160, 97.340], ["M9", 22.160, 85.340], ["M9", 22.160, 89.340], ["M9", 22.160, 93.340], ["M9", 22.160, 97.340], ["M9", 28.160, 85.340], ["M9", 28.160, 89.340], ["M9", 28.160, 93.340], ["M9", 28.160, 97.340], ["M9", 64.160, 85.340], ["M9", 64.160, 89.340], ["M9", 64.160, 93.340], ["M9", 64.160, 97.340], ["M9", 70.160, 85.340], ["M9", 70.160, 89.340], ["M9", 70.160, 93.340], ["M9", 70.160, 97.340], ["M9", 76.160, 85.340], ["M9", 76.160, 89.340], ["M9", 76.160, 93.340], ["M9", 76.160, 97.340], ["M9", 16.160, 135.340], ["M9", 16.160, 139.340], ["M9", 16.160, 143.340], ["M9", 16.160, 147.340], ["M9", 22.160, 135.340], ["M9", 22.160, 139.340], ["M9", 22.160, 143.340], ["M9", 22.160, 147.340], ["M9", 28.160, 135.340], ["M9", 28.160, 139.340], ["M9", 28.160, 143.340], ["M9", 28.160, 147.340], ["M9", 64.160, 135.340], ["M9", 64.160, 139.340], ["M9", 64.160, 143.340], ["M9", 64.160, 147.340], ["M9", 70.160, 135.340], ["M9", 70.160, 139.340], ["M9", 70.160, 143.340], ["M9", 70.160, 147.340], ["M9", 76.160, 135.340], ["M9", 76.160, 139.340], ["M9", 76.160, 143.340], ["M9", 76.160, 147.340]]

# Hand-off views of revision B1, committed by make compact-b1-views-commit
[[rebuilt]]
committed = "views/compact_b1/store_mshr.lef"
built = "build/compact_b1/pnr/views/store_mshr.lef"

[[rebuilt]]
committed = "views/compact_b1/store_mshr_*.lib"
built = "build/compact_b1/pnr/views/store_mshr_*.lib"
