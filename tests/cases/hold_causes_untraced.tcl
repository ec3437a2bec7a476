# Final database with a delay cell that drives nothing, for measure_hold_causes
read_db $::env(DB_FILE)
set block [ord::get_db_block]

set tapped_net NULL
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    set tapped_net [[$inst findITerm A] getNet]
    break
  }
}
if {$tapped_net eq "NULL"} {
  puts "FAIL no hold buffer to tap in $::env(DB_FILE)"
  exit 1
}

set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set orphan [odb::dbInst_create $block $delay_cell hold_untraced]
[$orphan findITerm A] connect $tapped_net
write_db $::env(BAD_DB)
write_def $::env(BAD_DEF)
