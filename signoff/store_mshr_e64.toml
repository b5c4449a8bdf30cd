include = "signoff/store_mshr_e64.limits.toml"
design = "eco/design_e64.json"
patience = 3

# The 64-entry derivative: revision B1's function with 64 entries at 900 MHz, a new layout at 48% starting
# utilization with B0's pins, carrying spare cells for metal-only changes

# The clock controller divides cfg_clk from clk, so their rising edges coincide on every other clk edge.
related_clocks = [["clk", "cfg_clk"]]

[vars]
layout = "build/e64/pnr"

[files]
synth = "$layout/1_synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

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
# 16 um pad; the derivative's die holds 12 bumps a rail. Written by scripts/power_sources.py from the
# derivative's floorplan DEF.
[power]
mode = "func"
sources.VDD = [["M9", 7.160, 25.460], ["M9", 7.160, 29.460], ["M9", 7.160, 33.460], ["M9", 7.160, 37.460], ["M9", 13.160, 25.460], ["M9", 13.160, 29.460], ["M9", 13.160, 33.460], ["M9", 13.160, 37.460], ["M9", 55.160, 25.460], ["M9", 55.160, 29.460], ["M9", 55.160, 33.460], ["M9", 55.160, 37.460], ["M9", 61.160, 25.460], ["M9", 61.160, 29.460], ["M9", 61.160, 33.460], ["M9", 61.160, 37.460], ["M9", 67.160, 25.460], ["M9", 67.160, 29.460], ["M9", 67.160, 33.460], ["M9", 67.160, 37.460], ["M9", 103.160, 25.460], ["M9", 103.160, 29.460], ["M9", 103.160, 33.460], ["M9", 103.160, 37.460], ["M9", 109.160, 25.460], ["M9", 109.160, 29.460], ["M9", 109.160, 33.460], ["M9", 109.160, 37.460], ["M9", 115.160, 25.460], ["M9", 115.160, 29.460], ["M9", 115.160, 33.460], ["M9", 115.160, 37.460], ["M9", 7.160, 75.460], ["M9", 7.160, 79.460], ["M9", 7.160, 83.460], ["M9", 7.160, 87.460], ["M9", 13.160, 75.460], ["M9", 13.160, 79.460], ["M9", 13.160, 83.460], ["M9", 13.160, 87.460], ["M9", 55.160, 75.460], ["M9", 55.160, 79.460], ["M9", 55.160, 83.460], ["M9", 55.160, 87.460], ["M9", 61.160, 75.460], ["M9", 61.160, 79.460], ["M9", 61.160, 83.460], ["M9", 61.160, 87.460], ["M9", 67.160, 75.460], ["M9", 67.160, 79.460], ["M9", 67.160, 83.460], ["M9", 67.160, 87.460], ["M9", 103.160, 75.460], ["M9", 103.160, 79.460], ["M9", 103.160, 83.460], ["M9", 103.160, 87.460], ["M9", 109.160, 75.460], ["M9", 109.160, 79.460], ["M9", 109.160, 83.460], ["M9", 109.160, 87.460], ["M9", 115.160, 75.460], ["M9", 115.160, 79.460], ["M9", 115.160, 83.460], ["M9", 115.160, 87.460], ["M9", 7.160, 125.460], ["M9", 7.160, 129.460], ["M9", 7.160, 133.460], ["M9", 7.160, 137.460], ["M9", 13.160, 125.460], ["M9", 13.160, 129.460], ["M9", 13.160, 133.460], ["M9", 13.160, 137.460], ["M9", 55.160, 125.460], ["M9", 55.160, 129.460], ["M9", 55.160, 133.460], ["M9", 55.160, 137.460], ["M9", 61.160, 125.460], ["M9", 61.160, 129.460], ["M9", 61.160, 133.460], ["M9", 61.160, 137.460], ["M9", 67.160, 125.460], ["M9", 67.160, 129.460], ["M9", 67.160, 133.460], ["M9", 67.160, 137.460], ["M9", 103.160, 125.460], ["M9", 103.160, 129.460], ["M9", 103.160, 133.460], ["M9", 103.160, 137.460], ["M9", 109.160, 125.460], ["M9", 109.160, 129.460], ["M9", 109.160, 133.460], ["M9", 109.160, 137.460], ["M9", 115.160, 125.460], ["M9", 115.160, 129.460], ["M9", 115.160, 133.460], ["M9", 115.160, 137.460], ["M9", 7.160, 175.460], ["M9", 7.160, 179.460], ["M9", 7.160, 183.460], ["M9", 13.160, 175.460], ["M9", 13.160, 179.460], ["M9", 13.160, 183.460], ["M9", 55.160, 175.460], ["M9", 55.160, 179.460], ["M9", 55.160, 183.460], ["M9", 61.160, 175.460], ["M9", 61.160, 179.460], ["M9", 61.160, 183.460], ["M9", 67.160, 175.460], ["M9", 67.160, 179.460], ["M9", 67.160, 183.460], ["M9", 103.160, 175.460], ["M9", 103.160, 179.460], ["M9", 103.160, 183.460], ["M9", 109.160, 175.460], ["M9", 109.160, 179.460], ["M9", 109.160, 183.460], ["M9", 115.160, 175.460], ["M9", 115.160, 179.460], ["M9", 115.160, 183.460]]
sources.VSS = [["M9", 28.160, 4.460], ["M9", 28.160, 8.460], ["M9", 28.160, 12.460], ["M9", 34.160, 4.460], ["M9", 34.160, 8.460], ["M9", 34.160, 12.460], ["M9", 40.160, 4.460], ["M9", 40.160, 8.460], ["M9", 40.160, 12.460], ["M9", 76.160, 4.460], ["M9", 76.160, 8.460], ["M9", 76.160, 12.460], ["M9", 82.160, 4.460], ["M9", 82.160, 8.460], ["M9", 82.160, 12.460], ["M9", 88.160, 4.460], ["M9", 88.160, 8.460], ["M9", 88.160, 12.460], ["M9", 130.160, 4.460], ["M9", 130.160, 8.460], ["M9", 130.160, 12.460], ["M9", 136.160, 4.460], ["M9", 136.160, 8.460], ["M9", 136.160, 12.460], ["M9", 142.160, 4.460], ["M9", 142.160, 8.460], ["M9", 142.160, 12.460], ["M9", 28.160, 50.460], ["M9", 28.160, 54.460], ["M9", 28.160, 58.460], ["M9", 28.160, 62.460], ["M9", 34.160, 50.460], ["M9", 34.160, 54.460], ["M9", 34.160, 58.460], ["M9", 34.160, 62.460], ["M9", 40.160, 50.460], ["M9", 40.160, 54.460], ["M9", 40.160, 58.460], ["M9", 40.160, 62.460], ["M9", 76.160, 50.460], ["M9", 76.160, 54.460], ["M9", 76.160, 58.460], ["M9", 76.160, 62.460], ["M9", 82.160, 50.460], ["M9", 82.160, 54.460], ["M9", 82.160, 58.460], ["M9", 82.160, 62.460], ["M9", 88.160, 50.460], ["M9", 88.160, 54.460], ["M9", 88.160, 58.460], ["M9", 88.160, 62.460], ["M9", 130.160, 50.460], ["M9", 130.160, 54.460], ["M9", 130.160, 58.460], ["M9", 130.160, 62.460], ["M9", 136.160, 50.460], ["M9", 136.160, 54.460], ["M9", 136.160, 58.460], ["M9", 136.160, 62.460], ["M9", 142.160, 50.460], ["M9", 142.160, 54.460], ["M9", 142.160, 58.460], ["M9", 142.160, 62.460], ["M9", 28.160, 100.460], ["M9", 28.160, 104.460], ["M9", 28.160, 108.460], ["M9", 28.160, 112.460], ["M9", 34.160, 100.460], ["M9", 34.160, 104.460], ["M9", 34.160, 108.460], ["M9", 34.160, 112.460], ["M9", 40.160, 100.460], ["M9", 40.160, 104.460], ["M9", 40.160, 108.460], ["M9", 40.160, 112.460], ["M9", 76.160, 100.460], ["M9", 76.160, 104.460], ["M9", 76.160, 108.460], ["M9", 76.160, 112.460], ["M9", 82.160, 100.460], ["M9", 82.160, 104.460], ["M9", 82.160, 108.460], ["M9", 82.160, 112.460], ["M9", 88.160, 100.460], ["M9", 88.160, 104.460], ["M9", 88.160, 108.460], ["M9", 88.160, 112.460], ["M9", 130.160, 100.460], ["M9", 130.160, 104.460], ["M9", 130.160, 108.460], ["M9", 130.160, 112.460], ["M9", 136.160, 100.460], ["M9", 136.160, 104.460], ["M9", 136.160, 108.460], ["M9", 136.160, 112.460], ["M9", 142.160, 100.460], ["M9", 142.160, 104.460], ["M9", 142.160, 108.460], ["M9", 142.160, 112.460], ["M9", 28.160, 150.460], ["M9", 28.160, 154.460], ["M9", 28.160, 158.460], ["M9", 28.160, 162.460], ["M9", 34.160, 150.460], ["M9", 34.160, 154.460], ["M9", 34.160, 158.460], ["M9", 34.160, 162.460], ["M9", 40.160, 150.460], ["M9", 40.160, 154.460], ["M9", 40.160, 158.460], ["M9", 40.160, 162.460], ["M9", 76.160, 150.460], ["M9", 76.160, 154.460], ["M9", 76.160, 158.460], ["M9", 76.160, 162.460], ["M9", 82.160, 150.460], ["M9", 82.160, 154.460], ["M9", 82.160, 158.460], ["M9", 82.160, 162.460], ["M9", 88.160, 150.460], ["M9", 88.160, 154.460], ["M9", 88.160, 158.460], ["M9", 88.160, 162.460], ["M9", 130.160, 150.460], ["M9", 130.160, 154.460], ["M9", 130.160, 158.460], ["M9", 130.160, 162.460], ["M9", 136.160, 150.460], ["M9", 136.160, 154.460], ["M9", 136.160, 158.460], ["M9", 136.160, 162.460], ["M9", 142.160, 150.460], ["M9", 142.160, 154.460], ["M9", 142.160, 158.460], ["M9", 142.160, 162.460]]
# The workload's own run; the other runs' names do not hold the word
workload = "test=workload"

# Hand-off views: the committed abstract and timing views must equal the ones rebuilt from the layout
[[rebuilt]]
committed = "views/e64/store_mshr.lef"
built = "build/e64/pnr/views/store_mshr.lef"

[[rebuilt]]
committed = "views/e64/store_mshr_*.lib"
built = "build/e64/pnr/views/store_mshr_*.lib"
