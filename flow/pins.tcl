# Pin placement

# Find the bank rows
# Row r holds data banks r and r + 4; row 4 holds the two mask copies.
set rows {}
for {set row 0} {$row < 5} {incr row} {
    set box [[lindex $west_stack $row] getBBox]
    lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set data_middle [expr {([lindex $rows 0] + [lindex $rows 3]) / 2}]
set mshr_middle [expr {$core_bottom + ($core_top - $core_bottom - $predictor_height) / 2}]
set core_middle [expr {($core_left + $core_right) / 2}]

# Aim each port at the logic it serves
# West and east pins aim at a y, north pins at an x. The east pins that serve no bank gather at
# the mask row, so that each bank row keeps its span of the edge for its own data. Core chain k
# runs in the k-th strip of the die from west to east, so its ends aim at that strip; the
# configuration chain ends over the predictor channel.
proc port_index {name} {
    if {[regexp {\[(\d+)\]$} $name -> index]} { return $index }
    return 0
}
foreach edge {west east north} { set aims($edge) {} }
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set base [regsub {\[\d+\]$} $name {}]
    set index [port_index $name]
    switch -glob -- $base {
        st_beat_data { lappend aims(west) [list [lindex $rows [expr {$index / 64}]] $name] }
        st_beat_byte_en { lappend aims(west) [list [lindex $rows [expr {$index / 8}]] $name] }
        st_beat_* - st_credit { lappend aims(west) [list $data_middle $name] }
        st_* { lappend aims(west) [list $mshr_middle $name] }
        wr_data { lappend aims(east) [list [lindex $rows [expr {($index / 64) % 4}]] $name] }
        fill_data { lappend aims(east) [list [lindex $rows [expr {$index / 64}]] $name] }
        fill_* - wr_* - l2_req_* - snp_* { lappend aims(east) [list [lindex $rows 4] $name] }
        axi_* - cfg_clk - cfg_rst_n { lappend aims(north) [list $predictor_middle $name] }
        scan_in - scan_out {
            if {$index < $core_scan_chains} {
                set x [expr {$core_left + ($index + 0.5) * ($core_right - $core_left) / $core_scan_chains}]
            } else {
                set x $predictor_middle
            }
            lappend aims(north) [list $x $name]
        }
        default { lappend aims(north) [list $core_middle $name] }
    }
}

# Spread each edge
# Slots alternate between the two pin layers, 0.192 um apart on each, on the layers' tracks. Pins
# keep the order of their aims and move as little as the slots allow.
proc spread {aims low high} {
    set slot_pitch 0.096
    set slots [expr {int(($high - $low) / $slot_pitch)}]
    set ordered [lsort -real -index 0 [lsort -dictionary -index 1 $aims]]
    if {[llength $ordered] > $slots} { error "pins: [llength $ordered] pins for $slots slots" }
    set taken {}
    set previous -1
    foreach aim $ordered {
        set slot [expr {max($previous + 1, int(round(([lindex $aim 0] - $low) / $slot_pitch)))}]
        lappend taken $slot
        set previous $slot
    }
    set next $slots
    for {set i [expr {[llength $taken] - 1}]} {$i >= 0} {incr i -1} {
        set slot [expr {min([lindex $taken $i], $next - 1)}]
        lset taken $i $slot
        set next $slot
    }
    return [lmap aim $ordered slot $taken { list [lindex $aim 1] $slot }]
}
proc slot_place {slot low layers} {
    set pair [expr {$slot / 2}]
    set base [expr {int(ceil(($low - 0.012) / 0.192))}]
    if {$slot % 2 == 0} {
        return [list [lindex $layers 0] [expr {0.012 + 0.192 * ($base + $pair)}]]
    }
    return [list [lindex $layers 1] [expr {0.080 + 0.192 * ($base + $pair)}]]
}

# Place the pins
set die [[ord::get_db_block] getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
foreach {edge low high layers} [list \
        west [expr {$core_bottom + 1}] [expr {$core_top - 1}] $side_pin_layers \
        east [expr {$core_bottom + 1}] [expr {$core_top - 1}] $side_pin_layers \
        north [expr {$core_left + 1}] [expr {$core_right - 1}] $north_pin_layers] {
    foreach placement [spread $aims($edge) $low $high] {
        lassign $placement name slot
        lassign [slot_place $slot $low $layers] layer position
        switch $edge {
            west { set location [list 0 $position] }
            east { set location [list $die_right $position] }
            north { set location [list $position $die_top] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
    puts "pins: [llength $aims($edge)] on the $edge edge"
}
