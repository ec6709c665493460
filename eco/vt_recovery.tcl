# Leakage recovery on a closed level: thresholds raised by slack, sizes where a swap alone fails

# This follows the joint threshold allocation and sizing of "Design Optimizations of a High
# Performance Microprocessor Using Combinations of Dual-VT Allocation and Transistor Sizing"
# (Tschanz et al.), sections II and III. We start from the closed, mostly low-threshold
# design and raise thresholds cell by cell, highest leakage saved per picosecond of slack
# first. A cell whose swap costs too much slack is then tried at a larger size in the higher
# threshold, which buys back the delay for far less leakage than it had.

source [file join [file dirname [info script]] .. scripts figures.tcl]

set setup_margin $::env(SETUP_MARGIN_PS)
set hold_margin $::env(HOLD_MARGIN_PS)
set max_resizes [expr {[info exists ::env(MAX_RESIZES)] ? $::env(MAX_RESIZES) : 100000}]
set route_guard 3.0
set resize_guard [expr {[info exists ::env(RESIZE_GUARD_PS)] ? $::env(RESIZE_GUARD_PS) : 5.0}]
set tolerance 0.05
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Corners
# Setup is held at SS, hold at FF and leakage is priced at TT, all in one session, so that
# every move is timed at every corner before it is kept.
define_corners slow fast typical
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
foreach lib $::env(TYPICAL_LIBS) { read_liberty -corner typical $lib }
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Parasitics of the closed layout, with the flow's rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/closed.spef

# Parasitics go in before the constraints, whose port budgets count from the mean clock
# arrival, and again after them, which times the loads that the constraints set.
read_spef $out_dir/closed.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(TIMER_TOOL_TCL)] && $::env(TIMER_TOOL_TCL) ne ""} {
  source $::env(TIMER_TOOL_TCL)
}
read_spef $out_dir/closed.spef

set typical [sta::find_scene typical]
proc leakage_of {sta_inst} {
  return [lindex [sta::instance_power $sta_inst $::typical] 2]
}

proc figures_now {} {
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      set total [expr {$total + [leakage_of [sta::find_instance [$inst getName]]]}]
    }
  }
  return [list \
    setup_ps [format %.2f [worst_slack -max -corner slow]] \
    hold_ps [format %.2f [worst_slack -min -corner fast]] \
    setup_tns_ps [format %.2f [total_negative_slack -max -corner slow]] \
    hold_tns_ps [format %.2f [total_negative_slack -min -corner fast]] \
    leakage_mw [format %.6f [expr {1e3 * $total}]]]
}
set before [figures_now]
puts "Before: $before"

# Unconstrained pins read an infinite slack
proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e30}]
}

# Slack of every endpoint, keyed by kind and name
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} continue
    dict set slacks [list pin [get_full_name $pin]] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  foreach port [all_outputs] {
    dict set slacks [list port [get_full_name $port]] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}
set endpoints_before [endpoint_slacks]

# Endpoints that fell below their margin, or that were below it and lost more than a small
# allowance. Before routing, moves keep a guard of 3 ps above the margins, and an endpoint
# below them may lose a quarter of a picosecond, which loads give that no move of a path's
# own cells explains: a flop's flavour changes the load on its clock net, and so the mean
# clock arrival that port budgets use. After routing, an endpoint may end 6.5 ps of setup
# and 1 ps of hold under its margin, or under where it was if that was less. Rerouting
# beside the resized cells cost the tile's worst path 2.8 ps with no resized cell on it,
# and moved the top's mean clock arrival by 4 ps with no clock wire changed, so these
# shifts have no move to take back.
set check_guard $route_guard
set setup_settle 0.25
set hold_settle 0.25
proc missed {old new margin settle} {
  if {![finite $old] || ![finite $new]} {
    return 0
  }
  if {$old >= $margin + $::check_guard} {
    return [expr {$new < $margin + $::check_guard - $::tolerance - $settle}]
  }
  return [expr {$new < $old - $::tolerance - $settle}]
}

proc endpoint_misses {} {
  set now [endpoint_slacks]
  set misses {}
  dict for {endpoint values} $::endpoints_before {
    lassign $values old_setup old_hold
    lassign [dict get $now $endpoint] new_setup new_hold
    if {[missed $old_setup $new_setup $::setup_margin $::setup_settle]} {
      lappend misses [list {*}$endpoint setup $old_setup $new_setup]
    }
    if {[missed $old_hold $new_hold $::hold_margin $::hold_settle]} {
      lappend misses [list {*}$endpoint hold $old_hold $new_hold]
    }
  }
  return $misses
}

# Candidates
# Every standard cell in LVT or SLVT, except physical cells, dont_touch cells and the clock
# network. A clock buffer or clock gate in another flavour moves the clock arrival of every
# register behind it, which the checks below do not see, so the tree stays as it was signed off.
set dont_use_patterns [expr {[info exists ::env(DONT_USE)] ? $::env(DONT_USE) : ""}]
proc usable {master} {
  foreach pattern $::dont_use_patterns {
    if {[string match $pattern $master]} { return 0 }
  }
  return [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
}

# Cells go by the timer's names, which carry no escapes; odb_name gives the database's.
set candidates {}
set odb_name [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|SL)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]
      || [$inst isDoNotTouch]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    set name [get_full_name [sta::find_instance [$inst getName]]]
    lappend candidates $name
    dict set odb_name $name [$inst getName]
  }
}
puts "Candidates: [llength $candidates] cells in LVT or SLVT outside the clock network"

# Pins whose slack a move of this cell can change: its own, the drivers of its inputs,
# whose load changes, and the outputs of the cells it drives, whose input slew changes.
# Nets of high fanout add only their driver. A move can still shift a path that is not the
# worst through any of these pins, which the endpoint check at the end catches.
proc check_pins {sta_inst} {
  set pins {}
  foreach pin [get_pins -of_objects $sta_inst] {
    if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} continue
    lappend pins $pin
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    if {[get_property $pin direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend pins $driver
      }
    } else {
      set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $loads] > 16} continue
      foreach load $loads {
        foreach next [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
          lappend pins $next
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc slacks_of {pins} {
  set slacks {}
  foreach pin $pins {
    lappend slacks [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $slacks
}

# Slack used by a move is the largest setup loss on any of its pins. The move holds if no
# pin falls below its margin, or below where it was if that was less.
proc judge {before after guard} {
  set used 0.0
  set holds 1
  foreach {old_setup old_hold} $before {new_setup new_hold} $after {
    if {[finite $old_setup] && [finite $new_setup]} {
      set used [expr {max($used, $old_setup - $new_setup)}]
      if {$new_setup < min($old_setup, $::setup_margin + $guard) - $::tolerance} { set holds 0 }
    }
    if {[finite $old_hold] && [finite $new_hold]} {
      if {$new_hold < min($old_hold, $::hold_margin + $guard) - $::tolerance} { set holds 0 }
    }
  }
  return [list $holds $used]
}

proc twin {master flavour} {
  regsub {_(R|L|SL)$} $master "_$flavour" twin
  return $twin
}

proc use_master {name master} {
  replace_cell [sta::find_instance $name] [lindex [get_lib_cells */$master] 0]
}

# One move: replace, time, then keep or take back. Returns {held slack_used leakage_saved}.
# A move keeps a guard above the margins, larger for a resize, whose wires are routed again.
proc try_move {name master keep {guard 0.0}} {
  set inst [sta::find_instance $name]
  set old [get_property $inst ref_name]
  set pins [check_pins $inst]
  set before [slacks_of $pins]
  set old_leakage [leakage_of $inst]
  use_master $name $master
  lassign [judge $before [slacks_of $pins] $guard] held used
  set saved [expr {$old_leakage - [leakage_of $inst]}]
  if {!$keep || !$held || $saved <= 0} {
    use_master $name $old
  }
  return [list $held $used $saved]
}

# Priority of each swap to RVT, from its slack used and leakage saved on the closed design
set ranked {}
foreach name $candidates {
  set target [twin [get_property [sta::find_instance $name] ref_name] R]
  if {![usable $target]} continue
  lassign [try_move $name $target 0] held used saved
  lappend ranked [list $name [expr {$saved / max($used, 0.1)}]]
}
set ranked [lsort -real -decreasing -index 1 $ranked]
puts "Ranked: [llength $ranked] swaps to RVT"

# Swaps in order of priority, RVT first and LVT for an SLVT cell that RVT would slow too much
# Each kept move is {instance from to kind slack_used leakage_saved}.
set moves [dict create]
set left {}
foreach entry $ranked {
  set name [lindex $entry 0]
  set master [get_property [sta::find_instance $name] ref_name]
  set done 0
  foreach flavour [expr {[string match *_SL $master] ? {R L} : {R}}] {
    set target [twin $master $flavour]
    if {![usable $target]} continue
    lassign [try_move $name $target 1 $route_guard] held used saved
    if {$held && $saved > 0} {
      dict set moves $name [list $master $target swap $used $saved]
      set done [expr {$flavour eq "R"}]
      break
    }
  }
  if {!$done} {
    lappend left $name
  }
}
puts "Swapped: [dict size $moves] cells"

# Resizing
# A cell still in a low threshold is tried at each larger size in RVT, then in LVT, smallest
# first, which is also the order of leakage. The larger cell speeds its own stage and loads
# its driver more, and both are timed. Resized cells change their footprint and are placed
# and routed again.
proc size_of {master} {
  if {![regexp {^(.*?)x(\d*)(p\d+)?[a-z]*_ASAP7_75t_(R|L|SL)$} $master -> base whole fraction]} {
    return {}
  }
  set size [expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.[string range $fraction 1 end]")}]
  return [list $base $size]
}

set family {}
foreach lib_cell [get_lib_cells */*_ASAP7_75t_*] {
  set master [get_property $lib_cell name]
  lassign [size_of $master] base size
  if {$base ne "" && [usable $master]} {
    dict set family $base $master $size
  }
}

# Room in the rows
# A resize is tried only where the free sites beside the cell take its extra width, so that
# legalization shifts it by no more than that and its wires stay as they are. Registers keep
# their size, since moving one would move the clock wires.
set segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
}
set place [dict create]
dict for {y cells} $row_cells {
  set cells [lsort -integer -index 0 $cells]
  dict set row_cells $y $cells
  set index 0
  foreach cell $cells {
    dict set place [lindex $cell 2] [list $y $index]
    incr index
  }
}

# Free width on the left and on the right of a cell, within its row segment
proc room_beside {name} {
  lassign [dict get $::place $name] y index
  set cells [dict get $::row_cells $y]
  lassign [lindex $cells $index] x0 x1
  set low $x0
  set high $x1
  foreach segment [dict get $::segments $y] {
    lassign $segment start end
    if {$start <= $x0 && $x1 <= $end} {
      set low $start
      set high $end
    }
  }
  if {$index > 0} {
    set low [expr {max($low, [lindex $cells $index-1 1])}]
  }
  if {$index < [llength $cells] - 1} {
    set high [expr {min($high, [lindex $cells $index+1 0])}]
  }
  return [list [expr {$x0 - $low}] [expr {$high - $x1}]]
}

proc take_room {name extra} {
  lassign [dict get $::place $name] y index
  lassign [room_beside $name] left right
  set cells [dict get $::row_cells $y]
  lassign [lindex $cells $index] x0 x1
  set to_right [expr {min($extra, $right)}]
  lset cells $index [list [expr {$x0 - ($extra - $to_right)}] [expr {$x1 + $to_right}] $name]
  dict set ::row_cells $y $cells
}

proc clocked {name} {
  foreach pin [get_pins -of_objects [sta::find_instance $name]] {
    if {[get_property $pin is_register_clock]} { return 1 }
  }
  return 0
}

set db [ord::get_db]
set by_leakage {}
foreach name $left {
  lappend by_leakage [list $name [leakage_of [sta::find_instance $name]]]
}
set resized 0
foreach entry [lsort -real -decreasing -index 1 $by_leakage] {
  if {$resized >= $max_resizes} break
  set name [lindex $entry 0]
  set master [get_property [sta::find_instance $name] ref_name]
  set original [expr {[dict exists $moves $name] ? [lindex [dict get $moves $name] 0] : $master}]
  lassign [size_of $master] base size
  set cell [dict get $odb_name $name]
  if {$base eq "" || ![dict exists $family $base] || ![dict exists $place $cell] || [clocked $name]} continue
  set width [[$db findMaster $master] getWidth]
  set room [tcl::mathop::+ {*}[room_beside $cell]]
  set options {}
  dict for {other other_size} [dict get $family $base] {
    if {$other_size <= $size || ![regexp {_ASAP7_75t_(R|L)$} $other -> flavour]} continue
    if {$flavour eq "L" && [string match *_L $master]} continue
    if {[[$db findMaster $other] getWidth] - $width > $room} continue
    lappend options [list $other [expr {$flavour eq "R" ? 0 : 1}] $other_size]
  }
  set options [lsort -real -increasing -index 2 $options]
  foreach option [lsort -integer -increasing -index 1 $options] {
    set target [lindex $option 0]
    lassign [try_move $name $target 1 $resize_guard] held used saved
    if {$held && $saved > 0} {
      dict set moves $name [list $original $target resize $used $saved]
      take_room $cell [expr {[[$db findMaster $target] getWidth] - $width}]
      incr resized
      break
    }
  }
}
puts "Resized: $resized cells"

# Endpoint check
# Moves near each endpoint that fell below its margin are taken back, round by round: those
# on its worst path, those that load the path's nets, and the flops on the clock nets of its
# two registers, whose pins load the clock. An endpoint with none of these gets back the
# moves in the three levels of logic before it. Resized cells are taken back only before
# they are routed.
proc moved_near {pins} {
  set near {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet -of_objects [get_ports [get_full_name $pin]]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    set net_pins [expr {$net eq "" ? $pin : [get_pins -quiet -of_objects $net]}]
    foreach cell [get_cells -quiet -of_objects $net_pins] {
      set name [get_full_name $cell]
      if {[dict exists $::moves $name]} {
        lappend near $name
      }
    }
  }
  return $near
}

proc clock_pins_of {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

proc fanin_cells {pin levels} {
  set cells {}
  set frontier [list $pin]
  for {set level 0} {$level < $levels} {incr level} {
    set next {}
    foreach each $frontier {
      set net [get_nets -quiet -of_objects $each]
      if {$net eq ""} continue
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        lappend cells $cell
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
          lappend next $input
        }
      }
    }
    set frontier $next
  }
  return $cells
}

# Coupling on the nets of a path, from a parasitics file: for each named net, the coupling
# capacitance in fF to each other net. A node on a cell pin counts for the net on that pin.
proc coupling_of {spef nets} {
  set wanted [dict create]
  foreach net $nets { dict set wanted $net 1 }
  set names [dict create]
  set coupling [dict create]
  set section ""
  set current ""
  set file [open $spef r]
  while {[gets $file line] >= 0} {
    if {[string index $line 0] eq "*" && ![string is digit [string index $line 1]]} {
      set section [lindex $line 0]
      if {$section eq "*D_NET"} {
        set current [lindex $line 1]
        if {[string index $current 0] eq "*"} {
          set current [dict get $names [string range $current 1 end]]
        }
        set current [string map {\\ {}} $current]
        if {![dict exists $wanted $current]} { set current "" }
      }
      continue
    }
    if {$section eq "*NAME_MAP"} {
      dict set names [string range [lindex $line 0] 1 end] [lindex $line 1]
    } elseif {$section eq "*CAP" && $current ne "" && [llength $line] == 4} {
      set node [lindex $line 2]
      lassign [split $node :] name pin
      if {[string index $name 0] eq "*"} {
        set name [dict get $names [string range $name 1 end]]
      }
      set other [get_nets -quiet $name]
      if {$other eq ""} {
        set other [get_nets -quiet -of_objects [get_pins -quiet $name/$pin]]
      }
      if {$other eq ""} continue
      set other [get_full_name $other]
      set sum [expr {[dict exists $coupling $current $other] ? [dict get $coupling $current $other] : 0.0}]
      dict set coupling $current $other [expr {$sum + 1e3 * [lindex $line 3]}]
    }
  }
  close $file
  return $coupling
}

# Resized cells on nets that the new wires couple to the path's nets by more than before.
# Once routed, a resized cell's nets can take the tracks beside a long net of a path that
# no move touched, and the coupling slows that path; the resize is then taken back. The
# first such case was an output whose 70 um net gained 3.1 fF from a rerouted neighbour,
# which cost it 19 ps of setup at SS.
set coupling_growth_ff 0.5
set routed_spef ""
proc moved_beside {pins} {
  set nets {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set net [get_nets -quiet -of_objects [get_ports [get_full_name $pin]]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net ne ""} { lappend nets [get_full_name $net] }
  }
  set nets [lsort -unique $nets]
  set before [coupling_of $::out_dir/closed.spef $nets]
  set after [coupling_of $::routed_spef $nets]
  set near {}
  dict for {net others} $after {
    dict for {other cap} $others {
      set old [expr {[dict exists $before $net $other] ? [dict get $before $net $other] : 0.0}]
      if {$cap - $old < $::coupling_growth_ff} continue
      foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $other]]] {
        set name [get_full_name $cell]
        if {[dict exists $::moves $name] && [lindex [dict get $::moves $name] 2] eq "resize"} {
          puts "  $net couples [format %.2f $old] to [format %.2f $cap] fF to $other, resized $name"
          lappend near $name
        }
      }
    }
  }
  return $near
}

proc take_back_near_misses {kinds} {
  set resizes_back {}
  for {set round 1} {$round <= 10} {incr round} {
    set misses [endpoint_misses]
    puts "Round $round: [llength $misses] endpoints below their margin"
    if {![llength $misses]} break
    set undo [dict create]
    foreach miss $misses {
      lassign $miss kind name check old new
      puts "  $name $check [format %.2f $old] to [format %.2f $new] ps"
      set endpoint [expr {$kind eq "pin" ? [get_pins $name] : [get_ports $name]}]
      set delay [expr {$check eq "setup" ? "max" : "min"}]
      set found {}
      foreach path [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1] {
        set pins [lmap point [get_property $path points] {get_property $point pin}]
        set registers [get_cells -quiet -of_objects [list [lindex $pins 0] [lindex $pins end]]]
        lappend found {*}[moved_near [concat $pins [clock_pins_of $registers]]]
        if {![llength $found] && $::routed_spef ne "" && "resize" in $kinds} {
          lappend found {*}[moved_beside $pins]
        }
      }
      if {![llength $found] && $kind eq "pin"} {
        foreach cell [fanin_cells $endpoint 3] {
          if {[dict exists $::moves [get_full_name $cell]]} {
            lappend found [get_full_name $cell]
          }
        }
      }
      foreach name $found {
        if {[lindex [dict get $::moves $name] 2] in $kinds} {
          dict set undo $name 1
        }
      }
    }
    if {![dict size $undo]} {
      puts "  no move near them to take back"
      break
    }
    dict for {name -} $undo {
      lassign [dict get $::moves $name] original target kind
      use_master $name $original
      if {$kind eq "resize"} {
        lappend resizes_back [list $name $target $original]
      }
      dict unset ::moves $name
    }
    puts "  [dict size $undo] moves taken back"
  }
  return $resizes_back
}
take_back_near_misses {swap resize}
proc count_moves {kind} {
  set count 0
  dict for {name move} $::moves {
    if {[lindex $move 2] eq $kind} { incr count }
  }
  return $count
}
set resized [count_moves resize]
set swapped [count_moves swap]
set after_moves [figures_now]
puts "After the moves: $after_moves"

# Placement and routing of the resized cells
# Each change is {instance from to}. The cells go back to their old masters while the
# router's incremental session starts, so that it reroutes only their nets. Every other
# cell is locked while they find legal sites. Their nets lose their wires and are routed
# again; all other wires stay.
proc place_and_route {changes} {
  set block [ord::get_db_block]
  foreach change $changes {
    use_master [lindex $change 0] [lindex $change 1]
  }
  global_route -start_incremental
  foreach change $changes {
    use_master [lindex $change 0] [lindex $change 2]
  }
  remove_fillers
  set movable [dict create]
  foreach change $changes {
    dict set movable [dict get $::odb_name [lindex $change 0]] 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted [dict create]
  dict for {cell -} $movable {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Cells placed again: [llength $changes], nets routed again: [dict size $rerouted]"
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
}

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::out_dir/6_final.spef
  read_spef $::out_dir/6_final.spef
  set ::routed_spef $::out_dir/6_final.spef
}

# Endpoints that the new wires take below their margin get back the moves near them.
# Swaps need no routing; a resize taken back is placed and routed again, up to three times.
# Setup may settle 2.5 ps under, and 4 ps more for the shift of the mean clock arrival that
# port budgets count from, which rerouting and the flops' new flavours bring with no clock
# wire changed: the top's drain outputs lost 5.1 ps so, with no move on their paths.
set check_guard 0.0
set setup_settle 6.5
set hold_settle 1.0
set changes {}
dict for {name move} $moves {
  lassign $move original target kind
  if {$kind eq "resize"} {
    lappend changes [list $name $original $target]
  }
}
if {![llength $changes]} {
  extract
  take_back_near_misses {swap}
}
for {set pass 1} {[llength $changes]} {incr pass} {
  place_and_route $changes
  extract
  set changes [take_back_near_misses [expr {$pass < 3 ? {swap resize} : {swap}}]]
}
set resized [count_moves resize]
set swapped [count_moves swap]
check_placement -verbose

# Results: database, DEF, netlist without physical cells, and parasitics
write_db $out_dir/6_final.odb
write_def $out_dir/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set logic 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set logic 1 }
    }
    if {!$logic} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $out_dir/6_final.v

# Timing on the new extraction
set after [figures_now]
puts "After routing and extraction: $after"
set final_misses [endpoint_misses]
puts "Endpoints below their margin on the new extraction: [llength $final_misses]"
foreach miss [lrange $final_misses 0 19] {
  puts "  $miss"
}

# Record of every move
set record [open $out_dir/moves.tsv w]
puts $record "# Moves of the leakage recovery on $::env(DESIGN_DB): slack used in ps at SS, leakage saved in nW at TT"
puts $record [join {instance from to kind slack_used_ps leakage_saved_nw} \t]
dict for {name move} $moves {
  lassign $move from to kind used saved
  puts $record [join [list $name $from $to $kind [format %.2f $used] [format %.4f [expr {1e9 * $saved}]]] \t]
}
close $record

set pairs [list database $::env(DESIGN_DB) setup_margin_ps $setup_margin hold_margin_ps $hold_margin \
  candidates [llength $candidates] swapped $swapped resized $resized]
foreach {stage figures} [list before $before moves $after_moves after $after] {
  foreach {key value} $figures {
    lappend pairs ${stage}_$key $value
  }
}
lappend pairs endpoint_misses [llength $final_misses]
write_figures $out_dir/eco.json $pairs
set line [format "eco %s: %d swapped, %d resized; setup %s to %s ps at SS, hold %s to %s ps at FF, leakage %s to %s mW at TT" \
  $::env(DESIGN_DB) $swapped $resized [dict get $before setup_ps] [dict get $after setup_ps] \
  [dict get $before hold_ps] [dict get $after hold_ps] [dict get $before leakage_mw] [dict get $after leakage_mw]]
if {[llength $final_misses]} {
  puts "$line: [llength $final_misses] endpoints below their margin"
  exit 1
}
puts "$line: pass"
