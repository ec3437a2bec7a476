# Copy of the partition's view with one check 50 ps optimistic in the given mode

# In function a receive setup or hold constraint is lowered, and in shift a scan output's
# clock to output is raised, which reads its hold better. The pin chosen is the one that
# the good view reads closest to flat timing while inside the limit, so that the change
# alone takes it past 20 ps. The view holds early and late groups for each arc, and both move.

lassign $argv mode good_lib model_table flat_table bad_lib
set change 0.050
set limit 0.020

proc read_table {path} {
  set rows [dict create]
  set table [open $path]
  while {[gets $table line] >= 0} {
    lassign $line group pin clock check slack
    dict set rows [list $pin $clock $check] [list $group $slack]
  }
  close $table
  return $rows
}

# Victim
set model [read_table $model_table]
set flat [read_table $flat_table]
set candidates {}
dict for {key value} $model {
  lassign $key pin clock check
  lassign $value group model_slack
  if {![dict exists $flat $key]} {
    continue
  }
  if {$mode eq "func" && $group ne "receive"} {
    continue
  }
  if {$mode eq "shift" && ($group ne "scan" || $check ne "hold")} {
    continue
  }
  set difference [expr {$model_slack - [lindex [dict get $flat $key] 1]}]
  if {$difference <= $limit && $difference + $change > $limit + 0.005} {
    lappend candidates [list {*}$key $difference]
  }
}
if {[llength $candidates] == 0} {
  puts "no $mode check lies within $change ns of the limit"
  exit 1
}
lassign [lindex [lsort -real -decreasing -index 3 [lsort -index 0 $candidates]] 0] pin clock check difference

# Groups to move, by related pin and timing type
# The shift clock reaches the chains over both the scan_clk and the core_clk pin.
if {$mode eq "func"} {
  set related_pins [list $clock]
  set timing_type [dict get {setup setup_rising hold hold_rising} $check]
  set tables {rise_constraint fall_constraint}
  set sign -1
} else {
  set related_pins {scan_clk core_clk}
  set timing_type rising_edge
  set tables {cell_rise cell_fall}
  set sign 1
}

proc move_values {line offset} {
  if {![regexp {^(\s*(?:values\()?")([-0-9.e+,]+)(".*)$} $line -> head numbers tail]} {
    return $line
  }
  set moved [lmap number [split $numbers ,] {format %.5f [expr {$number + $offset}]}]
  return "$head[join $moved ,]$tail"
}

set source [open $good_lib]
set target [open $bad_lib w]
set depth 0
set pin_depth -1
set group {}
set group_depth -1
set changed 0
while {[gets $source line] >= 0} {
  set opening [regexp -all {\{} $line]
  set closing [regexp -all {\}} $line]
  if {$pin_depth < 0 && [string first "pin(\"$pin\")" $line] >= 0} {
    set pin_depth $depth
  } elseif {$pin_depth >= 0 && $group_depth < 0 && [regexp {^\s*timing\(\)\s*\{} $line]} {
    set group_depth $depth
  }
  set depth [expr {$depth + $opening - $closing}]
  if {$group_depth >= 0} {
    lappend group $line
    if {$depth == $group_depth} {
      set text [join $group \n]
      if {[regexp {related_pin : "([^"]+)";} $text -> related] && $related in $related_pins
          && [string match "*timing_type : $timing_type;*" $text]} {
        set in_table 0
        set moved {}
        foreach group_line $group {
          if {[regexp {^\s*(\w+)\(} $group_line -> table_name] && $table_name in $tables} {
            set in_table 1
          } elseif {[regexp {^\s*\}} $group_line]} {
            set in_table 0
          }
          lappend moved [expr {$in_table ? [move_values $group_line [expr {$sign * $change}]] : $group_line}]
        }
        set group $moved
        incr changed
      }
      puts $target [join $group \n]
      set group {}
      set group_depth -1
    }
    continue
  }
  if {$pin_depth >= 0 && $depth == $pin_depth} {
    set pin_depth -1
  }
  puts $target $line
}
close $source
close $target
if {$changed == 0} {
  puts "found no $timing_type group of $pin against [join $related_pins { or }]"
  exit 1
}
puts [format "changed %s %s against %s by %.3f ns in %s, which the good view reads %+.3f ns against flat timing" \
  $pin $check $clock $change [expr {$changed == 1 ? "one timing group" : "$changed timing groups"}] $difference]
puts "expect $pin $check against $clock:"
