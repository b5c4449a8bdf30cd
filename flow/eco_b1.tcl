# Revision B1 metal-only ECO

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/eco_procs.tcl
source [file dirname [info script]]/clock_reports.tcl
set reports $::env(REPORTS)
set stage_dir $::env(STAGE_DIR)
set block [ord::get_db_block]

# Record every cell's master and place
foreach inst [$block getInsts] {
    set start_master([$inst getName]) [[$inst getMaster] getName]
    set start_place([$inst getName]) [$inst getLocation]
}

# Time the changed endpoints on the compact's extracted wires
proc report_endpoints {file corners pins} {
    set out [open $file w]
    puts $out [format "%-44s %-6s %10s %10s" endpoint corner setup_ps hold_ps]
    foreach pin $pins {
        foreach corner $corners {
            set slacks {}
            foreach side {max min} {
                set paths [find_timing_paths -to $pin -path_delay $side -scene $corner]
                lappend slacks [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
            }
            puts $out [format "%-44s %-6s %10s %10s" $pin $corner {*}$slacks]
        }
    }
    close $out
}

set endpoints {}
foreach line [split [read [open $::env(PATCH)]] "\n"] {
    if {[lindex $line 0] ne "connect"} continue
    set name [lindex $line 1]
    set pin [lindex $line 2]
    set master [[[find_inst $name] getMaster] getName]
    if {[string match SDF* $master] && $pin eq "D"} { lappend endpoints [[find_inst $name] getName]/D }
    if {[string match BUF* $master] || [string match HB* $master]} {
        set net [[[find_inst $name] findITerm Y] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend endpoints [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        }
    }
}
foreach corner $corners { read_spef -corner $corner $::env(INPUT_SPEF) }
report_endpoints $reports/b1_endpoints_before.txt $corners $endpoints

# Rewire the spares
# Each bound spare's inputs leave their tie nets for the design's nets, and the changed registers and the
# two spare flops take the spares' outputs. The router's incremental session sees only these nets.
# Spare gates and their tie nets are dont_touch, so that repair kept them; the bound ones are released, and
# the tie nets keep the attribute for the spares left.
set tie_nets {}
foreach line [split [read [open $::env(PATCH)]] "\n"] {
    if {[lindex $line 0] ne "connect" || ![string match spare_* [lindex $line 1]]} continue
    set inst [find_inst [lindex $line 1]]
    $inst setDoNotTouch 0
    set net [[find_iterm $inst [lindex $line 2]] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend tie_nets [$net getName]
    }
}
global_route -start_incremental
apply_patch $::env(PATCH)
foreach name [lsort -unique $tie_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
write_db $stage_dir/b1_1_wired.odb

# Route the changed nets again
# Their wires are taken off and routed again; no cell moves, and no repair runs.
set rerouted [touched_nets]
route_touched $rerouted b1
write_db $stage_dir/b1_2_routed.odb

# Check that the change moved no cell
report_eco_counts $reports/b1_counts.txt $rerouted
set counts [read [open $reports/b1_counts.txt]]
foreach kind {"added flops" "added logic" "removed" "resized" "moved"} {
    if {![regexp "$kind +(\\d+)" $counts - number] || $number != 0} {
        error "eco b1: $kind is not zero:\n$counts"
    }
}
global_connect
check_placement -verbose
check_supplies
check_macros

# Save before extraction
# Extraction drops the router's patches, so the database, DEF and netlist are written first.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
set out [open $reports/b1_rerouted.txt w]
foreach net $rerouted { puts $out [$net getName] }
close $out

# Extract and time every corner
extract_eco_parasitics $corners $::env(OUTPUT_SPEF)
report_endpoints $reports/b1_endpoints_after.txt $corners $endpoints
report_corner_slack $reports/b1_summary.txt $corners
report_checks -path_delay max -group_path_count 5 -digits 1 > $reports/b1_worst_paths.txt
foreach corner $corners {
    report_checks -path_delay min -scene $corner -group_path_count 3 -digits 1 >> $reports/b1_worst_paths.txt
}
foreach pin $endpoints {
    report_checks -to $pin -path_delay max -fields {slew cap fanout} -digits 1 >> $reports/b1_endpoint_paths.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/b1_electrical.txt
puts [read [open $reports/b1_summary.txt]]
puts [read [open $reports/b1_endpoints_after.txt]]
