source [file join [file dirname [info script]] common.tcl]

load_stage pdn
read_timing_setup

global_placement -timing_driven -routability_driven -density $place_density
connect_supplies

save_stage global_place
