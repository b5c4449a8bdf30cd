# Clock tree stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
source [file dirname [info script]]/scan_order.tcl
set reports $::env(REPORTS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the macros off the register tree
# The tree builder would balance the macro clock pins with the registers; they get a branch of
# their own after the tree, which leads the registers.
set clock_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {rclk wclk} {
        set iterm [$inst findITerm $name]
        lappend macro_pins $iterm
        $iterm disconnect
    }
}

# Build the register trees
# Both clocks are built in one call, since a tree built on a net alone leaves the gated branches
# behind it unbuilt. cfg_clk has few registers and a short tree, which is delayed below to match
# clk.
set clock_slew 45
set clock_skew 25
estimate_parasitics -placement
clock_tree_synthesis -max_slew $clock_slew -max_skew $clock_skew -apply_ndr none
set_propagated_clock [all_clocks]
set ::clock_tree_built 1

# Place a buffer before some pins
proc place_buffer {cell pins name location} {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -buffer_name $name \
        -net_name ${name}_net -location $location]
    return [get_full_name $buffer]
}
proc pin_centre {names} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x 0.0
    set y 0.0
    foreach name $names {
        lassign [split $name /] inst term
        set box [[[[ord::get_db_block] findInst $inst] findITerm $term] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    list [expr {$x / [llength $names]}] [expr {$y / [llength $names]}]
}

# Build the macro branch
# The macro clock pins load 25 fF each, so every macro gets a leaf buffer beside its two pins.
# Leaves of a macro row share a row buffer, the rows of the predictor and of the banks each share
# a trunk buffer, and a root buffer by the clock port drives both trunks. Every macro is four
# buffers from the port, with short wires, so the lead scales with cell delay across corners.
foreach iterm $macro_pins { $iterm connect $clock_net }
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set pins [list $name/rclk $name/wclk]
    lassign [pin_centre $pins] x y
    set outward [expr {[$inst getOrient] eq "MY" ? 1.5 : -1.5}]
    set leaf [place_buffer BUFx6f_ASAP7_75t_L $pins macro_clock_leaf [list [expr {$x + $outward}] $y]]
    set trunk [expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? "predictor" : "banks"}]
    dict lappend rows [list $trunk [expr {round([lindex [[$inst getBBox] yMin] 0] / double($dbu))}]] $leaf/A
}
set trunks {}
dict for {key leaves} $rows {
    set row [place_buffer BUFx12f_ASAP7_75t_L $leaves macro_clock_row [pin_centre $leaves]]
    dict lappend trunks [lindex $key 0] $row/A
}
set trunk_inputs {}
dict for {trunk rows_in} $trunks {
    lappend trunk_inputs [place_buffer BUFx16f_ASAP7_75t_L $rows_in macro_clock_$trunk [pin_centre $rows_in]]/A
}
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu) - 3.0}]
set macro_root [place_buffer BUFx16f_ASAP7_75t_L $trunk_inputs macro_clock_root [list $port_x $port_y]]

# Delay a clock root
# Each call puts one buffer between the clock port and the given loads.
set delay_count 0
proc delay_root {pins} {
    global delay_count
    incr delay_count
    set loads [get_pins $pins]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -buffer_name clock_delay_$delay_count \
        -net_name clock_delay_${delay_count}_net
}
proc macro_head {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm clk] getNet]
    set iterm [[$block findInst $::macro_root] findITerm A]
    while {[$iterm getNet] ne $port_net} {
        foreach other [[$iterm getNet] getITerms] { if {[$other isOutputSignal]} { set driver [$other getInst] } }
        set iterm [lindex [lmap term [$driver getITerms] { if {[$term isInputSignal]} { set term } else continue }] 0]
    }
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc port_loads {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    return [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }]
}
proc register_roots {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set skip [expr {$port eq "clk" ? [macro_head] : ""}]
    set loads {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$name ne $skip} { lappend loads $name }
    }
    return $loads
}

# Set the macro lead
# The macros lead the registers by about 100 ps at the slow corner, so that their inputs hold at
# the fast corner without buffers. A late macro branch delays the register tree; an early one
# gets buffers of its own.
set lead_target 100.0
set lead_tolerance 12.0
for {set round 0} {$round < 12} {incr round} {
    estimate_parasitics -placement
    lassign [macro_lead slow] register_mean macro_mean lead
    puts [format "cts: macro lead %.1f ps (registers %.1f, macros %.1f)" $lead $register_mean $macro_mean]
    if {abs($lead - $lead_target) <= $lead_tolerance} break
    if {$lead > $lead_target} {
        delay_root [list $macro_root/A]
    } else {
        delay_root [register_roots clk]
    }
}

# Match cfg_clk to clk
# The configuration tree is delayed at its root until its mean arrival is within a few ps of the
# core clock's, so paths between the two clocks see the same skew as paths within clk. A configuration
# tree that comes out later than that delays the whole core tree instead, the macro branch with it, so
# that the macro lead stays as set.
set match_tolerance 12.0
for {set round 0} {$round < 20} {incr round} {
    estimate_parasitics -placement
    set core_mean [mean_clock_arrival clk slow]
    set config_mean [mean_clock_arrival cfg_clk slow]
    puts [format "cts: cfg_clk mean %.1f ps, clk mean %.1f ps" $config_mean $core_mean]
    if {$config_mean > $core_mean + $match_tolerance} {
        delay_root [port_loads clk]
        continue
    }
    if {$config_mean >= $core_mean - $match_tolerance} break
    delay_root [register_roots cfg_clk]
}

# Legalize the clock cells
detailed_placement
estimate_parasitics -placement

# Restitch the scan chains by clock leaf
reorder_scan_chains $reports/cts_scan_chains.txt
estimate_parasitics -placement

# Check and save the tree
check_supplies
check_macros
write_db $::env(OUTPUT_DB)
