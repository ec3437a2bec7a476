# Routed partition with 60,000 um2 of buffers added, for measure_utilization
source [file join [file dirname [file normalize [info script]]] .. .. flow $::env(DESIGN).cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set dbu [$block getDbUnitsPerMicron]
set count [expr {int(ceil(60000.0 / ([$buffer getWidth] * [$buffer getHeight] / $dbu / $dbu)))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $buffer "extra_buffer_$index"
}
write_def $::env(BAD_DEF)
