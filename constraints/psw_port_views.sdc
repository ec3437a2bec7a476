# psw_port for its timing views, in function and scan shift at once

# Mode
# scan_mode and scan_en stay free, so that one view per corner holds the arcs of both
# modes. The top's own case analysis picks the clock at each of the partition's pins.

# Clocks
# The pclk mux passes pclk in function and scan_clk in shift, so the pclk tree carries both.
create_clock -name core_clk -period 8.0 [get_ports core_clk]
create_clock -name pclk -period 8.0 [get_ports pclk]
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

source [file join [file dirname [info script]] psw_margins.tcl]

# Views are written from the routed partition, so every clock carries its tree.
set_propagated_clock [all_clocks]

# Reset bypass
# In scan mode each reset synchronizer passes its raw pin straight to its domain, and the
# tester holds that pin still while it shifts. The views leave out these arcs, which
# would otherwise join every reset pin to its whole domain in function too.
set clock_cells [lmap cell [get_cells -quiet [get_fanout -from [get_ports scan_clk] -flat -only_cells]] {get_full_name $cell}]
set bypass_arcs 0
foreach mux [get_cells -quiet [get_fanout -from [get_ports scan_mode] -flat -only_cells]] {
  if {![string match sg13g2_mux2* [get_property $mux ref_name]] || [get_full_name $mux] in $clock_cells} {
    continue
  }
  set_disable_timing -from A1 -to X $mux
  incr bypass_arcs
}
if {$bypass_arcs == 0} {
  error "no reset bypass found behind scan_mode"
}
puts "reset bypass arcs left out of the views: $bypass_arcs"
