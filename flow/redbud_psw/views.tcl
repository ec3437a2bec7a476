# Abstract and timing view of the partition for one corner, from its placed database
source [file join [file dirname [file normalize [info script]]] .. redbud_psw.cfg.tcl]

set corner $::env(CORNER)
set_thread_count $thread_count
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $::env(BLOCK_DB)

# A timing model counts the clock port's driver into every arc, so the clocks go without one.
set ::sdc_for_views 1
read_sdc $::env(BLOCK_SDC)
source $rc_script
estimate_parasitics -placement

report_checks -path_delay max -group_path_count 1 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

file mkdir $views_dir
write_timing_model -library_name ${block_name}_$corner -cell_name $block_name \
  [file join $views_dir ${block_name}_$corner.lib]
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $block_lef
}
