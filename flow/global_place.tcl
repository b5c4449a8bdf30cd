# Global placement stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
set reports $::env(REPORTS)

# Place for timing
# The density target is the plan's regional limit, so no region packs above it.
global_placement -timing_driven -density $region_density_limit

# Insert the spare cells
# A plan with spare cells gets them here, so that the spare flops join the chains stitched next.
if {[info exists spare_clusters]} {
    source [file dirname [info script]]/spares.tcl
    insert_spares
}

# Stitch the scan chains by placement
source [file dirname [info script]]/scan_stitch.tcl

# Buffer the ports and place again
buffer_ports
global_placement -timing_driven -incremental -density $region_density_limit

# Buffer the inputs left bare
# The timing-driven placement took the port buffer off one store byte enable, which then drove its
# gate directly. Clocks, resets and test controls keep their own trees.
set unbuffered 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name in {clk cfg_clk rst_n cfg_rst_n scan_en scan_mode}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set masters [lmap iterm [$net getITerms] { [$iterm getInst] getMaster }]
    set others [lsearch -all -inline -not -regexp [lmap master $masters { $master getName }] {^BUF}]
    if {[llength $others] == 0} continue
    insert_buffer -buffer_cell BUFx3_ASAP7_75t_L -net [get_nets [$net getName]] -buffer_name input_buffer_$unbuffered \
        -net_name input_buffer_${unbuffered}_net
    incr unbuffered
}
puts "global place: $unbuffered inputs buffered after placement"

# Put the spare cells back at their clusters, which the incremental placement moved
if {[info exists spare_clusters]} { place_spares }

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
