source [file join [file dirname [info script]] load.tcl]
open_stage 7_detail_place

set block [ord::get_db_block]
set reports [file join $build_dir reports]
file mkdir $reports

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose \
  -congestion_report_file [file join $reports 8_global_route_congestion.rpt]

# Wires across each slice boundary of the band
# A net crosses a boundary where one of its guides on a horizontal layer spans it.
set tech [[ord::get_db] getTech]
set boundaries {}
foreach slice {config slice0 slice1 slice2} {
  set east 0
  foreach box [[[$block findGroup $slice] getRegion] getBoundaries] {
    set east [expr {max($east, [$box xMax])}]
  }
  lappend boundaries $slice $east
}
set band_bottom [[lindex [[[$block findGroup slice0] getRegion] getBoundaries] 0] yMin]
set crossings [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach {slice x} $boundaries {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] eq "HORIZONTAL" && [$box xMin] < $x && [$box xMax] > $x
          && [$box yMin] >= $band_bottom} {
        dict lappend crossings $slice [[$guide getLayer] getName]
        break
      }
    }
  }
}
set summary [open [file join $reports 8_global_route_boundaries.txt] w]
foreach {slice x} $boundaries {
  set layers [dict create]
  set wires [expr {[dict exists $crossings $slice] ? [llength [dict get $crossings $slice]] : 0}]
  if {$wires > 0} {
    foreach layer [dict get $crossings $slice] {
      dict incr layers $layer
    }
  }
  set line [format "boundary east of %-7s x %7.1f um  %4d nets  %s" $slice [um $x] $wires $layers]
  puts $line
  puts $summary $line
}
close $summary

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 \
  > [file join $reports 8_global_route_setup.rpt]
report_worst_slack -max -digits 3
report_tns -digits 3

save_stage 8_global_route
