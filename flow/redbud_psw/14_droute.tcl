set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 13_antenna

set_routing_layers -signal $route_layers
set reports [file join $build_dir reports]
detailed_route -output_drc [file join $reports 14_droute_drc.rpt] -verbose 1

set violations [check_antennas -report_file [file join $reports 14_antenna.rpt]]
puts "antenna violations after detailed route: $violations"

save_stage 14_droute
