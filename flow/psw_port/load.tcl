# Settings, libraries and checks shared by every stage
set flow_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $flow_dir] $::env(DESIGN).cfg.tcl]
source [file join $flow_dir checks.tcl]
source [file join [file dirname $flow_dir] extraction.tcl]

set stage_start [clock seconds]
set build_dir $::env(BUILD_DIR)
set sdc_file  $::env(SDC_FILE)
set_thread_count $thread_count

# Stages that time several corners name them before sourcing this file
if {[info exists ::stage_corners]} {
  define_corners {*}$::stage_corners
  foreach corner $::stage_corners {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $slow_libs {
    read_liberty $lib
  }
}

proc open_stage {name} {
  read_db [file join $::build_dir $name.odb]
  read_sdc_strict $::sdc_file
  source $::rc_script
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db [file join $::build_dir $name.odb]
  puts "$name runtime: [expr {[clock seconds] - $::stage_start}] s"
}
