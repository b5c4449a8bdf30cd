# Clock and hold reports

# Read a pin's clock arrival at one corner
# The arrival is midway between the early and the late latency of the rising clock edge, as the
# port budgets count it.
proc clock_arrival {pin corner {clock clk}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "clock reports: no rising $clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

# List the macro clock pins
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {rclk wclk} { lappend pins [get_pins [$inst getName]/$name] }
    }
    return $pins
}

# Measure the macro lead over the registers
# Returns {register mean, macro mean, lead} at one corner, in ps.
proc macro_lead {corner} {
    set registers [mean_clock_arrival clk $corner]
    set arrivals [lmap pin [macro_clock_pins] { clock_arrival $pin $corner }]
    set macros [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    list $registers $macros [expr {$registers - $macros}]
}

# List the registers on port paths
# A register is a port register when an input port reaches its data pin or it drives an output
# port, through logic or directly.
proc port_registers {} {
    set inputs [get_ports -quiet [lmap port [all_inputs] {
        set name [get_full_name $port]
        if {[string match *clk $name] || $name in {rst_n cfg_rst_n scan_en scan_mode}} continue
        set name
    }]]
    set ends [get_cells -quiet [get_fanout -from $inputs -endpoints_only -only_cells]]
    set starts [get_cells -quiet [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set registers {}
    foreach cell [concat $ends $starts] {
        if {[get_property $cell is_macro]} continue
        if {![llength [get_pins -quiet [get_full_name $cell]/CLK]]} continue
        dict set registers [get_full_name $cell] 1
    }
    return [dict keys $registers]
}

# Report clock arrivals against the mean
# For each clock and corner: the registers' mean, the spread of the port registers around it, and
# the macro lead. The sign-off window is 5% of the period or 30 ps, whichever is less.
proc report_clock_arrivals {file corners} {
    set out [open $file w]
    set registers [port_registers]
    puts $out [format "%-8s %-8s %10s %10s %10s %8s" clock corner mean_ps early_ps late_ps ports]
    foreach clock {clk cfg_clk} {
        foreach corner $corners {
            set mean [mean_clock_arrival $clock $corner]
            set low 1e9
            set high -1e9
            set count 0
            foreach name $registers {
                set pin [get_pins $name/CLK]
                if {[catch {clock_arrival $pin $corner $clock} arrival]} continue
                set low [expr {min($low, $arrival - $mean)}]
                set high [expr {max($high, $arrival - $mean)}]
                incr count
            }
            puts $out [format "%-8s %-8s %10.1f %10.1f %10.1f %8d" $clock $corner $mean $low $high $count]
        }
    }
    foreach corner $corners {
        lassign [macro_lead $corner] register_mean macro_mean lead
        puts $out [format "macro lead at %-6s %8.1f ps (registers %.1f, macros %.1f)" $corner $lead $register_mean $macro_mean]
    }
    close $out
}

# Report hold into every macro input
# Gives the worst hold slack and the count of failing macro inputs at each corner, then the worst
# paths.
proc report_macro_hold {file corners} {
    set inputs {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[get_name $pin] ni {rclk wclk}} { lappend inputs $pin }
        }
    }
    set out [open $file w]
    puts $out [format "%-8s %8s %12s %10s" corner inputs worst_ps failing]
    foreach corner $corners {
        set paths [find_timing_paths -path_delay min -to $inputs -scene $corner -group_path_count 100000 -endpoint_path_count 1]
        set worst 1e30
        set failing 0
        foreach path $paths {
            set slack [sta::time_sta_ui [$path slack]]
            set worst [expr {min($worst, $slack)}]
            if {$slack < 0} { incr failing }
        }
        puts $out [format "%-8s %8d %12.1f %10d" $corner [llength $inputs] $worst $failing]
    }
    close $out
    foreach corner $corners {
        report_checks -path_delay min -to $inputs -scene $corner -group_path_count 3 -endpoint_path_count 1 \
            -format full_clock_expanded -digits 1 >> $file
    }
}

# Count the hold buffers on macro inputs
# A hold buffer is a cell that was not in the design before the repair and lies on a chain of
# buffers that ends at a macro data, address or enable pin.
proc count_macro_hold_buffers {before} {
    set block [ord::get_db_block]
    set found {}
    set inputs 0
    set buffered 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {rclk wclk}} continue
            incr inputs
            set net [$iterm getNet]
            set chain 0
            while {$net ne "NULL"} {
                set driver ""
                foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
                if {$driver eq "" || [dict exists $before [$driver getName]]} break
                if {![regexp {^(BUF|HB|DLY)} [[$driver getMaster] getName]]} break
                incr chain
                dict set found [$driver getName] 1
                set net [[lindex [lmap term [$driver getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0] getNet]
            }
            if {$chain} { incr buffered }
        }
    }
    list [dict size $found] $buffered $inputs
}

# Report worst and total slack by corner
proc report_corner_slack {file corners} {
    set out [open $file w]
    puts $out [format "%-8s %-6s %10s %12s %10s" corner check wns_ps tns_ps failing]
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -path_delay $side -scene $corner -group_path_count 100000 -endpoint_path_count 1]
            set worst 1e30
            set total 0.0
            set failing 0
            foreach path $paths {
                set slack [sta::time_sta_ui [$path slack]]
                set worst [expr {min($worst, $slack)}]
                if {$slack < 0} { set total [expr {$total + $slack}]; incr failing }
            }
            puts $out [format "%-8s %-6s %10.1f %12.1f %10d" $corner $check $worst $total $failing]
        }
    }
    close $out
}
