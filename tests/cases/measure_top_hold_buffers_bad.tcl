# Routed top with delay cells worth 10 % of its standard-cell area added
source [file join [file dirname [file normalize [info script]]] .. .. flow redbud_psw.cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set count [expr {int(ceil(0.1 * $cell_area / ([$delay_cell getWidth] * [$delay_cell getHeight])))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $delay_cell "hold_extra_$index"
}
write_def $::env(BAD_DEF)
