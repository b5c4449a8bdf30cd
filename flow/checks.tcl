# Flow checks

# Fail on an open supply pin or a supply net off the grid
# The grid check reads placed shapes, so it runs where cells are legal: before placement and after
# legalization, not on the rough places of global placement.
proc check_supplies {{grid 1}} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                lappend open [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $open]} {
        error "supplies: [llength $open] supply pins unconnected, such as [lrange $open 0 4]"
    }
    if {!$grid} {
        puts "supplies: every supply pin connected"
        return
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            error "supplies: $net fails the grid check: $message"
        }
    }
    puts "supplies: every supply pin connected, VDD and VSS pass the grid check"
}

# Fail on a macro that is unplaced, outside the core, off the grid, turned or overlapping
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set faults {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
        if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name is turned to [$inst getOrient]" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults "$name is off the manufacturing grid" }
        foreach other $macros {
            if {$other eq $inst} continue
            set next [$other getBBox]
            if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $faults]} { error "macros: [join $faults {; }]" }
    puts "macros: [llength $macros] placed legally, R0 or MY"
}

# Fail on any gap that the timer's setup check finds
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose
    set findings [utl::redirectStringEnd]
    set report [open $::env(REPORTS)/check_setup_[file rootname [file tail $::env(SDC)]].txt w]
    puts -nonewline $report $findings
    close $report
    set warnings [regexp -all -inline -line {^Warning:.*$} $findings]

    # Pass over unread inputs
    # Behind the clock tree an input delay has a reference pin, and the timer then lists an input
    # that drives nothing (unused AXI data and address bits) as an unconstrained endpoint.
    if {[regexp {Warning: There are (\d+) unconstrained endpoints\.\n((?:  \S+\n?)*)} $findings -> count names]} {
        set unread [lmap name $names {
            set port [get_ports -quiet $name]
            if {[llength $port] && [get_property $port direction] eq "input" && ![llength [get_fanout -from $port -endpoints_only]]} {
                set name
            } else continue
        }]
        if {[llength $unread] == $count} {
            set warnings [lsearch -all -inline -not -glob $warnings "*unconstrained endpoints*"]
            puts "constraints: $count unread inputs listed as unconstrained endpoints, passed over"
        }
    }
    if {[llength $warnings]} {
        puts -nonewline $findings
        error "constraints: [join $warnings { }]"
    }
    puts "constraints: [file tail $::env(SDC)] passes the timer's setup check"
}
