# Scan flop swap

# Swap each plain flop for its scan twin
# DFFHQNxN and SDFHxN share D, CLK and QN. The odb cannot change a master to one with more pins, so
# each flop is made anew under its own name with the same nets. The reset synchronizer stages
# (DFFASRHQN, with asynchronous set and clear) have no twin and stay plain. SE goes to scan_en now;
# SI stays open until the chains are stitched after placement.
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "scan swap: no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} continue
    set twin [[ord::get_db] findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} { error "scan swap: $master has no scan twin" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { lappend nets $pin $net }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan swap: $swapped flops swapped for scan flops"
