# Settings, libraries and checks shared by every stage
set flow_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $flow_dir] redbud_psw.cfg.tcl]
source [file join [file dirname $flow_dir] psw_port checks.tcl]

set stage_start [clock seconds]
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $thread_count

foreach lib $slow_libs {
  read_liberty $lib
}

proc open_stage {name} {
  read_db [file join $::build_dir $name.odb]
  read_sdc_strict $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
  puts "$name runtime: [expr {[clock seconds] - $::stage_start}] s"
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The four partitions, west to east
proc find_partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $::block_name} {
      if {![string match $::partition_pattern [$inst getName]]} {
        error "partition [$inst getName] does not match $::partition_pattern"
      }
      lappend found [list [$inst getName] $inst]
    }
  }
  if {[llength $found] != 4} {
    error "[llength $found] instances of $::block_name, not 4"
  }
  return [lmap entry [lsort -index 0 $found] {lindex $entry 1}]
}

# Slice of every cell in the north band
# Registers join their slice by instance path. A placed cell joins the slice that
# it lies in. An unplaced one takes the slice that most of its loads have, the
# partitions counting for the slice above them, so logic goes with the register
# that captures it. The placer keeps other cells out of a region, so no cell of
# the band may stay outside one.
proc slice_of_register {name} {
  set name [string map {\\ ""} $name]
  foreach port {0 1 2 3} {
    foreach pattern $::slice_registers {
      if {[string match [string map [list @ $port] $pattern] $name]} {
        return slice$port
      }
    }
  }
  foreach pattern $::config_registers {
    if {[string match $pattern $name]} {
      return config
    }
  }
  error "register $name belongs to no slice"
}

proc slice_at {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest ""
  foreach group [[ord::get_db_block] getGroups] {
    foreach region_box [[$group getRegion] getBoundaries] {
      set distance [expr {max([$region_box xMin] - $x, $x - [$region_box xMax], 0)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set chosen [$group getName]
      }
    }
  }
  return $chosen
}

proc assign_slices {} {
  set block [ord::get_db_block]
  set label [dict create]
  set open {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      regexp {(\d+)$} [$inst getName] -> port
      dict set label $inst slice$port
    } elseif {[$inst getGroup] ne "NULL"} {
      dict set label $inst [[$inst getGroup] getName]
    } elseif {[$inst isDoNotTouch] && [string match pipe_buffer_* [$inst getName]]} {
      continue
    } elseif {[$master isSequential]} {
      dict set label $inst [slice_of_register [$inst getName]]
    } elseif {[$inst isPlaced] && [llength [[[$block findGroup slice0] getRegion] getBoundaries]] > 0} {
      dict set label $inst [slice_at [$inst getBBox]]
    } else {
      lappend open $inst
    }
  }
  foreach side {loads drivers} {
    while {[llength $open] > 0} {
      set remaining {}
      foreach inst $open {
        set votes [dict create]
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"
              || ($side eq "loads") != [$iterm isOutputSignal]} {
            continue
          }
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [dict exists $label $neighbour]} {
              dict incr votes [dict get $label $neighbour]
            }
          }
        }
        if {[dict size $votes] == 0} {
          lappend remaining $inst
        } else {
          dict set label $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
        }
      }
      if {[llength $remaining] == [llength $open]} {
        break
      }
      set open $remaining
    }
  }
  foreach inst $open {
    dict set label $inst slice0
  }
  set counts [dict create]
  foreach inst [dict keys $label] {
    set slice [dict get $label $inst]
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    [$block findGroup $slice] addInst $inst
    dict incr counts $slice
  }
  puts "cells joining slices: $counts, [llength $open] without a neighbour"
}
