# Clock tree repair stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
source [file dirname [info script]]/scan_order.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Report the tree
# This session read the constraints with clock_tree_built set, so port budgets count from the
# registers' mean arrival.
estimate_parasitics -placement
report_clock_arrivals $reports/cts_clock_arrivals.txt $corners
report_clock_skew -digits 1 > $reports/cts_clock_skew.txt

# Report hold into the macros and scan inputs before repair
set hold_margin 5
report_macro_hold $reports/cts_macro_hold.txt $corners
report_scan_hold $reports/cts_scan_hold.txt $corners $hold_margin

# Repair setup and hold at both corners
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_design
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Count the hold buffers on macro inputs
lassign [count_macro_hold_buffers $before] hold_buffers buffered_inputs macro_inputs
set out [open $reports/cts_macro_hold_buffers.txt w]
puts $out "hold buffers on macro inputs  $hold_buffers"
puts $out "macro inputs with a buffer    $buffered_inputs"
puts $out "macro inputs                  $macro_inputs"
close $out
puts "cts: $hold_buffers hold buffers on $buffered_inputs of $macro_inputs macro inputs"

# Count the hold buffers on scan inputs
lassign [count_scan_hold_buffers $before] hold_buffers buffered_inputs scan_inputs
set out [open $reports/cts_scan_hold_buffers.txt w]
puts $out "hold buffers on scan inputs   $hold_buffers"
puts $out "scan inputs with a buffer     $buffered_inputs"
puts $out "scan inputs                   $scan_inputs"
close $out
puts "cts: $hold_buffers hold buffers on $buffered_inputs of $scan_inputs scan inputs"

# Check, report and save
check_constraints
check_supplies
check_macros
report_placed_design cts
report_worst_slack -min -digits 1 >> $reports/cts_summary.txt
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
