# Timing model of the routed top in one mode at one corner, and its abstract
source [file join [file dirname [file normalize [info script]]] .. redbud_psw.cfg.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
if {![dict exists $stdcell_libs $corner]} {
  fail "no corner $corner"
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  fail "no mode $mode"
}
set block_lib [file join $views_dir ${block_name}_$corner.lib]
if {$mode eq "func"} {
  set inputs [list $::env(TOP_DB) $block_lib]
} else {
  set inputs [list $::env(TOP_NETLIST) $::env(BLOCK_NETLIST) $::env(BLOCK_SPEF)]
}
foreach input [list {*}$inputs $::env(TOP_SPEF) $::env(SDC_FILE)] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
set_thread_count 2

# Design
# The function model reads the partitions through their views, as sign-off does. The shift
# model reads them as netlists with their own extraction, since the views read the chain
# outputs up to 23 ps early against the netlists, which the shift model passed on.
if {$mode eq "func"} {
  read_liberty [dict get $stdcell_libs $corner]
  read_liberty $block_lib
  read_db $::env(TOP_DB)
} else {
  foreach lib [dict get $corner_libs $corner] {
    read_liberty $lib
  }
  read_verilog $::env(BLOCK_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design $::env(DESIGN)
}

# A timing model counts the clock port's driver into every arc, so the clocks go without one.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Resets in shift
# The tester holds every reset pin high while it shifts, and the partitions' views leave out
# their reset bypass, so an arc here would miss most of each reset's fanout. The shift model
# carries none, and the bound stays in the shift constraints.
if {$mode eq "shift"} {
  set_false_path -from [get_ports {core_rst_n p*_rst_n}]
}

read_spef $::env(TOP_SPEF)
if {$mode eq "shift"} {
  foreach partition [lmap inst [get_cells -filter "ref_name == $block_name" *] {get_full_name $inst}] {
    read_spef -path $partition $::env(BLOCK_SPEF)
  }
}
report_parasitic_annotation

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3

# A function model keeps the plain name redbud_psw_CORNER, and a shift model is redbud_psw_shift_CORNER.
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
set model [expr {$mode eq "func" ? "$::env(DESIGN)_$corner" : "$::env(DESIGN)_${mode}_$corner"}]
write_timing_model -library_name $model -cell_name $::env(DESIGN) [file join $out_dir $model.lib]
# The abstract is cut around the keep-out and the pins afterwards.
if {$corner eq "slow" && $mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW)
}
puts "ok   $mode model of $::env(DESIGN) at $corner"
