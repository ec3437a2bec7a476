# Placed top with u_port1 moved 15 um west, which widens its east channel past the limit
source [file join [file dirname [file normalize [info script]]] .. .. flow redbud_psw.cfg.tcl]

read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set partition [$block findInst u_port1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x - 15 * [$block getDbUnitsPerMicron]}] $y
write_def $::env(BAD_DEF)
