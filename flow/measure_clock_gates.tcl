# Place of each clock gate against the registers it clocks, on a routed level
source [file join [file dirname [file normalize [info script]]] $::env(DESIGN).cfg.tcl]

# A gate must lie inside the box of its registers grown by this much, which is about
# the reach of one leaf buffer of the tree below it.
set reach_limit 50.0

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set lefs [list $tech_lef $cell_lef {*}[expr {[info exists sram_lefs] ? $sram_lefs : {}}] \
  {*}[expr {[info exists block_lef] ? [list $block_lef] : {}}]]
foreach input [list $::env(DEF_FILE) {*}$lefs] {
  if {![file exists $input]} {
    fail "missing input $input"
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Registers behind a gate, through the buffers and inverters of its tree
proc gated_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {![string match sg13g2_antenna* [$master getName]]} {
        fail "[$inst getName] ([$master getName]) sits in the tree of a clock gate"
      }
    }
  }
  return $registers
}

set gates 0
set worst_reach 0.0
set worst_gate ""
set bits 0
set far {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_gate_cells} {
    continue
  }
  incr gates
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    fail "[$inst getName] drives nothing"
  }
  set registers [gated_registers $output]
  if {[llength $registers] == 0} {
    fail "[$inst getName] clocks no register"
  }
  incr bits [llength $registers]
  lassign [centre $inst] gate_x gate_y
  set xs [lmap register $registers {lindex [centre $register] 0}]
  set ys [lmap register $registers {lindex [centre $register] 1}]
  set outside_x [expr {max(0.0, [tcl::mathfunc::min {*}$xs] - $gate_x, $gate_x - [tcl::mathfunc::max {*}$xs])}]
  set outside_y [expr {max(0.0, [tcl::mathfunc::min {*}$ys] - $gate_y, $gate_y - [tcl::mathfunc::max {*}$ys])}]
  set reach [expr {$outside_x + $outside_y}]
  if {$reach > $worst_reach || $worst_gate eq ""} {
    set worst_reach $reach
    set worst_gate [$inst getName]
  }
  if {$reach > $reach_limit} {
    lappend far [format "%s %.1f um" [$inst getName] $reach]
  }
}
if {$gates == 0} {
  fail "no clock gate ([join $clock_gate_cells {, }]) in $::env(DEF_FILE)"
}
set figure [format "clock gates: %d gates, %d registers behind them, farthest %.1f um outside its registers' box (%s), limit %.1f" \
  $gates $bits $worst_reach $worst_gate $reach_limit]
if {[llength $far] > 0} {
  puts "FAIL $figure; [llength $far] beyond the limit, first [lindex $far 0]"
  exit 1
}
puts "ok   $figure"
