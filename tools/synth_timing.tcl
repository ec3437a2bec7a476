# Slow-corner timing of a synthesized netlist with the level's constraints, before placement.
# A hardened block without a Liberty view yet is linked as a black box, with no paths through it.

set report_dir [file join $::env(LEVEL_DIR) reports]

foreach lib [concat $::env(SLOW_LIBS) $::env(BLOCK_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

check_setup -verbose > [file join $report_dir synth_check_setup.txt]

# The ten worst register paths of a check, one for each pair of words (bits of a bus count once)
proc report_distinct {delay role file} {
  set channel [open $file a]
  puts $channel [format "%-9s %-10s %s" slack clock "$role: startpoint -> endpoint"]
  set seen {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$end is_path_delay] || [$end check_role] ne $role} continue
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set key [regsub -all {\[[0-9]+\]} "$start $finish" {[*]}]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set clock [get_name [get_property $end endpoint_clock]]
    puts $channel [format "%9.3f %-10s %s -> %s" [get_property $end slack] $clock $start $finish]
    if {[dict size $seen] == 10} break
  }
  puts $channel ""
  close $channel
}

# Worst paths, without wires
set summary [file join $report_dir synth_worst_ends.txt]
file delete $summary
report_distinct max setup $summary
report_distinct min hold $summary
report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 > [file join $report_dir synth_worst_paths.txt]

set slack [file join $report_dir synth_slack.txt]
report_wns > $slack
report_tns >> $slack
report_worst_slack -min >> $slack

# Recovery paths run on reset nets that stay unbuffered until layout builds their trees,
# so they are listed apart with the paths under a delay bound.
set recovery [file join $report_dir synth_recovery.txt]
report_checks -path_group asynchronous -group_path_count 5 -endpoint_path_count 1 -format summary > $recovery
report_checks -path_group [list {path delay}] -group_path_count 10 -endpoint_path_count 1 -format summary >> $recovery
