include = "signoff/store_mshr_compact.limits.toml"
design = "eco/design_compact.json"
patience = 3

# The compact derivative: revision B's function at 900 MHz, a new layout in 80% of B0's die area with
# B0's pins, carrying spare cells for metal-only changes

# The clock controller divides cfg_clk from clk, so their rising edges coincide on every other clk edge.
related_clocks = [["clk", "cfg_clk"]]

# A study layout can be judged in place of the compact's with -D layout=FOLDER
[vars]
layout = "build/compact/pnr"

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

# Feed points: each rail's bumps on a 50 um grid centred on the die, four points on each M9 strap under each
# 16 um pad; the compact die holds 6 bumps a rail. Written by scripts/power_sources.py from the compact's DEF.
[power]
mode = "func"
sources.VDD = [["M9", 40.620, 10.340], ["M9", 40.620, 14.340], ["M9", 40.620, 18.340], ["M9", 40.620, 22.340], ["M9", 41.660, 10.340], ["M9", 41.660, 14.340], ["M9", 41.660, 18.340], ["M9", 41.660, 22.340], ["M9", 42.700, 10.340], ["M9", 42.700, 14.340], ["M9", 42.700, 18.340], ["M9", 42.700, 22.340], ["M9", 43.740, 10.340], ["M9", 43.740, 14.340], ["M9", 43.740, 18.340], ["M9", 43.740, 22.340], ["M9", 44.780, 10.340], ["M9", 44.780, 14.340], ["M9", 44.780, 18.340], ["M9", 44.780, 22.340], ["M9", 45.820, 10.340], ["M9", 45.820, 14.340], ["M9", 45.820, 18.340], ["M9", 45.820, 22.340], ["M9", 46.860, 10.340], ["M9", 46.860, 14.340], ["M9", 46.860, 18.340], ["M9", 46.860, 22.340], ["M9", 47.900, 10.340], ["M9", 47.900, 14.340], ["M9", 47.900, 18.340], ["M9", 47.900, 22.340], ["M9", 48.940, 10.340], ["M9", 48.940, 14.340], ["M9", 48.940, 18.340], ["M9", 48.940, 22.340], ["M9", 49.980, 10.340], ["M9", 49.980, 14.340], ["M9", 49.980, 18.340], ["M9", 49.980, 22.340], ["M9", 51.020, 10.340], ["M9", 51.020, 14.340], ["M9", 51.020, 18.340], ["M9", 51.020, 22.340], ["M9", 52.060, 10.340], ["M9", 52.060, 14.340], ["M9", 52.060, 18.340], ["M9", 52.060, 22.340], ["M9", 53.100, 10.340], ["M9", 53.100, 14.340], ["M9", 53.100, 18.340], ["M9", 53.100, 22.340], ["M9", 54.140, 10.340], ["M9", 54.140, 14.340], ["M9", 54.140, 18.340], ["M9", 54.140, 22.340], ["M9", 55.180, 10.340], ["M9", 55.180, 14.340], ["M9", 55.180, 18.340], ["M9", 55.180, 22.340], ["M9", 56.220, 10.340], ["M9", 56.220, 14.340], ["M9", 56.220, 18.340], ["M9", 56.220, 22.340], ["M9", 90.540, 10.340], ["M9", 90.540, 14.340], ["M9", 90.540, 18.340], ["M9", 90.540, 22.340], ["M9", 91.580, 10.340], ["M9", 91.580, 14.340], ["M9", 91.580, 18.340], ["M9", 91.580, 22.340], ["M9", 92.620, 10.340], ["M9", 92.620, 14.340], ["M9", 92.620, 18.340], ["M9", 92.620, 22.340], ["M9", 93.660, 10.340], ["M9", 93.660, 14.340], ["M9", 93.660, 18.340], ["M9", 93.660, 22.340], ["M9", 94.700, 10.340], ["M9", 94.700, 14.340], ["M9", 94.700, 18.340], ["M9", 94.700, 22.340], ["M9", 95.740, 10.340], ["M9", 95.740, 14.340], ["M9", 95.740, 18.340], ["M9", 95.740, 22.340], ["M9", 96.780, 10.340], ["M9", 96.780, 14.340], ["M9", 96.780, 18.340], ["M9", 96.780, 22.340], ["M9", 97.820, 10.340], ["M9", 97.820, 14.340], ["M9", 97.820, 18.340], ["M9", 97.820, 22.340], ["M9", 98.860, 10.340], ["M9", 98.860, 14.340], ["M9", 98.860, 18.340], ["M9", 98.860, 22.340], ["M9", 99.900, 10.340], ["M9", 99.900, 14.340], ["M9", 99.900, 18.340], ["M9", 99.900, 22.340], ["M9", 100.940, 10.340], ["M9", 100.940, 14.340], ["M9", 100.940, 18.340], ["M9", 100.940, 22.340], ["M9", 101.980, 10.340], ["M9", 101.980, 14.340], ["M9", 101.980, 18.340], ["M9", 101.980, 22.340], ["M9", 103.020, 10.340], ["M9", 103.020, 14.340], ["M9", 103.020, 18.340], ["M9", 103.020, 22.340], ["M9", 104.060, 10.340], ["M9", 104.060, 14.340], ["M9", 104.060, 18.340], ["M9", 104.060, 22.340], ["M9", 105.100, 10.340], ["M9", 105.100, 14.340], ["M9", 105.100, 18.340], ["M9", 105.100, 22.340], ["M9", 106.140, 10.340], ["M9", 106.140, 14.340], ["M9", 106.140, 18.340], ["M9", 106.140, 22.340], ["M9", 40.620, 60.340], ["M9", 40.620, 64.340], ["M9", 40.620, 68.340], ["M9", 40.620, 72.340], ["M9", 41.660, 60.340], ["M9", 41.660, 64.340], ["M9", 41.660, 68.340], ["M9", 41.660, 72.340], ["M9", 42.700, 60.340], ["M9", 42.700, 64.340], ["M9", 42.700, 68.340], ["M9", 42.700, 72.340], ["M9", 43.740, 60.340], ["M9", 43.740, 64.340], ["M9", 43.740, 68.340], ["M9", 43.740, 72.340], ["M9", 44.780, 60.340], ["M9", 44.780, 64.340], ["M9", 44.780, 68.340], ["M9", 44.780, 72.340], ["M9", 45.820, 60.340], ["M9", 45.820, 64.340], ["M9", 45.820, 68.340], ["M9", 45.820, 72.340], ["M9", 46.860, 60.340], ["M9", 46.860, 64.340], ["M9", 46.860, 68.340], ["M9", 46.860, 72.340], ["M9", 47.900, 60.340], ["M9", 47.900, 64.340], ["M9", 47.900, 68.340], ["M9", 47.900, 72.340], ["M9", 48.940, 60.340], ["M9", 48.940, 64.340], ["M9", 48.940, 68.340], ["M9", 48.940, 72.340], ["M9", 49.980, 60.340], ["M9", 49.980, 64.340], ["M9", 49.980, 68.340], ["M9", 49.980, 72.340], ["M9", 51.020, 60.340], ["M9", 51.020, 64.340], ["M9", 51.020, 68.340], ["M9", 51.020, 72.340], ["M9", 52.060, 60.340], ["M9", 52.060, 64.340], ["M9", 52.060, 68.340], ["M9", 52.060, 72.340], ["M9", 53.100, 60.340], ["M9", 53.100, 64.340], ["M9", 53.100, 68.340], ["M9", 53.100, 72.340], ["M9", 54.140, 60.340], ["M9", 54.140, 64.340], ["M9", 54.140, 68.340], ["M9", 54.140, 72.340], ["M9", 55.180, 60.340], ["M9", 55.180, 64.340], ["M9", 55.180, 68.340], ["M9", 55.180, 72.340], ["M9", 56.220, 60.340], ["M9", 56.220, 64.340], ["M9", 56.220, 68.340], ["M9", 56.220, 72.340], ["M9", 90.540, 60.340], ["M9", 90.540, 64.340], ["M9", 90.540, 68.340], ["M9", 90.540, 72.340], ["M9", 91.580, 60.340], ["M9", 91.580, 64.340], ["M9", 91.580, 68.340], ["M9", 91.580, 72.340], ["M9", 92.620, 60.340], ["M9", 92.620, 64.340], ["M9", 92.620, 68.340], ["M9", 92.620, 72.340], ["M9", 93.660, 60.340], ["M9", 93.660, 64.340], ["M9", 93.660, 68.340], ["M9", 93.660, 72.340], ["M9", 94.700, 60.340], ["M9", 94.700, 64.340], ["M9", 94.700, 68.340], ["M9", 94.700, 72.340], ["M9", 95.740, 60.340], ["M9", 95.740, 64.340], ["M9", 95.740, 68.340], ["M9", 95.740, 72.340], ["M9", 96.780, 60.340], ["M9", 96.780, 64.340], ["M9", 96.780, 68.340], ["M9", 96.780, 72.340], ["M9", 97.820, 60.340], ["M9", 97.820, 64.340], ["M9", 97.820, 68.340], ["M9", 97.820, 72.340], ["M9", 98.860, 60.340], ["M9", 98.860, 64.340], ["M9", 98.860, 68.340], ["M9", 98.860, 72.340], ["M9", 99.900, 60.340], ["M9", 99.900, 64.340], ["M9", 99.900, 68.340], ["M9", 99.900, 72.340], ["M9", 100.940, 60.340], ["M9", 100.940, 64.340], ["M9", 100.940, 68.340], ["M9", 100.940, 72.340], ["M9", 101.980, 60.340], ["M9", 101.980, 64.340], ["M9", 101.980, 68.340], ["M9", 101.980, 72.340], ["M9", 103.020, 60.340], ["M9", 103.020, 64.340], ["M9", 103.020, 68.340], ["M9", 103.020, 72.340], ["M9", 104.060, 60.340], ["M9", 104.060, 64.340], ["M9", 104.060, 68.340], ["M9", 104.060, 72.340], ["M9", 105.100, 60.340], ["M9", 105.100, 64.340], ["M9", 105.100, 68.340], ["M9", 105.100, 72.340], ["M9", 106.140, 60.340], ["M9", 106.140, 64.340], ["M9", 106.140, 68.340], ["M9", 106.140, 72.340], ["M9", 40.620, 110.340], ["M9", 40.620, 114.340], ["M9", 40.620, 118.340], ["M9", 40.620, 122.340], ["M9", 41.660, 110.340], ["M9", 41.660, 114.340], ["M9", 41.660, 118.340], ["M9", 41.660, 122.340], ["M9", 42.700, 110.340], ["M9", 42.700, 114.340], ["M9", 42.700, 118.340], ["M9", 42.700, 122.340], ["M9", 43.740, 110.340], ["M9", 43.740, 114.340], ["M9", 43.740, 118.340], ["M9", 43.740, 122.340], ["M9", 44.780, 110.340], ["M9", 44.780, 114.340], ["M9", 44.780, 118.340], ["M9", 44.780, 122.340], ["M9", 45.820, 110.340], ["M9", 45.820, 114.340], ["M9", 45.820, 118.340], ["M9", 45.820, 122.340], ["M9", 46.860, 110.340], ["M9", 46.860, 114.340], ["M9", 46.860, 118.340], ["M9", 46.860, 122.340], ["M9", 47.900, 110.340], ["M9", 47.900, 114.340], ["M9", 47.900, 118.340], ["M9", 47.900, 122.340], ["M9", 48.940, 110.340], ["M9", 48.940, 114.340], ["M9", 48.940, 118.340], ["M9", 48.940, 122.340], ["M9", 49.980, 110.340], ["M9", 49.980, 114.340], ["M9", 49.980, 118.340], ["M9", 49.980, 122.340], ["M9", 51.020, 110.340], ["M9", 51.020, 114.340], ["M9", 51.020, 118.340], ["M9", 51.020, 122.340], ["M9", 52.060, 110.340], ["M9", 52.060, 114.340], ["M9", 52.060, 118.340], ["M9", 52.060, 122.340], ["M9", 53.100, 110.340], ["M9", 53.100, 114.340], ["M9", 53.100, 118.340], ["M9", 53.100, 122.340], ["M9", 54.140, 110.340], ["M9", 54.140, 114.340], ["M9", 54.140, 118.340], ["M9", 54.140, 122.340], ["M9", 55.180, 110.340], ["M9", 55.180, 114.340], ["M9", 55.180, 118.340], ["M9", 55.180, 122.340], ["M9", 56.220, 110.340], ["M9", 56.220, 114.340], ["M9", 56.220, 118.340], ["M9", 56.220, 122.340], ["M9", 90.540, 110.340], ["M9", 90.540, 114.340], ["M9", 90.540, 118.340], ["M9", 90.540, 122.340], ["M9", 91.580, 110.340], ["M9", 91.580, 114.340], ["M9", 91.580, 118.340], ["M9", 91.580, 122.340], ["M9", 92.620, 110.340], ["M9", 92.620, 114.340], ["M9", 92.620, 118.340], ["M9", 92.620, 122.340], ["M9", 93.660, 110.340], ["M9", 93.660, 114.340], ["M9", 93.660, 118.340], ["M9", 93.660, 122.340], ["M9", 94.700, 110.340], ["M9", 94.700, 114.340], ["M9", 94.700, 118.340], ["M9", 94.700, 122.340], ["M9", 95.740, 110.340], ["M9", 95.740, 114.340], ["M9", 95.740, 118.340], ["M9", 95.740, 122.340], ["M9", 96.780, 110.340], ["M9", 96.780, 114.340], ["M9", 96.780, 118.340], ["M9", 96.780, 122.340], ["M9", 97.820, 110.340], ["M9", 97.820, 114.340], ["M9", 97.820, 118.340], ["M9", 97.820, 122.340], ["M9", 98.860, 110.340], ["M9", 98.860, 114.340], ["M9", 98.860, 118.340], ["M9", 98.860, 122.340], ["M9", 99.900, 110.340], ["M9", 99.900, 114.340], ["M9", 99.900, 118.340], ["M9", 99.900, 122.340], ["M9", 100.940, 110.340], ["M9", 100.940, 114.340], ["M9", 100.940, 118.340], ["M9", 100.940, 122.340], ["M9", 101.980, 110.340], ["M9", 101.980, 114.340], ["M9", 101.980, 118.340], ["M9", 101.980, 122.340], ["M9", 103.020, 110.340], ["M9", 103.020, 114.340], ["M9", 103.020, 118.340], ["M9", 103.020, 122.340], ["M9", 104.060, 110.340], ["M9", 104.060, 114.340], ["M9", 104.060, 118.340], ["M9", 104.060, 122.340], ["M9", 105.100, 110.340], ["M9", 105.100, 114.340], ["M9", 105.100, 118.340], ["M9", 105.100, 122.340], ["M9", 106.140, 110.340], ["M9", 106.140, 114.340], ["M9", 106.140, 118.340], ["M9", 106.140, 122.340]]
sources.VSS = [["M9", 15.140, 35.340], ["M9", 15.140, 39.340], ["M9", 15.140, 43.340], ["M9", 15.140, 47.340], ["M9", 16.180, 35.340], ["M9", 16.180, 39.340], ["M9", 16.180, 43.340], ["M9", 16.180, 47.340], ["M9", 17.220, 35.340], ["M9", 17.220, 39.340], ["M9", 17.220, 43.340], ["M9", 17.220, 47.340], ["M9", 18.260, 35.340], ["M9", 18.260, 39.340], ["M9", 18.260, 43.340], ["M9", 18.260, 47.340], ["M9", 19.300, 35.340], ["M9", 19.300, 39.340], ["M9", 19.300, 43.340], ["M9", 19.300, 47.340], ["M9", 20.340, 35.340], ["M9", 20.340, 39.340], ["M9", 20.340, 43.340], ["M9", 20.340, 47.340], ["M9", 21.380, 35.340], ["M9", 21.380, 39.340], ["M9", 21.380, 43.340], ["M9", 21.380, 47.340], ["M9", 22.420, 35.340], ["M9", 22.420, 39.340], ["M9", 22.420, 43.340], ["M9", 22.420, 47.340], ["M9", 23.460, 35.340], ["M9", 23.460, 39.340], ["M9", 23.460, 43.340], ["M9", 23.460, 47.340], ["M9", 24.500, 35.340], ["M9", 24.500, 39.340], ["M9", 24.500, 43.340], ["M9", 24.500, 47.340], ["M9", 25.540, 35.340], ["M9", 25.540, 39.340], ["M9", 25.540, 43.340], ["M9", 25.540, 47.340], ["M9", 26.580, 35.340], ["M9", 26.580, 39.340], ["M9", 26.580, 43.340], ["M9", 26.580, 47.340], ["M9", 27.620, 35.340], ["M9", 27.620, 39.340], ["M9", 27.620, 43.340], ["M9", 27.620, 47.340], ["M9", 28.660, 35.340], ["M9", 28.660, 39.340], ["M9", 28.660, 43.340], ["M9", 28.660, 47.340], ["M9", 29.700, 35.340], ["M9", 29.700, 39.340], ["M9", 29.700, 43.340], ["M9", 29.700, 47.340], ["M9", 30.740, 35.340], ["M9", 30.740, 39.340], ["M9", 30.740, 43.340], ["M9", 30.740, 47.340], ["M9", 65.060, 35.340], ["M9", 65.060, 39.340], ["M9", 65.060, 43.340], ["M9", 65.060, 47.340], ["M9", 66.100, 35.340], ["M9", 66.100, 39.340], ["M9", 66.100, 43.340], ["M9", 66.100, 47.340], ["M9", 67.140, 35.340], ["M9", 67.140, 39.340], ["M9", 67.140, 43.340], ["M9", 67.140, 47.340], ["M9", 68.180, 35.340], ["M9", 68.180, 39.340], ["M9", 68.180, 43.340], ["M9", 68.180, 47.340], ["M9", 69.220, 35.340], ["M9", 69.220, 39.340], ["M9", 69.220, 43.340], ["M9", 69.220, 47.340], ["M9", 70.260, 35.340], ["M9", 70.260, 39.340], ["M9", 70.260, 43.340], ["M9", 70.260, 47.340], ["M9", 71.300, 35.340], ["M9", 71.300, 39.340], ["M9", 71.300, 43.340], ["M9", 71.300, 47.340], ["M9", 72.340, 35.340], ["M9", 72.340, 39.340], ["M9", 72.340, 43.340], ["M9", 72.340, 47.340], ["M9", 73.380, 35.340], ["M9", 73.380, 39.340], ["M9", 73.380, 43.340], ["M9", 73.380, 47.340], ["M9", 74.420, 35.340], ["M9", 74.420, 39.340], ["M9", 74.420, 43.340], ["M9", 74.420, 47.340], ["M9", 75.460, 35.340], ["M9", 75.460, 39.340], ["M9", 75.460, 43.340], ["M9", 75.460, 47.340], ["M9", 76.500, 35.340], ["M9", 76.500, 39.340], ["M9", 76.500, 43.340], ["M9", 76.500, 47.340], ["M9", 77.540, 35.340], ["M9", 77.540, 39.340], ["M9", 77.540, 43.340], ["M9", 77.540, 47.340], ["M9", 78.580, 35.340], ["M9", 78.580, 39.340], ["M9", 78.580, 43.340], ["M9", 78.580, 47.340], ["M9", 79.620, 35.340], ["M9", 79.620, 39.340], ["M9", 79.620, 43.340], ["M9", 79.620, 47.340], ["M9", 80.660, 35.340], ["M9", 80.660, 39.340], ["M9", 80.660, 43.340], ["M9", 80.660, 47.340], ["M9", 15.140, 85.340], ["M9", 15.140, 89.340], ["M9", 15.140, 93.340], ["M9", 15.140, 97.340], ["M9", 16.180, 85.340], ["M9", 16.180, 89.340], ["M9", 16.180, 93.340], ["M9", 16.180, 97.340], ["M9", 17.220, 85.340], ["M9", 17.220, 89.340], ["M9", 17.220, 93.340], ["M9", 17.220, 97.340], ["M9", 18.260, 85.340], ["M9", 18.260, 89.340], ["M9", 18.260, 93.340], ["M9", 18.260, 97.340], ["M9", 19.300, 85.340], ["M9", 19.300, 89.340], ["M9", 19.300, 93.340], ["M9", 19.300, 97.340], ["M9", 20.340, 85.340], ["M9", 20.340, 89.340], ["M9", 20.340, 93.340], ["M9", 20.340, 97.340], ["M9", 21.380, 85.340], ["M9", 21.380, 89.340], ["M9", 21.380, 93.340], ["M9", 21.380, 97.340], ["M9", 22.420, 85.340], ["M9", 22.420, 89.340], ["M9", 22.420, 93.340], ["M9", 22.420, 97.340], ["M9", 23.460, 85.340], ["M9", 23.460, 89.340], ["M9", 23.460, 93.340], ["M9", 23.460, 97.340], ["M9", 24.500, 85.340], ["M9", 24.500, 89.340], ["M9", 24.500, 93.340], ["M9", 24.500, 97.340], ["M9", 25.540, 85.340], ["M9", 25.540, 89.340], ["M9", 25.540, 93.340], ["M9", 25.540, 97.340], ["M9", 26.580, 85.340], ["M9", 26.580, 89.340], ["M9", 26.580, 93.340], ["M9", 26.580, 97.340], ["M9", 27.620, 85.340], ["M9", 27.620, 89.340], ["M9", 27.620, 93.340], ["M9", 27.620, 97.340], ["M9", 28.660, 85.340], ["M9", 28.660, 89.340], ["M9", 28.660, 93.340], ["M9", 28.660, 97.340], ["M9", 29.700, 85.340], ["M9", 29.700, 89.340], ["M9", 29.700, 93.340], ["M9", 29.700, 97.340], ["M9", 30.740, 85.340], ["M9", 30.740, 89.340], ["M9", 30.740, 93.340], ["M9", 30.740, 97.340], ["M9", 65.060, 85.340], ["M9", 65.060, 89.340], ["M9", 65.060, 93.340], ["M9", 65.060, 97.340], ["M9", 66.100, 85.340], ["M9", 66.100, 89.340], ["M9", 66.100, 93.340], ["M9", 66.100, 97.340], ["M9", 67.140, 85.340], ["M9", 67.140, 89.340], ["M9", 67.140, 93.340], ["M9", 67.140, 97.340], ["M9", 68.180, 85.340], ["M9", 68.180, 89.340], ["M9", 68.180, 93.340], ["M9", 68.180, 97.340], ["M9", 69.220, 85.340], ["M9", 69.220, 89.340], ["M9", 69.220, 93.340], ["M9", 69.220, 97.340], ["M9", 70.260, 85.340], ["M9", 70.260, 89.340], ["M9", 70.260, 93.340], ["M9", 70.260, 97.340], ["M9", 71.300, 85.340], ["M9", 71.300, 89.340], ["M9", 71.300, 93.340], ["M9", 71.300, 97.340], ["M9", 72.340, 85.340], ["M9", 72.340, 89.340], ["M9", 72.340, 93.340], ["M9", 72.340, 97.340], ["M9", 73.380, 85.340], ["M9", 73.380, 89.340], ["M9", 73.380, 93.340], ["M9", 73.380, 97.340], ["M9", 74.420, 85.340], ["M9", 74.420, 89.340], ["M9", 74.420, 93.340], ["M9", 74.420, 97.340], ["M9", 75.460, 85.340], ["M9", 75.460, 89.340], ["M9", 75.460, 93.340], ["M9", 75.460, 97.340], ["M9", 76.500, 85.340], ["M9", 76.500, 89.340], ["M9", 76.500, 93.340], ["M9", 76.500, 97.340], ["M9", 77.540, 85.340], ["M9", 77.540, 89.340], ["M9", 77.540, 93.340], ["M9", 77.540, 97.340], ["M9", 78.580, 85.340], ["M9", 78.580, 89.340], ["M9", 78.580, 93.340], ["M9", 78.580, 97.340], ["M9", 79.620, 85.340], ["M9", 79.620, 89.340], ["M9", 79.620, 93.340], ["M9", 79.620, 97.340], ["M9", 80.660, 85.340], ["M9", 80.660, 89.340], ["M9", 80.660, 93.340], ["M9", 80.660, 97.340], ["M9", 15.140, 135.340], ["M9", 15.140, 139.340], ["M9", 15.140, 143.340], ["M9", 15.140, 147.340], ["M9", 16.180, 135.340], ["M9", 16.180, 139.340], ["M9", 16.180, 143.340], ["M9", 16.180, 147.340], ["M9", 17.220, 135.340], ["M9", 17.220, 139.340], ["M9", 17.220, 143.340], ["M9", 17.220, 147.340], ["M9", 18.260, 135.340], ["M9", 18.260, 139.340], ["M9", 18.260, 143.340], ["M9", 18.260, 147.340], ["M9", 19.300, 135.340], ["M9", 19.300, 139.340], ["M9", 19.300, 143.340], ["M9", 19.300, 147.340], ["M9", 20.340, 135.340], ["M9", 20.340, 139.340], ["M9", 20.340, 143.340], ["M9", 20.340, 147.340], ["M9", 21.380, 135.340], ["M9", 21.380, 139.340], ["M9", 21.380, 143.340], ["M9", 21.380, 147.340], ["M9", 22.420, 135.340], ["M9", 22.420, 139.340], ["M9", 22.420, 143.340], ["M9", 22.420, 147.340], ["M9", 23.460, 135.340], ["M9", 23.460, 139.340], ["M9", 23.460, 143.340], ["M9", 23.460, 147.340], ["M9", 24.500, 135.340], ["M9", 24.500, 139.340], ["M9", 24.500, 143.340], ["M9", 24.500, 147.340], ["M9", 25.540, 135.340], ["M9", 25.540, 139.340], ["M9", 25.540, 143.340], ["M9", 25.540, 147.340], ["M9", 26.580, 135.340], ["M9", 26.580, 139.340], ["M9", 26.580, 143.340], ["M9", 26.580, 147.340], ["M9", 27.620, 135.340], ["M9", 27.620, 139.340], ["M9", 27.620, 143.340], ["M9", 27.620, 147.340], ["M9", 28.660, 135.340], ["M9", 28.660, 139.340], ["M9", 28.660, 143.340], ["M9", 28.660, 147.340], ["M9", 29.700, 135.340], ["M9", 29.700, 139.340], ["M9", 29.700, 143.340], ["M9", 29.700, 147.340], ["M9", 30.740, 135.340], ["M9", 30.740, 139.340], ["M9", 30.740, 143.340], ["M9", 30.740, 147.340], ["M9", 65.060, 135.340], ["M9", 65.060, 139.340], ["M9", 65.060, 143.340], ["M9", 65.060, 147.340], ["M9", 66.100, 135.340], ["M9", 66.100, 139.340], ["M9", 66.100, 143.340], ["M9", 66.100, 147.340], ["M9", 67.140, 135.340], ["M9", 67.140, 139.340], ["M9", 67.140, 143.340], ["M9", 67.140, 147.340], ["M9", 68.180, 135.340], ["M9", 68.180, 139.340], ["M9", 68.180, 143.340], ["M9", 68.180, 147.340], ["M9", 69.220, 135.340], ["M9", 69.220, 139.340], ["M9", 69.220, 143.340], ["M9", 69.220, 147.340], ["M9", 70.260, 135.340], ["M9", 70.260, 139.340], ["M9", 70.260, 143.340], ["M9", 70.260, 147.340], ["M9", 71.300, 135.340], ["M9", 71.300, 139.340], ["M9", 71.300, 143.340], ["M9", 71.300, 147.340], ["M9", 72.340, 135.340], ["M9", 72.340, 139.340], ["M9", 72.340, 143.340], ["M9", 72.340, 147.340], ["M9", 73.380, 135.340], ["M9", 73.380, 139.340], ["M9", 73.380, 143.340], ["M9", 73.380, 147.340], ["M9", 74.420, 135.340], ["M9", 74.420, 139.340], ["M9", 74.420, 143.340], ["M9", 74.420, 147.340], ["M9", 75.460, 135.340], ["M9", 75.460, 139.340], ["M9", 75.460, 143.340], ["M9", 75.460, 147.340], ["M9", 76.500, 135.340], ["M9", 76.500, 139.340], ["M9", 76.500, 143.340], ["M9", 76.500, 147.340], ["M9", 77.540, 135.340], ["M9", 77.540, 139.340], ["M9", 77.540, 143.340], ["M9", 77.540, 147.340], ["M9", 78.580, 135.340], ["M9", 78.580, 139.340], ["M9", 78.580, 143.340], ["M9", 78.580, 147.340], ["M9", 79.620, 135.340], ["M9", 79.620, 139.340], ["M9", 79.620, 143.340], ["M9", 79.620, 147.340], ["M9", 80.660, 135.340], ["M9", 80.660, 139.340], ["M9", 80.660, 143.340], ["M9", 80.660, 147.340]]

# Hand-off views of the compact derivative, committed by make compact-views-commit
# The pin-order file names its revision in its first line, so the compact's own pin check compares its
# rows with B0's instead (check-compact-pins).
[[rebuilt]]
committed = "views/compact/store_mshr.lef"
built = "build/compact/pnr/views/store_mshr.lef"

[[rebuilt]]
committed = "views/compact/store_mshr_*.lib"
built = "build/compact/pnr/views/store_mshr_*.lib"
