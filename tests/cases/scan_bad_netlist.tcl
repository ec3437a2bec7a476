# Faulty copy of a netlist for the scan and reset simulations
#   tclsh scan_bad_netlist.tcl cut|reset|noreset IN OUT
# cut:     the scan input of the middle scan flop is tied low, which cuts its chain
# reset:   the middle scan flop takes its reset from its own scan input, so shifting a 0 resets it
# noreset: the link controller's flops lose their reset

lassign $argv mode in out
if {$mode ni {cut reset noreset} || $out eq ""} {
  puts stderr "usage: tclsh scan_bad_netlist.tcl cut|reset|noreset IN OUT"
  exit 2
}

set file [open $in]
set lines [split [read $file] "\n"]
close $file

set flop_pattern {^\s*sg13g2_sdfrbpq_[12]\s+(\S+)}
set flops [lsearch -all -regexp $lines $flop_pattern]
if {[llength $flops] == 0} {
  puts stderr "no scan flops in $in"
  exit 1
}

# Instance text runs from its cell name to the line that closes it
proc instance_end {lines start} {
  for {set index $start} {$index < [llength $lines]} {incr index} {
    if {[string match {*);} [string trimright [lindex $lines $index]]]} {
      return $index
    }
  }
  return $start
}

proc pin_net {lines start end pin} {
  for {set index $start} {$index <= $end} {incr index} {
    if {[regexp "\\.${pin}\\((\[^)\]*)\\)" [lindex $lines $index] -> net]} {
      return [list $index $net]
    }
  }
  error "pin $pin not found"
}

set changed {}
switch $mode {
  cut - reset {
    set start [lindex $flops [expr {[llength $flops] / 2}]]
    regexp $flop_pattern [lindex $lines $start] -> name
    set end [instance_end $lines $start]
    lassign [pin_net $lines $start $end SCD] scd_line scd_net
    if {$mode eq "cut"} {
      lset lines $scd_line [regsub {\.SCD\([^)]*\)} [lindex $lines $scd_line] ".SCD(1'b0)"]
    } else {
      lassign [pin_net $lines $start $end RESET_B] reset_line reset_net
      lset lines $reset_line [regsub {\.RESET_B\([^)]*\)} [lindex $lines $reset_line] ".RESET_B($scd_net)"]
    }
    lappend changed $name
  }
  noreset {
    foreach start $flops {
      regexp $flop_pattern [lindex $lines $start] -> name
      if {![string match {\\u_link_ctrl.*} $name]} {
        continue
      }
      set end [instance_end $lines $start]
      lassign [pin_net $lines $start $end RESET_B] reset_line reset_net
      lset lines $reset_line [regsub {\.RESET_B\([^)]*\)} [lindex $lines $reset_line] ".RESET_B(1'b1)"]
      lappend changed $name
    }
  }
}

if {[llength $changed] == 0} {
  puts stderr "nothing to change in $in"
  exit 1
}
set file [open $out w]
puts -nonewline $file [join $lines "\n"]
close $file
puts "$mode: [llength $changed] flops changed, first [lindex $changed 0]"
