# Global placement stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
set reports $::env(REPORTS)

# Place for timing
# The density target is the plan's regional limit, so no region packs above it.
global_placement -timing_driven -density $region_density_limit

# Stitch the scan chains by placement
source [file dirname [info script]]/scan_stitch.tcl

# Buffer the ports and place again
buffer_ports
global_placement -timing_driven -incremental -density $region_density_limit

# Check the stitched design
check_constraints
check_supplies 0
check_macros

# Report and save
source [file dirname [info script]]/reports.tcl
estimate_parasitics -placement
report_placed_design global_place
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
