# One mode's constraints as plain SDC, read on a level's final database at every corner
set design $::env(DESIGN)
source [file join [file dirname [file normalize [info script]]] .. $design.cfg.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corners {slow typ fast}
set sdc_file $::env(SDC_FILE)
set inputs [list $::env(DB) $sdc_file]
foreach corner $corners {
  if {[info exists block_name]} {
    dict set libs $corner [list [dict get $stdcell_libs $corner] [file join $views_dir ${block_name}_$corner.lib]]
  } else {
    dict set libs $corner [set ${corner}_libs]
  }
  lappend inputs {*}[dict get $libs $corner] $::env(SPEF_$corner)
}
foreach input $inputs {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
set_thread_count 2

define_corners {*}$corners
foreach corner $corners {
  foreach lib [dict get $libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_$corner)
}

# Port budgets that follow the clock tree name the register nearest its mean arrival at
# every corner, as at sign-off, so the constraints are read behind the tree.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set written $::env(OUT).written
write_sdc -no_timestamp -digits 4 $written
set source [open $written]
set text [read $source]
close $source
file delete $written
set target [open $::env(OUT) w]
puts $target "# Written by flow/handoff/write_sdc.tcl from constraints/[file tail $sdc_file] on the final database of $design"
puts -nonewline $target $text
close $target
puts "ok   $::env(OUT)"
