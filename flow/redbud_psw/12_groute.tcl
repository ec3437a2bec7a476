set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 11_shift_hold

set reports [file join $build_dir reports]
file mkdir $reports
set_routing_layers -signal $route_layers
scale_route_rc
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose

# Repair on the routed wires
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -setup -setup_margin $route_setup_margin_second
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

assign_slices
connect_supplies
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

# Overflow, across the slice boundaries too
set overflow [routed_overflow [file join $reports 12_groute_congestion.rpt] -congestion_iterations 100]
report_boundaries [file join $reports 12_groute_boundaries.txt]
puts "overflowed gcells: $overflow"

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

if {$overflow > $overflow_allowed} {
  write_db [file join $build_dir 12_groute_overflow.odb]
  error "$overflow gcells overflow after global routing"
}
save_stage 12_groute
