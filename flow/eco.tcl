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
spread_equal_loads $::env(PATCH) 4
buffer_crowded_nets 8 BUFx4f_ASAP7_75t_R
size_new_drivers 4 INVx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R

# Join new flops to the clock tree and the scan chains
connect_new_flops $reports/eco_scan.txt

# Route the touched nets
route_touched [touched_nets] eco

# Repair timing where the patch broke it
# Repair sees the extracted wires; only the cells that it adds, resizes or moves are placed and
# their nets routed again.
extract_eco_parasitics $corners $::env(OUTPUT_SPEF)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "eco: worst setup [format %.1f $setup] ps, worst hold [format %.1f $hold] ps after the first route"
if {$setup < 0 || $hold < 0} {
    repair_eco_timing $corners
    extract_eco_parasitics $corners $::env(OUTPUT_SPEF)
}

# Fill and check
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies
check_macros

# Save
# Extraction drops the router's patches, so the database, DEF and netlist are written first.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
extract_eco_parasitics $corners $::env(OUTPUT_SPEF)

# Report the change
report_eco_counts $reports/eco_counts.txt [dict values $::eco_nets]
