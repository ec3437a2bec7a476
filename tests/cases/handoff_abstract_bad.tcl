# Copy of the top's abstract with the shapes of VSS taken out and one obstruction put in the northeast corner

lassign $argv good_lef bad_lef
set source [open $good_lef]
set lines [split [read $source] \n]
close $source

set kept {}
set in_vss 0
set removed 0
set size {}
foreach line $lines {
  regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height
  if {[regexp {^\s*PIN\s+VSS\s*$} $line]} {
    set in_vss 1
  } elseif {$in_vss && [regexp {^\s*END\s+VSS\s*$} $line]} {
    set in_vss 0
  } elseif {$in_vss && [regexp {^\s*RECT\s} $line]} {
    incr removed
    continue
  }
  lappend kept $line
  # A square of 2 um inside the corner on Metal5
  if {[regexp {^\s*OBS\s*$} $line]} {
    lappend kept "    LAYER Metal5 ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" \
      [expr {$width - 12.0}] [expr {$height - 12.0}] [expr {$width - 10.0}] [expr {$height - 10.0}]]
  }
}
if {$removed == 0} {
  puts "no VSS shapes in $good_lef"
  exit 1
}
set target [open $bad_lef w]
puts -nonewline $target [join $kept \n]
close $target
puts "removed $removed VSS shapes and put an obstruction in the northeast corner of $bad_lef"
