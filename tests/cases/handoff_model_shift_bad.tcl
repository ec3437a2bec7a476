# Copy of the top's shift model with one scan output 50 ps later after scan_clk

# A later clock to output reads that output's hold 50 ps better, which is what the tester
# would lose. The output chosen is the one whose hold the good model reads closest to flat
# timing while inside the limit, so that the change alone takes it past 20 ps.

lassign $argv good_lib model_table flat_table bad_lib
set change 0.050
set limit 0.020
set clock scan_clk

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
  lassign $key pin key_clock check
  lassign $value group model_slack
  if {![string match scan_out* $pin] || $key_clock ne $clock || $check ne "hold" || ![dict exists $flat $key]} {
    continue
  }
  set difference [expr {$model_slack - [lindex [dict get $flat $key] 1]}]
  if {$difference <= $limit && $difference + $change > $limit + 0.005} {
    lappend candidates [list $pin $difference]
  }
}
if {[llength $candidates] == 0} {
  puts "no scan_out hold check lies within $change ns of the limit"
  exit 1
}
lassign [lindex [lsort -real -decreasing -index 1 [lsort -index 0 $candidates]] 0] pin difference

# Copy with the victim's delay tables raised
# Only cell_rise and cell_fall move, so the output's slew stays as it was.
proc raise_values {line change} {
  if {![regexp {^(\s*(?:values\()?")([-0-9.e+,]+)(".*)$} $line -> head numbers tail]} {
    return $line
  }
  set raised [lmap number [split $numbers ,] {format %.5f [expr {$number + $change}]}]
  return "$head[join $raised ,]$tail"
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
      if {[string match "*related_pin : \"$clock\";*" $text] && [string match "*timing_type : rising_edge;*" $text]} {
        set delay_table 0
        set raised {}
        foreach group_line $group {
          if {[regexp {^\s*cell_(rise|fall)\(} $group_line]} {
            set delay_table 1
          } elseif {[regexp {^\s*\}} $group_line]} {
            set delay_table 0
          }
          lappend raised [expr {$delay_table ? [raise_values $group_line $change] : $group_line}]
        }
        set group $raised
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
  puts "found no rising_edge group of $pin against $clock"
  exit 1
}
puts [format "changed %s hold against %s by %.3f ns in %d arcs, which the good model reads %+.3f ns against flat timing" \
  $pin $clock $change $changed $difference]
puts "expect $pin hold against $clock:"
