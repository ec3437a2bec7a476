set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 14_droute
if {!$eco_repair} {
  puts "eco: no repair for this product, the routed database is kept"
  save_stage 15_eco
  exit
}

# Timing on the extracted wires
# Detailed routing takes up to 0.1 ns of hold from the SRAM input pins that the
# global routes had read as safe, so the last misses are mended here on the
# routed database.
extract_corners 15_eco_before
foreach corner $stage_corners {
  puts "corner $corner, before the ECO"
  report_checks -path_delay min_max -corner $corner -format slack_only -digits 3
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
set_routing_layers -signal $route_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_limit

# Only new and resized cells are legalized, so that the rest keep their wires
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
connect_supplies
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Every net at a new, resized or moved cell is routed again
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: $changed cells changed or added, [dict size $touched] nets routed again"
global_route -end_incremental

set reports [file join $build_dir reports]
detailed_route -output_drc [file join $reports 15_eco_drc.rpt] -verbose 1
set violations [check_antennas -report_file [file join $reports 15_eco_antenna.rpt]]
puts "antenna violations after the ECO: $violations"
if {$violations > 0} {
  error "$violations antenna violations after the ECO"
}

save_stage 15_eco
