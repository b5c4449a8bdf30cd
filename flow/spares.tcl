# Spare cells for metal-only changes
#
# A plan that sets spare_clusters gets that many clusters of spare cells, spread over the standard-cell
# area so that every site lies within spare_reach um of a cluster. Each cluster holds the cells of
# spare_cluster_cells with their inputs tied low and their outputs open, and one scan flop of each
# master in spare_cluster_flops, clocked from the clk port with its data input tied low. The flops join the
# chains when they are stitched after this step, and the clock tree takes them as sinks. The gates and
# the tie cells are dont_touch, so that repair keeps them as they are; the flops are not, because the
# tree builder stops on a dont_touch sink.
#
# Sourced by the global placement stage after the first placement: insert_spares creates and places the
# clusters, and place_spares puts them back at their clusters after a later incremental placement.

# Free standard-cell area as points on a grid, outside the macros and their halos
proc spare_free_points {step} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left [expr {[$core xMin] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu)}]
    set top [expr {[$core yMax] / double($dbu)}]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
    set points {}
    for {set y [expr {$bottom + $step / 2}]} {$y < $top} {set y [expr {$y + $step}]} {
        for {set x [expr {$left + $step / 2}]} {$x < $right} {set x [expr {$x + $step}]} {
            set free 1
            foreach box $keepouts {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set free 0; break }
            }
            if {$free} { lappend points [list $x $y] }
        }
    }
    return [list $points [list $left $bottom $right $top]]
}

# Cluster centres
# The core is cut into a grid of about spare_clusters cells in the core's proportions, each grid cell
# that holds free area seeds a centre at that area's centroid, and a few rounds of nearest-centre
# assignment (Lloyd's) even out the reach. The result depends on the floorplan alone.
proc spare_centres {points outline count} {
    lassign $outline left bottom right top
    set width [expr {$right - $left}]
    set height [expr {$top - $bottom}]
    set columns [expr {max(1, int(round(sqrt($count * $width / $height))))}]
    set rows [expr {int(ceil(double($count) / $columns))}]
    array set sum_x {}
    array set sum_y {}
    array set number {}
    foreach point $points {
        lassign $point x y
        set cell [expr {min($columns - 1, int(($x - $left) / $width * $columns))}],[expr {min($rows - 1, int(($y - $bottom) / $height * $rows))}]
        if {![info exists number($cell)]} { set number($cell) 0; set sum_x($cell) 0.0; set sum_y($cell) 0.0 }
        incr number($cell)
        set sum_x($cell) [expr {$sum_x($cell) + $x}]
        set sum_y($cell) [expr {$sum_y($cell) + $y}]
    }
    set centres {}
    foreach cell [lsort -dictionary [array names number]] {
        lappend centres [list [expr {$sum_x($cell) / $number($cell)}] [expr {$sum_y($cell) / $number($cell)}]]
    }
    for {set round 0} {$round < 8} {incr round} {
        set totals [lrepeat [llength $centres] {0.0 0.0 0}]
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance Inf
            set index 0
            foreach centre $centres {
                set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
                if {$distance < $best_distance} { set best $index; set best_distance $distance }
                incr index
            }
            lassign [lindex $totals $best] tx ty tn
            lset totals $best [list [expr {$tx + $x}] [expr {$ty + $y}] [expr {$tn + 1}]]
        }
        set moved {}
        foreach centre $centres total $totals {
            lassign $total tx ty tn
            lappend moved [expr {$tn ? [list [expr {$tx / $tn}] [expr {$ty / $tn}]] : $centre}]
        }
        set centres $moved
    }
    # Snap each centre to the nearest free point, so that no cluster starts inside a halo
    set snapped {}
    foreach centre $centres {
        set best_distance Inf
        foreach point $points {
            set distance [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
            if {$distance < $best_distance} { set best_distance $distance; set best $point }
        }
        lappend snapped $best
    }
    return $snapped
}

# Farthest free point from every centre
proc spare_reach_of {points centres} {
    set worst 0.0
    set where {}
    foreach point $points {
        lassign $point x y
        set nearest Inf
        foreach centre $centres {
            set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
        }
        if {$nearest > $worst} { set worst $nearest; set where $point }
    }
    return [list $worst $where]
}

# Create the clusters
proc insert_spares {} {
    global spare_clusters spare_cluster_cells spare_cluster_flops spare_reach spare_tie spare_tie_fanout spare_sites
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set db [ord::get_db]
    lassign [spare_free_points 1.08] points outline
    set centres [spare_centres $points $outline $spare_clusters]
    lassign [spare_reach_of $points $centres] reach where
    puts [format "spares: %d clusters, farthest free point %.1f um from a cluster (at %.1f %.1f)" \
        [llength $centres] $reach {*}$where]
    if {$reach > $spare_reach} {
        error [format "spares: a free point lies %.1f um from the nearest cluster, the plan allows %.1f" $reach $spare_reach]
    }
    set clock_net [[$block findBTerm clk] getNet]
    set scan_enable [$block findNet scan_en]
    if {$clock_net eq "NULL" || $scan_enable eq "NULL"} { error "spares: no clk or scan_en net" }
    set tie_master [$db findMaster $spare_tie]
    if {$tie_master eq "NULL"} { error "spares: no tie cell $spare_tie" }
    set spare_sites {}
    set count 0
    set index 0
    foreach centre $centres {
        lassign $centre x y
        set cells {}
        set ties {}
        set tie_net ""
        set tie_loads 0
        # Gates: each input on a tie net, a new tie cell every spare_tie_fanout inputs
        foreach {master_name copies} [concat $spare_cluster_cells $spare_cluster_flops] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no master $master_name" }
            set is_flop [expr {[lsearch -exact $spare_cluster_flops $master_name] >= 0}]
            for {set copy 0} {$copy < $copies} {incr copy} {
                set name [format "spare_%02d_%s_%d" $index [regsub {_ASAP7_75t_\w+$} $master_name {}] $copy]
                set inst [odb::dbInst_create $block $master $name]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
                    set pin [$mterm getName]
                    if {$is_flop && $pin eq "CLK"} { [$inst findITerm CLK] connect $clock_net; continue }
                    if {$is_flop && $pin eq "SE"} { [$inst findITerm SE] connect $scan_enable; continue }
                    if {$is_flop && $pin eq "SI"} continue
                    if {$tie_net eq "" || $tie_loads >= $spare_tie_fanout} {
                        set tie [odb::dbInst_create $block $tie_master [format "spare_%02d_tie_%d" $index [llength $ties]]]
                        set tie_net [odb::dbNet_create $block [format "spare_%02d_low_%d" $index [llength $ties]]]
                        [$tie findITerm L] connect $tie_net
                        $tie setDoNotTouch 1
                        lappend ties $tie
                        set tie_loads 0
                    }
                    [$inst findITerm $pin] connect $tie_net
                    incr tie_loads
                }
                if {!$is_flop} { $inst setDoNotTouch 1 }
                lappend cells $inst
                incr count
            }
        }
        foreach tie $ties { [[$tie findITerm L] getNet] setDoNotTouch 1 }
        lappend spare_sites [list $x $y [concat $cells $ties]]
        incr index
    }
    global_connect
    place_spares
    puts "spares: $count spare cells in [llength $centres] clusters"
}

# Put every spare cell at its cluster's centre
# The cells of a cluster are laid in a short row block around the centre, which legalization then
# fits into the nearest free sites.
proc place_spares {} {
    global spare_sites
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach site $spare_sites {
        lassign $site x y cells
        set offset 0
        foreach inst $cells {
            set width [[$inst getMaster] getWidth]
            set row [expr {$offset / round(2.0 * $dbu)}]
            set column [expr {$offset % round(2.0 * $dbu)}]
            $inst setLocation [expr {round($x * $dbu) - round(1.0 * $dbu) + $column}] \
                [expr {round($y * $dbu) + ($row - 1) * round(0.27 * $dbu)}]
            $inst setPlacementStatus PLACED
            incr offset $width
        }
    }
}
