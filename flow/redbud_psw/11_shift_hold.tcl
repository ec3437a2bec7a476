set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set sdc_file $shift_sdc
open_stage 10_repair

# Hold in scan shift
# scan_clk reaches every top register over core_clk's tree, and the partitions'
# chains pass the top on their way between the ports and the partitions' pins.
estimate_parasitics -placement
foreach corner $stage_corners {
  puts "corner $corner, shift, before repair"
  report_checks -path_delay min -corner $corner -format slack_only -digits 3
}
report_checks -path_delay min -group_path_count 10 -format end -digits 3

# The partitions' PIPE outputs launch from their pclk trees, which hang on the scan
# trunk in this mode, so they are repaired here with every other output.
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

assign_slices
connect_supplies
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $stage_corners {
  puts "corner $corner, shift"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 11_shift_hold
