# Placement reports

# List the plan's regions
# Each region is {name x0 y0 x1 y1} in um, found from the placed macros and the core.
proc plan_regions {} {
    global west_band predictor_height macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    lassign [lmap v [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$v / double($dbu)} }] left bottom right top
    set columns {}
    set predictor_bottom $top
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {[$box yMin] / double($dbu)}]
        if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
            set predictor_bottom [expr {min($predictor_bottom, $y0 - $macro_halo)}]
        } else {
            dict set columns [format %.3f $x0] [list [expr {$x0 - $macro_halo}] [expr {[$box xMax] / double($dbu) + $macro_halo}]]
        }
    }
    lassign [lmap key [lsort -real [dict keys $columns]] { dict get $columns $key }] west east
    set inner [expr {$left + $west_band}]
    return [list \
        [list west_interface $left $bottom $inner $top] \
        [list mshr_file $inner $bottom [lindex $west 0] $predictor_bottom] \
        [list predictor $inner $predictor_bottom [lindex $west 0] $top] \
        [list west_column {*}[lindex $west 0] $bottom [lindex $west 1] $top] \
        [list merge_channel [lindex $west 1] $bottom [lindex $east 0] $top] \
        [list east_column [lindex $east 0] $bottom [lindex $east 1] $top] \
        [list east_interface [lindex $east 1] $bottom $right $top]]
}

# Measure each region's density
# Cells count by their centre; the free area leaves out macros with their halos.
proc report_regions {file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set regions [plan_regions]
    foreach region $regions { set used([lindex $region 0]) 0.0 }
    set blocked {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            lappend blocked [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$v / double($dbu)} }]
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set area [expr {[$box dx] * double([$box dy]) / $dbu / $dbu}]
        foreach region $regions {
            lassign $region name x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set used($name) [expr {$used($name) + $area}]; break }
        }
    }
    global macro_halo
    set out [open $file w]
    puts $out [format "%-16s %8s %8s %8s %8s %10s %10s %8s" region x0 y0 x1 y1 free_um2 cells_um2 density]
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set free [expr {($x1 - $x0) * ($y1 - $y0)}]
        foreach macro $blocked {
            lassign $macro mx0 my0 mx1 my1
            set dx [expr {min($x1, $mx1 + $macro_halo) - max($x0, $mx0 - $macro_halo)}]
            set dy [expr {min($y1, $my1 + $macro_halo) - max($y0, $my0 - $macro_halo)}]
            if {$dx > 0 && $dy > 0} { set free [expr {$free - $dx * $dy}] }
        }
        puts $out [format "%-16s %8.1f %8.1f %8.1f %8.1f %10.1f %10.1f %8.3f" $name $x0 $y0 $x1 $y1 $free $used($name) [expr {$used($name) / $free}]]
    }
    close $out
}

# Sum slack by clock
proc report_clock_slack {file} {
    set out [open $file w]
    puts $out [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 -endpoint_path_count 1]
        set worst 1e30
        set total 0.0
        set failing 0
        foreach path $ends {
            set slack [$path slack]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
        }
        puts $out [format "%-10s %10.1f %12.1f %10d" $clock [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
    }
    close $out
}

# Write the stage's reports
proc report_placed_design {stage} {
    global loop_from loop_to
    set reports $::env(REPORTS)
    report_regions $reports/${stage}_regions.txt
    report_clock_slack $reports/${stage}_clock_slack.txt
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_worst_paths.txt
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $reports/${stage}_worst_paths.txt

    # Report the M1 loop
    set loop_starts [get_cells -quiet $loop_from]
    set loop_ends [get_cells -quiet $loop_to]
    if {[llength $loop_starts] && [llength $loop_ends]} {
        report_checks -path_delay max -from $loop_starts -to $loop_ends -group_path_count 3 -endpoint_path_count 1 \
            -digits 1 > $reports/${stage}_line_match.txt
    } else {
        error "reports: no registers match $loop_from or $loop_to"
    }

    # Report the bank reads into wr_data
    set banks [get_cells -quiet [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} { $inst getName } else continue }]]
    set write_registers [get_fanin -to [get_ports wr_data*] -startpoints_only -only_cells]
    report_checks -path_delay max -from $banks -to $write_registers -group_path_count 8 -endpoint_path_count 1 \
        -digits 1 > $reports/${stage}_bank_to_wr_data.txt

    # Count the cells
    set counts [dict create cells 0 macros 0 taps 0 scan_flops 0 plain_flops 0 clock_gates 0 buffers 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} { dict incr counts macros; continue }
        dict incr counts cells
        switch -glob -- $master {
            TAPCELL* { dict incr counts taps }
            SDF* { dict incr counts scan_flops }
            DFF* { dict incr counts plain_flops }
            ICG* { dict incr counts clock_gates }
            BUF* - HB* { dict incr counts buffers }
        }
    }
    set out [open $reports/${stage}_summary.txt w]
    dict for {kind count} $counts { puts $out [format "%-12s %8d" $kind $count] }
    close $out
    report_worst_slack -max -digits 1 >> $reports/${stage}_summary.txt
    report_tns -digits 1 >> $reports/${stage}_summary.txt
    report_design_area >> $reports/${stage}_summary.txt
    puts "reports: $stage written to $reports"
}
