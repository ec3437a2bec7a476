# Copy of a flat netlist for eqcheck, without some output ports of its top; their drivers stay as wires

lassign $argv source target
set dropped [lrange $argv 2 end]
set file [open $source]
set text [read $file]
close $file

# Port list of the module header
if {![regexp -indices {module\s+[^\s(]+\s*\(([^;]*)\)\s*;} $text -> span]} {
  error "$source: no module header with a port list"
}
set kept {}
foreach port [split [string range $text {*}$span] ,] {
  if {[string trim $port] ni $dropped} {
    lappend kept [string trim $port]
  }
}
set text [string replace $text {*}$span "\n  [join $kept ",\n  "]"]

# Declarations
foreach port $dropped {
  set pattern "\\moutput(\\s+(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;"
  if {[regsub -all $pattern $text "wire\\1$port;" text] != 1} {
    error "$source: output $port is not declared exactly once"
  }
}

set file [open $target w]
puts -nonewline $file $text
close $file
