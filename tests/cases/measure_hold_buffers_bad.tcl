# Routed partition with delay cells worth 10 % of its cell area added, for measure_hold_buffers
source [file join [file dirname [file normalize [info script]]] .. .. flow $::env(DESIGN).cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
for {set index 0} {$index < 2600} {incr index} {
  odb::dbInst_create $block $delay_cell "hold_extra_$index"
}
write_def $::env(BAD_DEF)
