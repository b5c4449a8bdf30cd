# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trace a clock pin back to its port
# Clock gates pass the clock from CLK to GCLK; buffers and inverters pass it straight through.
proc clock_port {net} {
    global clock_of_net
    set start $net
    set seen {}
    while {$net ne "NULL"} {
        if {[info exists clock_of_net($net)]} { set port $clock_of_net($net); break }
        lappend seen $net
        set bterms [$net getBTerms]
        if {[llength $bterms]} { set port [[lindex $bterms 0] getName]; break }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq ""} { set port ""; break }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            set port ""
            break
        }
    }
    if {$net eq "NULL"} { set port "" }
    foreach visited $seen { set clock_of_net($visited) $port }
    return $port
}

# Find the reset synchronizer copies
# The registers beside an asynchronously cleared stage, in the same module, are the synchronizer's
# own; no chain may start or end on one.
set synchronizer_modules {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend synchronizer_modules [string range [$inst getName] 0 [string last . [$inst getName]]]
    }
}
proc in_synchronizer {inst} {
    global synchronizer_modules
    foreach prefix $synchronizer_modules {
        if {$prefix ne "" && [string first $prefix [$inst getName]] == 0} { return 1 }
    }
    return 0
}

# Sort the scan flops by clock
set domains(clk) {}
set domains(cfg_clk) {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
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
        if {[in_synchronizer [lindex $chain $end]]} { error "scan stitch: a chain ends on a synchronizer copy" }
    }
    return $chain
}
set chains [lmap chain $chains { clear_ends $chain }]

# Connect each chain
# A flop's QN feeds the next SI; the last QN drives scan_out, whose tie cell goes.
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $iterm connect $net
    }
    return $net
}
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
