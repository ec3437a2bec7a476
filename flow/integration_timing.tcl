# Flat timing of the block's PIPE pins, sideband outputs and clock insertion at one corner
source [file join [file dirname [file normalize [info script]]] redbud_psw.cfg.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
set extraction [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
if {![dict exists $extraction $corner]} {
  fail "no corner $corner"
}
set top_dir $::env(TOP_DIR)
set block_dir $::env(BLOCK_DIR)
set top_netlist [file join $top_dir layout final.v]
set block_netlist [file join $block_dir layout final.v]
set top_spef [file join $top_dir parasitics [dict get $extraction $corner].spef]
set block_spef [file join $block_dir parasitics [dict get $extraction $corner].spef]
set sdc constraints/redbud_psw_func.sdc
foreach input [concat $top_netlist $block_netlist $top_spef $block_spef $sdc [dict get $corner_libs $corner]] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
set_thread_count 2

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design redbud_psw
read_sdc $sdc
set_propagated_clock [all_clocks]

# Each partition's crossings, as its own constraints bound them
foreach port {0 1 2 3} {
  set_max_delay 4.0 -ignore_clock_latency -from [get_clocks pclk$port] -to [get_clocks core_clk]
  set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk$port]
  set_false_path -hold -from [get_clocks pclk$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk$port]
}

# Parasitics of the top and of each partition copy, from each level's own extraction
read_spef $top_spef
set partitions [lmap inst [get_cells -filter "ref_name == $block_name" *] {get_full_name $inst}]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of $block_name, not 4"
}
foreach partition $partitions {
  read_spef -path $partition $block_spef
}
report_parasitic_annotation

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {[llength $paths] == 0} {
    fail "no path $args"
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_property $path arrival] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# PIPE of each port at the block's pins
foreach port {0 1 2 3} {
  set receive [get_ports "p${port}_rx_data[*] p${port}_rx_datak[*] p${port}_rx_valid p${port}_rx_status[*] p${port}_tx_ready"]
  set transmit [get_ports "p${port}_tx_data[*] p${port}_tx_datak[*]"]
  foreach {name direction ports check} [list receive -from $receive max receive -from $receive min \
      transmit -to $transmit max transmit -to $transmit min] {
    lassign [worst $direction $ports -path_delay $check] slack arrival from to
    puts [format "%-4s port %d %-8s %-5s slack %6.3f ns  arrival %6.3f ns  %s -> %s" \
      $corner $port $name [expr {$check eq "max" ? "setup" : "hold"}] $slack $arrival $from $to]
  }
}

# Sideband outputs, bounded by set_max_delay from their registers
foreach pattern {dl_up link_disable retrain_req} {
  lassign [worst -to [get_ports "p*_$pattern"] -path_delay max] slack arrival from to
  puts [format "%-4s sideband %-12s slack %6.3f ns  arrival %6.3f ns  %s -> %s" $corner $pattern $slack $arrival $from $to]
}

# Insertion at the registers of each clock, SRAM clock pins aside: the latest late
# arrival, the spread of late arrivals as the flow's skew, and the earliest early arrival
foreach clock {core_clk pclk0 pclk1 pclk2 pclk3} {
  set early {}
  set late {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set min [get_property $pin arrival_min_rise]
    set max [get_property $pin arrival_max_rise]
    if {[string is double -strict $min] && [string is double -strict $max]} {
      lappend early $min
      lappend late $max
    }
  }
  if {[llength $late] == 0} {
    fail "$clock reaches no register"
  }
  set latest [tcl::mathfunc::max {*}$late]
  puts [format "%-4s clock %-8s %5d registers  insertion %.3f ns  skew %.3f ns  earliest %.3f ns" $corner $clock \
    [llength $late] $latest [expr {$latest - [tcl::mathfunc::min {*}$late]}] [tcl::mathfunc::min {*}$early]]
}
puts "ok   block pins timed at $corner"
