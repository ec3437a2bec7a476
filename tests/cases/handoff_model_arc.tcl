# Copy of the top's model with a setup arc on a pin that must have none

# The arc is the setup check of a receive pin against its clock, copied as it stands. By
# default that is p0_rx_valid against pclk0, put on p0_link_up.
lassign $argv good_lib bad_lib source_pin clock target_pin
if {$source_pin eq ""} {
  set source_pin p0_rx_valid
  set clock pclk0
  set target_pin p0_link_up
}

set source [open $good_lib]
set lines [split [read $source] \n]
close $source

# Line ranges of a pin group and of its timing groups
proc pin_range {lines pin} {
  set start [lsearch -exact [lmap line $lines {string trim $line}] "pin(\"$pin\") \{"]
  if {$start < 0} {
    return {}
  }
  set depth 0
  for {set index $start} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return [list $start $index]
    }
  }
  return {}
}

set arc {}
lassign [pin_range $lines $source_pin] first last
if {$first eq ""} {
  puts "no pin $source_pin in $good_lib"
  exit 1
}
for {set index $first} {$index <= $last && [llength $arc] == 0} {incr index} {
  if {![regexp {^\s*timing\(\)\s*\{} [lindex $lines $index]]} {
    continue
  }
  set depth 0
  for {set end $index} {$end <= $last} {incr end} {
    set line [lindex $lines $end]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      break
    }
  }
  set group [lrange $lines $index $end]
  if {[string match "*related_pin : \"$clock\";*" [join $group]] && [string match {*timing_type : setup_rising;*} [join $group]]} {
    set arc $group
  }
  set index $end
}
if {[llength $arc] == 0} {
  puts "no setup arc of $source_pin against $clock in $good_lib"
  exit 1
}

lassign [pin_range $lines $target_pin] first last
if {$first eq ""} {
  puts "no pin $target_pin in $good_lib"
  exit 1
}
set lines [linsert $lines $last {*}$arc]
set target [open $bad_lib w]
puts -nonewline $target [join $lines \n]
close $target
puts "changed $target_pin: added the setup arc of $source_pin against $clock ([llength $arc] lines)"
puts "expect $target_pin: an arc in the model"
