# Channels between the partitions of the placed or routed top
source [file join [file dirname [file normalize [info script]]] redbud_psw.cfg.tcl]

set channel_limit 30.0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

foreach input [list $::env(DEF_FILE) $block_lef] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Partitions west to east
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_name} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of $block_name, not 4"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

# A channel is the gap between two neighbours, which must also share their rows
set widths {}
set faults {}
foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set width [expr {double([$east_box xMin] - [$west_box xMax]) / $dbu}]
  set overlap [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]
  lappend widths [format "%.2f" $width]
  if {$width < 0 || $overlap <= 0} {
    lappend faults "[$west getName] and [$east getName] are not side by side"
  } elseif {$width > $channel_limit} {
    lappend faults [format "%s to %s is %.2f um" [$west getName] [$east getName] $width]
  }
}
if {[llength $faults] > 0} {
  fail "channels [join $widths {, }] um (limit $channel_limit um): [join $faults {; }]"
}
puts "ok   channels [join $widths {, }] um (limit $channel_limit um)"
