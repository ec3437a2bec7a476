# Routed partition with four delay cells between the pclk pin and its tree, for measure_clock_tree
source [file join [file dirname [file normalize [info script]]] .. .. flow $::env(DESIGN).cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set clock_net [[$block findBTerm pclk] getNet]
set loads [$clock_net getITerms]
set previous $clock_net
for {set index 0} {$index < 4} {incr index} {
  set cell [odb::dbInst_create $block $delay_cell "pclk_delay_$index"]
  [$cell findITerm A] connect $previous
  set previous [odb::dbNet_create $block "pclk_delayed_$index"]
  [$cell findITerm X] connect $previous
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $previous
}
write_def $::env(BAD_DEF)
