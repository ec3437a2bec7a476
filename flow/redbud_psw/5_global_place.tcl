source [file join [file dirname [info script]] load.tcl]
open_stage 4_power_grid

check_constrained

set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions [find_partitions]

# Synthesis buffers go, so the placer sees the real nets
remove_buffers

# Cells of each slice, first by their loads
foreach slice {config slice0 slice1 slice2 slice3} {
  set region [odb::dbRegion_create $block $slice]
  $region setRegionType EXCLUSIVE
  odb::dbGroup_create $region $slice
}
assign_slices

set area [dict create]
foreach slice {config slice0 slice1 slice2 slice3} {
  dict set area $slice 0.0
  foreach inst [[$block findGroup $slice] getInsts] {
    set master [$inst getMaster]
    dict set area $slice [expr {[dict get $area $slice] + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}

# North band, above the row of partitions and clear of the keep-out
set band_bottom [$core yMax]
set partition_top [[[lindex $partitions 0] getBBox] yMax]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$y > $partition_top} {
    set band_bottom [expr {min($band_bottom, $y)}]
  }
}
set band_height [um [expr {[$core yMax] - $band_bottom}]]
set keepout_x [expr {[[$block getDieArea] xMax] - [dbu [lindex $keepout_size 0]]}]
set keepout_y [expr {[[$block getDieArea] yMax] - [dbu [lindex $keepout_size 1]]}]

# Slices end at the middle of each channel, or further east where their cells
# need more room at the placement density. The configuration space takes the
# west end of slice 0.
proc slice_width {slice} {
  return [dbu [expr {ceil([dict get $::area $slice] / ($::band_height * $::place_density))}]]
}
set west [$core xMin]
set config_east [expr {$west + [slice_width config]}]
dict set slice_boxes config [list [list $west $band_bottom $config_east [$core yMax]]]
set west $config_east
foreach inst $partitions {
  regexp {(\d+)$} [$inst getName] -> port
  if {$port < 3} {
    set channel_middle [expr {([[$inst getBBox] xMax] + [[[lindex $partitions [expr {$port + 1}]] getBBox] xMin]) / 2}]
    set east [expr {max($channel_middle, $west + [slice_width slice$port])}]
  } else {
    set east [$core xMax]
  }
  if {$east > $keepout_x} {
    dict set slice_boxes slice$port [list [list $west $band_bottom $keepout_x [$core yMax]] \
      [list $keepout_x $band_bottom $east $keepout_y]]
  } else {
    dict set slice_boxes slice$port [list [list $west $band_bottom $east [$core yMax]]]
  }
  set west $east
}

foreach slice {config slice0 slice1 slice2 slice3} {
  set region_area 0.0
  set boxes {}
  foreach box [dict get $slice_boxes $slice] {
    lassign $box x1 y1 x2 y2
    set region_area [expr {$region_area + [um [expr {$x2 - $x1}]] * [um [expr {$y2 - $y1}]]}]
    lappend boxes [format "%.0f-%.0f" [um $x1] [um $x2]]
  }
  puts [format "%-7s x %-22s %8.0f um2 of cells in %8.0f um2, %4.1f %%" $slice [join $boxes " "] \
    [dict get $area $slice] $region_area [expr {100.0 * [dict get $area $slice] / $region_area}]]
}

# Partition pin rows
# Every wire from a partition turns along the band in its lowest rows, where
# the global route overflowed under full rows of cells, so these rows are kept sparse.
set pin_rows_top [expr {$band_bottom + [dbu $pin_rows_height]}]
create_blockage -region [list [um [$core xMin]] [um $band_bottom] [um [$core xMax]] [um $pin_rows_top]] \
  -max_density $pin_rows_density

# Logic by position
# Only the registers go by name. The other cells are placed once with every
# register held inside its slice, and each then joins the slice that it landed
# in, which keeps the wires between slices to what the registers need.
set registers [dict create]
foreach slice {config slice0 slice1 slice2 slice3} {
  set group [$block findGroup $slice]
  foreach inst [$group getInsts] {
    $group removeInst $inst
    if {[[$inst getMaster] isSequential]} {
      dict lappend registers $slice $inst
    }
  }
}
dict for {slice insts} $registers {
  lassign [lindex [dict get $slice_boxes $slice] 0] x1 y1 x2 y2
  set columns [expr {int(ceil(sqrt([llength $insts] * double($x2 - $x1) / ($y2 - $y1))))}]
  set rows [expr {int(ceil(double([llength $insts]) / $columns))}]
  set index 0
  foreach inst $insts {
    set x [expr {$x1 + ($index % $columns) * ($x2 - $x1) / $columns}]
    set y [expr {$y1 + ($index / $columns) * ($y2 - $y1 - [[$inst getMaster] getHeight]) / $rows}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr index
  }
}
global_placement -density $place_density

dict for {slice boxes} $slice_boxes {
  foreach box $boxes {
    odb::dbBox_create [[$block findGroup $slice] getRegion] {*}$box
  }
}
foreach inst [concat {*}[dict values $registers]] {
  $inst setPlacementStatus PLACED
}
assign_slices
foreach slice {config slice0 slice1 slice2 slice3} {
  set cells [llength [[$block findGroup $slice] getInsts]]
  set cell_area 0.0
  foreach inst [[$block findGroup $slice] getInsts] {
    set cell_area [expr {$cell_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
  }
  puts [format "%-7s %6d cells, %8.0f um2" $slice $cells $cell_area]
}

global_placement -density $place_density

check_supplies floorplan

save_stage 5_global_place
