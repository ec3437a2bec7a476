# Boundary slack of a level's timing model against flat timing, per pin group

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

lassign $argv level mode corner model_table flat_table summary_file
if {$summary_file eq ""} {
  fail "usage: model_compare.tcl level mode corner model_table flat_table summary"
}
# A model may read slack better than flat timing by this much, in ns
set limit 0.020
if {$mode ni {func shift}} {
  fail "no mode $mode"
}
if {$level ni {redbud_psw psw_port}} {
  fail "no level $level"
}
# Pins that are not compared. In function these are the pins whose bound ignores clock
# latency, and in shift the resets, which the tester holds high and whose scan bypass the
# partition's views leave out. Both modes hold scan_mode and scan_en by case analysis.
set unclocked_groups [dict get {
  func  {reset sideband_in sideband_out scan_in mode}
  shift {reset mode}
} $mode]
# The top has one model a mode, which must hold no arc at these pins. The partition has one
# view a corner for both modes, so in function these pins keep the arcs that shift times.
set arcs_barred [expr {$level eq "redbud_psw"}]

proc read_table {path} {
  if {![file exists $path]} {
    fail "missing table $path"
  }
  set rows [dict create]
  set table [open $path]
  while {[gets $table line] >= 0} {
    if {[llength $line] != 5} {
      fail "unreadable line in $path: $line"
    }
    lassign $line group pin clock check slack
    dict set rows [list $pin $clock $check] [list $group $slack]
  }
  close $table
  if {[dict size $rows] == 0} {
    fail "empty table $path"
  }
  return $rows
}

set model [read_table $model_table]
set flat [read_table $flat_table]
set arcs_table [file rootname $model_table]_arcs.txt
if {![file exists $arcs_table]} {
  fail "missing table $arcs_table"
}
set arcs [dict create]
set source [open $arcs_table]
while {[gets $source line] >= 0} {
  lassign $line group pin count
  dict set arcs $pin [list $group $count]
}
close $source

# Each pin's own clock stands for the four PHY clocks in the summary.
proc clock_class {clock} {
  regsub {^pclk[0-3]$} $clock pclk
}

set rows [dict create]
set faults {}
set uncompared 0
dict for {key value} $flat {
  lassign $key pin clock check
  lassign $value group flat_slack
  if {$group in $unclocked_groups} {
    continue
  }
  # A path bounded by set_max_delay alone that stops at a pin with no check
  # (a mux input held by case analysis, an antenna diode) has no counterpart in a model.
  if {$clock eq "none"} {
    incr uncompared
    continue
  }
  set row [list $group [clock_class $clock] $check]
  if {![dict exists $model $key]} {
    lappend faults "$pin $check against $clock: no check in the model"
    continue
  }
  set model_slack [lindex [dict get $model $key] 1]
  set difference [expr {$model_slack - $flat_slack}]
  if {$difference > $limit} {
    lappend faults [format "%s %s against %s: model %.3f, flat %.3f ns, %+.3f ns optimistic" \
      $pin $check $clock $model_slack $flat_slack $difference]
  }
  if {![dict exists $rows $row]} {
    dict set rows $row [dict create pins 0 model_worst $model_slack flat_worst $flat_slack low $difference high $difference worst_pin $pin]
  }
  dict with rows $row {
    incr pins
    set model_worst [expr {min($model_worst, $model_slack)}]
    set flat_worst [expr {min($flat_worst, $flat_slack)}]
    set low [expr {min($low, $difference)}]
    if {$difference > $high} {
      set high $difference
      set worst_pin $pin
    }
  }
}
set extra 0
dict for {key value} $model {
  if {![dict exists $flat $key]} {
    incr extra
  }
}

# Pins without an arc
# Their bound stays in the constraints, so flat timing is listed for them and the model
# must show neither a check nor an arc.
set unclocked_pins [dict create]
set arc_pins [dict create]
set unclocked_flat [dict create]
dict for {pin value} $arcs {
  lassign $value group count
  if {$group ni $unclocked_groups} {
    continue
  }
  dict incr unclocked_pins $group
  if {$count > 0} {
    dict lappend arc_pins $group $pin
    if {$arcs_barred} {
      lappend faults "$pin: [expr {$count == 1 ? "an arc" : "$count arcs"}] in the model, which must hold none"
    }
  }
}
dict for {key value} $model {
  lassign $key pin clock check
  if {$arcs_barred && [lindex $value 0] in $unclocked_groups && $clock ne "none"} {
    lappend faults "$pin $check against $clock: a check in the model, which must hold none"
  }
}
dict for {key value} $flat {
  lassign $key pin clock check
  lassign $value group slack
  if {$group in $unclocked_groups && $clock ne "none"} {
    if {![dict exists $unclocked_flat $group] || $slack < [dict get $unclocked_flat $group]} {
      dict set unclocked_flat $group $slack
    }
  }
}
foreach group $unclocked_groups {
  if {![dict exists $unclocked_pins $group]} {
    lappend faults "no pin of group $group on the model"
  }
}

# Summary table
set lines {}
lappend lines [format "%-12s %-8s %-5s %5s %9s %9s %17s  %s" group clock check pins model flat "model - flat" "most optimistic pin"]
foreach row [lsort [dict keys $rows]] {
  dict with rows $row {
    lappend lines [format "%-12s %-8s %-5s %5d %9.3f %9.3f %+8.3f..%+7.3f  %s" {*}$row $pins $model_worst $flat_worst $low $high $worst_pin]
  }
}
lappend lines "" [format "%-12s %5s %9s  %s" "no arc" pins flat "pins with a model arc"]
foreach group $unclocked_groups {
  if {[dict exists $unclocked_pins $group]} {
    set flat_worst [format %9s -]
    if {[dict exists $unclocked_flat $group]} {
      set flat_worst [format %9.3f [dict get $unclocked_flat $group]]
    }
    set with_arc [expr {[dict exists $arc_pins $group] ? [llength [dict get $arc_pins $group]] : 0}]
    lappend lines [format "%-12s %5d %s  %d" $group [dict get $unclocked_pins $group] $flat_worst $with_arc]
  }
}
set summary [open $summary_file w]
puts $summary [join $lines \n]
foreach fault $faults {
  puts $summary "  $fault"
}
close $summary
puts "$level in $mode at $corner"
puts [join $lines \n]
puts "$uncompared flat paths without a capture clock were not compared, and the model has $extra checks that flat timing does not."

if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 19] {
    puts "  $fault"
  }
  if {[llength $faults] > 20} {
    puts "  and [expr {[llength $faults] - 20}] more"
  }
  fail "$level $mode model at $corner: [llength $faults] faults, pin checks that read better than flat timing by more than $limit ns or are missing, or arcs on pins that must have none"
}
set unclocked_count [tcl::mathop::+ {*}[dict values $unclocked_pins]]
if {$arcs_barred} {
  puts "ok   $level $mode model at $corner within $limit ns of flat timing or pessimistic on every pin check, and no arc on $unclocked_count pins that must have none"
} else {
  puts "ok   $level $mode model at $corner within $limit ns of flat timing or pessimistic on every pin check, $unclocked_count pins without a clock not compared"
}
