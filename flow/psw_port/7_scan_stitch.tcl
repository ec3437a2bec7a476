source [file join [file dirname [info script]] load.tcl]
open_stage 6_gpl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_masters [dict values $scan_map]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc new_cell {master_name name location} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master_name] $name]
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Clock domain of every scan flop
set domain [dict create]
foreach {clock chains} $scan_domains {
  set clock_object [get_clocks -quiet $clock]
  if {[llength $clock_object] != 1} {
    error "no clock $clock in the constraints"
  }
  foreach register [all_registers -clock $clock_object -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] getName] ni $scan_masters} {
      continue
    }
    if {[dict exists $domain [$inst getName]]} {
      error "[$inst getName] is clocked by [dict get $domain [$inst getName]] and $clock"
    }
    dict set domain [$inst getName] $clock
  }
}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $scan_masters && ![dict exists $domain [$inst getName]]} {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops in no domain: [lrange $unclocked 0 9]"
}

# Chains by location
# Flops are ordered in bands across the partition, the direction turning in
# each band, and the order is cut into the domain's chains.
set band [expr {round($scan_band * $dbu)}]
set chain_flops [dict create]
set overflow {}
foreach {clock chains} $scan_domains {
  set entries {}
  foreach inst [$block getInsts] {
    if {[dict exists $domain [$inst getName]] && [dict get $domain [$inst getName]] eq $clock} {
      lassign [centre $inst] x y
      set row [expr {$y / $band}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend entries [list $row $key $inst]
    }
  }
  set entries [lsort -integer -index 1 $entries]
  set entries [lsort -integer -index 0 $entries]
  set count [llength $entries]
  set length [expr {min($scan_chain_max, ($count + [llength $chains] - 1) / [llength $chains])}]
  set index 0
  foreach chain $chains {
    set flops {}
    foreach entry [lrange $entries $index [expr {$index + $length - 1}]] {
      lappend flops [lindex $entry 2]
    }
    incr index $length
    if {[llength $flops] == 0} {
      error "chain $chain is empty"
    }
    dict set chain_flops $chain $flops
  }
  foreach entry [lrange $entries $index end] {
    lappend overflow [lindex $entry 2]
  }
}

# Flops beyond a domain's chains end other domains' chains, behind a lockup latch
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $chain]
  set room [expr {$scan_chain_max - [llength $flops]}]
  if {$room > 0 && [llength $overflow] > 0} {
    dict set chain_flops $chain [concat $flops [lrange $overflow 0 [expr {$room - 1}]]]
    set overflow [lrange $overflow $room end]
  }
}
if {[llength $overflow] > 0} {
  error "[llength $overflow] flops find no room on [dict size $chain_flops] chains of $scan_chain_max"
}

# A synchronizer's first stage may go metastable, so it never ends a chain.
foreach chain [dict keys $chain_flops] {
  set flops [dict get $chain_flops $chain]
  set last [expr {[llength $flops] - 1}]
  set clock [dict get $domain [[lindex $flops end] getName]]
  while {$last >= 0 && ([string match $sync_first_stage [[lindex $flops $last] getName]]
                        || [dict get $domain [[lindex $flops $last] getName]] ne $clock)} {
    incr last -1
  }
  if {$last < 0} {
    error "chain $chain has no flop to end on"
  }
  set tail [lindex $flops $last]
  dict set chain_flops $chain [concat [lreplace $flops $last $last] [list $tail]]
}

# Stitching
set mode_net [port_net $scan_mode_port]
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set flops [dict get $chain_flops $chain]
  set previous [port_net "$scan_in_port\[$chain\]"]
  set previous_flop ""
  set lockups 0
  set index 0
  foreach flop $flops {
    if {$previous_flop ne "" && [dict get $domain [$flop getName]] ne [dict get $domain [$previous_flop getName]]} {
      # Latch open while the launching clock is low, so the capturing domain
      # samples the old bit whatever the skew between the two trees.
      set latch [new_cell $lockup_cell "scan_lockup_${chain}_$lockups" [centre $previous_flop]]
      set tie [new_cell $tie_high_cell "scan_lockup_tie_${chain}_$lockups" [centre $previous_flop]]
      set tie_net [odb::dbNet_create $block "scan_lockup_reset_${chain}_$lockups"]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_$lockups"]
      [$latch findITerm Q] connect $previous
      incr lockups
    }
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $previous
    }
    set previous_flop $flop
    incr index
  }

  # Output gated by scan_mode, in place of the tie that held it low
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set out_net [$out_port getNet]
  if {$out_net ne "NULL"} {
    set driver {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [llength [$out_net getITerms]] == 1 && [llength [$out_net getBTerms]] == 1} {
      odb::dbInst_destroy $driver
    } elseif {[llength [$out_net getITerms]] > 0 || [llength [$out_net getBTerms]] > 1} {
      $out_port disconnect
      set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
      $out_port connect $out_net
    }
  } else {
    set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
    $out_port connect $out_net
  }
  set pin_box [$out_port getBBox]
  set gate_location [list [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 2 * $row_height}]]
  set gate [new_cell $scan_gate_cell "scan_out_gate_$chain" $gate_location]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  [$gate findITerm X] connect $out_net

  set first [lindex $flops 0]
  puts [format "chain %d  %-9s %5d flops  %d lockups  %s ... %s" $chain [dict get $domain [$first getName]] \
    [llength $flops] $lockups [$first getName] [[lindex $flops end] getName]]
}

# Scan enable buffer tree
# Groups of at most the fanout are cut by halving the longer side, each group
# gets a buffer at its centre, and the buffers' inputs form the next level.
proc split_groups {items} {
  if {[llength $items] <= $::scan_buffer_fanout} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set half [expr {[llength $items] / 2}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]]] [split_groups [lrange $items $half end]]]
}

set enable_net [port_net $scan_enable_port]
set loads {}
foreach iterm [$enable_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    lappend loads [concat [list $iterm] [centre [$iterm getInst]]]
  }
}
set level 0
set buffers 0
while {[llength $loads] > $scan_buffer_fanout} {
  set next {}
  set index 0
  foreach group [split_groups $loads] {
    set sum_x 0
    set sum_y 0
    foreach item $group {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set location [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    set buffer [new_cell $scan_buffer_cell "scan_en_buffer_${level}_$index" $location]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm X] connect $net
    foreach item $group {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $enable_net
    lappend next [concat [list [$buffer findITerm A]] $location]
    incr index
    incr buffers
  }
  set loads $next
  incr level
}
puts "scan enable tree: $buffers buffers in $level levels"

connect_supplies
check_supplies floorplan

save_stage 7_scan_stitch
