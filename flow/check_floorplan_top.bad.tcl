# Placed top with one fault of each kind, for check_floorplan_top
source [file join [file dirname [file normalize [info script]]] redbud_psw.cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set die [$block getDieArea]

# Partition 2 lifted out of the row
set partition [$block findInst u_port2]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation $x [expr {$y + 37800}]
$partition setPlacementStatus FIRM

# A cell in the keep-out
foreach inst [$block getInsts] {
  if {[string match *u_route3* [$inst getName]]} {
    $inst setLocation [expr {[$die xMax] - 100000}] [expr {[$die yMax] - 50000}]
    break
  }
}

# A west-edge pin on the north edge
set pin [lindex [[$block findBTerm p1_link_up] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 2000000 [expr {[$die yMax] - 1000}] 2000200 [$die yMax]

# A PIPE port wired past its buffer
set buffer [$block findInst pipe_buffer_p0_rx_data_5]
set partition_net [[$buffer findITerm X] getNet]
set port_net [[$buffer findITerm A] getNet]
foreach iterm [$partition_net getITerms] {
  if {[$iterm getInst] ne $buffer} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
odb::dbInst_destroy $buffer

# A top chain cut in two
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [string match *u_arbiter1* [$inst getName]]} {
    $scan_data disconnect
    $scan_data connect [[$block findBTerm {scan_in[2]}] getNet]
    break
  }
}

write_def $::env(BAD_DEF)
