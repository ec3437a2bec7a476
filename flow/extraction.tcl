# Extraction as sign-off makes it

# The platform's wire script gives the cuts a tenth of the kit's resistance, which suits
# the estimates on global routes but reads every routed net too light. Extraction takes
# each cut's resistance from the technology LEF instead.
proc kit_cut_resistances {} {
  set lef [open $::tech_lef]
  set layer ""
  set cut 0
  set resistances {}
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+(\S+)\s*;} $line -> ohms]} {
      dict set resistances $layer $ohms
    }
  }
  close $lef
  if {[dict size $resistances] < 7} {
    error "only [dict size $resistances] cut resistances in $::tech_lef"
  }
  return $resistances
}

# Sign-off scales the extracted capacitance by 1.12 at its maximum RC (slow) and by
# 0.88 at its minimum RC (fast), with the resistance unchanged.
set rc_corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Extract, write NAME.spef and one copy a corner (NAME_slow.spef and so on) with the
# corner's capacitance unit, and read each copy into its corner when the stage has corners.
proc extract_corners {name} {
  dict for {layer ohms} [kit_cut_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::rcx_rules
  set spef [file join $::build_dir $name.spef]
  write_spef $spef
  set source [open $spef]
  set text [read $source]
  close $source
  if {![regexp -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text]} {
    error "no capacitance unit of 1 PF in $spef"
  }
  dict for {corner scale} $::rc_corner_cap_scale {
    set copy [open [file join $::build_dir ${name}_$corner.spef] w]
    puts -nonewline $copy [regsub -line {^\*C_UNIT\s+\S+\s+PF\s*$} $text "*C_UNIT $scale PF"]
    close $copy
  }
  if {[info exists ::stage_corners]} {
    foreach corner $::stage_corners {
      read_spef -corner $corner [file join $::build_dir ${name}_$corner.spef]
    }
  }
}
