# Synthesis of the store MSHR unit

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set top store_mshr
file mkdir $out_dir

# Read slow-corner libraries
# LVT comes first, so flops and clock buffers are LVT. The macros come last, since the first file
# sets the units (ps, fF). The plan file names the thresholds; the 1.0 GHz grade's adds SLVT.
if {[info exists ::env(PLAN)]} { source $::env(PLAN) }
set vts [expr {[info exists cell_vts] ? $cell_vts : {LVT RVT}}]
set cell_libraries {}
foreach vt $vts {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        lappend cell_libraries $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty {*}$cell_libraries
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# Read layout views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
if {"SLVT" in $vts} { read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef }
read_lef $platform/lef/fakeregfile_64x64.lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Bar cells
# Every register must have an SDFH scan twin for the scan swap after the floorplan, so the Q-output
# flops, latches and the scan flops themselves are barred here. DFFASRHQNx1 stays allowed for the
# reset synchronizer stages, which are not scanned. Clock gates are only instantiated, never inferred.
# The weak xp cells are barred, as on the platform, to keep pin access easy. Registers are LVT
# only, the first threshold named.
set barred {DFFHQx4_* DFFLQx4_* DHLx* DLLx* SDFH* SDFL* ICG* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
            DFFHQN*_ASAP7_75t_R DFFLQN*_ASAP7_75t_R DFFASRHQN*_ASAP7_75t_R}
if {"SLVT" in $vts} { lappend barred DFFHQN*_ASAP7_75t_SL DFFLQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_SL }
set_dont_use $barred
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep registers as written
# Registers pair by name with the RTL and store its values, never their complement, so that the
# sign-off rtl check and the equivalence check can follow them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count 8

# Read the design
# A study run with MODULE_AREAS=1 keeps every module, with logic optimised across their borders, to
# measure each module's cell area for the floorplan's region plan; the flow's runs stay flat.
set module_areas [expr {[info exists ::env(MODULE_AREAS)] && $::env(MODULE_AREAS)}]
if {$module_areas} { set_keep_hierarchy -all -across }
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Keep the instantiated clock gates
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_L"]

# Synthesize
synthesize -stages $out_dir/stages
write_netlist $out_dir/$top.v
write_register_record $out_dir/registers.tsv

# Report
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
if {$module_areas} { report_cell_usage > $out_dir/cells_by_module.txt }
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
