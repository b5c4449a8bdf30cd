# Detailed placement stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl

# Repair slew, load and fanout
# scan_en is held by case analysis in both modes, so its tree needs -case_ports.
estimate_parasitics -placement
repair_design -case_ports

# Legalize
detailed_placement
check_placement -verbose

# Check, report and save
check_constraints
check_supplies
check_macros
estimate_parasitics -placement
report_placed_design place
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
