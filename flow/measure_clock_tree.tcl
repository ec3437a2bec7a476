# Insertion delay and skew of each clock of the routed partition, from its clock pins
source [file join [file dirname [file normalize [info script]]] $::env(DESIGN).cfg.tcl]

# Latest arrival and spread of arrivals at the registers. The SRAM clock pins are
# clocked ahead of the registers on purpose, so their lead is reported apart.
# core_clk keeps 2.5 ns of the top's 5.1 ns for the partition's own tree.
set limits {
  pclk     {2.7 0.6}
  core_clk {2.5 0.6}
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach name {DEF_FILE SPEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "no input to measure: $name [expr {[info exists ::env($name)] ? $::env($name) : {unset}}]"
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Late arrivals at the slow corner, derates included
set failed 0
dict for {clock limit} $limits {
  lassign $limit insertion_limit skew_limit
  set clock_object [get_clocks -quiet $clock]
  if {[llength $clock_object] != 1} {
    fail "no clock $clock in $::env(SDC_FILE)"
  }
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock_object -rise_clock $clock_object -clock_pins] {
    if {$clock ni [lmap pin_clock [get_property $pin clocks] {get_name $pin_clock}]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      fail "$clock: no arrival at [get_full_name $pin]"
    }
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend macros [list [get_full_name $pin] $arrival]
    } else {
      lappend flops $arrival
    }
  }
  if {[llength $flops] == 0} {
    fail "$clock reaches no register"
  }
  set latest [tcl::mathfunc::max {*}$flops]
  set earliest [tcl::mathfunc::min {*}$flops]
  set skew [expr {$latest - $earliest}]
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set figure [format "%s at %s: insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f), %d registers" \
    $clock $corner $latest $insertion_limit $skew $skew_limit [llength $flops]]
  if {$latest > $insertion_limit || $skew > $skew_limit} {
    puts "FAIL $figure"
    set failed 1
  } else {
    puts "ok   $figure"
  }
  foreach macro $macros {
    lassign $macro name arrival
    puts [format "note %s: %s at %.3f ns, %.3f ns ahead of the registers' mean" $clock $name $arrival [expr {$flop_mean - $arrival}]]
  }
}
exit $failed
