source [file join [file dirname [info script]] load.tcl]
open_stage 2_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Every flop of the top rebuilt as its scan twin
# The twin keeps the flop's name and connections, with SCE on scan_en. SCD takes
# the flop's own output until the chains are stitched, which keeps it timed.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {![dict exists $scan_map [$master getName]]} {
    # Clock gates hold a latch, and scan_en opens them from their test enable
    if {[$master isSequential] && [$master getName] ni $clock_gate_cells} {
      lappend others [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_map [$master getName]]] "${name}__scan"]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  [$twin findITerm SCE] connect $enable_net
  set output [$twin findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block "${name}__q"]
  }
  [$twin findITerm SCD] connect [$output getNet]
  odb::dbInst_destroy $inst
  $twin rename $name
  incr swapped
}

if {[llength $others] > 0} {
  error "[llength $others] flops have no scan twin: [lrange $others 0 9]"
}
puts "scan flops: $swapped"

save_stage 3_scan_flops
