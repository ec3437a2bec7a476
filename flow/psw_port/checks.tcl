# Checks that stop the flow

# SDC read with every object query required to match
proc read_sdc_strict {path} {
  set finders {get_ports get_pins get_cells get_nets get_clocks}
  foreach finder $finders {
    rename ::$finder ::loose_$finder
    proc ::$finder {args} "strict_find $finder \$args"
  }
  set failed [catch {read_sdc $path} message]
  foreach finder $finders {
    rename ::$finder {}
    rename ::loose_$finder ::$finder
  }
  if {$failed} {
    error "constraints $path: $message"
  }
}

proc strict_find {finder arguments} {
  set objects [::loose_$finder {*}$arguments]
  if {"-quiet" in $arguments} {
    return $objects
  }
  set flags {}
  set patterns {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set argument [lindex $arguments $i]
    if {$argument in {-filter -of_objects}} {
      lappend flags $argument [lindex $arguments [incr i]]
    } elseif {[string match -* $argument]} {
      lappend flags $argument
    } else {
      lappend patterns {*}$argument
    }
  }
  if {[llength $objects] == 0} {
    error "$finder $arguments matches nothing"
  }
  if {"-filter" in $flags} {
    return $objects
  }
  foreach pattern $patterns {
    if {[llength [::loose_$finder {*}$flags $pattern]] == 0} {
      error "$finder $pattern matches nothing"
    }
  }
  return $objects
}

# Every timing endpoint constrained and every register clocked
# check_setup also lists endpoints that only a set_max_delay from an unclocked
# port bounds, so an endpoint counts as untimed only without a finite slack.
proc check_constrained {} {
  tee -variable report -quiet {check_setup -verbose -no_clock -loops}
  if {[string trim $report] ne ""} {
    puts $report
    error "registers without a clock or loops in the logic"
  }
  tee -variable report -quiet {check_setup -verbose -unconstrained_endpoints}
  set untimed {}
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set endpoint [get_pins -quiet $name]
    if {[llength $endpoint] == 0} {
      set endpoint [get_ports -quiet $name]
    }
    if {[llength $endpoint] != 1 || [get_property $endpoint slack_max] eq "INF"} {
      lappend untimed $name
    }
  }
  if {[llength $untimed] > 0} {
    puts "untimed endpoints: [lrange $untimed 0 19]"
    error "[llength $untimed] endpoints are not constrained"
  }
}

# Supply pins of every cell and macro
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^VDD$} -power
  add_global_connection -net $::power_net -pin_pattern {^VDD!$}
  add_global_connection -net $::power_net -pin_pattern {^VDDARRAY!$}
  add_global_connection -net $::ground_net -pin_pattern {^VSS$} -ground
  add_global_connection -net $::ground_net -pin_pattern {^VSS!$}
  global_connect
}

proc check_supplies {{stage placed}} {
  set block [ord::get_db_block]
  set faults 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr faults
      }
    }
  }
  if {$faults > 0} {
    error "$faults supply pins unconnected"
  }
  foreach net [list $::power_net $::ground_net] {
    if {$stage eq "floorplan"} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# Macros by role: master pattern, instance pattern and orientation from the settings
proc find_macros {} {
  set block [ord::get_db_block]
  set found {}
  foreach {role master_pattern inst_pattern orient} $::macro_roles {
    set matches {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] && [string match $master_pattern [$master getName]]
          && [string match $inst_pattern [$inst getName]]} {
        lappend matches $inst
      }
    }
    if {[llength $matches] != 1} {
      error "macro $role: [llength $matches] instances match $master_pattern $inst_pattern"
    }
    dict set found $role [lindex $matches 0]
  }
  set blocks 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      incr blocks
    }
  }
  if {$blocks != [dict size $found]} {
    error "$blocks macros in the netlist, [dict size $found] with a role"
  }
  return $found
}

# Macros inside the core, on the grid, fixed and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set problems {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro $name lies outside the core"
    }
    foreach value [$inst getLocation] {
      if {$value % $grid != 0} {
        lappend problems "macro $name is off the manufacturing grid"
      }
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend problems "macros $name and $other overlap"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $problems] > 0} {
    error [join $problems "; "]
  }
}
