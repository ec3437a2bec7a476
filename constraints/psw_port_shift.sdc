# psw_port in scan shift

# Mode
# scan_mode selects scan_clk at the pclk mux and the raw reset pins at the reset synchronizers.
set_case_analysis 1 [get_ports scan_mode]
# Every scan flop takes its scan data while shifting.
set_case_analysis 1 [get_ports scan_en]

# Clocks
# The top's clock mux already puts scan_clk on core_clk in shift, so one clock leaves both
# ports. Chains that cross from one tree to the other are then timed across the skew.
create_clock -name scan_clk -period 40.0 [get_ports {scan_clk core_clk}]

source [file join [file dirname [info script]] psw_margins.tcl]
source /opt/signoff/sdc.tcl

# Ports
# The tester drives and samples every pin against scan_clk, resets and the PIPE included.
set tester [at_mean_arrival scan_clk]
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$tester -min 2.0 $shift_inputs
set_input_delay {*}$tester -max 16.0 $shift_inputs
# The top's tester holds its own pins 1.0 ns past scan_clk there. The partition's clock pins
# get scan_clk through the top's distribution, at least 0.5 ns after the top pin, and the
# mean arrival at the partition's registers is about 1.2 ns behind its pins. So an output
# that changes no earlier than 0.7 ns before that mean arrival still meets the tester.
set_output_delay {*}$tester -min 0.7 [all_outputs]
set_output_delay {*}$tester -max 16.0 [all_outputs]

# Synchronizer first stages
# Hold is not checked at their D pins in shift. scan_en holds every one of them in scan
# load, as the proof below shows for each pin, so D is never captured there, but the kit's
# Liberty checks hold at D whatever SCE is. Without this, each first stage fed from the
# core_clk tree needs hold buffers for the pclk tree's later arrival, in shift alone.
# The SDC stops where a pin is not proved, and on a netlist without scan flops.
# The hand-off model check reads this file on a shell around the partition's timing
# model, which holds no register: the first stages are inside the model, written with
# these exceptions, so there the shell sets timing_model_shell and the section is left out.
if {![info exists ::timing_model_shell]} {
  source [file join [file dirname [info script]] sync_first_stages.tcl]
  set sync_proof [sync_first_stage_proof {*stage1*}]
  if {[llength [dict get $sync_proof unproved]] > 0 || [llength [dict get $sync_proof proved]] == 0} {
    error "synchronizer first stages not held by scan_en: [lrange [dict get $sync_proof unproved] 0 2]"
  }
  # A first stage fed straight from a pin (link_up, link_training) keeps its hold check,
  # which the tester's 2.0 ns hold meets, so that every input timed for setup is timed
  # for hold too.
  set sync_hold_pins {}
  foreach pin [dict get $sync_proof proved] {
    if {![fed_from_port [get_pins $pin]]} {
      lappend sync_hold_pins $pin
    }
  }
  set_false_path -hold -to [get_pins $sync_hold_pins]
}
