# Constraint check of a placed stage in one mode

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/checks.tcl
check_constraints
