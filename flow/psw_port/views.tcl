# Timing view of the routed partition at one corner, and its abstract
set stage_corners [list $::env(CORNER)]
set ::clock_tree_built 1
# A timing model counts the clock port's driver into every arc, so the clocks go without one.
set ::sdc_for_views 1
source [file join [file dirname [info script]] load.tcl]
open_stage 16_final
read_spef [file join $build_dir final_$::env(CORNER).spef]

set corner $::env(CORNER)
report_checks -path_delay min_max -format slack_only -digits 3
report_clock_latency -digits 3

set views [file join $build_dir views]
write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) \
  [file join $views $::env(DESIGN)_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers [file join $views $::env(DESIGN).lef]
}
