# Global-route congestion over the macros
# Reads a globally routed database (INPUT_DB) and writes, for each macro and each routing layer from M4
# to M7, the tracks that the global router used over the macro against those it had (summed over the
# gcells that the macro covers), the fullest gcell, and how many gcells are over 90% or over their
# capacity. A power strap over a macro takes tracks from these layers, so this shows what the grid
# leaves the buses that cross the columns. Output: $REPORTS/column_congestion.txt.

read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || $grid eq ""} {
    puts "column_congestion: error: $::env(INPUT_DB) has no global-route grid"
    exit 1
}
set xs [$grid getGridX]
set ys [$grid getGridY]
set dbu [$block getDbUnitsPerMicron]
set layers {M4 M5 M6 M7}

# Index of the gcell that holds a coordinate
proc cell_index {edges value} {
    set index 0
    for {set i 0} {$i < [llength $edges]} {incr i} {
        if {[lindex $edges $i] <= $value} { set index $i } else { break }
    }
    return $index
}

set out [open $::env(REPORTS)/column_congestion.txt w]
puts $out "# Global-route use over each macro: used/capacity tracks, fullest gcell, gcells over 90% and over 100%"
puts $out [format "%-22s %-6s %9s %9s %6s %6s %5s %5s" macro layer used capacity share max >90% >100%]
set totals {}
set macros 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set box [$inst getBBox]
    set i0 [cell_index $xs [$box xMin]]
    set i1 [cell_index $xs [expr {[$box xMax] - 1}]]
    set j0 [cell_index $ys [$box yMin]]
    set j1 [cell_index $ys [expr {[$box yMax] - 1}]]
    foreach name $layers {
        set layer [$tech findLayer $name]
        set used 0.0
        set capacity 0.0
        set worst 0.0
        set over90 0
        set over100 0
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                set c [$grid getCapacity $layer $i $j]
                set u [$grid getUsage $layer $i $j]
                set used [expr {$used + $u}]
                set capacity [expr {$capacity + $c}]
                if {$c > 0} {
                    set ratio [expr {$u / double($c)}]
                    if {$ratio > $worst} { set worst $ratio }
                    if {$ratio > 0.9} { incr over90 }
                    if {$u > $c} { incr over100 }
                } elseif {$u > 0} {
                    incr over100
                    set worst 9.99
                }
            }
        }
        set share [expr {$capacity > 0 ? $used / $capacity : 0.0}]
        puts $out [format "%-22s %-6s %9.0f %9.0f %6.3f %6.3f %5d %5d" \
            [$inst getName] $name $used $capacity $share $worst $over90 $over100]
        dict incr totals "$name used" [expr {int($used)}]
        dict incr totals "$name capacity" [expr {int($capacity)}]
        dict incr totals "$name over90" $over90
        dict incr totals "$name over100" $over100
    }
}
if {$macros == 0} {
    puts "column_congestion: error: no macro in $::env(INPUT_DB)"
    exit 1
}
foreach name $layers {
    set used [dict get $totals "$name used"]
    set capacity [dict get $totals "$name capacity"]
    puts $out [format "%-22s %-6s %9d %9d %6.3f %6s %5d %5d" "all $macros macros" $name $used $capacity \
        [expr {$capacity > 0 ? $used / double($capacity) : 0.0}] - \
        [dict get $totals "$name over90"] [dict get $totals "$name over100"]]
}

# Use over each region of the plan
# With the plan (PLAN), the regions that the placement reports name get the same figures on every
# signal layer from M2 to M7, over the gcells whose centres lie in the region.
if {[info exists ::env(PLAN)]} {
    source $::env(PLAN)
    source [file dirname [info script]]/reports.tcl
    set centres_x {}
    for {set i 0} {$i < [llength $xs]} {incr i} {
        set next [expr {$i + 1 < [llength $xs] ? [lindex $xs [expr {$i + 1}]] : [[$block getDieArea] xMax]}]
        lappend centres_x [expr {([lindex $xs $i] + $next) / 2.0 / $dbu}]
    }
    set centres_y {}
    for {set j 0} {$j < [llength $ys]} {incr j} {
        set next [expr {$j + 1 < [llength $ys] ? [lindex $ys [expr {$j + 1}]] : [[$block getDieArea] yMax]}]
        lappend centres_y [expr {([lindex $ys $j] + $next) / 2.0 / $dbu}]
    }
    puts $out ""
    puts $out "# Global-route use over each region of the plan, every signal layer"
    puts $out [format "%-22s %-6s %9s %9s %6s %6s %5s %5s" region layer used capacity share max >90% >100%]
    foreach region [plan_regions] {
        lassign $region name x0 y0 x1 y1
        foreach layer_name {M2 M3 M4 M5 M6 M7} {
            set layer [$tech findLayer $layer_name]
            set used 0.0
            set capacity 0.0
            set worst 0.0
            set over90 0
            set over100 0
            for {set i 0} {$i < [llength $centres_x]} {incr i} {
                set x [lindex $centres_x $i]
                if {$x < $x0 || $x >= $x1} continue
                for {set j 0} {$j < [llength $centres_y]} {incr j} {
                    set y [lindex $centres_y $j]
                    if {$y < $y0 || $y >= $y1} continue
                    set c [$grid getCapacity $layer $i $j]
                    set u [$grid getUsage $layer $i $j]
                    set used [expr {$used + $u}]
                    set capacity [expr {$capacity + $c}]
                    if {$c > 0} {
                        set ratio [expr {$u / double($c)}]
                        if {$ratio > $worst} { set worst $ratio }
                        if {$ratio > 0.9} { incr over90 }
                        if {$u > $c} { incr over100 }
                    } elseif {$u > 0} {
                        incr over100
                        set worst 9.99
                    }
                }
            }
            puts $out [format "%-22s %-6s %9.0f %9.0f %6.3f %6.3f %5d %5d" $name $layer_name $used $capacity \
                [expr {$capacity > 0 ? $used / $capacity : 0.0}] $worst $over90 $over100]
        }
    }
}
close $out
puts "column_congestion: wrote $::env(REPORTS)/column_congestion.txt for $macros macros"
