set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 12_groute

set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
repair_antennas $antenna_cell -ratio_margin $antenna_margin
connect_supplies
check_placement
set violations [check_antennas -report_file [file join $build_dir reports 13_antenna.rpt]]
puts "antenna violations left on global routes: $violations"

save_stage 13_antenna
