# redbud_psw in scan shift

# Mode
# scan_mode selects scan_clk at every clock mux and the raw reset pins at the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan data while shifting.
set_case_analysis 1 [get_ports scan_en]

# Clocks
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
# Each partition's pclk mux takes scan_clk in shift, but its view carries the arcs from
# both clock pins, so the PHY clocks are defined too, at their own period.
foreach port {0 1 2 3} {
  create_clock -name pclk$port -period 8.0 [get_ports pclk$port]
}

source [file join [file dirname [info script]] psw_margins.tcl]

# The PHY clocks meet scan_clk only at the partitions' pclk muxes, which pass scan_clk in
# this mode, so the paths that the views give between them are bounded like crossings.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks pclk*] -to [get_clocks scan_clk]
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pclk*]
# No hold check between clocks that never run together
set_false_path -hold -from [get_clocks pclk*] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pclk*]
source /opt/signoff/sdc.tcl

# Ports
# The tester drives and samples every pin against scan_clk, resets and the PIPE included.
set tester [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -min 2.0 $shift_inputs
set_input_delay {*}$tester -max 16.0 $shift_inputs
set_output_delay {*}$tester -min -1.0 [all_outputs]
set_output_delay {*}$tester -max 16.0 [all_outputs]
