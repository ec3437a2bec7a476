set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 9_cts

# A buffer at every port, beside its pin
# buffer_ports leaves out ports that case analysis holds still in this mode
# (scan_mode, scan_en and the gated scan outputs), and places its buffers by their
# loads, up to 1.2 mm from the pin. The timing views lump a pin's own net into one
# load, so each port gets a single buffer beside its pin, and its net is kept from
# later repair. The clock ports keep the roots that the tree put there.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 0} {
    continue
  }
  set buffer ""
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set buffer [[lindex $loads 0] getInst]
  } else {
    set name [string map {[ _ ] _} [$bterm getName]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer \
      -buffer_name "port_$name" -net_name "port_${name}_net"
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      error "[llength $loads] loads on [$bterm getName] after its buffer went in"
    }
    set buffer [[lindex $loads 0] getInst]
  }
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) > $port_buffer_reach * $dbu} {
    incr moved
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_nets [$net getName]]
}
puts "port buffers moved to their pins: $moved"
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
