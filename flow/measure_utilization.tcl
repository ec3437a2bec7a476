# Utilization of the routed partition: standard cells and macros over the core
source [file join [file dirname [file normalize [info script]]] $::env(DESIGN).cfg.tcl]

set utilization_limit $target_utilization

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(DEF_FILE)] || ![file exists $::env(DEF_FILE)]} {
  fail "no layout to measure: [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : {DEF_FILE unset}}]"
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Fill cells take room that any cell could have, so they count as free.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area == 0.0} {
  fail "no core in $::env(DEF_FILE)"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set figure [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2, limit %.0f %%)" \
  $utilization $cell_area $macro_area $core_area $utilization_limit]
if {$utilization > $utilization_limit} {
  fail "utilization: $figure"
}
puts "ok   utilization: $figure"
