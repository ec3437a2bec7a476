set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
open_stage 13_antenna

set_routing_layers -signal $route_layers

# Minimum-area patches
# One build of OpenROAD holds a layer's area in um2 as a double, another in database
# units squared as an integer. The loaded figure must be the kit's in either unit.
# The raised figures are saved with the database, so any later routing sizes its
# patches the same way.
set tech [ord::get_db_tech]
set dbu_area [expr {[$tech getDbUnitsPerMicron] ** 2}]
dict for {name target} $min_area_target {
  set layer [$tech findLayer $name]
  set loaded [$layer getArea]
  if {abs($loaded - $min_area_kit) < 1e-6} {
    $layer setArea $target
  } elseif {abs($loaded - $min_area_kit * $dbu_area) < 1} {
    $layer setArea [expr {round($target * $dbu_area)}]
  } else {
    error "$name has a minimum area of $loaded, not the kit's $min_area_kit um2"
  }
  puts "$name minimum area for the router: $target um2"
}

set reports [file join $build_dir reports]
detailed_route -output_drc [file join $reports 14_droute_drc.rpt] -verbose 1

set violations [check_antennas -report_file [file join $reports 14_antenna.rpt]]
puts "antenna violations after detailed route: $violations"

save_stage 14_droute
