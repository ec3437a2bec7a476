source [file join [file dirname [info script]] load.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_sdc_strict $sdc_file
source $rc_script
set_dont_use $dont_use
check_constrained

# Areas from the netlist
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_area 0.0
set cell_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $scan_map [$master getName]]} {
    set twin [$db findMaster [dict get $scan_map [$master getName]]]
    set scan_extra [expr {$scan_extra + double([$twin getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set final_area [expr {($cell_area + $scan_extra) * $cell_growth}]

# Core side: the larger of the area at the target utilization and the macro stack
set macro_width 0.0
set stack_height [expr {$south_band + $macro_channel + 2 * $macro_halo + $north_band}]
foreach {role inst} [find_macros] {
  set master [$inst getMaster]
  set macro_width [expr {max($macro_width, double([$master getWidth]) / $dbu)}]
  set stack_height [expr {$stack_height + double([$master getHeight]) / $dbu}]
}
set area_side [expr {sqrt(($macro_area + $final_area) / ($target_utilization / 100.0))}]
set width_side [expr {$macro_width + $macro_halo + $east_column_min}]
set side [expr {max($area_side, $width_side, $stack_height)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_width [expr {ceil($side / $site_width) * $site_width}]
set core_height [expr {ceil($side / $row_height) * $row_height}]
# From RTL freeze on, the outline stays where the freeze put it.
if {[info exists frozen_core]} {
  puts [format "core from the area        %7.2f x %7.2f um" $core_width $core_height]
  lassign $frozen_core core_width core_height
}
set utilization [expr {100.0 * ($macro_area + $final_area) / ($core_width * $core_height)}]

puts [format "synthesized cell area     %10.0f um2" $cell_area]
puts [format "scan flop growth          %10.0f um2" $scan_extra]
puts [format "cells after tree, repair  %10.0f um2 (x%.2f)" $final_area $cell_growth]
puts [format "macro area                %10.0f um2" $macro_area]
puts [format "side at %.0f%%              %10.1f um" $target_utilization $area_side]
puts [format "side for the macro stack  %10.1f um" $stack_height]
puts [format "side for the columns      %10.1f um" $width_side]
puts [format "core                      %7.2f x %7.2f um" $core_width $core_height]
puts [format "expected utilization      %10.1f %%" $utilization]

# Die and rows
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks
lassign $track_pitch x_pitch y_pitch
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}
lassign $top_track_pitch x_pitch y_pitch
lassign $top_track_offset x_offset y_offset
make_tracks $top_track_layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch

set_routing_layers -signal $signal_layers

save_stage 2_floorplan
