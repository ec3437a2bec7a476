# Synthesis of one level at the slow corner, run by gatesyn from the Makefile

set level $::env(LEVEL)
set out_dir $::env(LEVEL_DIR)
set report_dir [file join $out_dir reports]
file mkdir $report_dir
set_thread_count $::env(SYNTH_THREADS)

# Libraries: standard cells first, since they set the units
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# Cells
# Clock gates come only from the RTL's wrappers, delay cells are kept for hold repair,
# and scan flops replace the plain ones at the scan stage.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_sdf*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers
# Every register of the RTL keeps its name, value and polarity, even where it is constant or
# equal to another, so that the equivalence and RTL checks pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set rtl_options [list -top $level]
foreach module $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(SDC_FILE)

synthesize -stages [file join $out_dir synth_stages]

# Reports
report_results > [file join $report_dir synth_results.txt]
report_cell_usage > [file join $report_dir synth_cells.txt]
report_design_area > [file join $report_dir synth_area.txt]
report_memories > [file join $report_dir synth_memories.txt]
report_checks -path_count 10 > [file join $report_dir synth_estimate_paths.txt]

# Cell count without buffers and ties, as the size limit counts it
set counts [dict create cells 0 buffers 0 ties 0 macros 0]
foreach cell [get_cells *] {
  dict incr counts cells
  if {[get_property $cell is_buffer]} {
    dict incr counts buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    dict incr counts ties
  } elseif {[get_property $cell is_macro] || ![string match sg13g2_* [get_property $cell ref_name]]} {
    dict incr counts macros
  }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open [file join $report_dir synth_counts.txt] w]
dict for {name value} $counts {
  puts $summary "$name $value"
}
close $summary

write_netlist [file join $out_dir synth.v]
