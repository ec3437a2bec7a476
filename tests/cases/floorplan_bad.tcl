# Placed partition with one fault of each kind, for check_floorplan
source [file join [file dirname [file normalize [info script]]] .. .. flow $::env(DESIGN).cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Payload SRAM turned to face south
foreach inst [$block getInsts] {
  if {[string match *payload* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$location
    $inst setPlacementStatus FIRM
  }
}

# Header SRAM dropped onto the replay buffer
foreach inst [$block getInsts] {
  if {[string match *header* [$inst getName]] && [[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation $x [expr {$y - 100000}]
    $inst setPlacementStatus FIRM
  }
}

# A receive pin on the north edge
set pin [lindex [[$block findBTerm {rx_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set height [expr {[$box yMax] - [$box yMin]}]
set layer [$box getTechLayer]
set x1 [$box xMin]
set x2 [$box xMax]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x1 [expr {[$die yMax] - $height}] $x2 [$die yMax]

# A cell in the replay buffer's north halo
foreach inst [$block getInsts] {
  if {[string match *replay* [$inst getName]] && [[$inst getMaster] isBlock]} {
    set replay [$inst getBBox]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setLocation [expr {[$replay xMin] + 10000}] [expr {[$replay yMax] + 3780}]
    break
  }
}

# A chain cut in two
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL"} {
    continue
  }
  set driver [[$scan_data getNet] getFirstOutput]
  if {$driver ne "NULL" && [[$driver getInst] findITerm SCD] ne "NULL"} {
    $scan_data disconnect
    $scan_data connect [[$block findBTerm {scan_in[2]}] getNet]
    break
  }
}

# A clock gate whose test enable has left the scan_en tree
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    [$inst findITerm SCE] disconnect
    break
  }
}

write_def $::env(BAD_DEF)
