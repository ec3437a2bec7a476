set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
open_stage 8_place

# Trees
# The SRAM clock pins are sinks of the same trees, and the builder counts the
# macros' own clock delay, which leaves each macro up to 0.2 ns ahead of the
# registers. That serves the read path into the capture registers and the hold
# of the address and data pins alike, so the tree is kept as built.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
repair_clock_nets

connect_supplies
detailed_placement
check_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc_strict $sdc_file
estimate_parasitics -placement

set reports [file join $build_dir reports]
file mkdir $reports
foreach corner $stage_corners {
  puts "corner $corner"
  report_clock_latency -corner $corner -digits 3
}
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 9_cts
