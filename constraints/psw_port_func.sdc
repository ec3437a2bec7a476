# psw_port in functional mode

# Mode
# Scan is idle in function, so the clock muxes pass pclk and core_clk and each reset synchronizer drives its domain.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops load their functional data while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name pclk -period 8.0 [get_ports pclk]

source [file join [file dirname [info script]] psw_margins.tcl]

# pclk and core_clk come from unrelated PHY outputs. Every path between them ends in a
# two-flop synchronizer, a Gray-coded count or a held ring entry that is read only after its
# synchronized index has moved, so each is bounded at half a period, which keeps the bits of
# a Gray count within one capture edge of each other.
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning, and the bound above stays in force.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]

source /opt/signoff/sdc.tcl

# pclk: PIPE receive
# The top buffers pclk and every PIPE pin alike in the strip below the partition, so the
# receive window at these pins is the one at the chip's pins.
set pipe_inputs [get_ports {rx_data[*] rx_datak[*] rx_valid rx_status[*] tx_ready}]
set_input_delay -clock pclk -min 0.6 $pipe_inputs
set_input_delay -clock pclk -max 3.2 $pipe_inputs

# pclk: PIPE transmit
# On transmit the top's buffer on pclk and its buffer on each output add up, about 0.2 ns
# each at the slow corner, so the partition keeps 0.4 ns more than the chip's 3.6 ns setup.
set pipe_outputs [get_ports {tx_data[*] tx_datak[*]}]
set_output_delay -clock pclk -min -0.3 $pipe_outputs
set_output_delay -clock pclk -max 4.0 $pipe_outputs

# pclk: sideband to the MAC
# The MAC samples dl_up, link_disable and retrain_req with no clock, so the path from the
# register to the pin is bounded like a crossing.
set sideband_outputs [get_ports {dl_up link_disable retrain_req}]
set_max_delay 4.0 -ignore_clock_latency -from [get_clocks pclk] -to $sideband_outputs
# No hold check on an output sampled without a clock
set_false_path -hold -to $sideband_outputs

# core_clk: interfaces to the top
# Each of these ports is registered in the partition and again in the top's slice above it.
# Of the 7.76 ns that uncertainty leaves, such a path needs about 0.9 ns on the partition's
# side (its register, 0.6 mm of buffered wire in the north band and the port buffer) and
# about 1.6 ns on the top's (0.8 mm to the register in the slice, the top's buffer and
# register, and the 0.6 ns of skew that a flat domain may have). The 5.3 ns to spare are
# split evenly, which puts 4.0 ns outside for inputs and outputs alike. For hold the
# partition counts only on its own clock to output, and expects inputs no earlier than
# 0.1 ns after its clock, since the top pads its own side against skew.
set core_inputs [get_ports -filter "direction == input" {ig_* eg_* fc_* cfg_*}]
set core_outputs [get_ports -filter "direction == output" {ig_* eg_* fc_*}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -min 0.1 $core_inputs
set_input_delay {*}$outside -max 4.0 $core_inputs
set_output_delay {*}$outside -min 0.0 $core_outputs
set_output_delay {*}$outside -max 4.0 $core_outputs

# Asynchronous inputs
# link_up and link_training come from the MAC with no clock and each enters a two-flop
# synchronizer on pclk. The resets assert with no clock and are released through a reset
# synchronizer in each domain. Each is bounded like a crossing.
set async_inputs [get_ports {link_up link_training core_rst_n port_rst_n}]
set_max_delay 4.0 -ignore_clock_latency -from $async_inputs
# No hold check on an input that has no clock
set_false_path -hold -from $async_inputs

# Scan inputs in function
# Once the chains are stitched, scan_in reaches only scan data pins, which scan_en at 0 leaves
# unselected. It is then bounded like an asynchronous input, and timed for real in shift.
set scan_inputs [get_ports scan_in*]
if {[llength [get_fanout -from $scan_inputs -endpoints_only -flat]]} {
  set_max_delay 8.0 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
}
