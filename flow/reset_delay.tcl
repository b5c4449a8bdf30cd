# Reset removal stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/clock_reports.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]

# Buffer the reset ports
# Repair can leave a reset port driving logic with no buffer between, so each reset port gets one
# buffer of its own, kept from later repair.
proc port_loads {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    lmap iterm [$net getITerms] { set _ [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}
foreach port {rst_n cfg_rst_n} {
    set loads [port_loads $port]
    set driver [lindex [split [lindex $loads 0] /] 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$block findInst $driver] getMaster] getName]]} continue
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $loads] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered]
    set_dont_touch $buffer
    puts "reset delay: $port buffered"
}

# Find the synchronizer stages of each reset
# The stages are the asynchronously cleared flops that the port reaches through buffers alone.
proc reset_stages {port} {
    set stages {}
    foreach pin [get_fanout -from [get_ports $port] -endpoints_only] {
        set name [get_full_name $pin]
        set inst [[ord::get_db_block] findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst ne "NULL" && [string match DFFASRHQN* [[$inst getMaster] getName]]} {
            lappend stages $name
        }
    }
    return $stages
}

# Measure removal at the stages
proc worst_removal {pins corners} {
    set worst 1e30
    foreach corner $corners {
        foreach path [find_timing_paths -path_delay min -to [get_pins $pins] -scene $corner \
                -group_path_count 100 -endpoint_path_count 1] {
            set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
        }
    }
    return $worst
}

# Delay each reset into its synchronizer
# While shifting, the tester moves the reset ports with the clocks, and each synchronizer stage's
# asynchronous clear needs its removal time after the clock edge. Buffers go in front of the
# stages until removal is met at every corner with a margin for routing, which took 35 ps off
# the placed estimate in the first routed block. Functional mode bounds the resets by a one-period
# delay alone, which this leaves far from binding.
set removal_margin 50.0
foreach port {rst_n cfg_rst_n} {
    set stages [reset_stages $port]
    if {![llength $stages]} { error "reset delay: $port reaches no synchronizer stage" }
    for {set count 0} {$count < 16} {incr count} {
        estimate_parasitics -placement
        set slack [worst_removal $stages $corners]
        puts [format "reset delay: %s removal slack %.1f ps after %d buffers" $port $slack $count]
        if {$slack >= $removal_margin} break
        set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $stages] \
            -buffer_name ${port}_delay -net_name ${port}_delayed]
        set_dont_touch $buffer
    }
    if {$slack < $removal_margin} { error "reset delay: $port removal still misses by [expr {-$slack}] ps" }
}

# Legalize, report and save
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_slack $reports/cts_shift_slack.txt $corners
check_supplies
check_macros
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
