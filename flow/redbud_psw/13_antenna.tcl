set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 12_groute

set db [ord::get_db]
set block [ord::get_db_block]
set diode_master [$db findMaster $antenna_cell]

# Diodes at the partitions' pins
# The router can't see the gates inside a partition or the drivers behind its
# outputs, so a net across its edge may break the antenna rule in the GDS while
# the checker passes it. Each input of a partition gets a diode at its pin, and
# each gate that a partition drives gets one beside it.
proc diode_at {net x y} {
  set name "partition_diode_$::diodes"
  set diode [odb::dbInst_create $::block $::diode_master $name]
  $diode setLocation [expr {$x - [$::diode_master getWidth] / 2}] $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr ::diodes
}

set diodes 0
set guarded [dict create]
foreach partition [find_partitions] {
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      # A PIPE pin's diode goes into the strip below, any other into the band above.
      lassign [$iterm getAvgXY] found x y
      set box [$partition getBBox]
      if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - [$diode_master getHeight]}]
      } else {
        set y [$box yMax]
      }
      diode_at $net $x $y
      continue
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {[$inst getMaster] eq $diode_master || [[$inst getMaster] isBlock] || ![$load isInputSignal]
          || [dict exists $guarded [$load getId]]} {
        continue
      }
      dict set guarded [$load getId] 1
      diode_at $net [[$inst getBBox] xMin] [[$inst getBBox] yMin]
    }
  }
}
puts "partition diodes: $diodes"

assign_slices
connect_supplies
detailed_placement
check_placement

# Route again, repair the diodes' load and what the rule still finds
set reports [file join $build_dir reports]
set_routing_layers -signal $route_layers
scale_route_rc
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit
assign_slices
connect_supplies
detailed_placement
check_placement
set overflow [routed_overflow [file join $reports 13_antenna_congestion.rpt] -congestion_iterations 100]
puts "overflowed gcells: $overflow"
repair_antennas $antenna_cell -ratio_margin $antenna_margin
connect_supplies
check_placement
set violations [check_antennas -report_file [file join $reports 13_antenna.rpt]]
puts "antenna violations left on global routes: $violations"

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

if {$overflow > $overflow_allowed} {
  write_db [file join $build_dir 13_antenna_overflow.odb]
  error "$overflow gcells overflow after global routing"
}
save_stage 13_antenna
