# Timing model and abstract of the routed top at one corner
source [file join [file dirname [file normalize [info script]]] .. redbud_psw.cfg.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner $::env(CORNER)
if {![dict exists $stdcell_libs $corner]} {
  fail "no corner $corner"
}
set block_lib [file join $views_dir ${block_name}_$corner.lib]
foreach input [list $::env(TOP_DB) $::env(TOP_SPEF) $::env(SDC_FILE) $block_lib] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
set_thread_count 2

read_liberty [dict get $stdcell_libs $corner]
read_liberty $block_lib
read_db $::env(TOP_DB)

# A timing model counts the clock port's driver into every arc, so the clocks go without one.
set ::sdc_for_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
report_parasitic_annotation

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_clock_latency -digits 3

set out_dir $::env(OUT_DIR)
file mkdir $out_dir
write_timing_model -library_name ${::env(DESIGN)}_$corner -cell_name $::env(DESIGN) \
  [file join $out_dir $::env(DESIGN)_$corner.lib]
# The abstract is cut around the keep-out and the pins afterwards.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_RAW)
}
puts "ok   model of $::env(DESIGN) at $corner"
