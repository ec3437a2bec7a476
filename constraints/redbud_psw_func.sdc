# redbud_psw in functional mode

# Mode
# Scan is idle in function, so every clock mux passes its functional clock and each reset synchronizer drives its domain.
set_case_analysis 0 [get_ports scan_mode]
# Scan flops load their functional data while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# Clocks
create_clock -name core_clk -period 8.0 [get_ports core_clk]
foreach port {0 1 2 3} {
  create_clock -name pclk$port -period 8.0 [get_ports pclk$port]
}
# scan_clk is idle in function, but each partition's view carries the arcs of its pclk
# mux from both clock pins, so scan_clk is defined here too, at the functional period.
create_clock -name scan_clk -period 8.0 [get_ports scan_clk]

source [file join [file dirname [info script]] psw_margins.tcl]

# scan_clk and the PHY clocks meet only at the partitions' pclk muxes, which pass one
# of them, so the paths that the views give between them are bounded like crossings.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pclk*]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pclk*] -to [get_clocks scan_clk]
# No hold check between clocks that never run together
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pclk*]
set_false_path -hold -from [get_clocks pclk*] -to [get_clocks scan_clk]

# pclk0 to pclk3: PIPE of each port, at the chip's pins
foreach port {0 1 2 3} {
  set pipe_inputs [get_ports "p${port}_rx_data[*] p${port}_rx_datak[*] p${port}_rx_valid p${port}_rx_status[*] p${port}_tx_ready"]
  set_input_delay -clock pclk$port -min 0.6 $pipe_inputs
  set_input_delay -clock pclk$port -max 3.2 $pipe_inputs
  set pipe_outputs [get_ports "p${port}_tx_data[*] p${port}_tx_datak[*]"]
  set_output_delay -clock pclk$port -min -0.3 $pipe_outputs
  set_output_delay -clock pclk$port -max 3.6 $pipe_outputs
}

# Sideband to the MACs
# The MACs sample dl_up, link_disable and retrain_req with no clock. They leave registers in
# the partitions and cross up to 4.9 mm of die to the west edge, so the bound is one period.
set sideband_outputs [get_ports {p*_dl_up p*_link_disable p*_retrain_req}]
set_max_delay 8.0 -ignore_clock_latency -to $sideband_outputs
# No hold check on an output sampled without a clock
set_false_path -hold -to $sideband_outputs

# Asynchronous inputs
# The resets, link_up and link_training have no clock. Each goes to a synchronizer in a
# partition, or in the top's own reset synchronizer, across up to 4.9 mm of die from the west
# edge, so the bound is one period.
set async_inputs [get_ports {core_rst_n p*_rst_n p*_link_up p*_link_training}]
set_max_delay 8.0 -ignore_clock_latency -from $async_inputs
# No hold check on an input that has no clock
set_false_path -hold -from $async_inputs

# Partition resets
# Every partition takes the top's synchronized core reset on core_rst_n and resynchronizes
# it in each of its own domains, so the path from the top's reset synchronizer to the pin
# crosses into pclk and is bounded like one.
set partition_resets [get_pins u_port*/core_rst_n]
set_max_delay 8.0 -ignore_clock_latency -to $partition_resets
# No hold check on a reset that the partition resynchronizes
set_false_path -hold -to $partition_resets

# Scan inputs in function
# Once the chains are stitched, scan_in reaches only scan data pins, which scan_en at 0 leaves
# unselected. It is then bounded like an asynchronous input, and timed for real in shift.
set scan_inputs [get_ports scan_in*]
if {[llength [get_fanout -from $scan_inputs -endpoints_only -flat]]} {
  set_max_delay 8.0 -ignore_clock_latency -from $scan_inputs
  set_false_path -hold -from $scan_inputs
}

# Views
# A timing model can't hold a bound that ignores clock latency, so the views get no arc for
# these pins. The bounds above hold everywhere else.
if {[info exists ::sdc_for_views] && $::sdc_for_views} {
  # Resets, link_up and link_training, bounded above without clock latency
  set_false_path -from $async_inputs
  # scan_in in function, bounded above without clock latency
  set_false_path -from $scan_inputs
  # Sideband outputs, sampled by the MACs without a clock. The model writer drops false
  # paths given with -to, so the buffers that drive these ports are disabled instead.
  set_disable_timing [get_pins -of_objects [get_nets -of_objects $sideband_outputs] -filter "direction == output"]
}
