# Synchronizer first stages that scan_en holds in scan load, for hold exceptions in shift

# The proof for one SCE pin: it must reach the port scan_en over buffers and inverters
# alone, through an even number of inverters. Returns {port inversions} or a reason.
proc scan_enable_source {pin} {
  set inversions 0
  for {set step 0} {$step < 100} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return "[get_full_name $pin] is not connected"
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return "[llength $drivers] drivers on [get_full_name $net]"
    }
    set driver [lindex $drivers 0]
    if {[sta::Pin_is_top_level_port $driver]} {
      return [list [get_full_name $driver] $inversions]
    }
    set cell [get_cells -of_objects $driver]
    set lib_cell [get_property $cell liberty_cell]
    if {[sta::LibertyCell_is_inverter $lib_cell]} {
      incr inversions
    } elseif {![sta::LibertyCell_is_buffer $lib_cell]} {
      return "driven by [get_full_name $driver] ([get_property $cell ref_name])"
    }
    set pin [get_pins -quiet -of_objects $cell -filter "direction == input"]
  }
  return "no port within 100 cells"
}

# D pins of the registers that match pattern, each with its proof. Returns a dict with
# proved (the pins), unproved (pin and reason) and lines (one a pin, for a report).
# A pin is proved when its cell's SCE comes from scan_en as above and the case analysis
# holds SCE at 1.
proc sync_first_stage_proof {pattern {more_pins {}}} {
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set names {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend names [get_full_name $cell]/D
    }
  }
  lappend names {*}$more_pins
  set result [dict create proved {} unproved {} lines {}]
  foreach name $names {
    set pin [get_pins -quiet $name]
    set enable [expr {$pin eq "" ? "" : [get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/SCE]}]
    if {$pin eq ""} {
      set source "no such pin"
    } elseif {$enable eq ""} {
      set source "[get_property [get_cells -of_objects $pin] ref_name] has no SCE pin"
    } elseif {[get_property $pin lib_pin_name] ne "D"} {
      set source "not a D pin"
    } else {
      set source [scan_enable_source $enable]
      if {[llength $source] == 2} {
        lassign $source port inversions
        set value [sta::pin_sim_logic_value $enable]
        set source "$port, $inversions inversions, SCE at $value"
        if {$port eq "scan_en" && $inversions % 2 == 0 && $value eq "1"} {
          dict lappend result proved $name
          dict lappend result lines [format "%-80s %s" $name $source]
          continue
        }
      }
    }
    dict lappend result unproved "$name ($source)"
    dict lappend result lines [format "%-80s NOT FROM scan_en: %s" $name $source]
  }
  return $result
}

# 1 where a pin is driven from a port over single-input cells alone (buffers, inverters,
# delay cells), 0 where a register or other logic drives it
proc fed_from_port {pin} {
  for {set step 0} {$step < 100} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return 0
    }
    set drivers [sta::net_driver_pins $net]
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [lindex $drivers 0]
    if {[sta::Pin_is_top_level_port $driver]} {
      return 1
    }
    set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return 0
    }
    set pin [lindex $inputs 0]
  }
  return 0
}
