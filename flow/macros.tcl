# Macro placement

# Find the macros by role
# Each role is a master and a name pattern; banks are ordered by the first index in their name.
proc macro_index {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {\[(\d+)\]} $name -> index]} { return $index }
    if {[regexp {(\d+)} $name -> index]} { return $index }
    return 0
}
set macros_left {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros_left $inst }
}
set macro_count [llength $macros_left]
foreach {role master pattern} $macro_roles {
    set found {}
    set rest {}
    foreach inst $macros_left {
        if {[[$inst getMaster] getName] eq $master && [regexp -nocase $pattern [$inst getName]]} {
            lappend found [list [macro_index [$inst getName]] [$inst getName] $inst]
        } else {
            lappend rest $inst
        }
    }
    set macros($role) [lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }]
    set macros_left $rest
}
foreach {role count} {predictor_bank 4 store_mask 1 snoop_mask 1 data_bank 8} {
    if {[llength $macros($role)] != $count} {
        error "macros: found [llength $macros($role)] $role macros, the plan has $count"
    }
}
if {[llength $macros_left]} {
    error "macros: no role for [lmap inst $macros_left { $inst getName }]"
}

# Snap to the grid
# x goes to the site grid; y goes to the M4 track pitch, which keeps the macros' M4 pins on track.
# Among the nearby sites, x is taken where the 24 nm column of pins at the macro's edge holds no
# M3 or M5 track. With a track through that column the router stacks vias on neighbouring pins
# and leaves hundreds of violations, as it did at the east predictor column.
proc snap {value step} { expr {round($value / $step) * $step} }
proc track_in {layer low high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    foreach track [$grid getGridX] {
        set x [expr {$track / double($dbu)}]
        if {$x > $low - 1e-6 && $x < $high + 1e-6} { return 1 }
    }
    return 0
}
proc pin_column_x {inst x orientation} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set edge [expr {$orientation eq "MY" ? $width - 0.024 : 0.0}]
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
        set candidate [expr {[snap $x 0.054] + $step * 0.054}]
        set low [expr {$candidate + $edge}]
        if {![track_in M3 $low [expr {$low + 0.024}]] && ![track_in M5 $low [expr {$low + 0.024}]]} {
            return $candidate
        }
    }
    error "macros: no site near $x keeps the pins of [$inst getName] off the M3 and M5 tracks"
}
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list [pin_column_x $inst $x $orientation] [snap $y 0.048]] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Locate the columns
set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set east_column [expr {$core_right - $east_band - $column_width + $macro_halo}]
set west_column [expr {$core_right - $east_band - 2 * $column_width - $merge_channel + $macro_halo}]

# Stack the bank columns
# Data banks 0 to 3 go up the west column with the store-side mask on top, pins east (MY); banks
# 4 to 7 go up the east column with the snoop-side mask on top, pins west (R0). Both stand on the
# south core edge, so no short row is left under them.
set bank_pitch [expr {[[[lindex $macros(data_bank) 0] getMaster] getHeight] / double($dbu) + $macro_gap}]
set west_stack [concat [lrange $macros(data_bank) 0 3] $macros(store_mask)]
set east_stack [concat [lrange $macros(data_bank) 4 7] $macros(snoop_mask)]
for {set row 0} {$row < 5} {incr row} {
    set y [expr {$core_bottom + $row * $bank_pitch}]
    place_at [lindex $west_stack $row] $west_column $y MY
    place_at [lindex $east_stack $row] $east_column $y R0
}

# Keep the placer off the strips above the columns
# The columns leave a short strip of rows under the north edge, where the placer would pack the
# cells that the channels on either side draw. A soft blockage keeps global placement out and
# still lets legalization use the rows.
set column_top [expr {$core_bottom + 5 * $bank_pitch - $macro_gap + $macro_halo}]
foreach column [list $west_column $east_column] {
    create_blockage -soft -region [list [expr {$column - $macro_halo}] $column_top \
        [expr {$column + $column_width - $macro_halo}] $core_top]
}

# Place the predictor banks
# Two columns of two, flush with the north core edge, pins facing the predictor channel between them.
set predictor_master [[lindex $macros(predictor_bank) 0] getMaster]
set predictor_width [expr {[$predictor_master getWidth] / double($dbu)}]
set predictor_pitch [expr {[$predictor_master getHeight] / double($dbu) + $macro_gap}]
set predictor_middle [expr {($core_left + $west_band + $west_column - $macro_halo) / 2}]
set predictor_west [expr {$predictor_middle - $predictor_channel / 2 - $predictor_width}]
set predictor_east [expr {$predictor_middle + $predictor_channel / 2}]
set predictor_top [expr {$core_top - [$predictor_master getHeight] / double($dbu)}]
for {set row 0} {$row < 2} {incr row} {
    set y [expr {$predictor_top - $row * $predictor_pitch}]
    place_at [lindex $macros(predictor_bank) $row] $predictor_west $y MY
    place_at [lindex $macros(predictor_bank) [expr {$row + 2}]] $predictor_east $y R0
}

# Keep out the halo
foreach inst [concat {*}[lmap role {predictor_bank store_mask snoop_mask data_bank} { set macros($role) }]] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "macros: [$inst getName] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient]"
}
