# Pins, supply straps, keep-out and tracks of a placed DEF, for the integration notes

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {[llength $argv] < 1} {
  fail "usage: integration_def.tcl DEF \[KEEPOUT_WIDTH KEEPOUT_HEIGHT\]"
}
set def_file [lindex $argv 0]
set keepout_width [expr {[llength $argv] > 2 ? [lindex $argv 1] : 300.0}]
set keepout_height [expr {[llength $argv] > 2 ? [lindex $argv 2] : 150.0}]
if {![file readable $def_file]} {
  fail "missing DEF $def_file"
}

proc um {value} {
  expr {$value / double($::dbu)}
}

# Read the sections that matter
set dbu 0
set die {}
set tracks {}
set pins {}
set blockages {}
set components {}
set wire_points {}
set section ""
set pin ""
set pin_rects {}
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
  set line [string trim $line]
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} {
    continue
  }
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x1 y1 x2 y2]} {
    set die [list $x1 $y1 $x2 $y2]
    continue
  }
  if {[regexp {^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)} $line -> axis start count step layer]} {
    lappend tracks [list $layer $axis $start $count $step]
    continue
  }
  if {[regexp {^(PINS|BLOCKAGES|COMPONENTS|SPECIALNETS|NETS) \d+} $line -> section]} {
    continue
  }
  if {[regexp {^END (PINS|BLOCKAGES|COMPONENTS|SPECIALNETS|NETS)} $line]} {
    set section ""
    continue
  }
  switch -- $section {
    PINS {
      if {[regexp {^- (\S+) \+ NET \S+.*DIRECTION (\S+)(.*USE (\S+))?} $line -> name direction -> use]} {
        set pin [dict create name $name direction $direction use $use rects {}]
        set pin_rects {}
      }
      if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
        lappend pin_rects [list $layer $x1 $y1 $x2 $y2]
      }
      if {[regexp {\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
        if {$orient ne "N"} {
          fail "pin [dict get $pin name] has orientation $orient, which this script does not turn"
        }
        set placed {}
        foreach rect $pin_rects {
          lassign $rect layer x1 y1 x2 y2
          lappend placed [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
        dict set pin rects $placed
        lappend pins $pin
      }
    }
    BLOCKAGES {
      if {[regexp {^- (LAYER (\S+)|PLACEMENT)(.*)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> kind layer -> x1 y1 x2 y2]} {
        lappend blockages [list [expr {$layer eq "" ? "placement" : $layer}] $x1 $y1 $x2 $y2]
      }
    }
    COMPONENTS {
      if {[regexp {^- (\S+) (\S+).*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master status x y]} {
        lappend components [list $name $master $x $y]
      }
    }
    SPECIALNETS - NETS {
      foreach {match x y} [regexp -all -inline {\( (-?\d+) (-?\d+)} $line] {
        lappend wire_points [list $section $x $y]
      }
    }
  }
}
close $channel

if {$dbu == 0 || [llength $die] != 4} {
  fail "no units or die area in $def_file"
}
if {[llength $pins] == 0} {
  fail "no pins in $def_file"
}
lassign $die die_x1 die_y1 die_x2 die_y2
puts [format "die %.2f x %.2f um" [um [expr {$die_x2 - $die_x1}]] [um [expr {$die_y2 - $die_y1}]]]

# Tracks
puts "\ntracks"
foreach track $tracks {
  lassign $track layer axis start count step
  puts [format "  %-9s %s offset %6.2f pitch %5.2f um, %d tracks" $layer $axis [um $start] [um $step] $count]
}

# Signal pins by side
set sides [dict create west {} east {} south {} north {}]
set supply {}
foreach pin $pins {
  if {[dict get $pin use] in {POWER GROUND}} {
    dict lappend supply [dict get $pin name] $pin
    continue
  }
  lassign [lindex [dict get $pin rects] 0] layer x1 y1 x2 y2
  set gaps [dict create west [expr {$x1 - $die_x1}] east [expr {$die_x2 - $x2}] \
    south [expr {$y1 - $die_y1}] north [expr {$die_y2 - $y2}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
  dict lappend sides $side [list [dict get $pin name] [dict get $pin direction] $layer \
    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}
puts "\nsignal pins"
dict for {side list} $sides {
  if {[llength $list] == 0} {
    puts [format "  %-5s none" $side]
    continue
  }
  set layers [lsort -unique [lmap item $list {lindex $item 2}]]
  set sizes [lsort -unique [lmap item $list {format "%.2f x %.2f" [um [lindex $item 5]] [um [lindex $item 6]]}]]
  set inputs [llength [lsearch -all -index 1 $list INPUT]]
  set outputs [llength [lsearch -all -index 1 $list OUTPUT]]
  if {$side in {west east}} {
    set along [lsort -integer [lmap item $list {lindex $item 4}]]
  } else {
    set along [lsort -integer [lmap item $list {lindex $item 3}]]
  }
  set steps {}
  foreach a [lrange $along 0 end-1] b [lrange $along 1 end] {
    lappend steps [expr {$b - $a}]
  }
  set steps [lsort -integer $steps]
  puts [format "  %-5s %3d pins (%d in, %d out) on %s, %s um, from %.2f to %.2f um, spacing %.2f to %.2f um" \
    $side [llength $list] $inputs $outputs [join $layers ,] [join $sizes ,] [um [lindex $along 0]] [um [lindex $along end]] \
    [um [lindex $steps 0]] [um [lindex $steps end]]]
}

# West pins from north to south, buses folded
puts "\nwest pins, north to south"
set west [lsort -integer -decreasing -index 4 [dict get $sides west]]
set groups {}
foreach item $west {
  set name [lindex $item 0]
  regexp {^(.*?)(\[\d+\])?$} $name -> base bit
  if {[llength $groups] && [lindex $groups end 0] eq $base} {
    lset groups end 2 [lindex $item 4]
    lset groups end 3 [expr {[lindex $groups end 3] + 1}]
  } else {
    lappend groups [list $base [lindex $item 4] [lindex $item 4] 1]
  }
}
foreach group $groups {
  lassign $group base top bottom count
  puts [format "  %-18s %3d  y %8.2f to %8.2f" $base $count [um $top] [um $bottom]]
}

# South pins per port
puts "\nsouth pins per port"
set ports [dict create]
foreach item [dict get $sides south] {
  set name [lindex $item 0]
  if {![regexp {^(pclk|p)(\d)} $name -> -> port]} {
    set port other
  }
  dict lappend ports $port [lindex $item 3]
}
foreach port [lsort [dict keys $ports]] {
  set xs [lsort -integer [dict get $ports $port]]
  puts [format "  port %s %3d pins, x %8.2f to %8.2f" $port [llength $xs] [um [lindex $xs 0]] [um [lindex $xs end]]]
}

# Supply pins, as straps: width across, centres and span along
puts "\nsupply pins"
dict for {net list} $supply {
  set straps {}
  foreach rect [concat {*}[lmap pin $list {dict get $pin rects}]] {
    lassign $rect layer x1 y1 x2 y2
    if {$x2 - $x1 >= $y2 - $y1} {
      lappend straps [list $layer horizontal [expr {$y2 - $y1}] [expr {($y1 + $y2) / 2}] $x1 $x2]
    } else {
      lappend straps [list $layer vertical [expr {$x2 - $x1}] [expr {($x1 + $x2) / 2}] $y1 $y2]
    }
  }
  foreach direction {horizontal vertical} {
    set group [lsearch -all -inline -index 1 $straps $direction]
    if {[llength $group] == 0} {
      continue
    }
    set layers [lsort -unique [lmap strap $group {lindex $strap 0}]]
    set widths [lsort -unique [lmap strap $group {format %.2f [um [lindex $strap 2]]}]]
    set centres [lsort -integer [lmap strap $group {lindex $strap 3}]]
    set steps [lsort -unique -real [lmap a [lrange $centres 0 end-1] b [lrange $centres 1 end] {format %.2f [um [expr {$b - $a}]]}]]
    set low [lindex [lsort -integer -index 4 $group] 0 4]
    set high [lindex [lsort -integer -index 5 $group] end 5]
    set full [llength [lmap strap $group {if {[lindex $strap 4] == $low && [lindex $strap 5] == $high} {set strap} else continue}]]
    puts [format "  %-4s %2d %s straps on %s, %s um wide, centres %.2f to %.2f um, steps %s um" \
      $net [llength $group] $direction [join $layers ,] [join $widths ,] [um [lindex $centres 0]] [um [lindex $centres end]] [join $steps ,]]
    puts [format "       span %.2f to %.2f um, %d of them full length" [um $low] [um $high] $full]
    foreach strap [lsort -integer -index 3 $group] {
      lassign $strap layer direction width centre from to
      if {$from != $low || $to != $high} {
        puts [format "       shorter: centre %.2f, from %.2f to %.2f um" [um $centre] [um $from] [um $to]]
      }
    }
  }
}

# Keep-out in the northeast corner, unless its size is given as 0 0
if {$keepout_width <= 0 || $keepout_height <= 0} {
  exit 0
}
set keepout [list [expr {$die_x2 - round($keepout_width * $dbu)}] [expr {$die_y2 - round($keepout_height * $dbu)}] $die_x2 $die_y2]
lassign $keepout keep_x1 keep_y1 keep_x2 keep_y2
proc inside {x y} {
  expr {$x > $::keep_x1 && $x < $::keep_x2 && $y > $::keep_y1 && $y < $::keep_y2}
}
puts [format "\nnortheast keep-out x %.2f to %.2f, y %.2f to %.2f um" [um $keep_x1] [um $keep_x2] [um $keep_y1] [um $keep_y2]]
set covered {}
foreach blockage $blockages {
  lassign $blockage layer x1 y1 x2 y2
  if {$x1 <= $keep_x1 && $y1 <= $keep_y1 && $x2 >= $keep_x2 && $y2 >= $keep_y2} {
    lappend covered $layer
  }
}
puts "  blocked over the whole keep-out: [expr {[llength $covered] ? [join $covered {, }] : {nothing}}]"
set cells_inside [llength [lmap item $components {if {[inside [lindex $item 2] [lindex $item 3]]} {set item} else continue}]]
set points_inside [dict create SPECIALNETS 0 NETS 0]
foreach point $wire_points {
  lassign $point kind x y
  if {[inside $x $y]} {
    dict incr points_inside $kind
  }
}
set pins_inside 0
foreach pin $pins {
  foreach rect [dict get $pin rects] {
    lassign $rect layer x1 y1 x2 y2
    if {$x2 > $keep_x1 && $x1 < $keep_x2 && $y2 > $keep_y1 && $y1 < $keep_y2} {
      incr pins_inside
    }
  }
}
puts "  inside it: $cells_inside cell origins, [dict get $points_inside SPECIALNETS] supply wire points,\
  [dict get $points_inside NETS] signal wire points, $pins_inside pin shapes"
if {[llength $covered] == 0 || $cells_inside || $pins_inside || [dict get $points_inside SPECIALNETS] || [dict get $points_inside NETS]} {
  fail "the keep-out is not clear"
}
puts "ok   keep-out clear"
