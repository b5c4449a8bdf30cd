# Clock insertion at the registers

set platform $::env(FLOW_HOME)/platforms/asap7
set report_path $::env(REPORT)
file delete -force $report_path

# Read the slow corner and the layout
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_def $::env(DEF)

# Look for a clock tree
# Before the tree each clock port drives its registers directly, and timing that net takes minutes
# for no figure worth having, so the report then says so and stops.
set block [ord::get_db_block]
set report [open $report_path w]
set tree yes
foreach port {clk cfg_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts $report "error no net on port $port"
        close $report
        exit 1
    }
    set sinks [llength [[$bterm getNet] getITerms]]
    puts "clock insertion: port $port drives $sinks pins"
    if {$sinks > 64} { set tree no }
}
puts $report "tree $tree"
if {$tree eq "no"} {
    close $report
    puts "clock insertion: no clock tree in $::env(DEF)"
    exit 0
}

# Time the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# Compare nominal insertion
# The OCV derates scale both trees and are no part of their insertion delay.
foreach kind {-cell_delay -net_delay} {
    set_timing_derate -early 1.0 $kind
    set_timing_derate -late 1.0 $kind
}

# Extract where the DEF is routed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # Hand the parasitics to the timer
    # The timer sees extracted parasitics only through SPEF; without it the wires count as nothing.
    set spef [file rootname $report_path].spef
    write_spef $spef
    read_spef $spef
    puts $report "parasitics extracted"
} else {
    # Estimate clock wires on M5, where the tree is routed, not at the platform's mean of all layers
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts $report "parasitics estimated"
}

# Average the arrival at the flops of each clock
# Macros are left out, since their branch is built to lead the registers.
foreach clock {clk cfg_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![regexp {^(SDF|DFF)} $cell]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    if {[llength $arrivals] == 0} {
        puts $report "error no registers on $clock"
        continue
    }
    set sum 0.0
    foreach arrival $arrivals { set sum [expr {$sum + $arrival}] }
    set mean [expr {$sum / [llength $arrivals]}]
    set line [format "clock %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" $clock [llength $arrivals] \
        $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $report $line
    puts "clock insertion: $line"
}
close $report
