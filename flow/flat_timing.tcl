# Flat timing across the hierarchy at one corner: the top's netlist with every
# partition's own netlist and parasitics
source [file join [file dirname [file normalize [info script]]] redbud_psw.cfg.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
if {![dict exists $corner_libs $corner]} {
  fail "no corner $corner"
}
set inputs [list $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF) $::env(SDC_FILE)]
foreach input [concat $inputs [dict get $corner_libs $corner]] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
set_thread_count $thread_count

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $::env(BLOCK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN)

read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
# Each partition's crossings, as its own constraints bound them
foreach port {0 1 2 3} {
  set_max_delay 4.0 -ignore_clock_latency -from [get_clocks pclk$port] -to [get_clocks core_clk]
  set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk$port]
  # Hold between unrelated clocks has no meaning, and the bound above stays in force.
  set_false_path -hold -from [get_clocks pclk$port] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk$port]
}
# The core reset crosses from the top's reset synchronizer into each partition's
# own synchronizers. The top bounds it to the pin at one period and the partition
# from its pin at half a period, so the whole path gets the sum of the two.
set partition_resets [get_pins u_port*/core_rst_n]
set_max_delay 12.0 -ignore_clock_latency -through $partition_resets
set_false_path -hold -through $partition_resets
if {[info exists ::env(EXTRA_SDC)]} {
  read_sdc $::env(EXTRA_SDC)
}

# Parasitics of the top and of each partition copy
read_spef $::env(TOP_SPEF)
set partitions [lmap inst [get_cells -filter "ref_name == $block_name" *] {get_full_name $inst}]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of $block_name, not 4"
}
foreach partition $partitions {
  read_spef -path $partition $::env(BLOCK_SPEF)
}
report_parasitic_annotation

# Slack
set faults {}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "%-5s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" $corner $setup $setup_tns $hold $hold_tns]
if {$setup < 0.0} {
  lappend faults [format "setup %.3f ns" $setup]
}
if {$hold < 0.0} {
  lappend faults [format "hold %.3f ns" $hold]
}
report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3
if {[info exists ::env(REPORTS)]} {
  report_checks -path_delay max -group_path_count 10 -digits 3 > [file join $::env(REPORTS) flat_setup_$corner.rpt]
  report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $::env(REPORTS) flat_hold_$corner.rpt]
}

# Insertion and skew at the registers of each domain
# Arrivals are late on every path, so the spread is a twentieth larger than
# nominal. SRAM clock pins are left out, since their trees clock them early on purpose.
foreach {clock insertion_limit} [list core_clk $latency_limit pclk0 $pclk_latency_limit \
    pclk1 $pclk_latency_limit pclk2 $pclk_latency_limit pclk3 $pclk_latency_limit] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    if {[string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    lappend faults "$clock reaches no register"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set insertion [lindex $arrivals end]
  set skew [expr {$insertion - [lindex $arrivals 0]}]
  puts [format "%-5s %-8s %5d registers  insertion %.3f ns (limit %.1f)  skew %.3f ns (limit %.1f)" \
    $corner $clock [llength $arrivals] $insertion $insertion_limit $skew $skew_limit]
  if {$insertion > $insertion_limit} {
    lappend faults [format "%s insertion %.3f ns" $clock $insertion]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.3f ns" $clock $skew]
  }
}

if {[llength $faults] > 0} {
  fail "flat timing at $corner: [join $faults {; }]"
}
puts "ok   flat timing at $corner: setup, hold, insertion and skew within their limits"
