# Placed top against its floorplan and scan targets
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir redbud_psw.cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $::env(DEF_FILE)

set faults 0
proc fail {item message} {
  puts "FAIL $item: $message"
  incr ::faults
}
proc pass {item message} {
  puts "ok   $item: $message"
}

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}]
}
set die [$block getDieArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Partitions in a row along the south edge
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set names [lmap inst $partitions {$inst getName}]
if {$names ne {u_port0 u_port1 u_port2 u_port3}} {
  fail partitions "west to east: $names"
}
set partition_faults $faults
set first [[lindex $partitions 0] getBBox]
set channels {}
set previous ""
foreach inst $partitions {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] ne $block_name || [$inst getOrient] ne $partition_orient} {
    fail partitions "[$inst getName] is [[$inst getMaster] getName] in [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail partitions "[$inst getName] is not fixed"
  }
  if {abs([$box getDX] - [$box getDY]) > $row_height} {
    fail partitions "[$inst getName] is not square"
  }
  if {[$box yMin] != [$first yMin]} {
    fail partitions "[$inst getName] is out of the row"
  }
  if {$previous ne ""} {
    lappend channels [um [expr {[$box xMin] - [$previous xMax]}]]
  }
  set previous $box
}
set strip [um [expr {[$first yMin] - [$die yMin]}]]
set widest [tcl::mathfunc::max {*}$channels]
if {[tcl::mathfunc::min {*}$channels] < 0 || $widest > 30.0} {
  fail channels "$channels um, the limit is 30 um"
} elseif {abs($strip - $pipe_strip) > [um $row_height]} {
  fail strip "partitions $strip um above the south edge, not $pipe_strip um"
} elseif {$faults == $partition_faults} {
  pass partitions "$names, $strip um above the south edge, channels $channels um"
}

# North band
set band_bottom [$previous yMax]
set band_height [um [expr {[[$block getCoreArea] yMax] - $band_bottom}]]
if {$band_height < $band_height_min} {
  fail band "$band_height um, under $band_height_min um"
} else {
  pass band [format "%.1f um over a %.1f x %.1f um die" $band_height [um [$die dx]] [um [$die dy]]]
}

# Northeast keep-out: no row, cell or unblocked layer
lassign $keepout_size keepout_width keepout_height
set keepout [list [expr {[$die xMax] - round($keepout_width * $dbu)}] [expr {[$die yMax] - round($keepout_height * $dbu)}] \
  [$die xMax] [$die yMax]]
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    lappend intruders [$row getName]
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= [lindex $keepout 0] && [$box yMin] <= [lindex $keepout 1]
      && [$box xMax] >= [lindex $keepout 2] && [$box yMax] >= [lindex $keepout 3]} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer $blocked_layers {
  if {$layer ni $blocked} {
    lappend open_layers $layer
  }
}
if {[llength $intruders] > 0} {
  fail keepout "[llength $intruders] cells or rows inside, [lrange $intruders 0 4]"
} elseif {[llength $open_layers] > 0} {
  fail keepout "no routing blockage on $open_layers"
} else {
  pass keepout "$keepout_width x $keepout_height um, no cell or row, blocked on [llength $blocked] layers"
}

# Pins by edge
proc bus_ports {names} {
  set ports {}
  foreach name $names {
    foreach bterm [$::block getBTerms] {
      if {[$bterm getName] eq $name || [regexp "^${name}\\\[\\d+\\\]\$" [$bterm getName]]} {
        lappend ports $bterm
      }
    }
  }
  return $ports
}
set checked {}
set misplaced {}
foreach bterm [bus_ports $west_pins] {
  set box [$bterm getBBox]
  if {[$box xMin] != [$die xMin] || [$box yMin] < $band_bottom} {
    lappend misplaced [$bterm getName]
  }
  lappend checked [$bterm getName]
}
set west_count [llength $checked]
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  set box [$inst getBBox]
  foreach bterm [bus_ports [lmap name $pipe_ports {string map [list @ $port] $name}]] {
    set pin [$bterm getBBox]
    if {[$pin yMin] != [$die yMin] || [$pin xMin] < [$box xMin] || [$pin xMax] > [$box xMax]} {
      lappend misplaced [$bterm getName]
    }
    lappend checked [$bterm getName]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $checked} {
    lappend misplaced [$bterm getName]
  }
}
if {[llength $misplaced] > 0} {
  fail pins "[llength $misplaced] off their edge, [lrange $misplaced 0 4]"
} else {
  pass pins "$west_count on the west edge at the band, [expr {[llength $checked] - $west_count}] on the south edge under their partition"
}

# PIPE port buffers in the strip
set unbuffered {}
set buffers 0
foreach name [lrange $checked $west_count end] {
  set net [[$block findBTerm $name] getNet]
  set cells [$net getITerms]
  set buffer [expr {[llength $cells] == 1 ? [[lindex $cells 0] getInst] : ""}]
  if {$buffer eq "" || [[$buffer getMaster] getName] ne $pipe_buffer_cell
      || [[$buffer getBBox] yMax] > [$first yMin]} {
    lappend unbuffered $name
    continue
  }
  set partition_side {}
  foreach iterm [$buffer getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne $net} {
      set partition_side [lmap pin [[$iterm getNet] getITerms] {[$pin getInst] getName}]
    }
  }
  if {[llength $partition_side] != 2 || [$buffer getName] ni $partition_side
      || ![string match $partition_pattern [lindex [lsearch -all -inline -not -exact $partition_side [$buffer getName]] 0]]} {
    lappend unbuffered $name
    continue
  }
  incr buffers
}
if {[llength $unbuffered] > 0} {
  fail buffers "[llength $unbuffered] PIPE ports without their own buffer in the strip, [lrange $unbuffered 0 4]"
} else {
  pass buffers "$buffers PIPE ports, each through one $pipe_buffer_cell in the strip"
}

# Band utilization and slices
set cell_area 0.0
set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock] || [$box yMin] < $band_bottom} {
    continue
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] ni [dict values $scan_map]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  set slice config
  foreach port {0 1 2 3} {
    foreach pattern $slice_registers {
      if {[string match [string map [list @ $port] $pattern] $name]} {
        set slice $port
      }
    }
  }
  dict lappend registers $slice [expr {([$box xMin] + [$box xMax]) / 2}]
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $band_bottom} {
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
}
set utilization [expr {100.0 * $cell_area / $row_area}]
if {$utilization > $band_utilization} {
  fail utilization [format "band %.1f %%, over %.0f %%" $utilization $band_utilization]
} else {
  pass utilization [format "band %.1f %% of its rows" $utilization]
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
set strays {}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  set box [$inst getBBox]
  if {![dict exists $registers $port]} {
    lappend strays "slice $port is empty"
    continue
  }
  set x [median [dict get $registers $port]]
  if {$x < [$box xMin] || $x > [$box xMax]} {
    lappend strays [format "slice %d centred at x %.0f um, not over [$inst getName]" $port [um $x]]
  }
}
set config_x [median [dict get $registers config]]
if {$config_x > ([$first xMin] + [$first xMax]) / 2} {
  lappend strays [format "configuration space centred at x %.0f um" [um $config_x]]
}
if {[llength $strays] > 0} {
  fail slices [join $strays "; "]
} else {
  pass slices "route units and arbiters over their partitions, configuration space at the west end"
}

# Top scan chains from scan_in to scan_out
# Repair buffers long scan wires, so a chain is followed through buffers.
proc through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $::repair_buffer_pattern [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set loads [concat $loads [through_buffers [[$inst findITerm X] getNet]]]
    } elseif {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc port_loads {net} {
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match $::repair_buffer_pattern [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
      set ports [concat $ports [port_loads [[$inst findITerm X] getNet]]]
    }
  }
  return $ports
}

proc source_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match $::repair_buffer_pattern [[$inst getMaster] getName]]} {
      return [source_port [[$inst findITerm A] getNet]]
    }
  }
  return ""
}

set scan_masters [dict values $scan_map]
set seen [dict create]
set chain_faults {}
set lengths {}
foreach chain $scan_chains {
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$net ne "NULL" && $length <= $scan_chain_max + 1} {
    set next {}
    set gate ""
    foreach iterm [through_buffers $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD" && [[$inst getMaster] getName] in $scan_masters} {
        lappend next $inst
      } elseif {[[$inst getMaster] getName] eq $scan_gate_cell && [string match scan_out_gate_* [$inst getName]]} {
        set gate $inst
      }
    }
    if {$gate ne "" && [llength $next] == 0} {
      set inputs [list [source_port [[$gate findITerm A] getNet]] [source_port [[$gate findITerm B] getNet]]]
      set ports [port_loads [[$gate findITerm X] getNet]]
      if {$scan_mode_port ni $inputs} {
        lappend chain_faults "chain $chain output is not gated by $scan_mode_port"
      } elseif {$ports ne [list "$scan_out_port\[$chain\]"]} {
        lappend chain_faults "chain $chain ends on [join $ports]"
      }
      set ended 1
      break
    }
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} {
      lappend chain_faults "chain $chain meets [$flop getName] again"
      break
    }
    dict set seen $flop $chain
    incr length
    set net [[$flop findITerm Q] getNet]
  }
  if {$length > $scan_chain_max} {
    lappend chain_faults "chain $chain holds $length flops"
  } elseif {!$ended && [llength $chain_faults] == 0} {
    lappend chain_faults "chain $chain does not reach $scan_out_port"
  }
  lappend lengths $length
}
set left_out 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $seen $inst]} {
    incr left_out
  }
}
if {$left_out > 0} {
  lappend chain_faults "$left_out scan flops on no chain"
}
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 + 8 * $port + $bit}]
    set net [[$inst findITerm "scan_in\[$bit\]"] getNet]
    if {$net eq "NULL" || [source_port $net] ne "$scan_in_port\[$chain\]"} {
      lappend chain_faults "[$inst getName]/scan_in\[$bit\] is not on $scan_in_port\[$chain\]"
    }
    set gated 0
    foreach iterm [through_buffers [[$inst findITerm "scan_out\[$bit\]"] getNet]] {
      set gate [$iterm getInst]
      set inputs {}
      foreach pin [$gate getITerms] {
        if {[$pin isInputSignal]} {
          lappend inputs [source_port [$pin getNet]]
        } elseif {[$pin isOutputSignal]} {
          set ports [port_loads [$pin getNet]]
        }
      }
      if {$scan_mode_port in $inputs && $ports eq [list "$scan_out_port\[$chain\]"]} {
        set gated 1
      }
    }
    if {!$gated} {
      lappend chain_faults "[$inst getName]/scan_out\[$bit\] does not reach $scan_out_port\[$chain\] gated by $scan_mode_port"
    }
  }
}
if {[llength $chain_faults] > 0} {
  fail scan [join [lrange $chain_faults 0 4] "; "]
} else {
  pass scan "chains $scan_chains of $lengths flops, gated by $scan_mode_port, partition chains straight through"
}

# Routing layers and power grid
set grid_layers [dict create]
foreach net_name [list $power_net $ground_net] {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict set grid_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
if {$signal_layers ne "Metal1-TopMetal1"} {
  fail layers "signals on $signal_layers, not Metal1 to TopMetal1"
} elseif {![dict exists $grid_layers TopMetal2]} {
  fail layers "no supply mesh on TopMetal2"
} else {
  pass layers "signals on $signal_layers, supply on [lsort [dict keys $grid_layers]]"
}

if {$faults > 0} {
  puts "$faults floorplan checks failed"
  exit 1
}
puts "floorplan checks passed"
