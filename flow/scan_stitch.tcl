# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/scan_order.tcl

# Find the reset synchronizer copies
set synchronizer_modules [synchronizer_modules]

# Sort the scan flops by clock
set domains(clk) {}
set domains(cfg_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [lindex [clock_path [[$inst findITerm CLK] getNet]] 0]
    if {![info exists domains($port)]} { error "scan stitch: [$inst getName] is clocked from '$port'" }
    lappend domains($port) $inst
}

# Cut the chains into strips
# The flops of a clock are split by x into strips of equal count, one per chain, so the core
# chains differ by at most one flop. Each chain runs south down the western half of its strip and
# back north up the eastern half, so that both its ends lie near its pins on the north edge.
proc strip_chains {insts count} {
    set by_x [lsort -integer -index 0 [lmap inst $insts { list [lindex [$inst getLocation] 0] [$inst getName] $inst }]]
    set total [llength $by_x]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set strip [lrange $by_x [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
        set half [expr {[llength $strip] / 2}]
        set keyed [lmap entry $strip { list [lindex [[lindex $entry 2] getLocation] 1] [lindex $entry 1] [lindex $entry 2] }]
        set down [lsort -integer -decreasing -index 0 [lsort -index 1 [lrange $keyed 0 [expr {$half - 1}]]]]
        set up [lsort -integer -index 0 [lsort -index 1 [lrange $keyed $half end]]]
        lappend chains [lmap entry [concat $down $up] { lindex $entry 2 }]
    }
    return $chains
}

# Cut the chains
# Chains 0 to 30 take the clk flops from west to east; chain 31 holds the cfg_clk flops.
set chains [strip_chains $domains(clk) $core_scan_chains]
lappend chains {*}[strip_chains $domains(cfg_clk) 1]

# Keep synchronizer copies off the chain ends
set chains [lmap chain $chains { clear_ends $chain }]

# Connect each chain
# A flop's QN feeds the next SI; the last QN drives scan_out, whose tie cell goes.
set report [open $::env(REPORTS)/scan_chains.txt w]
puts $report [format "%-6s %-8s %6s  %s" chain clock flops "first / last"]
set index 0
foreach chain $chains {
    set clock [expr {$index < $core_scan_chains ? "clk" : "cfg_clk"}]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no scan ports for chain $index" }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $net
    }
    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [output_net $inst]
    }
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        foreach iterm [$tied getITerms] {
            set tie [$iterm getInst]
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} { odb::dbNet_destroy $tied }
    }
    $scan_out connect $net
    puts $report [format "%-6d %-8s %6d  %s / %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
    incr index
}
close $report
puts "scan stitch: [llength $chains] chains, [llength $domains(clk)] flops on clk, [llength $domains(cfg_clk)] on cfg_clk"
