# Functional ECO steps

set ::eco_added {}
set ::eco_removed {}
set ::eco_flops {}
set ::eco_nets {}

proc eco_block {} { return [ord::get_db_block] }

proc touch {net} {
    if {$net ne "NULL" && $net ne ""} { dict set ::eco_nets [$net getName] $net }
}

proc find_inst {name} {
    set inst [[eco_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[eco_block] findInst [layout_name $name]] }
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

# Write a synthesis name as the layout writes its own
# The layout keeps the brackets of a flattened name escaped. A new cell named with bare brackets
# reads back from the DEF as another name than the netlist's, and sign-off then finds no
# parasitics on its pins.
proc layout_name {name} {
    if {[string first "\\\[" $name] >= 0} { return $name }
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    return $iterm
}

proc connect_pin {iterm net} {
    set old [$iterm getNet]
    if {$old eq $net} return
    touch $old
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    touch $net
}

# Resolve a net reference of the patch
# "net NAME" names a layout net; "pin INST PIN" is the net on an output pin, made if it has none.
proc patch_net {kind args} {
    set block [eco_block]
    if {$kind eq "net"} {
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL"} { error "eco: no net [lindex $args 0]" }
        return $net
    }
    lassign $args name pin
    set iterm [find_iterm [find_inst $name] $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set base eco_net_[llength [dict keys $::eco_nets]]
        set net [odb::dbNet_create $block $base]
        $iterm connect $net
        touch $net
    }
    return $net
}

# Take a flop out of its scan chain
# Its scan input net goes on to whatever its scan output fed: the next SI or a scan_out port.
proc unchain_flop {inst} {
    set through [[find_iterm $inst SI] getNet]
    set out [[find_iterm $inst QN] getNet]
    if {$out ne "NULL" && $through ne "NULL"} {
        foreach iterm [$out getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
                connect_pin $iterm $through
            }
        }
        foreach bterm [$out getBTerms] {
            $bterm disconnect
            $bterm connect $through
            touch $out
            touch $through
        }
    }
}

proc remove_inst {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        touch [$iterm getNet]
    }
    lappend ::eco_removed [$inst getName]
    odb::dbInst_destroy $inst
}

proc apply_patch {file} {
    set block [eco_block]
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle

    # Rename by way of temporary names, so that a chain of renames never collides
    set renames {}
    foreach line $lines {
        if {[lindex $line 0] eq "rename"} { lappend renames [lindex $line 1] [lindex $line 2] }
    }
    set index 0
    foreach {old new} $renames {
        [find_inst $old] rename eco_rename_$index
        incr index
    }
    set index 0
    foreach {old new} $renames {
        [find_inst eco_rename_$index] rename $new
        incr index
    }

    foreach line $lines {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set words $line
        switch [lindex $words 0] {
            rename {}
            equal {}
            remove {
                set inst [find_inst [lindex $words 1]]
                unchain_flop $inst
                remove_inst $inst
            }
            flop {
                lassign $words - name master kind clock
                regsub {^DFF([HL])QNx(\d)} $master {SDF\1x\2} scan_master
                set cell [[ord::get_db] findMaster $scan_master]
                if {$cell eq "NULL"} { error "eco: no scan twin $scan_master for $name" }
                set name [layout_name $name]
                set inst [odb::dbInst_create $block $cell $name]
                connect_pin [find_iterm $inst SE] [$block findNet scan_en]
                lappend ::eco_added $name
                lappend ::eco_flops [list $inst $kind $clock]
            }
            cell {
                lassign $words - name master
                set cell [[ord::get_db] findMaster $master]
                if {$cell eq "NULL"} { error "eco: no master $master" }
                set name [layout_name $name]
                odb::dbInst_create $block $cell $name
                lappend ::eco_added $name
            }
            connect {
                lassign $words - name pin
                connect_pin [find_iterm [find_inst $name] $pin] [patch_net {*}[lrange $words 3 end]]
            }
            port {
                lassign $words - name
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} { error "eco: no port $name" }
                set net [patch_net {*}[lrange $words 2 end]]
                touch [$bterm getNet]
                $bterm disconnect
                $bterm connect $net
                touch $net
            }
            default { error "eco: patch line not understood: $line" }
        }
    }
    global_connect
}

# Feed each new load of a reused driver from the nearest equal driver
# The patch lists, for each layout driver that it reuses, the layout's other drivers proven equal to it
# ("equal" lines). A widely shared signal such as a reset then reaches each placed new cell from a
# driver near it, at most LIMIT new loads a driver, instead of from one driver across the block.
proc spread_equal_loads {file limit} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    set added [dict create]
    foreach name $::eco_added { dict set added $name 1 }
    set moved 0
    foreach line $lines {
        if {[lindex $line 0] ne "equal"} continue
        set drivers {}
        foreach {name pin} [lrange $line 1 end] {
            set iterm [find_iterm [find_inst $name] $pin]
            if {[$iterm getNet] ne "NULL"} { lappend drivers [list [$iterm getInst] [$iterm getNet]] }
        }
        set loads {}
        foreach iterm [[lindex $drivers 0 1] getITerms] {
            if {[$iterm isInputSignal] && [dict exists $added [[$iterm getInst] getName]]} { lappend loads $iterm }
        }
        set count [dict create]
        foreach iterm $loads {
            set best {}
            foreach driver $drivers {
                lassign $driver driver_inst net
                if {[dict exists $count [$net getName]] && [dict get $count [$net getName]] >= $limit} continue
                set length [distance [$iterm getInst] $driver_inst]
                if {$best eq {} || $length < [lindex $best 0]} { set best [list $length $net] }
            }
            set net [expr {$best eq {} ? [lindex $drivers 0 1] : [lindex $best 1]}]
            dict incr count [$net getName]
            if {$net ne [$iterm getNet]} {
                connect_pin $iterm $net
                incr moved
            }
        }
    }
    puts "eco: $moved new loads moved to a nearer equal driver"
}

# Feed the new loads of a crowded layout net from a buffer
# A net whose function the layout drives from one place alone takes every new load of that function, and
# the added wire and pins slow the layout's own paths through it. Where more than the limit of new loads
# hang on a net driven by a cell of the layout, a new buffer at their centre takes them all, so that the
# net gains one pin. Only the new buffers move in the legalization that follows.
proc buffer_crowded_nets {limit master} {
    set block [eco_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "eco: no master $master" }
    set added [dict create]
    foreach name $::eco_added { dict set added $name 1 }
    set buffers {}
    foreach net [dict values $::eco_nets] {
        if {[catch {$net getName}] || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} { set driver $inst; continue }
            if {[$iterm isInputSignal] && [dict exists $added [$inst getName]]} { lappend loads $iterm }
        }
        if {$driver eq "" || [dict exists $added [$driver getName]] || [llength $loads] <= $limit} continue
        set name eco_load_buffer_[llength $buffers]
        set buffer [odb::dbInst_create $block $cell $name]
        set output [odb::dbNet_create $block ${name}_net]
        connect_pin [find_iterm $buffer A] $net
        connect_pin [find_iterm $buffer Y] $output
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            connect_pin $iterm $output
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        lappend ::eco_added $name
        lappend buffers $name
        puts "eco: [llength $loads] new loads of [$net getName] moved to $name"
    }
    if {![llength $buffers]} return
    set movable [dict create {*}[concat {*}[lmap name $buffers { list $name 1 }]]]
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# Strengthen new inverters and buffers by their fanout
# The patch writes every inverter and buffer at drive 1, and one that feeds many new loads left their
# inputs over the slew limit. Only new cells are resized, and only they move in the legalization after.
proc size_new_drivers {limit inverter buffer} {
    set block [eco_block]
    set resized {}
    foreach name $::eco_added {
        set inst [find_inst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(INV|BUF)x1_} $master -> kind]} continue
        set output [find_iterm $inst Y]
        set net [$output getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        if {$loads <= $limit} continue
        set stronger [[ord::get_db] findMaster [expr {$kind eq "INV" ? $inverter : $buffer}]]
        $inst swapMaster $stronger
        lappend resized $name
        touch $net
        puts "eco: $name drives $loads loads, now [$stronger getName]"
    }
    if {![llength $resized]} return
    set movable [dict create {*}[concat {*}[lmap name $resized { list $name 1 }]]]
    foreach inst [$block getInsts] {
        if {[dict exists $movable [$inst getName]]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
}

# Remove the logic that the patch left without loads
# Only cells behind the nets that the patch touched are looked at; registers, clock gates, macros,
# the clock tree and port buffers stay.
proc sweep_dead_logic {} {
    set work [dict values $::eco_nets]
    set swept 0
    while {[llength $work]} {
        set net [lindex $work end]
        set work [lrange $work 0 end-1]
        if {[catch {$net getName}]} continue
        if {[llength [$net getBTerms]]} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
        if {$loads} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(S?DFF|SDF|ICG|fakeregfile|TAP|FILL|DECAP)} $master]} continue
            if {[[$inst getMaster] getType] ne "CORE"} continue
            set live 0
            set inputs {}
            foreach pin [$inst getITerms] {
                set pin_net [$pin getNet]
                if {$pin_net eq "NULL"} continue
                if {[$pin isOutputSignal] && $pin_net ne $net} {
                    if {[llength [$pin_net getBTerms]]} { set live 1 }
                    foreach other [$pin_net getITerms] { if {[$other isInputSignal]} { set live 1 } }
                }
                if {[$pin isInputSignal]} {
                    if {[llength [$pin_net getBTerms]]} { set live 1 }
                    lappend inputs $pin_net
                }
            }
            if {$live} continue
            remove_inst $inst
            incr swept
            lappend work {*}$inputs
        }
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset ::eco_nets [$net getName]
            odb::dbNet_destroy $net
        }
    }
    puts "eco: $swept dead cells removed"
}

# Start each new cell at the centre of the placed cells that it connects to
proc seed_places {} {
    set block [eco_block]
    set pending {}
    foreach name $::eco_added { lappend pending [find_inst $name] }
    for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
        set left {}
        foreach inst $pending {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                if {[llength [$net getITerms]] > 40} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
                    lassign [$neighbour getLocation] x y
                    incr sum_x $x
                    incr sum_y $y
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    lassign [$bterm getFirstPinLocation] found x y
                    if {$found} { incr sum_x $x; incr sum_y $y; incr count }
                }
            }
            if {$count == 0} { lappend left $inst; continue }
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
        }
        set pending $left
    }
    if {[llength $pending]} { error "eco: [llength $pending] new cells connect to nothing placed" }
}

# Clock source of a sink: the clock gate or port, through buffers and inverters
proc clock_source {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} { return [list gate [$inst getName]] }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} { return {} }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

proc clock_port {net} {
    set source [clock_source $net]
    while {[lindex $source 0] eq "gate"} {
        set source [clock_source [[[find_inst [lindex $source 1]] findITerm CLK] getNet]]
    }
    return [lindex $source 1]
}

proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Next scan input after a flop: through buffers and inverters to an SI pin or a scan_out port
proc scan_successor {net {depth 0}} {
    if {$depth > 32} { return {} }
    foreach bterm [$net getBTerms] { return [list port $bterm] }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list pin $iterm] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set found [scan_successor [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
            if {[llength $found]} { return $found }
        }
    }
    return {}
}

# Clock and scan for each new flop
# A flop takes the leaf net of the nearest flop on the same clock gate or port, and enters the scan
# chain of the nearest flop on the same clock port, just ahead of that flop's successor, so that the
# scan path keeps its buffers.
proc connect_new_flops {file} {
    set block [eco_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [lsearch -exact $::eco_added [$inst getName]] < 0} {
            lappend flops $inst
        }
    }
    set report [open $file w]
    puts $report [format "%-44s %-40s %s" flop "clock leaf" "scan position"]
    foreach entry $::eco_flops {
        lassign $entry inst kind clock
        set by_distance [lsort -integer -index 0 [lmap flop $flops { list [distance $flop $inst] $flop }]]
        set leaf ""
        foreach pair $by_distance {
            set flop [lindex $pair 1]
            set net [[$flop findITerm CLK] getNet]
            if {[clock_source $net] eq [list $kind $clock]} { set leaf $net; break }
        }
        if {$leaf eq ""} { error "eco: no flop on $kind $clock near [$inst getName]" }
        connect_pin [find_iterm $inst CLK] $leaf
        set port [clock_port $leaf]
        set placed 0
        foreach pair $by_distance {
            set flop [lindex $pair 1]
            if {[clock_port [[$flop findITerm CLK] getNet]] ne $port} continue
            set next [scan_successor [[$flop findITerm QN] getNet]]
            if {[lindex $next 0] ne "pin"} continue
            set next_pin [lindex $next 1]
            connect_pin [find_iterm $inst SI] [$next_pin getNet]
            connect_pin $next_pin [patch_net pin [$inst getName] QN]

            # Take the scan enable from the neighbour's branch of its buffer tree
            # The port net feeds only the tree's roots, and 54 more loads on it broke the slew limit.
            connect_pin [find_iterm $inst SE] [[$flop findITerm SE] getNet]
            puts $report [format "%-44s %-40s after %s, before %s" [$inst getName] [$leaf getName] \
                [$flop getName] [[$next_pin getInst] getName]]
            set placed 1
            break
        }
        if {!$placed} { error "eco: no scan chain on $port near [$inst getName]" }
        lappend flops $inst
    }
    close $report
}

# Route again the touched nets
# Their wires are taken off, and the incremental session routes them globally, then the router
# mends the tracks.
proc route_touched {nets tag} {
    foreach net $nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -congestion_report_file $::env(REPORTS)/${tag}_congestion.rpt
    detailed_route -output_drc $::env(REPORTS)/${tag}_route_drc.rpt -droute_end_iter 64 -verbose 1
    detailed_route -check_only -output_drc $::env(REPORTS)/${tag}_route_drc_check.rpt
    set report [open $::env(REPORTS)/${tag}_route_drc_check.rpt]
    set markers [regexp -all -line {^violation type} [read $report]]
    close $report
    if {$markers} { error "eco: $markers router violations after $tag routing" }
    check_antennas -report_file $::env(REPORTS)/${tag}_antennas.rpt
    check_wiring
    puts "eco: [llength $nets] nets routed again ($tag)"
}

proc extract_eco_parasitics {corners spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
}

# One round of timing repair on extracted wires
proc repair_eco_timing {corners} {
    set block [eco_block]
    foreach inst [$block getInsts] {
        set round_master([$inst getName]) [[$inst getMaster] getName]
        set round_place([$inst getName]) [$inst getLocation]
    }
    remove_fillers
    global_route -start_incremental
    # Repair only the kind of check that fails, pad no end that already meets hold, and leave the
    # clock tree as it is
    set options {-skip_placing_again -skip_remap -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_last_gasp}
    if {[sta::worst_slack -max] < 0} { repair_timing -setup {*}$options }
    if {[sta::worst_slack -min] < 0} { repair_timing -hold -hold_margin 1 -hold_missed_only -max_buffer_percent 1 {*}$options }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists round_master($name)] && $round_master($name) eq [[$inst getMaster] getName]
            && $round_place($name) eq [$inst getLocation]} {
            if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
        }
    }
    detailed_placement
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED; continue }
        if {[info exists round_master($name)] && $round_master($name) eq [[$inst getMaster] getName]
            && $round_place($name) eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { touch $net; lappend nets $net }
        }
    }
    route_touched [lsort -unique $nets] repair
}

# Nets to route again: those whose pins changed, and those of every new, resized or moved cell
proc touched_nets {} {
    set block [eco_block]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set changed [expr {![info exists ::start_master($name)]
                           || $::start_master($name) ne [[$inst getMaster] getName]
                           || $::start_place($name) ne [$inst getLocation]}]
        if {!$changed} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            touch [$iterm getNet]
        }
    }
    set nets {}
    dict for {name net} $::eco_nets {
        if {[catch {$net getName}]} continue
        if {[$block findNet $name] ne $net} continue
        if {[$net isSpecial]} continue
        lappend nets $net
    }
    return $nets
}

# Count the change against the start
proc report_eco_counts {file rerouted} {
    set block [eco_block]
    set added_flops 0
    set added_logic 0
    set resized 0
    set moved 0
    set names {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
        dict set names $name 1
        if {![info exists ::start_master($name)]} {
            if {[string match SDF* $master]} { incr added_flops } else { incr added_logic }
        } elseif {$::start_master($name) ne $master} {
            incr resized
        } elseif {$::start_place($name) ne [$inst getLocation]} {
            incr moved
        }
    }
    set removed 0
    foreach name [array names ::start_master] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} $::start_master($name)]} continue
        if {![dict exists $names $name]} { incr removed }
    }
    set out [open $file w]
    puts $out [format "%-24s %6s" kind cells]
    foreach {label value} [list "added flops" $added_flops "added logic" $added_logic "removed" $removed \
                           "resized" $resized "moved" $moved] {
        puts $out [format "%-24s %6d" $label $value]
    }
    puts $out [format "%-24s %6d" "added+resized+moved" [expr {$added_flops + $added_logic + $resized + $moved}]]
    puts $out [format "%-24s %6d" "nets rerouted" [llength $rerouted]]
    close $out
    puts "eco: counts in $file"
}
