# Store MSHR unit limits, 64-entry derivative
# Revision B1's function with 64 entries at 900 MHz, in an outline at 48% starting utilization.
# Clocks, port budgets, layers, IR and Vt are those of the 900 MHz unit.

kind = "block"
kit = "asap7"

# Planned size ceiling: twice the estimate of 57,000 placed cells with spares
cells = 114000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for IR analysis
[power.macro_mw]
fakeregfile_64x64 = 1.4
fakeregfile_128x64 = 1.8

# Clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.030]

# West edge
[[timing.port]]
name = ["st_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# East edge
[[timing.port]]
name = ["l2_req_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["snp_resp_*"]
modes = ["func"]
output_ns = [0.0, 0.550]

[[timing.port]]
name = ["snp_*"]
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = ["wr_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

# North edge
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.000]
output_ns = [0.0, 3.000]

# Drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency
[[goal]]
figure = "bench_store_gbps"
min = 28.8

[[goal]]
figure = "bench_max_miss_to_request_cycles"
max = 5

[[goal]]
figure = "bench_max_full_line_write_cycles"
max = 6

# Store rate under a 64-beat fill stream
[[goal]]
figure = "bench_store_gbps_under_fill"
min = 27.0

# Store rate with every L2 answer 100 cycles after its request
[[goal]]
figure = "bench_store_gbps_long_latency"
min = 28.8

# Die at most about 5% above the estimate of 26,540 um2 at 48% starting utilization
# The project's own checks hold the 48%, the 1.3 ratio and the pin order against B0.
[[goal]]
figure = "die_area_um2"
max = 28000.0
