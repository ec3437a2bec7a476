# Obstruction of the top's abstract around its keep-out and pins, and its check

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

# Shapes in database units of 1 nm, as {x0 y0 x1 y1}
proc dbu {value} {
  return [expr {round($value * 1000.0)}]
}

proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}

# Macro size, pin shapes by pin and layer, and obstruction by layer, with the line
# numbers where the obstruction starts and ends
proc read_abstract {path} {
  if {![file exists $path]} {
    fail "missing abstract $path"
  }
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set abstract [dict create size {} pins {} obstruction {} obs_start -1 obs_end -1]
  set section ""
  set pin ""
  set layer ""
  set number 0
  foreach line $lines {
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} {
      dict set abstract size [list [dbu $width] [dbu $height]]
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set section pin
      set layer ""
      dict set abstract pins $pin {}
    } elseif {$section eq "pin" && [regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set section ""
    } elseif {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
      set layer ""
      dict set abstract obs_start $number
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section ""
      dict set abstract obs_end $number
    } elseif {$section ne "" && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$section ne "" && [regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
      set box [list [dbu [expr {min($x0, $x1)}]] [dbu [expr {min($y0, $y1)}]] [dbu [expr {max($x0, $x1)}]] [dbu [expr {max($y0, $y1)}]]]
      if {$section eq "pin"} {
        dict update abstract pins pins {
          dict lappend pins $pin [list $layer $box]
        }
      } else {
        dict update abstract obstruction obstruction {
          dict lappend obstruction $layer $box
        }
      }
    } elseif {$section ne "" && [regexp {^\s*POLYGON\s} $line]} {
      fail "polygon at line [expr {$number + 1}] of $path, which this script does not read"
    }
    incr number
  }
  if {[llength [dict get $abstract size]] != 2} {
    fail "no SIZE in $path"
  }
  dict set abstract lines $lines
  return $abstract
}

# The northeast corner, with the outline's origin at 0 0
proc keepout_box {abstract width height} {
  lassign [dict get $abstract size] die_width die_height
  return [list [expr {$die_width - [dbu $width]}] [expr {$die_height - [dbu $height]}] $die_width $die_height]
}

# A pin shape that ends short of the outline is taken out to it, so that the chip can
# reach the pin across the margin (the supply straps end 3.36 um inside the outline).
set edge_margin [dbu 5.0]
proc reach_edge {box abstract} {
  lassign [dict get $abstract size] die_width die_height
  lassign $box x0 y0 x1 y1
  if {$x0 < $::edge_margin} { set x0 0 }
  if {$y0 < $::edge_margin} { set y0 0 }
  if {$die_width - $x1 < $::edge_margin} { set x1 $die_width }
  if {$die_height - $y1 < $::edge_margin} { set y1 $die_height }
  return [list $x0 $y0 $x1 $y1]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Union of intervals {x0 x1}, sorted and merged
proc merge_intervals {intervals} {
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval x0 x1
    if {[llength $merged] > 0 && $x0 <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max($x1, [lindex $merged end 1])}]
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  return $merged
}

# Area of boxes less the area of holes, as boxes. Each band between two successive
# y values of any edge is cut into x intervals, and a box grows upward while its
# interval stays the same from band to band.
proc subtract_boxes {boxes holes} {
  set ys {}
  foreach box [concat $boxes $holes] {
    lappend ys [lindex $box 1] [lindex $box 3]
  }
  set ys [lsort -integer -unique $ys]
  set result {}
  set open [dict create]
  foreach y0 [lrange $ys 0 end-1] y1 [lrange $ys 1 end] {
    set covered {}
    foreach box $boxes {
      if {[lindex $box 1] <= $y0 && [lindex $box 3] >= $y1} {
        lappend covered [list [lindex $box 0] [lindex $box 2]]
      }
    }
    set cut {}
    foreach hole $holes {
      if {[lindex $hole 1] <= $y0 && [lindex $hole 3] >= $y1} {
        lappend cut [list [lindex $hole 0] [lindex $hole 2]]
      }
    }
    set cut [merge_intervals $cut]
    set left {}
    foreach interval [merge_intervals $covered] {
      lassign $interval x0 x1
      foreach hole $cut {
        lassign $hole h0 h1
        if {$h1 <= $x0 || $h0 >= $x1} {
          continue
        }
        if {$h0 > $x0} {
          lappend left [list $x0 $h0]
        }
        set x0 [expr {max($x0, $h1)}]
      }
      if {$x1 > $x0} {
        lappend left [list $x0 $x1]
      }
    }
    set next [dict create]
    foreach interval $left {
      set bottom [expr {[dict exists $open $interval] ? [dict get $open $interval] : $y0}]
      dict set next $interval $bottom
    }
    dict for {interval bottom} $open {
      if {![dict exists $next $interval]} {
        lappend result [list [lindex $interval 0] $bottom [lindex $interval 1] $y0]
      }
    }
    set open $next
  }
  dict for {interval bottom} $open {
    lappend result [list [lindex $interval 0] $bottom [lindex $interval 1] [lindex $ys end]]
  }
  return $result
}

lassign $argv action
if {$action eq "cut" && [llength $argv] == 5} {
  lassign $argv action raw_lef lef keepout_width keepout_height
} elseif {$action eq "check" && [llength $argv] == 4} {
  lassign $argv action lef keepout_width keepout_height
  set raw_lef $lef
} else {
  fail "usage: abstract.tcl cut RAW_LEF LEF WIDTH HEIGHT | check LEF WIDTH HEIGHT"
}
set abstract [read_abstract $raw_lef]
set keepout [keepout_box $abstract $keepout_width $keepout_height]

# Cut
# Every layer's obstruction leaves out the keep-out and every pin shape on that layer,
# so that the chip's router sees the corner free and can reach each pin.
if {$action eq "cut"} {
  if {[dict get $abstract obs_start] < 0} {
    fail "no OBS in $raw_lef"
  }
  set holes [dict create]
  dict for {pin shapes} [dict get $abstract pins] {
    foreach shape $shapes {
      dict lappend holes [lindex $shape 0] [reach_edge [lindex $shape 1] $abstract]
    }
  }
  set section [list "  OBS"]
  set count 0
  dict for {layer boxes} [dict get $abstract obstruction] {
    set layer_holes [list $keepout]
    if {[dict exists $holes $layer]} {
      lappend layer_holes {*}[dict get $holes $layer]
    }
    set kept [subtract_boxes $boxes $layer_holes]
    if {[llength $kept] == 0} {
      continue
    }
    lappend section "    LAYER $layer ;"
    foreach box [lsort -integer -index 1 [lsort -integer -index 0 $kept]] {
      lappend section "     RECT  [join [lmap value $box {um $value}] { }] ;"
      incr count
    }
  }
  lappend section "  END"
  set lines [dict get $abstract lines]
  set lines [lreplace $lines [dict get $abstract obs_start] [dict get $abstract obs_end] {*}$section]
  set target [open $lef w]
  puts -nonewline $target [join $lines \n]
  close $target
  puts "ok   $lef: $count obstruction rectangles on [dict size [dict get $abstract obstruction]] layers"
  set abstract [read_abstract $lef]
}

# Check
set faults {}
dict for {layer boxes} [dict get $abstract obstruction] {
  foreach box $boxes {
    if {[overlap $box $keepout]} {
      lappend faults "OBS on $layer at [lmap value $box {um $value}] overlaps the keep-out [lmap value $keepout {um $value}]"
    }
  }
}
dict for {pin shapes} [dict get $abstract pins] {
  foreach shape $shapes {
    if {[overlap [lindex $shape 1] $keepout]} {
      lappend faults "pin $pin on [lindex $shape 0] at [lmap value [lindex $shape 1] {um $value}] lies in the keep-out"
    }
  }
}
foreach supply {VDD VSS} {
  if {![dict exists $abstract pins $supply] || [llength [dict get $abstract pins $supply]] == 0} {
    lappend faults "$supply has no PIN shapes"
    continue
  }
  set hidden 0
  foreach shape [dict get $abstract pins $supply] {
    lassign $shape layer box
    set box [reach_edge $box $abstract]
    if {![dict exists $abstract obstruction $layer]} {
      continue
    }
    foreach obstruction [dict get $abstract obstruction $layer] {
      if {[overlap $box $obstruction]} {
        incr hidden
        break
      }
    }
  }
  if {$hidden > 0} {
    lappend faults "$supply: $hidden of [llength [dict get $abstract pins $supply]] pin shapes lie under OBS or behind it from the outline"
  }
  puts "$supply: [llength [dict get $abstract pins $supply]] pin shapes on [lsort -unique [lmap shape [dict get $abstract pins $supply] {lindex $shape 0}]]"
}
if {[llength $faults] > 0} {
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
  fail "abstract $lef: [llength $faults] faults"
}
puts "ok   abstract $lef: no OBS in the keep-out [lmap value $keepout {um $value}], VDD and VSS are pins clear of OBS to the outline"
