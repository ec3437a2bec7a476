# Routed level with its first clock gate moved 400 um off its registers, for measure_clock_gates
source [file join [file dirname [file normalize [info script]]] .. .. flow $::env(DESIGN).cfg.tcl]

foreach lef [list $tech_lef $cell_lef {*}[expr {[info exists sram_lefs] ? $sram_lefs : {}}] \
    {*}[expr {[info exists block_lef] ? [list $block_lef] : {}}]] {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $clock_gate_cells} {
    lassign [$inst getLocation] x y
    set x [expr {$x + 400 * $dbu < [$core xMax] - 20 * $dbu ? $x + 400 * $dbu : $x - 400 * $dbu}]
    $inst setLocation $x $y
    break
  }
}
write_def $::env(BAD_DEF)
