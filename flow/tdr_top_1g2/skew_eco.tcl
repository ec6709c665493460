# Useful skew on the routed top, 1.2 GHz grade: a later clock for registers behind the
# global buffer's inputs that sizing and thresholds can no longer speed up
#
# Sourced at the end of the hold repair (hold_eco.tcl), whose constraints, parasitics and
# register list it shares. The drain buffer's ready input reaches the slot table's parity
# registers and the drain read pointer through five gates, all SLVT already, and the same
# path is both the longest and the shortest into each of them. In release 1.5's first
# build, flat timing, which counts the port budgets from a register at the mean of all the
# block's registers, read setup at SS of -4.8 ps there (gb_drain_ready to slot_parity[3]),
# where the top's own sign-off read +9.9 ps: its reference register sat 14.7 ps earlier.
# Hold at those data pins read 20 to 27 ps in both, at SS and at FF, and the paths that
# the registers launch had 90 ps and more of setup.
#
# So a register whose data pin is short of skew_target in this reading, on a path from a
# global-buffer input, gets one buffer before its clock pin: the fastest of the list that
# brings its setup to the target, else the one that brings it highest, as long as every
# path that the register launches keeps skew_launch_margin of setup and its data and
# scan-in pins keep skew_hold_margin of hold. The buffer is placed beside the register, and
# only the clock net that it splits and the new net are routed again.
#
# The target and hold margin are in this reading, which in that build read setup at those
# registers 8.1 ps above flat timing (slot_parity[3]: +3.3 ps here) and hold 10.4 to 12.6
# ps below sign-off's at SS and 2.0 to 4.5 ps below it at FF (slot_parity[0], [1], [3],
# [12], [13], read_ptr[2]). A target of 11 ps here so leaves flat timing about 3 ps, and a
# hold margin of 0 here leaves sign-off a few ps at either corner. One register of the
# operand skid read 2.1 ps more hold here than sign-off did at FF (out_data[158]: 16.5 ps
# here, 14.4 ps in sign-off); the buffer took 8 ps of it here.

set skew_target 11.0
set skew_hold_margin 0.0
set skew_launch_margin 20.0
set skew_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}
set skew_block [ord::get_db_block]

set skew_before {}
foreach inst [$skew_block getInsts] {
  dict set skew_before [$inst getName] 1
}
global_route -start_incremental

# Worst setup of the paths that a register launches, and worst hold at its data and
# scan-in pins
proc tdr_skew_launch {cell} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc tdr_skew_hold {cell} {
  set worst 1e9
  foreach name {D SI} {
    set pin [get_pins -quiet [get_full_name $cell]/$name]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set skewed 0
set skew_serial 0
foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -slack_max $skew_target] {
  set data_pin [get_property $end endpoint]
  set data_name [get_full_name $data_pin]
  if {![dict exists $register_pins $data_name]} {
    continue
  }
  set start [get_property $end startpoint]
  if {![get_property $start is_port] || ![string match gb_* [get_full_name $start]]} {
    continue
  }
  set cell [get_cells -of_objects $data_pin]
  set cell_name [get_full_name $cell]
  set clock_pin [get_pins $cell_name/CLK]
  set setup_before [get_property $data_pin slack_max]
  set launch_before [tdr_skew_launch $cell]
  set hold_before [tdr_skew_hold $cell]

  incr skew_serial
  if {[catch {insert_buffer -load_pins $clock_pin -buffer_cell [lindex $skew_cells 0] \
                 -buffer_name skew_eco_$skew_serial -net_name skew_eco_net_$skew_serial} message]} {
    puts "  $cell_name: no buffer before its clock pin: $message"
    continue
  }
  # The name that the buffer was given comes back by its output net
  set buffer [tdr_driver $cell_name/CLK]
  set buffer_name [$buffer getName]
  if {![string match skew_eco_* $buffer_name]} {
    error "useful skew: $buffer_name drives $cell_name/CLK, not a buffer of this repair"
  }

  # Each cell of the list in turn; the first that reaches the target is kept, else the best
  set best {}
  set best_setup -1e9
  foreach master $skew_cells {
    $buffer swapMaster [[ord::get_db] findMaster $master]
    set setup [get_property [get_pins $data_name] slack_max]
    set launch [tdr_skew_launch $cell]
    set hold [tdr_skew_hold $cell]
    puts [format "    %s with %s: setup %.1f, launch %.1f, hold %.1f ps" $cell_name $master $setup $launch $hold]
    if {$launch < $skew_launch_margin || $hold < $skew_hold_margin} {
      continue
    }
    if {$setup > $best_setup} {
      set best $master
      set best_setup $setup
    }
    if {$setup >= $skew_target} {
      break
    }
  }
  if {$best eq "" || $best_setup <= $setup_before} {
    remove_buffers [list $buffer_name]
    puts [format "  %s: setup %.1f ps, launch %.1f ps, hold %.1f ps: no buffer keeps the margins, left" \
            $cell_name $setup_before $launch_before $hold_before]
    continue
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  incr skewed
  puts [format "  %s: %s (%s) before its clock pin, setup %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f to %.1f ps" \
          $cell_name $buffer_name $best $setup_before [get_property [get_pins $data_name] slack_max] \
          $launch_before [tdr_skew_launch $cell] $hold_before [tdr_skew_hold $cell]]
}
puts "Registers given a later clock: $skewed"

# The new buffers beside their registers, and the nets on their pins routed again
set skew_fixed {}
set skew_nets {}
foreach inst [$skew_block getInsts] {
  if {[dict exists $skew_before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend skew_fixed $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend skew_nets $net
    }
  }
}
detailed_placement
foreach inst $skew_fixed {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $skew_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args
tdr_hold_parasitics $hold_spef
