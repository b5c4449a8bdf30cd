# Slack of a routed layout from its parasitics

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/clock_reports.tcl

# Read the extracted parasitics at each corner
foreach corner $corners { read_spef -corner $corner $::env(SPEF) }

# Report worst and total slack
report_corner_slack $::env(REPORT) $corners
puts "eco slack: [file tail $::env(REPORT)]"
puts [read [open $::env(REPORT)]]
