source [file join [file dirname [info script]] load.tcl]
open_stage 7_scan_stitch

check_constrained
check_macros

global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
repair_design

connect_supplies
detailed_placement
check_placement -verbose
check_supplies
check_macros

# Reports at the slow corner
# The constraints carry the 5 % derate and the 240 ps setup uncertainty.
estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
  > [file join $reports 8_place_setup.rpt]
report_checks -path_delay max -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "core %.2f x %.2f um, %d cells of %.0f um2, macros %.0f um2, utilization %.1f %%" \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $cells $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

write_def [file join $build_dir placed.def]
write_verilog [file join $build_dir placed.v]
save_stage 8_place
