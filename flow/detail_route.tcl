# Detailed route stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
set reports $::env(REPORTS)

# Route on the tracks
# The router also cures antenna violations, though ASAP7's LEF states no antenna rules.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1
detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set report [open $reports/route_drc_check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "route: $markers router violations"
check_antennas -report_file $reports/route_antennas.rpt
check_wiring

# Save
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
