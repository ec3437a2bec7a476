# Hold-buffer area of the routed top as a share of its standard-cell area
source [file join [file dirname [file normalize [info script]]] redbud_psw.cfg.tcl]

set share_limit 8.0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach input [list $::env(DEF_FILE) $block_lef] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Hold buffers are the cells that hold repair named, and every delay cell, which
# nothing but hold repair uses. Fill and the partitions count in neither figure.
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
  }
}
if {$cell_area == 0.0} {
  fail "no standard cells in $::env(DEF_FILE)"
}

set share [expr {100.0 * $hold_area / $cell_area}]
set figure [format "%d hold buffers of %.0f um2, %.2f %% of %.0f um2 of standard cells (limit %.0f %%)" \
  $hold_cells $hold_area $share $cell_area $share_limit]
if {$share > $share_limit} {
  fail "hold buffers: $figure"
}
puts "ok   hold buffers: $figure"
