# Boundary slack of a level in one mode at one corner, from its timing model or from its netlists
source [file join [file dirname [file normalize [info script]]] .. redbud_psw.cfg.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
set side $::env(SIDE)
if {![dict exists $corner_libs $corner]} {
  fail "no corner $corner"
}
# The partition is checked alone, against its own netlist and extraction.
set partition_level [expr {$::env(DESIGN) eq $block_name}]
set port_netlist [expr {$partition_level ? $::env(BLOCK_NETLIST) : $::env(TOP_NETLIST)}]
if {$side eq "model"} {
  set inputs [list $::env(MODEL) $port_netlist]
} elseif {$side eq "flat" && $partition_level} {
  set inputs [list $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)]
} elseif {$side eq "flat"} {
  set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)]
} else {
  fail "no side $side"
}
lappend inputs $::env(SDC_FILE)
foreach input $inputs {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
set_thread_count 2

# Model in a shell with the level's own ports
# The shell takes the port declarations of the level's netlist, so that the
# constraints find every port under its own name.
if {$side eq "model"} {
  read_liberty [dict get $stdcell_libs $corner]
  read_liberty $::env(MODEL)
  set netlist [open $port_netlist]
  set declarations {}
  set names {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names $name
    } elseif {[regexp {^\s*endmodule} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $names] == 0} {
    fail "no ports in $port_netlist"
  }
  set shell_file [file rootname $::env(OUT)]_shell.v
  file mkdir [file dirname $shell_file]
  set shell [open $shell_file w]
  puts $shell "module model_shell ([join $names {, }]);"
  puts $shell [join $declarations \n]
  puts $shell "  $::env(DESIGN) u_model ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
  puts $shell "endmodule"
  close $shell
  read_verilog $shell_file
  link_design model_shell
} else {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::env(BLOCK_NETLIST)
  if {!$partition_level} {
    read_verilog $::env(TOP_NETLIST)
  }
  link_design $::env(DESIGN)
}

# Both sides read the mode's constraints as sign-off does, clock drivers included.
# Neither sets clock_tree_built, so the shift constraints time the tester against the scan_clk
# pin and not against a register near the mean arrival. The model holds no register to take
# as reference, and the reference's arrival would move both sides alike.
# On the model side the partition's shift constraints leave out their synchronizer section,
# whose proof needs the registers that the model holds inside.
if {$side eq "model"} {
  set ::timing_model_shell 1
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {$side eq "flat" && $partition_level} {
  read_spef $::env(BLOCK_SPEF)
  report_parasitic_annotation
} elseif {$side eq "flat"} {
  read_spef $::env(TOP_SPEF)
  set partitions [lmap inst [get_cells -filter "ref_name == $block_name" *] {get_full_name $inst}]
  if {[llength $partitions] != 4} {
    fail "[llength $partitions] instances of $block_name, not 4"
  }
  foreach partition $partitions {
    read_spef -path $partition $::env(BLOCK_SPEF)
  }
  report_parasitic_annotation
}

# Pin groups, first match wins
# The partition's interfaces to the top stand in two groups, core_in and core_out.
if {$partition_level} {
  set pin_groups {
    receive      {rx_* tx_ready}
    transmit     {tx_data*}
    reset        {core_rst_n port_rst_n}
    sideband_in  {link_up link_training}
    sideband_out {dl_up link_disable retrain_req}
    scan_in      {scan_in*}
    mode         {scan_mode scan_en}
    scan         {scan_*}
    core         {ig_* eg_* fc_* cfg_*}
  }
} else {
  set pin_groups {
    receive      {p*_rx_* p*_tx_ready}
    transmit     {p*_tx_data*}
    reset        {core_rst_n p*_rst_n}
    sideband_in  {p*_link_up p*_link_training}
    sideband_out {p*_dl_up p*_link_disable p*_retrain_req}
    scan_in      {scan_in*}
    mode         {scan_mode scan_en}
    scan         {scan_*}
  }
}

proc pin_group {name direction} {
  foreach {group patterns} $::pin_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        if {$group eq "core"} {
          append group [expr {$direction eq "input" ? "_in" : "_out"}]
        }
        return $group
      }
    }
  }
  return other
}

# Worst slack of each pin against each clock
# An input's paths are keyed by the clock that captures them, an output's by the
# clock that launches them, and a path without that clock by "none".
set clock_ports [lmap source [concat {*}[lmap clock [all_clocks] {get_property $clock sources}]] {get_full_name $source}]
set rows 0
set table [open $::env(OUT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set worst [dict create]
  foreach {check path_delay} {setup max hold min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 50]
      set clock_role endpoint_clock
    } else {
      set ends [find_timing_paths -to $port -path_delay $path_delay -group_path_count 1000 -endpoint_path_count 50]
      set clock_role startpoint_clock
    }
    foreach end $ends {
      set clock [get_property $end $clock_role]
      set clock_name [expr {$clock eq "" ? "none" : [get_name $clock]}]
      set slack [get_property $end slack]
      set key [list $clock_name $check]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  dict for {key slack} $worst {
    puts $table [format "%-13s %-22s %-9s %-5s %8.4f" [pin_group $name $direction] $name {*}$key $slack]
    incr rows
  }
}
close $table
if {$rows == 0} {
  fail "no timed pin at $corner on the $side side"
}

# Arcs of the model at each pin, timing checks included
if {$side eq "model"} {
  set prefix u_model/
  set counts [dict create]
  set directions [dict create]
  foreach pin [get_pins -of_objects [get_cells u_model]] {
    set name [string range [get_full_name $pin] [string length $prefix] end]
    dict set counts $name 0
    dict set directions $name [get_property $pin direction]
  }
  foreach edge [get_timing_edges -of_objects [get_cells u_model]] {
    foreach end {from_pin to_pin} {
      dict incr counts [string range [get_full_name [get_property $edge $end]] [string length $prefix] end]
    }
  }
  set arcs [open [file rootname $::env(OUT)]_arcs.txt w]
  dict for {name count} $counts {
    puts $arcs [format "%-13s %-22s %d" [pin_group $name [dict get $directions $name]] $name $count]
  }
  close $arcs
}
puts "ok   $rows pin checks at $corner on the $side side in $::env(OUT)"
