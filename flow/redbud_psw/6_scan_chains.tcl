source [file join [file dirname [info script]] load.tcl]
open_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]
set scan_masters [dict values $scan_map]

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
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# Scan flops, all on core_clk
set clock_flops {}
foreach register [all_registers -clock [get_clocks $scan_clock] -edge_triggered] {
  lappend clock_flops [[sta::sta_to_db_inst $register] getName]
}
set flops {}
set unclocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {[$inst getName] in $clock_flops} {
    lappend flops $inst
  } else {
    lappend unclocked [$inst getName]
  }
}
if {[llength $unclocked] > 0} {
  error "[llength $unclocked] scan flops not on $scan_clock: [lrange $unclocked 0 9]"
}

# Chains by location
# The band is cut into one horizontal stripe a chain. Each chain runs east along
# the south half of its stripe and back west along the north half, so both of its
# ends are near its pins on the west edge.
set chain_count [llength $scan_chains]
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
if {$length > $scan_chain_max} {
  error "[llength $flops] flops need chains of $length, over $scan_chain_max"
}
set by_height [lsort -integer -index 1 [lmap inst $flops {concat [list $inst] [centre $inst]}]]
set chain_flops [dict create]
set index 0
foreach chain [lsort -integer -decreasing $scan_chains] {
  set stripe [lrange $by_height $index [expr {$index + $length - 1}]]
  incr index $length
  set half [expr {[llength $stripe] / 2}]
  set outward [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  dict set chain_flops $chain [lmap entry [concat $outward $back] {lindex $entry 0}]
}

# A synchronizer's first stage may go metastable, so it never ends a chain.
foreach chain [dict keys $chain_flops] {
  set chain_list [dict get $chain_flops $chain]
  set last [expr {[llength $chain_list] - 1}]
  while {$last >= 0 && [string match $sync_first_stage [[lindex $chain_list $last] getName]]} {
    incr last -1
  }
  set tail [lindex $chain_list $last]
  dict set chain_flops $chain [concat [lreplace $chain_list $last $last] [list $tail]]
}

# Stitching, with scan_out gated by scan_mode
set mode_net [port_net $scan_mode_port]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach chain [lsort -integer [dict keys $chain_flops]] {
  set chain_list [dict get $chain_flops $chain]
  set previous [port_net "$scan_in_port\[$chain\]"]
  set index 0
  foreach flop $chain_list {
    [$flop findITerm SCD] connect $previous
    set output [$flop findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_$index"]
      $output connect $previous
    }
    incr index
  }

  # The RTL's constant on the port may have named a net that other loads keep, so
  # that net gives up the port's name.
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    if {[$old_net getName] eq [$out_port getName]} {
      $old_net rename "${scan_out_port}_${chain}_constant"
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_gated_$chain"]
  $out_port connect $out_net
  set pin_box [$out_port getBBox]
  set gate [new_cell $scan_gate_cell "scan_out_gate_$chain" [list [expr {[[$block getCoreArea] xMin] + $row_height}] [$pin_box yMin]]]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $mode_net
  [$gate findITerm X] connect $out_net

  puts [format "chain %d  %4d flops  %s ... %s" $chain [llength $chain_list] \
    [[lindex $chain_list 0] getName] [[lindex $chain_list end] getName]]
}

# Ties left without a load by the scan outputs
foreach inst [$block getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    set loads 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
        set net [$iterm getNet]
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      puts "removing unused [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

# Partition chains pass straight through the top
foreach partition [find_partitions] {
  regexp {(\d+)$} [$partition getName] -> port
  for {set bit 0} {$bit < 8} {incr bit} {
    set chain [expr {8 + 8 * $port + $bit}]
    set net [[$partition findITerm "scan_in\[$bit\]"] getNet]
    if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] "$scan_in_port\[$chain\]"] < 0} {
      error "[$partition getName]/scan_in\[$bit\] is not on $scan_in_port\[$chain\]"
    }
  }
}

# Scan enable buffer tree
# The loads are cut across the longer side into groups of at most the fanout,
# each group gets a buffer at its centre, and the buffers' inputs form the next
# level.
proc split_groups {items} {
  if {[llength $items] <= $::scan_buffer_fanout} {
    return [list $items]
  }
  set xs [lsort -integer [lmap item $items {lindex $item 1}]]
  set ys [lsort -integer [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set items [lsort -integer -index $axis $items]
  set groups [expr {([llength $items] + $::scan_buffer_fanout - 1) / $::scan_buffer_fanout}]
  set half [expr {$::scan_buffer_fanout * (($groups + 1) / 2)}]
  return [concat [split_groups [lrange $items 0 [expr {$half - 1}]]] [split_groups [lrange $items $half end]]]
}

set enable_net [port_net $scan_enable_port]
set loads {}
foreach iterm [$enable_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMax]]
  } else {
    lappend loads [concat [list $iterm] [centre $inst]]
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

assign_slices
connect_supplies
check_supplies floorplan

save_stage 6_scan_chains
