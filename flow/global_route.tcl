# Global route stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
set reports $::env(REPORTS)

# Route on the gcell grid
# Signals use M2 to M7 and clocks M4 to M7, as set up; M1 holds only the cells' own pins.
global_route -congestion_report_file $reports/global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_clock_slack $reports/global_route_before_repair_slack.txt

# Repair on the routed wires
# The routes of the nets that repair touches are updated in one incremental session. A plan may keep
# slews a margin below their limit (repair_slew_margin, in percent), where the detailed routes came out
# slower than these estimates. The functional constraints hold scan_en and scan_mode at 0, and the timer
# gives a constant net no slew, so the scan-enable and test-mode trees are invisible to repair; a plan
# may free both controls for the design repair (repair_test_controls_free), since sign-off's electrical
# check times those trees' slews as well.
global_route -start_incremental
set design_repair_options {}
if {[info exists repair_slew_margin]} { lappend design_repair_options -slew_margin $repair_slew_margin }
set test_controls_free [expr {[info exists repair_test_controls_free] && $repair_test_controls_free}]
if {$test_controls_free} { unset_case_analysis [get_ports {scan_en scan_mode}] }
repair_design {*}$design_repair_options
if {$test_controls_free} { set_case_analysis 0 [get_ports {scan_en scan_mode}] }
repair_timing -setup -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Check, report and save
check_constraints
check_supplies
check_macros
report_placed_design global_route
report_clock_arrivals $reports/global_route_clock_arrivals.txt $corners
report_macro_hold $reports/global_route_macro_hold.txt $corners
report_worst_slack -min -digits 1 >> $reports/global_route_summary.txt
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
