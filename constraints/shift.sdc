# Store MSHR unit, scan shift mode

# Units are ps and fF, as in the ASAP7 libraries.

# Shift clocks
# The tester runs both clocks at 100 MHz with the same time origin. Each chain stays on one clock,
# so no path needs a lockup latch.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Macro derates
# The fakeregfile macros have a typical view only, so their delays and checks carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeregfile_*]

# Test controls
# Shift mode holds the scan enable and the test mode high: every scan flop takes SI, every clock
# gate is open, and the reset synchronizers pass the reset ports straight through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set config_clock [at_mean_arrival cfg_clk]

# Configuration side: AXI4-Lite, its reset and the last chain
set config_inputs [concat [get_ports axi_* -filter "direction == input"] [get_ports {cfg_rst_n scan_in[31]}]]
set_input_delay {*}$config_clock -max 3000 $config_inputs
set_input_delay {*}$config_clock -min 0 $config_inputs
set config_outputs [concat [get_ports axi_* -filter "direction == output"] [get_ports {scan_out[31]}]]
set_output_delay {*}$config_clock -max 3000 $config_outputs
set_output_delay {*}$config_clock -min 0 $config_outputs

# Core side: every other port, the resets and chains 0 to 30 among them
set config_names [lmap port [concat $config_inputs $config_outputs] { get_name $port }]
set core_inputs [lmap port [all_inputs -no_clocks] { if {[get_name $port] in $config_names} continue; set port }]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [lmap port [all_outputs] { if {[get_name $port] in $config_names} continue; set port }]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs
