# Scan chain order

# Find the reset synchronizer copies
# The registers beside an asynchronously cleared stage, in the same module, are the synchronizer's
# own; no chain may start or end on one.
proc synchronizer_modules {} {
    set modules {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
            lappend modules [string range [$inst getName] 0 [string last . [$inst getName]]]
        }
    }
    return $modules
}

proc in_synchronizer {inst} {
    global synchronizer_modules
    foreach prefix $synchronizer_modules {
        if {$prefix ne "" && [string first $prefix [$inst getName]] == 0} { return 1 }
    }
    return 0
}

# Keep synchronizer copies off the chain ends
proc clear_ends {chain} {
    set length [llength $chain]
    foreach end [list 0 [expr {$length - 1}]] step {1 -1} {
        set inner [expr {$end + $step}]
        while {[in_synchronizer [lindex $chain $end]] && $inner >= 0 && $inner < $length} {
            set swap [lindex $chain $inner]
            lset chain $inner [lindex $chain $end]
            lset chain $end $swap
            incr inner $step
        }
        if {[in_synchronizer [lindex $chain $end]]} { error "scan order: a chain ends on a synchronizer copy" }
    }
    return $chain
}

# Give a flop's QN a net
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}

# Walk a clock net back to its port
# Returns the port name followed by the clock cells from the port down to the net's driver, or an
# empty port where the walk meets anything but a clock gate, buffer or inverter. Clock gates pass
# the clock from CLK to GCLK.
proc clock_path {net} {
    global clock_paths
    if {[info exists clock_paths($net)]} { return $clock_paths($net) }
    set bterms [$net getBTerms]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    if {[llength $bterms]} {
        set path [list [[lindex $bterms 0] getName]]
    } elseif {$driver eq ""} {
        set path [list ""]
    } else {
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set input [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set input [[$driver findITerm A] getNet]
        } else {
            set input NULL
        }
        if {$input eq "NULL"} {
            set path [list ""]
        } else {
            set path [concat [clock_path $input] [list [$driver getName]]]
        }
    }
    set clock_paths($net) $path
    return $path
}

# Order flops by nearest neighbour
# Starts from the given point and returns the flops and the point where the walk ends.
proc nearest_walk {flops point} {
    set left [lmap inst $flops { list {*}[$inst getLocation] $inst }]
    set order {}
    while {[llength $left]} {
        lassign $point x y
        set best 0
        set best_distance Inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
            if {$distance < $best_distance} { set best $index; set best_distance $distance }
            incr index
        }
        set entry [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend order [lindex $entry 2]
        set point [lrange $entry 0 1]
    }
    list $order $point
}

# Distance from a point to the nearest of some flops
proc nearest_distance {flops point} {
    lassign $point x y
    set best Inf
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        set best [expr {min($best, abs($fx - $x) + abs($fy - $y))}]
    }
    return $best
}

# Walk the leaf pieces along the clock tree
# Each piece is a dict of path, arrival and flops. The pieces under one branch are walked before
# the next branch, and the nearest branch comes next, so a link between leaves parts as late in
# the tree as the strip allows. Leaves that share their driver's input are taken latest clock first
# (earliest first where the walk is reversed afterwards), so such a link captures no later than
# it launches.
proc walk_pieces {pieces level point reversed} {
    if {[llength $pieces] == 1} { return [nearest_walk [dict get [lindex $pieces 0] flops] $point] }
    set branches [dict create]
    foreach piece $pieces { dict lappend branches [lindex [dict get $piece path] $level] $piece }
    if {[dict size $branches] == 1} { return [walk_pieces $pieces [expr {$level + 1}] $point $reversed] }
    set order {}
    set leaves 1
    dict for {branch members} $branches {
        if {[llength $members] > 1 || [llength [dict get [lindex $members 0] path]] > $level + 1} { set leaves 0 }
    }
    if {$leaves} {
        set keyed [lmap piece $pieces { list [dict get $piece arrival] [lindex [dict get $piece path] end] $piece }]
        foreach entry [lsort -real [expr {$reversed ? "-increasing" : "-decreasing"}] -index 0 [lsort -index 1 $keyed]] {
            lassign [nearest_walk [dict get [lindex $entry 2] flops] $point] part point
            lappend order {*}$part
        }
        return [list $order $point]
    }
    while {[dict size $branches]} {
        set best ""
        set best_distance Inf
        foreach branch [lsort [dict keys $branches]] {
            set flops {}
            foreach piece [dict get $branches $branch] { lappend flops {*}[dict get $piece flops] }
            set distance [nearest_distance $flops $point]
            if {$distance < $best_distance} { set best $branch; set best_distance $distance }
        }
        lassign [walk_pieces [dict get $branches $best] [expr {$level + 1}] $point $reversed] part point
        lappend order {*}$part
        dict unset branches $best
    }
    list $order $point
}

# Make the pieces of a strip
# A piece holds the strip's flops on one leaf net.
proc strip_pieces {flops} {
    global leaf_of leaf_arrival
    set pieces [dict create]
    foreach inst $flops { dict lappend pieces $leaf_of($inst) $inst }
    set result {}
    dict for {leaf members} $pieces {
        lappend result [dict create path [clock_path $leaf] arrival $leaf_arrival($leaf) flops $members]
    }
    return $result
}

# Find the centre of a port
proc port_point {name} {
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Cut a clock's flops into chains by leaf
# Leaf nets are ranked west to east by their mean x and dealt to the chains in turn, so the chains
# differ by at most one flop; a leaf at a cut is split by x. The western half of a strip is walked
# from the chain's scan input, and the eastern half from its scan output and then reversed, so
# both ends lie near the chain's pins on the north edge.
proc leaf_chains {flops count first} {
    global leaf_of
    set leaves [dict create]
    foreach inst $flops { dict lappend leaves $leaf_of($inst) $inst }
    set ranked {}
    dict for {leaf members} $leaves {
        set x 0.0
        foreach inst $members { set x [expr {$x + [lindex [$inst getLocation] 0]}] }
        lappend ranked [list [expr {$x / [llength $members]}] [[lindex $members 0] getName] $members]
    }
    set dealt {}
    foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
        set members [lindex $entry 2]
        lappend dealt {*}[lmap entry [lsort -integer -index 0 [lsort -index 1 [lmap inst $members {
            list [lindex [$inst getLocation] 0] [$inst getName] $inst }]]] { lindex $entry 2 }]
    }
    set total [llength $dealt]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set index [expr {$first + $chain}]
        set strip [lrange $dealt [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set down [lindex [walk_pieces [strip_pieces [lrange $strip 0 [expr {$half - 1}]]] 0 [port_point "scan_in\[$index\]"] 0] 0]
        set up [lindex [walk_pieces [strip_pieces [lrange $strip $half end]] 0 [port_point "scan_out\[$index\]"] 1] 0]
        lappend chains [concat $down [lreverse $up]]
    }
    return $chains
}

# Follow a net through buffers to the scan input it feeds
proc scan_input_net {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return $net }
            if {[regexp {^(BUF|HB)} $master]} { set next [[$inst findITerm Y] getNet] }
        }
        if {$next eq "" || $next eq "NULL"} { error "scan order: [$net getName] reaches no scan input" }
        set net $next
    }
}

# Follow a scan output back through buffers to the pin that a chain's last flop drives
# The walk stops at a net with any other load, since a buffer there also serves the flop's
# functional fanout and must stay on that flop.
proc scan_output_pin {bterm} {
    set net [$bterm getNet]
    set pin $bterm
    while {1} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads } }
        if {$loads > 1 || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} { return $pin }
        set pin [$driver findITerm A]
        set net [$pin getNet]
    }
}

# Take out buffers left with no load
proc remove_dead_buffers {names} {
    set block [ord::get_db_block]
    set removed 0
    while {[llength $names]} {
        set net [$block findNet [lindex $names end]]
        set names [lrange $names 0 end-1]
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
        }
        if {$loads} continue
        if {$driver ne ""} {
            if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} continue
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            incr removed
            if {$input ne "NULL"} { lappend names [$input getName] }
        }
        odb::dbNet_destroy $net
    }
    return $removed
}

# Restitch the chains by clock leaf
# The tree builder puts neighbours of one placement strip on different leaves, and a link between
# leaves that part near the root loses the derates of both branches to hold. Each chain keeps its
# ports and its clock, and its flops are re-ordered so that links stay within a leaf, or between
# leaves that part late.
proc reorder_scan_chains {report_file} {
    global core_scan_chains synchronizer_modules leaf_of leaf_arrival corners
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set synchronizer_modules [synchronizer_modules]
    set corner [expr {"fast" in $corners ? "fast" : [lindex $corners 0]}]

    # Sort the scan flops by clock and leaf
    set domains(clk) {}
    set domains(cfg_clk) {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set leaf [[$inst findITerm CLK] getNet]
        set port [lindex [clock_path $leaf] 0]
        if {![info exists domains($port)]} { error "scan order: [$inst getName] is clocked from '$port'" }
        lappend domains($port) $inst
        set leaf_of($inst) $leaf
        if {![info exists leaf_arrival($leaf)]} {
            set leaf_arrival($leaf) [clock_arrival [get_pins [$inst getName]/CLK] $corner $port]
        }
    }

    # Find each chain's head net and tail pin
    set heads {}
    set tails {}
    for {set index 0} {$index < $core_scan_chains + 1} {incr index} {
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan order: no scan ports for chain $index" }
        lappend heads [scan_input_net [$scan_in getNet]]
        lappend tails [scan_output_pin $scan_out]
    }

    # Cut the chains
    set chains [leaf_chains $domains(clk) $core_scan_chains 0]
    lappend chains {*}[leaf_chains $domains(cfg_clk) 1 $core_scan_chains]
    set chains [lmap chain $chains { clear_ends $chain }]

    # Free every scan input and scan output
    set freed {}
    foreach inst [concat $domains(clk) $domains(cfg_clk)] {
        set iterm [$inst findITerm SI]
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend freed [$net getName] }
        $iterm disconnect
    }
    foreach pin $tails {
        set net [$pin getNet]
        if {$net ne "NULL"} { lappend freed [$net getName] }
        $pin disconnect
    }

    # Connect each chain
    set report [open $report_file w]
    puts $report [format "%-6s %-8s %6s %7s %7s %9s %9s  %s" chain clock flops leaves links in_um out_um "first / last"]
    set index 0
    set total_links 0
    foreach chain $chains head $heads tail $tails {
        set clock [expr {$index < $core_scan_chains ? "clk" : "cfg_clk"}]
        set net $head
        set links 0
        set previous ""
        set leaves [dict create]
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
            dict set leaves $leaf_of($inst) 1
            if {$previous ne "" && $leaf_of($previous) ne $leaf_of($inst)} { incr links }
            set previous $inst
        }
        $tail connect $net
        incr total_links $links

        # Measure the ends against the ports
        set distances {}
        foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] inst [list [lindex $chain 0] [lindex $chain end]] {
            set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
            lassign [$inst getLocation] x y
            lappend distances [expr {(abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)) / double($dbu)}]
        }
        puts $report [format "%-6d %-8s %6d %7d %7d %9.1f %9.1f  %s / %s" $index $clock [llength $chain] \
            [dict size $leaves] $links {*}$distances [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    set removed [remove_dead_buffers $freed]
    puts $report "links between leaves $total_links, buffers left without load and removed $removed"
    close $report
    puts "scan order: [llength $chains] chains restitched by clock leaf, $total_links links between leaves, $removed buffers removed"
}

# Report hold into the scan inputs
# Gives the worst hold slack and the count of scan inputs below the repair margin at each corner,
# then the worst paths with their clock paths.
proc report_scan_hold {file corners margin} {
    set inputs [get_pins -quiet [lmap inst [[ord::get_db_block] getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]]} { set _ [$inst getName]/SI } else continue }]]
    set out [open $file w]
    puts $out [format "%-8s %8s %12s %14s" corner inputs worst_ps below_margin]
    foreach corner $corners {
        set paths [find_timing_paths -path_delay min -to $inputs -scene $corner -group_path_count 100000 -endpoint_path_count 1]
        set worst 1e30
        set below 0
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            set worst [expr {min($worst, $slack)}]
            if {$slack < $margin} { incr below }
        }
        puts $out [format "%-8s %8d %12.1f %14d" $corner [llength $inputs] $worst $below]
    }
    close $out
    foreach corner $corners {
        report_checks -path_delay min -to $inputs -scene $corner -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 >> $file
    }
}

# Count the hold buffers on scan inputs
# A hold buffer is a cell that was not in the design before the repair and lies on a chain of
# buffers that ends at a scan input.
proc count_scan_hold_buffers {before} {
    set found {}
    set inputs 0
    set buffered 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        incr inputs
        set net [[$inst findITerm SI] getNet]
        set chain 0
        while {$net ne "NULL"} {
            set driver ""
            foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
            if {$driver eq "" || [dict exists $before [$driver getName]]} break
            if {![regexp {^(BUF|HB|DLY)} [[$driver getMaster] getName]]} break
            incr chain
            dict set found [$driver getName] 1
            set net [[$driver findITerm A] getNet]
        }
        if {$chain} { incr buffered }
    }
    list [dict size $found] $buffered $inputs
}
