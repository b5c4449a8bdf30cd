# Slack of named path groups

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_reports.tcl

# Read the parasitics
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    foreach corner $corners {
        if {[llength $corners] > 1} { read_spef -corner $corner $::env(SPEF) } else { read_spef $::env(SPEF) }
    }
    puts "path groups: parasitics from $::env(SPEF)"
} else {
    # Stretch the estimated wires
    # WIRE_SCALE lengthens every signal wire by its factor, for a study of a larger region. Resistance
    # and capacitance per micron both grow by it, so each net's load grows by the factor and its
    # distributed delay by the square, as for a longer wire.
    if {[info exists ::env(WIRE_SCALE)] && $::env(WIRE_SCALE) ne ""} {
        set micron [sta::distance_ui_sta 1.0]
        set resistance [sta::resistance_sta_ui [expr {[est::wire_signal_resistance [sta::cmd_scene]] * $micron}]]
        set capacitance [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * $micron}]]
        set_wire_rc -signal -resistance [expr {$resistance * $::env(WIRE_SCALE)}] \
            -capacitance [expr {$capacitance * $::env(WIRE_SCALE)}]
        puts "path groups: signal wires stretched by $::env(WIRE_SCALE)"
    }
    estimate_parasitics -placement
    puts "path groups: parasitics estimated from placement"
}

# Name the groups
# Each group is {name from to}, with lists of register name patterns in the flat netlist. A pattern of
# * leaves that side open. GROUPS names a file of such lines in place of this list.
set groups {
    {design            *                                          *}
    {loop              {intake.request_*line_addr* match.*}        {match.* entries.*}}
    {loop_compare      {intake.request_compare_line_addr*}        {match.*}}
    {loop_choice       {match.* entries.*}                        {match.candidate_q* match.candidate_valid_q*}}
    {loop_choice_entry {match.* entries.*}                        {match.candidate_entry_q*}}
    {loop_allocate     {match.*}                                  {entries.*}}
    {free_count        {match.* entries.*}                        {match.free_entries* intake.ready_q*}}
    {evict_candidates  *                                          {entries.evict_candidates*}}
    {evict_search      {entries.age* entries.evict_*}             {entries.evict_old*}}
    {evict_lowest      {entries.evict_oldest*}                    {entries.evict_lowest*}}
    {evict_apply       {entries.evict_lowest*}                    *}
    {commit_pick       *                                          {writeout.pick_early*}}
    {snoop_compare     *                                          {snoops.s1_hit*}}
    {snoop_onehot      {snoops.s1_*}                              *}
    {written_pick      *                                          {snoops.written_onehot* snoops.written_found*}}
    {written_wait      *                                          {snoops.written_wait* snoops.snoop_stall*}}
    {written_stall     {snoops.snoop_stall*}                      *}
    {train_pick        *                                          {entries.train_pick*}}
}
if {[info exists ::env(GROUPS)] && $::env(GROUPS) ne ""} {
    set groups {}
    foreach line [split [read [open $::env(GROUPS)]] "\n"] {
        if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
        lappend groups $line
    }
}

# Find the cells of one side
# An open side returns nothing; a pattern list that matches no cell stops the run.
proc group_cells {name patterns} {
    if {$patterns eq "*"} { return {} }
    set cells [get_cells -quiet $patterns]
    if {![llength $cells]} { error "path groups: $name: no cell matches $patterns" }
    return $cells
}

# Locate a pin in microns
# A cell pin is taken at its cell's centre, a port at its pin shape's centre, and an unplaced
# port at the origin.
proc pin_location {pin} {
    set block [ord::get_db_block]
    set term [sta::sta_to_db_pin $pin]
    if {$term eq "NULL"} {
        set shapes [[$block findBTerm [get_full_name $pin]] getBPins]
        if {![llength $shapes]} { return {0 0} }
        set box [[lindex $shapes 0] getBBox]
    } else {
        set box [[$term getInst] getBBox]
    }
    set microns [$block getDbUnitsPerMicron]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
}

# Measure the worst path of each group at the slow corner
set scope [expr {[llength $corners] > 1 ? [list -scene slow] : {}}]
set out [open $::env(REPORT) w]
puts $out [format "%-17s %9s %6s %8s %9s  %-50s %s" group slack_ps cells wire_um logic_ps start end]
close [open $::env(REPORT).paths w]
foreach group $groups {
    lassign $group name from to
    set range {}
    set starts [group_cells $name $from]
    set ends [group_cells $name $to]
    if {[llength $starts]} { lappend range -from $starts }
    if {[llength $ends]} { lappend range -to $ends }
    set worst ""
    foreach path [find_timing_paths -path_delay max {*}$scope {*}$range -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [$path slack] < [$worst slack]} { set worst $path }
    }
    if {$worst eq ""} { error "path groups: $name: no timed path from $from to $to" }

    # Count the cells after the start point, the wire between them and their delay
    # The points run from the start register's output or the input port to the end pin.
    set points [$worst points]
    set driver [pin_location [[lindex $points 0] pin]]
    set cells 0
    set wire 0.0
    foreach point [lrange $points 1 end] {
        set pin [$point pin]
        if {[get_property $pin direction] eq "output" && [sta::sta_to_db_pin $pin] ne "NULL"} {
            incr cells
            set driver [pin_location $pin]
        } else {
            lassign $driver x0 y0
            lassign [pin_location $pin] x1 y1
            set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }

    set slack [sta::time_sta_ui [$worst slack]]
    set logic [sta::time_sta_ui [expr {[$worst data_arrival_time] - [[lindex $points 0] arrival]}]]
    set start [get_full_name [$worst startpoint]]
    set end [get_full_name [$worst endpoint]]
    puts $out [format "%-17s %9.1f %6d %8.1f %9.1f  %-50s %s" $name $slack $cells $wire $logic $start $end]
    puts [format "path groups: %-17s %8.1f ps, %d cells, %.0f um" $name $slack $cells $wire]

    # Write the path in full
    set paths_file [open $::env(REPORT).paths a]
    puts $paths_file "Group $name: from $from to $to"
    close $paths_file
    report_checks -path_delay max {*}$scope -from [$worst startpoint] -to [$worst endpoint] \
        -fields {fanout cap slew} -digits 1 >> $::env(REPORT).paths
}
close $out
puts [read [open $::env(REPORT)]]
