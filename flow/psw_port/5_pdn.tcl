source [file join [file dirname [info script]] load.tcl]
open_stage 4_macros_pins

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid: rails, Metal5 straps and TopMetal1 straps, which are the partition pins
# Metal5 runs along the rails, so the rails reach TopMetal1 by stacked vias and
# the Metal5 straps join them from below at every TopMetal1 crossing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $m5_width -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_m5_width -pitch $sram_m5_pitch -offset $sram_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

check_supplies floorplan

save_stage 5_pdn
