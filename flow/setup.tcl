# Design setup

set platform $::env(FLOW_HOME)/platforms/asap7
set top store_mshr
source [file dirname [info script]]/plan.tcl

# Read slow-corner libraries
foreach vt {LVT RVT} {
    foreach group {SEQ_${vt}_SS_nldm_220123.lib INVBUF_${vt}_SS_nldm_220122.lib.gz
                   SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# Read layout views
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeregfile_128x64.lef

# Read the design
if {[info exists ::env(INPUT_DB)]} {
    read_db $::env(INPUT_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $top
}

# Read the constraints
# A name in them that matches nothing is an error here, not the timer's warning.
utl::redirectStringBegin
read_sdc $::env(SDC)
set sdc_messages [utl::redirectStringEnd]
puts -nonewline $sdc_messages
set unmatched [regexp -all -inline {\[WARNING STA-\d+\][^\n]*not found[^\n]*} $sdc_messages]
if {[llength $unmatched]} {
    error "constraints: [llength $unmatched] names match nothing: [join [lrange $unmatched 0 4] {; }]"
}

# Set wire values
# The platform gives M8 and M9 no resistance; the extraction rules' values stand in.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[info exists ::env(INPUT_DB)]} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Bar cells
# Repair keeps to the cells that synthesis may use, scan flops aside, and registers stay LVT.
set_dont_use {DFFHQx4_* DFFLQx4_* DHLx* DLLx* ICG* *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
              DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R}
set_thread_count $::env(THREADS)
