# Flat timing across the hierarchy in one mode at one corner
source [file join [file dirname [file normalize [info script]]] redbud_psw.cfg.tcl]

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs
set mode [setting MODE func]
set corner [setting CORNER slow]
if {$mode ni {func shift}} {
  fail "no mode $mode"
}
if {![dict exists $corner_libs $corner]} {
  fail "no corner $corner"
}
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set top_dir [setting TOP_SIGNOFF_DIR build/signoff_redbud_psw]
set block_dir [setting BLOCK_SIGNOFF_DIR build/signoff_psw_port]
set top_netlist $top_dir/layout/final.v
set top_spef $top_dir/parasitics/$extraction.spef
set block_netlist $block_dir/layout/final.v
set block_spef $block_dir/parasitics/$extraction.spef
set sdc_file constraints/redbud_psw_$mode.sdc
set extra_sdc [setting EXTRA_SDC ""]
set extra_sync_pins [setting EXTRA_SYNC_PINS ""]
set reports [setting REPORTS build/flat_timing]
set run ${mode}_$corner
set inputs [list $top_netlist $top_spef $block_netlist $block_spef $sdc_file {*}[dict get $corner_libs $corner]]
foreach extra [list $extra_sdc $extra_sync_pins] {
  if {$extra ne ""} {
    lappend inputs $extra
  }
}
foreach input $inputs {
  if {![file readable $input]} {
    fail "missing input $input"
  }
}
file mkdir $reports
set_thread_count 2

# Design
# Only this corner's Liberty is loaded, since a second corner in the session would
# mix its clock latencies into this one's.
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
link_design redbud_psw

# Parasitics of the top and of each partition copy
read_spef $top_spef
set partitions [lmap inst [get_cells -filter "ref_name == $block_name" *] {get_full_name $inst}]
if {[llength $partitions] != 4} {
  fail "[llength $partitions] instances of $block_name, not 4"
}
foreach partition $partitions {
  read_spef -path $partition $block_spef
}

# Every driver must have its wire. The port A outputs of the write-only SRAM ports are
# left open and have no wire to extract, so drivers without a load are not counted.
set unannotated_allowed [setting FLAT_UNANNOTATED_ALLOWED 0]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set open_drivers 0
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
    incr open_drivers
  } else {
    lappend unannotated $name
  }
}
puts [format "%-11s parasitics %s and %s: %d drivers unannotated, %d more with no load" \
  $run [file tail $top_spef] [file tail $block_spef] [llength $unannotated] $open_drivers]
if {[llength $unannotated] > $unannotated_allowed} {
  fail "$run: [llength $unannotated] connected drivers without parasitics (allowed $unannotated_allowed), first [lindex $unannotated 0]"
}

# Constraints
# The shift SDC places the tester's pin timing at the mean arrival of the built tree.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "$sdc_file did not read: $message"
}
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
  # Each partition's crossings, as its own constraints bound them
  foreach port {0 1 2 3} {
    set_max_delay 4.0 -ignore_clock_latency -from [get_clocks pclk$port] -to [get_clocks core_clk]
    set_max_delay 4.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk$port]
    # Hold between unrelated clocks has no meaning, and the bound above stays in force.
    set_false_path -hold -from [get_clocks pclk$port] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk$port]
  }
  # The core reset crosses from the top's reset synchronizer into each partition's
  # own synchronizers. The top bounds it to the pin at one period and the partition
  # from its pin at half a period, so the whole path gets the sum of the two.
  set partition_resets [get_pins u_port*/core_rst_n]
  set_max_delay 12.0 -ignore_clock_latency -through $partition_resets
  set_false_path -hold -through $partition_resets
}
if {$mode eq "shift"} {
  # The SDC places the tester at the register nearest the mean scan_clk arrival. Flat,
  # that mean takes in every partition's pclk tree, about 1.2 ns later than the core_clk
  # tree, and picked a register 0.1 ns later than the top's own sign-off does, which
  # counts only the top's registers. The port delays of the shift SDC are set again
  # against the top's own registers, so that the tester stands where sign-off put it.
  set top_arrivals {}
  foreach pin [all_registers -rise_clock scan_clk -clock_pins] {
    set cell [get_property $pin instance]
    if {[string match u_port* [get_full_name $cell]] || [string match RM_IHPSG13* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late]} {
      dict set top_arrivals [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $top_arrivals]] / [dict size $top_arrivals]}]
  set ranked [lsort -real -index 1 [lmap {pin arrival} $top_arrivals {list $pin [expr {abs($arrival - $mean)}]}]]
  set reference [lindex $ranked 0 0]
  puts [format "%-11s tester at %s, mean arrival of %d top registers %.3f ns" $run $reference [dict size $top_arrivals] $mean]
  set tester [list -clock scan_clk -reference_pin [get_pins $reference]]
  set shift_inputs [all_inputs -no_clocks]
  set_input_delay {*}$tester -min 2.0 $shift_inputs
  set_input_delay {*}$tester -max 16.0 $shift_inputs
  set_output_delay {*}$tester -min -1.0 [all_outputs]
  set_output_delay {*}$tester -max 16.0 [all_outputs]

  # Synchronizer first stages, in every partition and at the top, and the proof that
  # scan_en holds every one of them in scan load
  source constraints/sync_first_stages.tcl
  set more_pins {}
  if {$extra_sync_pins ne ""} {
    set pin_file [open $extra_sync_pins]
    set more_pins [split [string trim [read $pin_file]] \n]
    close $pin_file
  }
  set sync_proof [sync_first_stage_proof $sync_first_stage $more_pins]
  set sync_pins [dict get $sync_proof proved]
  set unproven [dict get $sync_proof unproved]
  if {[llength $sync_pins] + [llength $unproven] == 0} {
    fail "$run: no synchronizer first stage matches $sync_first_stage"
  }
  set proof [open [file join $reports flat_${run}_sync_hold.rpt] w]
  puts $proof [format "%-80s %s" "data pin" "scan enable source"]
  puts $proof [join [dict get $sync_proof lines] \n]
  close $proof
  set excepted_by_level {}
  foreach name $sync_pins {
    dict incr excepted_by_level [expr {[string match u_port*/* $name] ? [lindex [split $name /] 0] : "top"}]
  }
  puts "$run synchronizer data pins from scan_en: $excepted_by_level"
  if {[llength $unproven] > 0} {
    fail "$run: [llength $unproven] synchronizer data pins are not held in scan load by scan_en, first [lindex $unproven 0]"
  }

  # Hold is not checked at the first stages' data pins in shift. scan_en holds every one of
  # them in scan load, as proved above, so D is never captured, but the kit's Liberty checks
  # hold at D whatever SCE is. Without this, each first stage fed from the core_clk tree
  # fails hold by the 1.1 to 2.5 ns that the pclk tree arrives later.
  set_false_path -hold -to [get_pins $sync_pins]
}
# In shift the partition's own constraints add nothing else here. They carry scan_clk on
# both clock pins as one clock with no exception, so paths between the core_clk and pclk
# trees are timed in full apart from the first stages above, and their port timing is
# replaced by the top's wiring.
# The views leave out the reset bypass arcs only because one view serves both modes,
# and the case analysis on scan_mode selects the same arcs here.

if {$extra_sdc ne ""} {
  if {[catch {read_sdc $extra_sdc} message]} {
    fail "$extra_sdc did not read: $message"
  }
}

# Slack
set faults {}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
puts [format "%-11s setup WNS %7.3f TNS %8.3f  hold WNS %7.3f TNS %8.3f ns" $run $setup $setup_tns $hold $hold_tns]
if {$setup < 0.0} {
  lappend faults [format "setup %.3f ns" $setup]
}
if {$hold < 0.0} {
  lappend faults [format "hold %.3f ns" $hold]
}

# Worst path of each group
set groups [open [file join $reports flat_${run}_groups.rpt] w]
puts $groups [format "%-6s %-20s %8s  %-60s %s" check group slack endpoint startpoint]
foreach check {max min} {
  foreach path_end [find_timing_paths -path_delay $check -group_path_count 1 -sort_by_slack] {
    set line [format "%-6s %-20s %8.3f  %-60s %s" [dict get {max setup min hold} $check] \
      [$path_end path_group_name] [expr {[$path_end slack] * 1e9}] \
      [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]]
    puts $groups $line
    puts "$run $line"
  }
}
close $groups
report_checks -path_delay max -group_path_count 10 -digits 3 > [file join $reports flat_${run}_setup.rpt]

# Worst setup path into each unit of the top, by the first part of the register's name
# (u_arbiter0, u_route2, ...), so that a unit's margin is seen where another path is
# the worst of its clock, as the arbiters' fit paths were in release 2.2
if {$mode eq "func"} {
  set unit_cells [dict create]
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[string match u_port*/* $name]} {
      continue
    }
    dict lappend unit_cells [lindex [split $name .] 0] $cell
  }
  set units [open [file join $reports flat_${run}_units.rpt] w]
  puts $units [format "%-20s %8s  %-70s %s" unit slack endpoint startpoint]
  foreach unit [lsort [dict keys $unit_cells]] {
    set path_ends [find_timing_paths -path_delay max -to [dict get $unit_cells $unit] -group_path_count 1 -sort_by_slack]
    if {[llength $path_ends] == 0} {
      puts $units [format "%-20s %8s" $unit "no path"]
      continue
    }
    set path_end [lindex $path_ends 0]
    puts $units [format "%-20s %8.3f  %-70s %s" $unit [expr {[$path_end slack] * 1e9}] \
      [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]]
  }
  close $units
}
report_checks -path_delay min -group_path_count 10 -digits 3 > [file join $reports flat_${run}_hold.rpt]

# Hold misses by endpoint pin, which tells scan data from functional data
set worst_hold_path "none"
set missed [find_timing_paths -path_delay min -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $missed]} {
  set path_end [lindex $missed 0]
  set worst_hold_path "[get_full_name [$path_end startpoint]] -> [get_full_name [$path_end pin]]"
  set by_pin {}
  foreach path_end $missed {
    dict incr by_pin [get_property [$path_end pin] lib_pin_name]
  }
  puts "$run hold misses: [llength $missed] endpoints, by pin: $by_pin"
  set misses [open [file join $reports flat_${run}_hold_misses.rpt] w]
  foreach path_end $missed {
    puts $misses [format "%8.3f  %-70s %s" [expr {[$path_end slack] * 1e9}] \
      [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]]
  }
  close $misses
}

# Register clock pins of each tree
# SRAM clock pins are left out, since their trees clock them early on purpose.
proc tree_pins {pins} {
  set kept {}
  foreach pin $pins {
    if {![string match RM_IHPSG13* [get_property [get_property $pin instance] ref_name]]} {
      lappend kept $pin
    }
  }
  return $kept
}

set trees [dict create]
if {$mode eq "func"} {
  foreach clock {core_clk pclk0 pclk1 pclk2 pclk3} {
    dict set trees $clock [tree_pins [all_registers -rise_clock $clock -clock_pins]]
  }
} else {
  # scan_clk reaches every register over either the core_clk tree or a partition's pclk
  # tree, which hangs on that partition's scan_clk pin in this mode.
  set core_tree {}
  set port_of {}
  foreach partition $partitions {
    set port [string index $partition end]
    foreach cell [get_fanout -from [get_pins $partition/scan_clk] -flat -only_cells] {
      dict set port_of [get_full_name $cell] $port
    }
    dict set trees pclk$port {}
  }
  foreach pin [tree_pins [all_registers -rise_clock scan_clk -clock_pins]] {
    set cell [get_full_name [get_property $pin instance]]
    if {[dict exists $port_of $cell]} {
      dict lappend trees pclk[dict get $port_of $cell] $pin
    } else {
      lappend core_tree $pin
    }
  }
  dict set trees core_clk $core_tree
}

# Insertion and skew at the registers of each tree
# Arrivals are late on every path, so the spread is a twentieth larger than nominal.
# Insertion limits hold in function. In shift scan_clk reaches the trees over trunks of
# different length on purpose, so only each tree's own skew is held to the limit there.
set clock_report [open [file join $reports flat_${run}_clocks.rpt] w]
puts $clock_report [format "%-9s %-9s %9s %9s %9s %9s" clock tree registers "min (ns)" "max (ns)" "skew (ns)"]
set clock_name [expr {$mode eq "func" ? "" : "scan_clk"}]
set tree_figures {}
foreach tree {core_clk pclk0 pclk1 pclk2 pclk3} {
  set arrivals {}
  foreach pin [dict get $trees $tree] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    lappend faults "$tree tree reaches no register"
    lappend tree_figures "-"
    continue
  }
  set arrivals [lsort -real $arrivals]
  set first [lindex $arrivals 0]
  set insertion [lindex $arrivals end]
  set skew [expr {$insertion - $first}]
  set clock [expr {$mode eq "func" ? $tree : "scan_clk"}]
  puts $clock_report [format "%-9s %-9s %9d %9.3f %9.3f %9.3f" $clock $tree [llength $arrivals] $first $insertion $skew]
  puts [format "%-11s %-8s at %-8s %5d registers  insertion %.3f to %.3f ns  skew %.3f ns" \
    $run $clock $tree [llength $arrivals] $first $insertion $skew]
  lappend tree_figures [format "%.2f/%.2f/%.2f" $first $insertion $skew]
  set limit [expr {$tree eq "core_clk" ? $latency_limit : $pclk_latency_limit}]
  if {$mode eq "func" && $insertion > $limit} {
    lappend faults [format "%s insertion %.3f ns" $tree $insertion]
  }
  if {$skew > $skew_limit} {
    lappend faults [format "%s skew %.3f ns" $tree $skew]
  }
}

# Shift paths between trees
# Chains that leave the core_clk tree for a pclk tree, or come back, meet the trees'
# whole difference in insertion here.
if {$mode eq "shift"} {
  puts $clock_report "\nWorst hold between trees"
  set core_cells [lmap pin [dict get $trees core_clk] {get_property $pin instance}]
  foreach tree {pclk0 pclk1 pclk2 pclk3} {
    set port_cells [lmap pin [dict get $trees $tree] {get_property $pin instance}]
    foreach {from to name} [list $core_cells $port_cells "core_clk to $tree" $port_cells $core_cells "$tree to core_clk"] {
      set path_ends [find_timing_paths -path_delay min -from $from -to $to -group_path_count 1 -sort_by_slack]
      if {[llength $path_ends] == 0} {
        puts $clock_report [format "%-20s no path" $name]
        continue
      }
      set path_end [lindex $path_ends 0]
      set line [format "%-20s %8.3f  %-70s %s" $name [expr {[$path_end slack] * 1e9}] \
        [get_full_name [$path_end pin]] [get_full_name [$path_end startpoint]]]
      puts $clock_report $line
      puts "$run $line"
    }
  }
}
close $clock_report

# Summary row
set summary [open [file join $reports flat_$run.summary] w]
puts $summary [format "%-6s %-5s %8.3f %9.3f %8.3f %9.3f  %s  %s" $mode $corner $setup $setup_tns $hold $hold_tns \
  [join [lmap figure $tree_figures {format %-16s $figure}] " "] $worst_hold_path]
close $summary

if {[llength $faults] > 0} {
  fail "flat timing in $mode at $corner: [join $faults {; }]"
}
puts "ok   flat timing in $mode at $corner: setup, hold, insertion and skew within their limits"
