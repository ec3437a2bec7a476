# redbud_psw in scan shift

# Mode
# scan_mode selects scan_clk at every clock mux and the raw reset pins at the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan data while shifting.
set_case_analysis 1 [get_ports scan_en]

# Clocks
# The partitions are timed here by views written in function, which clock their port
# flops from the pclk pin, while in shift each partition's own mux takes scan_clk there.
# So scan_clk also leaves the four pclk ports, which feed nothing else in this mode.
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk pclk0 pclk1 pclk2 pclk3}]

source [file join [file dirname [info script]] psw_margins.tcl]
source /opt/signoff/sdc.tcl

# Ports
# The tester drives and samples every pin against scan_clk, resets and the PIPE included.
set tester [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -min 2.0 $shift_inputs
set_input_delay {*}$tester -max 16.0 $shift_inputs
set_output_delay {*}$tester -min -1.0 [all_outputs]
set_output_delay {*}$tester -max 16.0 [all_outputs]
