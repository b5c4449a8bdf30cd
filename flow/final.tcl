# Final stage

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/clock_reports.tcl
set reports $::env(REPORTS)

# Fill every row
# Plain fillers of every threshold close each gap, so each threshold's implant stays continuous;
# taps stay where they are. Decap cells are left out, since they could break spacing to the
# routed wires.
set fillers {}
foreach vt $cell_vts {
    set suffix [dict get {LVT L RVT R SLVT SL} $vt]
    lappend fillers FILLER_ASAP7_75t_$suffix FILLERxp5_ASAP7_75t_$suffix
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies
check_macros

# Save before extraction
# Extraction drops the router's patches, so the database, DEF and netlist are written first.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)

# Extract parasitics
# The platform's rules hold one model, so both corners read the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUTPUT_SPEF)
foreach corner $corners { read_spef -corner $corner $::env(OUTPUT_SPEF) }

# Report on extracted wires
report_clock_slack $reports/final_clock_slack.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/final_worst_paths.txt
foreach corner $corners {
    report_checks -path_delay min -scene $corner -group_path_count 3 -digits 1 >> $reports/final_worst_paths.txt
}
report_clock_arrivals $reports/final_clock_arrivals.txt $corners
report_macro_hold $reports/final_macro_hold.txt $corners
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_electrical.txt
# The same with scan_en and scan_mode free: held at 0, the test-control trees have no slew in the timer,
# while sign-off's electrical check times them.
unset_case_analysis [get_ports {scan_en scan_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/final_electrical_test_free.txt
set_case_analysis 0 [get_ports {scan_en scan_mode}]
report_corner_slack $reports/final_summary.txt $corners
with_output_to_variable area { report_design_area }
set out [open $reports/final_summary.txt a]
puts $out $area
close $out
