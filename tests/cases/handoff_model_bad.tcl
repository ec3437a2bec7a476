# Copy of the top's model with one receive check made 50 ps optimistic

# The check chosen is the receive setup or hold that the good model reads closest to flat
# timing while inside the limit, so that the change alone takes it past 20 ps.

lassign $argv good_lib model_table flat_table bad_lib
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
  lassign $value group model_slack
  if {$group ne "receive" || ![dict exists $flat $key]} {
    continue
  }
  set difference [expr {$model_slack - [lindex [dict get $flat $key] 1]}]
  if {$difference <= $limit && $difference + $change > $limit + 0.005} {
    lappend candidates [list {*}$key $difference]
  }
}
if {[llength $candidates] == 0} {
  puts "no receive check lies within $change ns of the limit"
  exit 1
}
lassign [lindex [lsort -real -decreasing -index 3 [lsort -index 0 $candidates]] 0] pin clock check difference
set timing_type [dict get {setup setup_rising hold hold_rising} $check]

# Copy with the victim's constraint tables lowered
proc lower_values {line change} {
  if {![regexp {^(\s*(?:values\()?")([-0-9.e+,]+)(".*)$} $line -> head numbers tail]} {
    return $line
  }
  set lowered [lmap number [split $numbers ,] {format %.5f [expr {$number - $change}]}]
  return "$head[join $lowered ,]$tail"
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
      if {[string match "*related_pin : \"$clock\";*" $text] && [string match "*timing_type : $timing_type;*" $text]} {
        set group [lmap group_line $group {lower_values $group_line $change}]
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
if {$changed != 1} {
  puts "found $changed $timing_type groups of $pin against $clock, not 1"
  exit 1
}
puts [format "changed %s %s against %s by %.3f ns, which the good model reads %+.3f ns against flat timing" \
  $pin $check $clock $change $difference]
puts "expect $pin $check against $clock:"
