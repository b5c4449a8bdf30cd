# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Keep the M5 straps off the macro pin edges
# Each macro faces its signal pins to a channel on one side. An M5 strap pair that stands just
# outside that edge leaves the router too few ways into the pins, so the straps' offset is chosen
# where the nearest pair outside any pin edge is farthest from it.
# The plan gives the M5 and M7 strap pitches over the logic (core_m5_pitch, core_m7_pitch).
set strap_pitch $core_m5_pitch
set strap_span 0.312
set core_box [[ord::get_db_block] getCoreArea]
set strap_origin [expr {[$core_box xMin] / double($dbu)}]
set pin_edges {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set pin [[$inst findITerm rclk] getBBox]
    if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
        lappend pin_edges [list left [expr {[$box xMin] / double($dbu)}]]
    } else {
        lappend pin_edges [list right [expr {[$box xMax] / double($dbu)}]]
    }
}
set strap_offset 0.0
set best_clearance -1.0
for {set offset 0.0} {$offset < $strap_pitch} {set offset [expr {$offset + 0.048}]} {
    set clearance 1e9
    foreach edge $pin_edges {
        lassign $edge side x
        set phase [expr {fmod($x - $strap_origin - $offset, $strap_pitch)}]
        if {$phase < 0} { set phase [expr {$phase + $strap_pitch}] }
        if {$side eq "left"} {
            set gap [expr {$phase - $strap_span}]
        } else {
            set gap [expr {$phase < $strap_span ? $phase - $strap_span : $strap_pitch - $phase}]
        }
        set clearance [expr {min($clearance, $gap)}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set strap_offset [format %.3f $offset]
    }
}
puts [format "power: M5 strap offset %.3f um, %.2f um clear of every macro pin edge" $strap_offset $best_clearance]

# Build the core grid
# Rails on M1 and M2, straps on M5, M6 and M7, and a mesh on M8 and M9, which carry nothing else.
# The M5 straps run on over the macros, whose obstructions stop at M4. The bumps feed the block
# through M9 alone and the macros draw most of its current, so the mesh straps are as wide as the rules
# allow, 2 um at 1 um spacing. A plan can name narrower straps that need less spacing.
if {![info exists mesh_width]} { set mesh_width 2.0 }
if {![info exists mesh_spacing]} { set mesh_spacing 1.0 }
if {![info exists mesh_pitch]} { set mesh_pitch 6.0 }
if {![info exists mesh_offset]} { set mesh_offset 2.0 }
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_m5_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch $core_m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch -offset $mesh_offset

# Join the layers
# Vias from M6 up get wider cut pitches, since the kit's default arrays break the via spacing rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the macros
# Each macro's supply pins are M4 bars across its width; the M5 straps above them take vias down.
# The plan gives their width and pitch, and the pitch of M7 straps over the macros, which join the M6 and
# M8 straps of the core grid. M6 gets nothing over the macros, because the buses cross the columns there.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_64x64 fakeregfile_128x64} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -spacing 0.072 -pitch $macro_m5_pitch -offset 1.0
add_pdn_stripe -grid macros -layer M7 -width 0.544 -spacing 0.096 -pitch $macro_m7_pitch -offset $macro_m7_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
add_pdn_connect -grid macros -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid macros -layers {M7 M8}

pdngen
