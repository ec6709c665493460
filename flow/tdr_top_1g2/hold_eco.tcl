# Hold repair on the routed top, with only the new buffers placed and routed
set block [ord::get_db_block]
set hold_spef $::env(RESULTS_DIR)/5_2_route_hold.spef

proc tdr_hold_parasitics {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
}

# Parasitics, then the constraints on them, then the parasitics again for their loads
tdr_hold_parasitics $hold_spef
set ::clock_tree_built 1
read_sdc $::env(TOP_ROUTE_ECO_SDC)
read_spef $hold_spef
puts "Hold repair starts at setup [worst_slack -max] and hold [worst_slack -min]"

# Cells before the repair, to be kept where they are
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

global_route -start_incremental

# Margins, and the buffers by deficit: the fastest first where the deficit is small. Setup
# keeps 1.5 ps: with 3 ps, one operand register stayed 0.1 ps short of hold in sign-off, its
# setup of 20 ps being 1.7 ps more than its buffer takes. Hold keeps 10 ps: with 3 ps, the
# descriptor skid register of gb_desc_data[30] read +3 ps here, +1.5 ps on the final
# extraction and -3.6 ps at SS in sign-off, whose extraction clocks it 5.1 ps later through
# a leaf buffer that drives 69 fF; its setup was 42 ps. The flow sources this inside a
# procedure, so what the procedures below share is global.
set ::hold_margin 10.0
set ::setup_margin 1.5
set ::serial 0
set added 0
set refused {}
proc tdr_driver {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  set driver [lindex [get_pins -of_objects $net -filter "direction == output"] 0]
  return [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $driver]]]
}
set register_pins {}
foreach pin [all_registers -data_pins] {
  dict set register_pins [get_full_name $pin] 1
}
proc tdr_hold_cell {deficit} {
  if {$deficit <= 10.0} {
    return BUFx2_ASAP7_75t_SL
  } elseif {$deficit <= 18.0} {
    return BUFx2_ASAP7_75t_L
  }
  return BUFx2_ASAP7_75t_R
}
# Each register short of hold gets one buffer a round, on its shortest path: before its D
# pin where setup allows, else before an earlier pin of that path, whose own setup slack
# counts every path through it. A register's setup often comes from another register, and
# the short path from a port, so the buffer can go on the port's branch alone.
proc tdr_try_buffer {load_pin cell} {
  set load_name [get_full_name $load_pin]
  set before [get_property $load_pin slack_max]
  incr ::serial
  if {[catch {insert_buffer -load_pins $load_pin -buffer_cell $cell -buffer_name hold_eco_$::serial -net_name hold_eco_net_$::serial} message]} {
    puts "  no buffer before $load_name: $message"
    return {}
  }
  set buffer [tdr_driver $load_name]
  set after [get_property [get_pins $load_name] slack_max]

  # Faster twins where setup falls below its margin: into one small load a stronger
  # SLVT buffer is quicker than BUFx2, and still holds a few picoseconds at FF
  foreach faster {BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL} {
    if {$after >= $::setup_margin} {
      break
    }
    $buffer swapMaster [[ord::get_db] findMaster $faster]
    set after [get_property [get_pins $load_name] slack_max]
  }
  if {$after >= $::setup_margin} {
    return [list [$buffer getName] $before $after]
  }

  # Taken out again where setup falls below its margin
  if {![string match hold_eco_* [$buffer getName]]} {
    error "hold repair: [$buffer getName] drives $load_name, not a buffer of this repair"
  }
  remove_buffers [list [$buffer getName]]
  return {}
}

for {set round 1} {$round <= 4} {incr round} {
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_margin] {
    if {[dict exists $register_pins [get_full_name [get_property $end endpoint]]]} {
      lappend short $end
    }
  }
  puts "Hold round $round: [llength $short] register pins short of $::hold_margin ps"
  if {![llength $short]} {
    break
  }
  set inserted 0
  foreach end $short {
    set name [get_full_name [get_property $end endpoint]]
    set hold [get_property $end slack]
    if {[lsearch -exact $refused $name] >= 0} {
      continue
    }

    # Input pins of the shortest path, from the endpoint back to the start
    set candidates {}
    foreach point [lreverse [lrange [get_property $end points] 1 end]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
        continue
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        lappend candidates $pin
      }
    }
    set cell [tdr_hold_cell [expr {$::hold_margin - $hold}]]
    set done {}
    foreach pin $candidates {
      if {[get_property $pin slack_max] < $::setup_margin + 5.0} {
        continue
      }
      set done [tdr_try_buffer $pin $cell]
      if {[llength $done]} {
        set where [get_full_name $pin]
        break
      }
    }
    if {![llength $done]} {
      lappend refused $name
      puts [format "  %s: hold %.1f ps, no pin of its shortest path has the setup for a buffer, left" $name $hold]
      continue
    }
    lassign $done buffer setup setup_after
    puts [format "  %s: hold %.1f ps, %s before %s, setup there %.1f to %.1f ps" $name $hold $buffer $where $setup $setup_after]
    incr added
    incr inserted
  }
  if {!$inserted} {
    break
  }
}
puts "Hold buffers added: $added, registers left: [llength $refused]"

# Registers still short, where no buffer fits, get a slower threshold on a gate of their
# shortest path instead, a step at a time (SLVT to LVT to RVT), from the endpoint back,
# wherever the setup slack through that gate keeps its margin
set slowed 0
foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $::hold_margin] {
  set name [get_full_name [get_property $end endpoint]]
  if {![dict exists $register_pins $name]} {
    continue
  }
  foreach point [lreverse [lrange [get_property $end points] 1 end]] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [$inst getMaster]
    set slower [string map {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} [$master getName]]
    if {$slower eq [$master getName] || [[ord::get_db] findMaster $slower] eq "NULL"} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $slower]
    set pin_name [get_full_name $pin]
    if {[get_property [get_pins $pin_name] slack_max] < $::setup_margin} {
      $inst swapMaster $master
      continue
    }
    incr slowed
    set hold_now [get_property [get_pins $name] slack_min]
    puts [format "  %s: %s made %s, hold now %.1f ps" $name [$inst getName] $slower $hold_now]
    if {$hold_now >= $::hold_margin} {
      break
    }
  }
}
puts "Gates made slower for hold: $slowed"

# New cells and the nets on their pins
set fixed {}
set new_nets {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend new_nets [$iterm getNet]
    }
  }
}

detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

foreach net [lsort -unique $new_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

# The new wires
tdr_hold_parasitics $hold_spef

# Last setup misses, by threshold
# The rounds above can leave a few operand inputs short of setup in this reading, while
# their hold has 10 ps and more (run 3 of release 1.3: -3.3 ps here, +4.0 ps in the top's
# sign-off, -4.6 ps in flat timing, and +12.8 ps of hold at FF). A gate of such a path is
# made one threshold faster, from the endpoint back, wherever every hold check through it
# keeps its hold margin (below). A swap keeps the footprint, so nothing is placed or routed again.
# Paths from the global buffer's inputs aim 9 ps higher still. This reading shortens them
# by 9 ps, and sign-off's timer, whose reference register at the mean clock arrival sits
# 9.1 ps later at SS (the drain buffer's gb_drain_data[63] at 500.8 ps against the
# injector's ccw_out_data[107] at 491.7 ps on the same parasitics), takes up all of that:
# operand inputs at +6.5 ps here read +6.3 ps in sign-off and -2.3 ps in flat timing. Their
# hold at FF, 9.5 ps in sign-off, reads within 0.3 ps of this reading, and hold at the
# descriptor inputs up to 5.1 ps worse, so a swap here keeps 7 ps of hold, not the
# repair's 10.
set input_allowance 9.0
set swap_hold_margin 7.0
set quickened 0
for {set round 1} {$round <= 3} {incr round} {
  set changed 0
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max [expr {$::setup_margin + $input_allowance}]] {
    set name [get_full_name [get_property $end endpoint]]
    if {![dict exists $register_pins $name]} {
      continue
    }
    set start [get_property $end startpoint]
    set target $::setup_margin
    if {[get_property $start is_port] && [string match gb_* [get_full_name $start]]} {
      set target [expr {$::setup_margin + $input_allowance}]
    }
    if {[get_property $end slack] >= $target} {
      continue
    }
    foreach point [lreverse [lrange [get_property $end points] 1 end]] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        continue
      }
      set master [$inst getMaster]
      set faster [string map {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} [$master getName]]
      if {$faster eq [$master getName] || [[ord::get_db] findMaster $faster] eq "NULL"} {
        continue
      }
      set setup_before [get_property [get_pins $name] slack_max]
      $inst swapMaster [[ord::get_db] findMaster $faster]
      set pin_name [get_full_name $pin]
      if {[get_property [get_pins $pin_name] slack_min] < $swap_hold_margin
          || [get_property [get_pins $name] slack_max] <= $setup_before} {
        $inst swapMaster $master
        continue
      }
      incr quickened
      incr changed
      set setup_now [get_property [get_pins $name] slack_max]
      puts [format "  %s: %s made %s, setup %.1f to %.1f ps" $name [$inst getName] $faster $setup_before $setup_now]
      if {$setup_now >= $target} {
        break
      }
    }
  }
  if {!$changed} {
    break
  }
}
puts "Gates made faster for setup: $quickened"

# Registers behind the global buffer's inputs that are still short of setup
source [file join [file dirname [info script]] input_register_eco.tcl]
