# Functional ECO on the routed layout

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/eco_procs.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Record the start
# Every start cell's master and place are kept, so that the counts below compare with them.
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [$inst getLocation]
}

# Open the incremental routing session
# Fillers go first, so that new cells find free sites; the final stage puts them back.
remove_fillers
global_route -start_incremental

# Apply the patch
apply_patch $::env(PATCH)
sweep_dead_logic
puts "eco: [llength $::eco_added] cells added, [llength $::eco_removed] removed"

# Place the new cells
# Each starts at the centre of what it connects to; every other cell is locked, so that the
# legalizer moves only new ones.
seed_places
set movable [dict create {*}[concat {*}[lmap name $::eco_added { list $name 1 }]]]
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Join new flops to the clock tree and the scan chains
connect_new_flops $reports/eco_scan.txt

# Route the touched nets
set rerouted [touched_nets]
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
detailed_route -output_drc $reports/eco_route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $reports/eco_route_drc_check.rpt
check_antennas -report_file $reports/eco_antennas.rpt
check_wiring

# Fill and check
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies
check_macros

# Save
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)

# Report the change
report_eco_counts $reports/eco_counts.txt $rerouted
