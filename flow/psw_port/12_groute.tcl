set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 11_shift_hold

set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports [file join $build_dir reports]
global_route -congestion_report_file [file join $reports 12_congestion.rpt] -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_limit

connect_supplies
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
foreach corner $stage_corners {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3 > [file join $reports 12_groute_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $reports 12_groute_hold.rpt]

save_stage 12_groute
