source [file join [file dirname [info script]] load.tcl]
open_stage 6_scan_chains

check_constrained

# The timing-driven placer adds buffers that join no slice and land outside the
# band, so this pass is a plain one.
global_placement -incremental -density $place_density

estimate_parasitics -placement
repair_design -case_ports
assign_slices

connect_supplies
detailed_placement
check_placement -verbose
check_supplies

# Reports at the slow corner
# The constraints carry the 5 % derate and the 240 ps setup uncertainty.
estimate_parasitics -placement
set reports [file join $build_dir reports]
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
  > [file join $reports 7_detail_place_setup.rpt]
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells and utilization
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set band_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$inst getGroup] ne "NULL"} {
    set band_area [expr {$band_area + $area}]
  }
}
set rows_area 0.0
set strip_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[um [$box getDX]] * [um [$box getDY]]}]
  if {[$box yMin] > [[[lindex [find_partitions] 0] getBBox] yMax]} {
    set rows_area [expr {$rows_area + $area}]
  }
}
set die [$block getDieArea]
puts [format "die %.2f x %.2f um, %d cells of %.0f um2, band %.0f um2 of cells in %.0f um2 of rows, %.1f %%" \
  [um [$die dx]] [um [$die dy]] $cells $cell_area $band_area $rows_area [expr {100.0 * $band_area / $rows_area}]]

write_def [file join $build_dir placed.def]
write_verilog [file join $build_dir placed.v]
save_stage 7_detail_place
