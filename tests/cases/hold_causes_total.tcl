# Final database with one more delay cell ahead of a register, which the hold-buffer
# measure of the unchanged layout does not count
read_db $::env(DB_FILE)
set block [ord::get_db_block]

set data_pin NULL
foreach inst [$block getInsts] {
  set pin [$inst findITerm D]
  if {$pin ne "NULL" && [$inst findITerm CLK] ne "NULL" && [$pin getNet] ne "NULL"} {
    set data_pin $pin
    break
  }
}
if {$data_pin eq "NULL"} {
  puts "FAIL no register in $::env(DB_FILE)"
  exit 1
}

set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set extra [odb::dbInst_create $block $delay_cell hold_uncounted]
set data_net [$data_pin getNet]
set padded_net [odb::dbNet_create $block hold_uncounted_net]
$data_pin disconnect
$data_pin connect $padded_net
[$extra findITerm A] connect $data_net
[$extra findITerm X] connect $padded_net
write_db $::env(BAD_DB)
