set stage_corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
set sdc_file $shift_sdc
open_stage 15_eco

# Hold in scan shift on the extracted wires
# The long wires from the partitions' chains to the west pins are faster once
# routed than placement read them, so shift hold is repaired again here.
eco_extract 16_shift_eco_before
foreach corner $stage_corners {
  puts "corner $corner, shift, before the ECO"
  report_checks -path_delay min -corner $corner -format slack_only -digits 3
}
report_checks -path_delay min -group_path_count 10 -format end -digits 3
set before [eco_snapshot]

eco_start

# Outputs that miss get a delay cell ahead of their port buffer. The hold repair,
# given these long nets, padded several hundred scan data paths in their place.
set block [ord::get_db_block]
set padded 0
for {set round 0} {$round < 3} {incr round} {
  set late_ports {}
  foreach path [find_timing_paths -path_delay min -slack_max $shift_port_margin -group_path_count 100 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[get_property $endpoint is_port] && [get_property $endpoint direction] eq "output"} {
      lappend late_ports [get_full_name $endpoint]
    }
  }
  if {[llength $late_ports] == 0} {
    break
  }
  foreach port $late_ports {
    set driver ""
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input_net [[$driver findITerm A] getNet]
    insert_buffer -net [$input_net getName] -buffer_cell $shift_pad_cell \
      -buffer_name eco_shift_pad_$padded -net_name eco_shift_pad_${padded}_net
    # The port buffer stands at its pin, so the delay cell goes beside it and the
    # chain's own driver keeps the long wire, which a delay cell drives too slowly.
    foreach iterm [[[$driver findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set pad [$iterm getInst]
        $pad setLocation {*}[$driver getLocation]
        $pad setPlacementStatus PLACED
        # The new cell may take the group of the chain's driver, whose region can lie
        # a millimetre away, and legalizing would then pull it there.
        if {[$pad getGroup] ne [$driver getGroup]} {
          if {[$pad getGroup] ne "NULL"} {
            [$pad getGroup] removeInst $pad
          }
          if {[$driver getGroup] ne "NULL"} {
            [$driver getGroup] addInst $pad
          }
        }
      }
    }
    incr padded
  }
}
puts "eco: $padded delay cells ahead of output port buffers"

# Load in shift
# The scan outputs' multiplexers in the band drive 1.4 mm to the west pins, and their
# nets carry data only in shift, so the function ECO never sees their load.
puts "eco: [upsize_drivers [load_violators]] drivers upsized for load in shift"
# Sign-off extracts a few percent more than this stage does, so a driver within
# shift_load_margin of its limit is mended too. One at the strongest size of its kind
# (the and2_2 that gates a partition's chain output read 591 fF here and 608 fF at
# sign-off against 600) drives the wire through a port buffer instead.
set load_buffers 0
for {set round 0} {$round < 20} {incr round} {
  set driver [load_near_limit $shift_load_margin]
  if {$driver eq ""} {
    break
  }
  set inst [[ord::get_db_block] findInst $driver]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst isDoNotTouch]} {
    puts "eco: $driver is near its load limit and can't be changed here"
    break
  }
  if {[upsize_drivers [list $driver]] == 0} {
    set pin [get_pins -of_objects [get_cells $driver] -filter "direction == output"]
    set name "shift_load_buffer_$load_buffers"
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -buffer_cell $port_buffer \
      -buffer_name $name -net_name "${name}_net"
    incr load_buffers
  }
}
puts "eco: $load_buffers buffers for load in shift"
# The hold repair inserts buffers even where nothing misses, so it runs only on a miss.
if {[sta::format_time [sta::worst_slack_cmd min] 4] < 0} {
  repair_timing -hold -hold_margin $shift_eco_hold_margin -max_buffer_percent $hold_buffer_limit
}
eco_route $before 16_shift_eco
save_stage 16_shift_eco
