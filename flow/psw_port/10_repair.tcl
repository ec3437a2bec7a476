set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 9_cts

# A buffer at every port
# buffer_ports leaves out ports that case analysis holds still in this mode
# (scan_mode, scan_en and the gated scan outputs), so these get one by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [string map {[ _ ] _} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name "port_$name" -net_name "port_${name}_net"
  puts "port buffer on [$bterm getName]"
}
connect_supplies
detailed_placement

estimate_parasitics -placement
repair_design

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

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
