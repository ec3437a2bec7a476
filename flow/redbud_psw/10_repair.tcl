set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 9_cts

# Repair at both corners
estimate_parasitics -placement
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

assign_slices
connect_supplies
detailed_placement
check_placement
check_supplies

# Reports at both corners
estimate_parasitics -placement
set reports [file join $build_dir reports]
foreach corner $stage_corners {
  puts "corner $corner"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -digits 3 > [file join $reports 10_repair_setup.rpt]
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $reports 10_repair_hold.rpt]
report_design_area

save_stage 10_repair
