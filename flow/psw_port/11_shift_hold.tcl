set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set sdc_file $shift_sdc
open_stage 10_repair

# scan_clk port buffer
# buffer_ports gave scan_clk a data buffer, which repair sized down in function,
# where scan_clk is no clock. Its 1.2 mm run to the pclk mux then took 1.0 ns in
# shift. A strong buffer, kept from later repair, takes about 0.5 ns off.
set block [ord::get_db_block]
foreach iterm [[[$block findBTerm $scan_clock_port] getNet] getITerms] {
  set inst [$iterm getInst]
  $inst swapMaster [[ord::get_db] findMaster $scan_clock_buffer]
  set_dont_touch [get_cells [$inst getName]]
}
connect_supplies
detailed_placement

# Hold in scan shift
# scan_clk reaches the core_clk and pclk registers over their own trees, so
# paths between the two halves need hold cells in shift alone.
# Shift also asks every output to hold 1 ns past the mean clock arrival. Outputs
# are left out of this repair, because mending them took 2,850 hold cells, 9.9 %
# of the cell area against the limit of 8 %. Sign-off still reports them.
set_false_path -hold -to [all_outputs]
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

connect_supplies
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner $stage_corners {
  puts "corner $corner, shift"
  report_checks -path_delay min -corner $corner -format slack_only -digits 3
}
report_worst_slack -min -digits 3

save_stage 11_shift_hold
