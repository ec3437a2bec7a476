set stage_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
open_stage 8_global_route

set block [ord::get_db_block]

# Partitions' scan_clk pins
# Taken off the port's net, with the buffers that placement hung there, and joined
# again to the scan trunk below.
set scan_pins [lmap inst [find_partitions] {$inst findITerm scan_clk}]
foreach iterm $scan_pins {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# A buffer at every port that has none
# The PIPE ports already drive or take the strip buffers. The clock ports get
# theirs here, so that the tree starts behind them.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name "port_$name" -net_name "port_${name}_net"
}

# Port buffers beside their pins
# insert_buffer places a buffer by its loads, up to 2.5 mm into the die on the west
# edge's scan and link pins. The top's timing model lumps a pin's own net into one
# load, which read those pins up to 49 ps optimistic in shift, so each such buffer
# moves beside its pin and its net is kept from later repair. The clock ports keep
# the roots of their trunks.
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2 - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2 - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  lassign [$buffer getLocation] old_x old_y
  if {abs($old_x - $x) + abs($old_y - $y) <= [dbu $port_buffer_reach]} {
    continue
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The buffer joins the slice where its pin is, or legalization takes it back to its loads
  set slice [$block findGroup [slice_at [$buffer getBBox]]]
  set group [$buffer getGroup]
  if {$group ne "NULL" && $group ne $slice} {
    $group removeInst $buffer
  }
  if {[$buffer getGroup] eq "NULL"} {
    $slice addInst $buffer
  }
  set_dont_touch [get_nets [$net getName]]
  incr moved
}
puts "port buffers moved to their pins: $moved"
assign_slices
connect_supplies
detailed_placement

# Clock gates at the leaves
# The tree builder grows a tree of its own behind each gate when it is given the
# gate's net, and doesn't balance it against the taps' trees: the gated registers
# came 0.64 ns behind the others at slow. So each gate is copied once for every
# leaf cluster of its registers and placed among them, and the copies share the
# gate's enable and test enable. The kit's only gate is weak, and eight clock pins
# on it gave a 400 ps clock slew at typical against sign-off's 150 ps, so each
# copy drives its cluster through one leaf buffer.
proc cluster_sinks {sinks size} {
  if {[llength $sinks] <= $size} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set ordered [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis]}
  }} $axis] $sinks]
  set half [expr {int(ceil([llength $ordered] / double($size) / 2.0)) * $size}]
  return [concat [cluster_sinks [lrange $ordered 0 [expr {$half - 1}]] $size] \
    [cluster_sinks [lrange $ordered $half end] $size]]
}
set gate_copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [lmap iterm [$gated_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set clusters [cluster_sinks $sinks $cts_cluster_size]
  foreach cluster [lrange $clusters 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy_$gate_copies"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy_$gate_copies"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    set x 0
    set y 0
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found sink_x sink_y
      incr x $sink_x
      incr y $sink_y
    }
    $copy setLocation [expr {$x / [llength $cluster]}] [expr {$y / [llength $cluster]}]
    $copy setPlacementStatus PLACED
    incr gate_copies
  }
  set x 0
  set y 0
  foreach iterm [lindex $clusters 0] {
    lassign [$iterm getAvgXY] found sink_x sink_y
    incr x $sink_x
    incr y $sink_y
  }
  $inst setLocation [expr {$x / [llength [lindex $clusters 0]]}] [expr {$y / [llength [lindex $clusters 0]]}]
}
set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    set name "clock_gate_leaf_$gate_buffers"
    insert_buffer -net [[[$inst findITerm GCLK] getNet] getName] -buffer_cell $gate_leaf_buffer \
      -buffer_name $name -net_name "${name}_net"
    incr gate_buffers
  }
}
puts "clock gate copies: $gate_copies, leaf buffers behind the gates: $gate_buffers"
assign_slices
connect_supplies
detailed_placement

# Trunk
# An H-tree along the middle of the band, from the clock mux at the west end to
# the taps, each branch with the same buffers at the same spacing.
set db [ord::get_db]
set trunk_master [$db findMaster $trunk_buffer]
set root_net [[[lindex [find_partitions] 0] findITerm core_clk] getNet]
set core [$block getCoreArea]
set band [[[$block findGroup slice0] getRegion] getBoundaries]
set trunk_y [expr {([[lindex $band 0] yMin] + [$core yMax]) / 2}]
set tap_pitch [expr {double([$core dx]) / $trunk_taps}]
set trunk_cells {}

proc trunk_cell {name x input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  $inst setLocation [expr {round($x) - [$::trunk_master getWidth] / 2}] $::trunk_y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $::block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output
  lappend ::trunk_cells $inst
  return $output
}

# Repeaters at most trunk_span apart, the last at the end of the segment
proc trunk_segment {name from to input_net} {
  set count [expr {max(1, int(ceil(abs($to - $from) / [dbu $::trunk_span])))}]
  set net $input_net
  for {set step 1} {$step <= $count} {incr step} {
    set net [trunk_cell "${name}_$step" [expr {$from + ($to - $from) * $step / double($count)}] $net]
  }
  return $net
}

proc trunk_branch {name x half_width input_net} {
  if {$half_width < 0.75 * $::tap_pitch} {
    return [list $x $input_net]
  }
  set taps {}
  foreach side {0 1} {
    set target [expr {$x + ($side ? 1 : -1) * $half_width / 2}]
    set net [trunk_segment "${name}_$side" $x $target $input_net]
    lappend taps {*}[trunk_branch "${name}_$side" $target [expr {$half_width / 2}] $net]
  }
  return $taps
}

set root_driver [lindex [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
set sinks [lmap iterm [$root_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set root_x [lindex [$root_driver getAvgXY] 1]
set centre [expr {[$core xMin] + [$core dx] / 2.0}]
foreach iterm $sinks {
  $iterm disconnect
}
# A root buffer right at the mux, whose own drive is weak
set root_net [trunk_cell clock_trunk_root $root_x $root_net]
set centre_net [trunk_segment clock_trunk_spine $root_x $centre $root_net]
set taps [trunk_branch clock_trunk $centre [expr {[$core dx] / 2.0}] $centre_net]

# Each sink goes to the tap of its stretch of the band
set tap_nets {}
foreach {x net} $taps {
  lappend tap_nets $net
}
foreach iterm $sinks {
  set x [lindex [$iterm getAvgXY] 1]
  set index [expr {min($trunk_taps - 1, max(0, int(($x - [$core xMin]) / $tap_pitch)))}]
  $iterm connect [lindex $tap_nets $index]
}
# Scan trunk
# From the scan_clk port's buffer through the delay chain at the west end, then to
# the centre and on to a tap above each partition's stretch, with one more segment
# from each tap to the partition's scan_clk pin.
set scan_port_net [[$block findBTerm scan_clk] getNet]
set scan_root_net [[lindex [lmap iterm [$scan_port_net getITerms] {expr {[string match port_* [[$iterm getInst] getName]] ? $iterm : [continue]}}] 0] getInst]
set scan_root_net [[$scan_root_net findITerm X] getNet]
set first_scan_cell [llength $trunk_cells]
set delay_master [$db findMaster $scan_delay_cell]
set scan_net $scan_root_net
set chain_x [expr {[$core xMin] + [dbu 20.0]}]
for {set step 1} {$step <= $scan_delay_cells} {incr step} {
  set inst [odb::dbInst_create $block $delay_master scan_delay_$step]
  $inst setLocation [expr {$chain_x + ($step - 1) * [dbu 10.0]}] $trunk_y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "scan_delay_${step}_net"]
  [$inst findITerm A] connect $scan_net
  [$inst findITerm X] connect $output
  lappend trunk_cells $inst
  set scan_net $output
}
set scan_net [trunk_segment scan_trunk_spine $chain_x $centre $scan_net]
set core_tap_pitch $tap_pitch
set tap_pitch [expr {double([$core dx]) / $scan_trunk_taps}]
set scan_taps [trunk_branch scan_trunk $centre [expr {[$core dx] / 2.0}] $scan_net]
set tap_pitch $core_tap_pitch
foreach iterm $scan_pins {x net} $scan_taps {
  set pin_x [lindex [$iterm getAvgXY] 1]
  if {abs($pin_x - $x) > [dbu [expr {double([um [$core dx]]) / $scan_trunk_taps}]]} {
    error "scan_clk pin at [um $pin_x] um is not in the stretch of its tap at [um $x] um"
  }
  set net [trunk_segment "scan_trunk_pin_[lsearch $scan_pins $iterm]" $x $pin_x $net]
  $iterm connect $net
}
puts "scan trunk: [expr {[llength $trunk_cells] - $first_scan_cell}] cells, $scan_delay_cells of them delay cells"

foreach inst $trunk_cells {
  $inst setDoNotTouch 1
}
# The band's regions take only their own cells, so the trunk joins them before the tree is legalized.
assign_slices
puts "trunk: [llength $trunk_cells] buffers, [llength $tap_nets] taps, [llength $sinks] sinks"

# Trees under the taps, with the clock gates among their sinks
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -buf_list $cts_buffers \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
repair_clock_nets

# Taps balanced against each other
# The builder balances each tap's tree on its own. Taps whose stretch holds clock gates
# end a gate later, so their registers came up to 0.49 ns behind the other taps' at
# slow. Buffers of the trunk's kind go in at the head of each early tap's tree, one at
# a time, until its registers' mean arrival is within half a buffer of the latest tap's.
proc tap_registers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[dict exists $::register_arrival [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"
          && [$master getName] ni $::clock_gate_cells} {
        lappend found [$inst getName]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}
proc tap_means {} {
  estimate_parasitics -placement
  set ::register_arrival [dict create]
  foreach pin [all_registers -clock [get_clocks $::clock_name] -clock_pins] {
    dict set ::register_arrival [[sta::sta_to_db_inst [$pin instance]] getName] [get_property $pin arrival_max_rise]
  }
  set means [dict create]
  foreach net $::tap_nets {
    set arrivals [lmap name [tap_registers $net] {dict get $::register_arrival $name}]
    if {[llength $arrivals] > 0} {
      dict set means $net [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    }
  }
  return $means
}
set clock_name core_clk
set tap_delays 0
for {set round 0} {$round < $tap_balance_rounds} {incr round} {
  set means [tap_means]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set early {}
  dict for {net mean} $means {
    if {$latest - $mean > $tap_balance_step / 2.0} {
      lappend early $net
    }
  }
  if {[llength $early] == 0} {
    break
  }
  foreach net $early {
    # The trunk cells are kept from repair, so the tap's driver is freed for the insertion
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
    $driver setDoNotTouch 0
    set name "clock_tap_delay_$tap_delays"
    insert_buffer -net [$net getName] -buffer_cell $trunk_buffer -buffer_name $name -net_name "${name}_net"
    $driver setDoNotTouch 1
    incr tap_delays
  }
}
dict for {net mean} [tap_means] {
  puts [format "tap %s: registers' mean arrival %.3f ns" [$net getName] $mean]
}
puts "tap delay buffers: $tap_delays"

assign_slices
connect_supplies
detailed_placement
check_placement

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc_strict $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion through the hierarchy
# A partition's own insertion is the clock tree path of its view at that corner.
foreach corner $stage_corners {
  puts "corner $corner"
  report_clock_latency -include_internal_latency -corner $corner -digits 3
  report_clock_skew -include_internal_latency -corner $corner -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_stage 9_cts
