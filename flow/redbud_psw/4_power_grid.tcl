source [file join [file dirname [info script]] load.tcl]
open_stage 3_scan_flops

connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# TopMetal2 runs parallel to the rails, so TopMetal1 straps carry the supply down
# to them in the band and the strip. They stop at the partitions, and a pair in
# each channel joins the strip, the partitions' mesh and the band.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch -offset $tm1_offset
set first [[lindex [find_partitions] 0] getBBox]
set second [[lindex [find_partitions] 1] getBBox]
set channel_pitch [um [expr {[$second xMin] - [$first xMin]}]]
set channel_centre [um [expr {([$first xMax] + [$second xMin]) / 2 - [[[ord::get_db_block] getCoreArea] xMin]}]]
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -spacing $channel_strap_spacing -pitch $channel_pitch \
  -offset [expr {$channel_centre - $tm1_width - $channel_strap_spacing / 2}] -number_of_straps 3
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_width -pitch $tm2_pitch -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition supply pins to the mesh
define_pdn_grid -name partitions -macro -cells $block_name -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen

check_supplies floorplan

save_stage 4_power_grid
