# Registers behind the global buffer's inputs that are still short of setup after the
# hold repair, on the routed top of the 1.2 GHz grade
#
# Sourced at the end of the hold repair (hold_eco.tcl), whose constraints, parasitics and
# register list it shares, and after the clock balance (clock_balance.tcl), whose list of
# the controller's registers and port limit it uses. The drain buffer's ready input reaches
# the slot table's parity registers and the drain read pointer through five or six gates,
# SLVT already, and the same path is both the longest and the shortest into each of them.
# In release 1.5's first build of the grade, flat timing, which counts the port budgets
# from a register at the mean of all the block's registers, read setup at SS of -4.8 ps
# there (gb_drain_ready to slot_parity[3]), where the top's own sign-off read +9.9 ps: its
# reference register sat 14.7 ps earlier. Hold at those data pins read 20 to 32 ps in both,
# at SS and at FF, and the paths that the registers launch had 60 ps and more of setup.
#
# So each register whose data pin is short of skew_target in this reading, on a path from
# a global-buffer input, gets in turn, until it reaches the target:
#   1. a lower-threshold twin of itself, which sets up sooner and, at these slews, needs
#      less hold (same footprint, nothing placed again);
#   2. lower-threshold twins of the gates on its longest path, from the register back,
#      each kept where every hold check through the gate keeps skew_hold_margin;
#   3. the hold buffers of the earlier repairs on that path taken out, one at a time from
#      the register back, where hold at the pin that each drove keeps skew_hold_margin;
#   4. one buffer before its clock pin, the fastest of skew_cells that brings it to the
#      target, else the one that brings it highest, while the paths that it launches keep
#      skew_launch_margin, its data and scan-in pins skew_hold_margin, and its clock stays
#      within the clock balance's port limit of the controller registers' mean at SS (25
#      ps, inside the plan's 30 ps bound on a port register's skew, which the clock report
#      checks).
# Each step is kept only where the register's setup rises. New buffers are placed beside
# their pins, and only the nets whose pins changed are routed again.
#
# The target and hold margin are in this reading. In the first build it read setup at
# those registers 8.1 ps above flat timing (slot_parity[3]: +3.3 ps here) and hold 10.4 to
# 12.6 ps below sign-off's at SS and 2.0 to 4.5 ps below it at FF (slot_parity[0], [1],
# [3], [12], [13], read_ptr[2]). A target of 11 ps here so aims to leave flat timing about
# 3 ps, and a hold margin of 0 here leaves sign-off a few ps at either corner. One register
# of the operand skid read 2.1 ps more hold here than sign-off did at FF (out_data[158]:
# 16.5 ps here, 14.4 ps in sign-off). In the build with all four steps, the steps made six
# registers and two gates of read_ptr[2]'s path faster and took out the hold buffers before
# slot_parity[3] and [13]; one before slot_parity[12] went back, and no register took a
# later clock, since a buffer moved each by about 20 ps at SS. Flat timing, on the flow's
# own extraction of the top, then read +4.0 ps of setup at SS (slot_parity[12], +10.1 ps
# here) and +9.5 ps and +7.7 ps of hold at SS and FF; the clock report passed.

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
# How far the register's clock is from the mean of the controller's registers (clock_balance.tcl)
proc tdr_skew_offset {clock_pin} {
  set late {}
  foreach pin $::balance_registers {
    lappend late [get_property $pin arrival_max_rise]
  }
  return [expr {abs([get_property $clock_pin arrival_max_rise] - [balance_mean $late])}]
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
set quickened_registers 0
set quickened_gates 0
set removed_buffers 0
set skew_reroute {}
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
  set offset_before [tdr_skew_offset $clock_pin]

  # A faster twin of the register first, which keeps its footprint, so that nothing is
  # placed or routed again: a lower threshold sets up sooner and needs less hold
  set inst [$skew_block findInst $cell_name]
  set master_before [[$inst getMaster] getName]
  set kept $master_before
  foreach twin [list [string map {_ASAP7_75t_R _ASAP7_75t_L} $master_before] \
                     [string map {_ASAP7_75t_R _ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_SL} $master_before]] {
    if {$twin eq $kept || $twin eq $master_before || [[ord::get_db] findMaster $twin] eq "NULL"} {
      continue
    }
    set setup_kept [get_property [get_pins $data_name] slack_max]
    $inst swapMaster [[ord::get_db] findMaster $twin]
    set setup [get_property [get_pins $data_name] slack_max]
    set launch [tdr_skew_launch $cell]
    set hold [tdr_skew_hold $cell]
    puts [format "    %s as %s: setup %.1f, launch %.1f, hold %.1f ps" $cell_name $twin $setup $launch $hold]
    if {$setup > $setup_kept && $launch >= $skew_launch_margin && $hold >= $skew_hold_margin} {
      set kept $twin
      if {$setup >= $skew_target} {
        break
      }
    } else {
      $inst swapMaster [[ord::get_db] findMaster $kept]
    }
  }
  if {$kept ne $master_before} {
    incr quickened_registers
    set setup_now [get_property $data_pin slack_max]
    puts [format "  %s: made %s, setup %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $cell_name $kept $setup_before $setup_now $launch_before [tdr_skew_launch $cell] \
            $hold_before [tdr_skew_hold $cell]]
    if {$setup_now >= $skew_target} {
      continue
    }
    set setup_before $setup_now
    set launch_before [tdr_skew_launch $cell]
    set hold_before [tdr_skew_hold $cell]
  }

  # Then faster twins of the gates on its longest path, from the register back, each kept
  # where the register's setup rises and every hold check through the gate keeps
  # skew_hold_margin; hold buffers from the earlier repairs lie on these paths too
  set swapped_gates 0
  set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
  foreach point [lreverse [lrange [get_property $path points] 1 end]] {
    if {[get_property $data_pin slack_max] >= $skew_target} {
      break
    }
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set pin_name [get_full_name $pin]
    set gate [$skew_block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$gate eq "NULL" || [[$gate getMaster] isSequential] || [[$gate getMaster] isBlock]} {
      continue
    }
    foreach step {1 2} {
      set gate_master [[$gate getMaster] getName]
      set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} $gate_master]
      if {$faster eq $gate_master || [[ord::get_db] findMaster $faster] eq "NULL"} {
        break
      }
      set setup_kept [get_property $data_pin slack_max]
      $gate swapMaster [[ord::get_db] findMaster $faster]
      set setup [get_property $data_pin slack_max]
      set gate_hold [get_property [get_pins $pin_name] slack_min]
      if {$setup <= $setup_kept || $gate_hold < $skew_hold_margin || [tdr_skew_hold $cell] < $skew_hold_margin} {
        $gate swapMaster [[ord::get_db] findMaster $gate_master]
        break
      }
      incr swapped_gates
      puts [format "    %s: %s made %s, setup %.1f to %.1f ps, hold through it %.1f ps" \
              $cell_name [$gate getName] $faster $setup_kept $setup $gate_hold]
    }
  }
  if {$swapped_gates} {
    incr quickened_gates $swapped_gates
    set setup_now [get_property $data_pin slack_max]
    puts [format "  %s: %d gates of its path made faster, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $cell_name $swapped_gates $setup_before $setup_now $hold_before [tdr_skew_hold $cell]]
    if {$setup_now >= $skew_target} {
      continue
    }
    set setup_before $setup_now
    set launch_before [tdr_skew_launch $cell]
    set hold_before [tdr_skew_hold $cell]
  }

  # Then the hold buffers of the earlier repairs on its longest path, one at a time from the
  # register back, each taken out where the register's setup rises and hold at the pin that
  # it drove keeps skew_hold_margin, and put back otherwise
  set removed 0
  for {set try 0} {$try < 3 && [get_property $data_pin slack_max] < $skew_target} {incr try} {
    set path [lindex [find_timing_paths -to $data_pin -path_delay max] 0]
    set found {}
    foreach point [lreverse [lrange [get_property $path points] 1 end]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set buffer_cell [get_cells -of_objects $pin]
      set buffer_name [get_full_name $buffer_cell]
      set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[string match hold* $buffer_name] && [string match BUF* [get_property $buffer_cell ref_name]]
          && [llength $loads] == 1} {
        set found [list $buffer_name [get_property $buffer_cell ref_name] [get_full_name [lindex $loads 0]]]
        break
      }
    }
    if {![llength $found]} {
      break
    }
    lassign $found buffer_name buffer_master load_name
    if {[$skew_block findInst $buffer_name] eq "NULL"} {
      error "useful skew: no instance $buffer_name to take out"
    }
    set setup_kept [get_property $data_pin slack_max]
    remove_buffers [list $buffer_name]
    set setup [get_property $data_pin slack_max]
    set load_hold [get_property [get_pins $load_name] slack_min]
    if {$setup > $setup_kept && $load_hold >= $skew_hold_margin && [tdr_skew_hold $cell] >= $skew_hold_margin} {
      incr removed
      set load_inst [$skew_block findInst [get_full_name [get_cells -of_objects [get_pins $load_name]]]]
      lappend skew_reroute [[$load_inst findITerm [lindex [split $load_name /] end]] getNet]
      puts [format "    %s: %s (%s) taken out, setup %.1f to %.1f ps, hold at %s %.1f ps" \
              $cell_name $buffer_name $buffer_master $setup_kept $setup $load_name $load_hold]
    } else {
      incr skew_serial
      insert_buffer -load_pins [get_pins $load_name] -buffer_cell $buffer_master \
        -buffer_name skew_eco_hold_$skew_serial -net_name skew_eco_hold_net_$skew_serial
      puts [format "    %s: %s (%s) put back, since without it setup read %.1f ps and hold at %s %.1f ps" \
              $cell_name $buffer_name $buffer_master $setup $load_name $load_hold]
      break
    }
  }
  if {$removed} {
    incr removed_buffers $removed
    set setup_now [get_property $data_pin slack_max]
    puts [format "  %s: %d hold buffers of its path taken out, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
            $cell_name $removed $setup_before $setup_now $hold_before [tdr_skew_hold $cell]]
    if {$setup_now >= $skew_target} {
      continue
    }
    set setup_before $setup_now
    set launch_before [tdr_skew_launch $cell]
    set hold_before [tdr_skew_hold $cell]
  }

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
    set offset [tdr_skew_offset $clock_pin]
    puts [format "    %s with %s: setup %.1f, launch %.1f, hold %.1f, clock %.1f from the mean ps" $cell_name $master $setup $launch $hold $offset]
    if {$launch < $skew_launch_margin || $hold < $skew_hold_margin || $offset > $::balance_port_limit} {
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
    puts [format "  %s: setup %.1f ps, launch %.1f ps, hold %.1f ps, clock %.1f ps from the mean: no buffer keeps the margins, left" \
            $cell_name $setup_before $launch_before $hold_before $offset_before]
    continue
  }
  $buffer swapMaster [[ord::get_db] findMaster $best]
  incr skewed
  puts [format "  %s: %s (%s) before its clock pin, setup %.1f to %.1f ps, launch %.1f to %.1f ps, hold %.1f to %.1f ps" \
          $cell_name $buffer_name $best $setup_before [get_property [get_pins $data_name] slack_max] \
          $launch_before [tdr_skew_launch $cell] $hold_before [tdr_skew_hold $cell]]
}
puts "Registers made faster: $quickened_registers, gates on their paths made faster: $quickened_gates, hold buffers taken out: $removed_buffers, registers given a later clock: $skewed"

# The new buffers beside their registers, and the nets on their pins routed again
set skew_fixed {}
set skew_nets $skew_reroute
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
