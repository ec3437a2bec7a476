source [file join [file dirname [info script]] load.tcl]
open_stage 7_detail_place

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
set overflow [routed_overflow [file join $reports 8_global_route_congestion.rpt] -verbose]
puts "overflowed gcells: $overflow"

report_boundaries [file join $reports 8_global_route_boundaries.txt]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
  > [file join $reports 8_global_route_setup.rpt]
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 8_global_route
