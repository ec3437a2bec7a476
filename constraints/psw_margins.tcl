# Margins, drivers and loads common to every mode and level, sourced after the clocks

# Clock margins
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# A timing model takes the clock port's driver into every arc, so the session that
# writes the partition's views sets sdc_for_views and leaves it off the clocks.
if {![info exists ::sdc_for_views] || !$::sdc_for_views} {
  foreach clock [all_clocks] {
    set clock_ports [lmap source [get_property $clock sources] {get_full_name $source}]
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports $clock_ports]
  }
}

# Fanout limit of the kit's Liberty, clock nets included
set_max_fanout 8 [current_design]
