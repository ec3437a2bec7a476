source [file join [file dirname [info script]] load.tcl]
open_stage 3_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo [expr {round($macro_halo * $dbu)}]

proc to_row {y} {
  set base [[$::block getCoreArea] yMin]
  return [expr {$base + int(ceil(double($y - $base) / $::row_height)) * $::row_height}]
}

proc to_row_below {y} {
  set base [[$::block getCoreArea] yMin]
  return [expr {$base + int(floor(double($y - $base) / $::row_height)) * $::row_height}]
}

# SRAM stack on the west edge
# Every signal pin of these macros is on the bottom edge: R0 faces south, MX north.
set macros [find_macros]
set replay [dict get $macros replay]
set header [dict get $macros header]
set payload [dict get $macros payload]
set orient [dict create]
foreach {role master_pattern inst_pattern orientation} $macro_roles {
  dict set orient $role $orientation
}

set x [$core xMin]
set replay_y [to_row [expr {[$core yMin] + round($south_band * $dbu)}]]
set header_y [to_row [expr {$replay_y + [[$replay getMaster] getHeight] + round($macro_channel * $dbu)}]]
set payload_y [to_row_below [expr {[$core yMax] - round($north_band * $dbu) - [[$payload getMaster] getHeight]}]]
if {$payload_y < $header_y + [[$header getMaster] getHeight] + 2 * $halo} {
  error "payload SRAM meets the header SRAM: the core is too short for the bands"
}

foreach {role y} [list replay $replay_y header $header_y payload $payload_y] {
  set inst [dict get $macros $role]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation [dict get $orient $role] -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-8s %-40s %s  x %8.2f to %8.2f  y %8.2f to %8.2f" $role [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
    [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
check_macros

# Halos on the sides without pins, a narrow keep-out on the pin side
set pin_keepout [expr {round($macro_pin_keepout * $dbu)}]
set keepouts {}
foreach {role inst} $macros {
  set box [$inst getBBox]
  set north [expr {[$inst getOrient] eq "MX" ? $pin_keepout : $halo}]
  set south [expr {[$inst getOrient] eq "MX" ? $halo : $pin_keepout}]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $south}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $north}]]
}

# Rows split around the keep-outs
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach keepout $keepouts {
    lassign $keepout kx1 ky1 kx2 ky2
    if {$ky1 >= [$box yMax] || $ky2 <= [$box yMin]} {
      continue
    }
    set remaining {}
    foreach piece $pieces {
      lassign $piece px1 px2
      if {$kx2 <= $px1 || $kx1 >= $px2} {
        lappend remaining $piece
        continue
      }
      if {$kx1 > $px1} {
        lappend remaining [list $px1 [expr {$px1 + (($kx1 - $px1) / $site_width) * $site_width}]]
      }
      if {$kx2 < $px2} {
        set start [expr {$px1 + (($kx2 - $px1 + $site_width - 1) / $site_width) * $site_width}]
        lappend remaining [list $start $px2]
      }
    }
    set pieces $remaining
  }
  if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
    continue
  }
  set name [$row getName]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece px1 px2
    set sites [expr {($px2 - $px1) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block "${name}_$index" $site $px1 $y $orientation HORIZONTAL $sites $site_width
      incr index
    }
  }
}

# Pins in data-flow order along both edges
set pin_layer_object [[[ord::get_db] getTech] findLayer $pin_layer]
set pin_grid [[$block findTrackGrid $pin_layer_object] getGridX]
lassign $pin_size pin_width pin_length

proc ordered_ports {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp "^${name}\\\[(\\d+)\\\]\$" $port -> bit]} {
        lappend bits [list $bit $port]
      }
    }
    if {[llength $bits] == 0} {
      error "no port $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ports [lindex $bit 1]
    }
  }
  return $ports
}

proc place_edge {ports edge} {
  set die [$::block getDieArea]
  set dbu [$::block getDbUnitsPerMicron]
  set left [expr {double([$die xMin]) / $dbu + $::pin_corner_gap}]
  set right [expr {double([$die xMax]) / $dbu - $::pin_corner_gap}]
  set y [expr {$edge eq "south" ? double([$die yMin]) / $dbu + $::pin_length / 2 : double([$die yMax]) / $dbu - $::pin_length / 2}]
  set step [expr {($right - $left) / max(1, [llength $ports] - 1)}]
  set first_track [lindex $::pin_grid 0]
  set pitch [expr {[lindex $::pin_grid 1] - $first_track}]
  set index 0
  foreach port $ports {
    set x_dbu [expr {round(($left + $index * $step) * $dbu)}]
    set x [expr {double($first_track + round(double($x_dbu - $first_track) / $pitch) * $pitch) / $dbu}]
    place_pin -pin_name $port -layer $::pin_layer -location [list $x $y] \
      -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    incr index
  }
}

set south_ports [ordered_ports $south_pins]
set north_ports [ordered_ports $north_pins]
set placed [concat $south_ports $north_ports]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    error "port [$bterm getName] has no edge in the settings"
  }
}
place_edge $south_ports south
place_edge $north_ports north
puts "pins: [llength $south_ports] south, [llength $north_ports] north"

save_stage 4_macros_pins
