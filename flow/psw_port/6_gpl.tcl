source [file join [file dirname [info script]] load.tcl]
open_stage 5_pdn

check_constrained
check_macros

global_placement -density $place_density

check_supplies floorplan

save_stage 6_gpl
