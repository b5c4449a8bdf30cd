# Hand-off views

source [file dirname [info script]]/setup.tcl
set views $::env(VIEWS)
file mkdir $views

# Write the timing view of one corner
# Each corner has a session of its own, since with several corners loaded the fast view takes the
# slow corner's delays. The constraints here have no driving cell on the ports, which would
# otherwise be counted into every arc of the view.
if {$::env(VIEW) eq "timing"} {
    set corner [lindex $corners 0]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/${top}_$corner.spef
    read_spef $views/${top}_$corner.spef
    write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
    puts "views: $corner timing view and parasitics written"
}

# Write the abstract and the constraints
if {$::env(VIEW) eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_sdc $views/$top.sdc
    puts "views: abstract and constraints written"
}
