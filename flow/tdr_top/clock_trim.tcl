# Tile clock pins trimmed to one arrival
set trim_cells {BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
set trim_tolerance 3.0
set trim_scene [lindex [sta::scenes] 0]
foreach scene [sta::scenes] {
  if {[$scene name] eq "slow"} {
    set trim_scene $scene
  }
}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Midway between early and late, as sign-off takes a clock arrival
proc tile_clock_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene [$scene name] -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "No rising clock arrival at [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2.0}]
}

# On a routed top the extracted wires stay, and new nets are timed without wire
proc tile_clock_arrivals {scene} {
  if {![info exists ::tdr_trim_routed] || !$::tdr_trim_routed} {
    estimate_parasitics -placement
  }
  set arrivals {}
  foreach inst [get_cells -filter "ref_name == tdr_tile" *] {
    set pin [get_pins -of_objects $inst -filter "name == clk"]
    dict set arrivals [get_full_name $pin] [tile_clock_arrival $pin $scene]
  }
  return $arrivals
}

# The latest arrival among some pins
proc latest_of {arrivals pins} {
  return [tcl::mathfunc::max {*}[lmap pin $pins {dict get $arrivals $pin}]]
}

# Takes a trim buffer out again, its loads back on the net before it
proc remove_trim {name net} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# The gap to the latest for each size of one cell; the cell is left at the best
proc best_size {inst cells latest pins scene} {
  set best ""
  foreach cell $cells {
    replace_cell $inst $cell
    set gap [expr {abs($latest - [latest_of [tile_clock_arrivals $scene] $pins])}]
    if {$best eq "" || $gap < [lindex $best 1]} {
      set best [list $cell $gap]
    }
  }
  replace_cell $inst [lindex $best 0]
  return $best
}

# The tree builder leaves the tiles by the controller 10 to 20 ps early at the slow corner.
# The earliest leaf whose pins all come early gets a smaller driver, or else a buffer in
# front of its pins, whichever brings it nearest the latest pin. Either delays it as the rest
# of the tree does at every corner.
set trimmed 0
set resized 0
for {set round 0} {$round < 6} {incr round} {
  set arrivals [tile_clock_arrivals $trim_scene]
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  puts [format "Tile clock pins: %.1f to %.1f ps at %s, round %d" \
    [tcl::mathfunc::min {*}[dict values $arrivals]] $latest [$trim_scene name] $round]

  # Leaf nets whose tile pins all come early, the earliest first
  set early_nets {}
  dict for {name time} $arrivals {
    dict lappend early_nets [get_name [get_nets -of_objects [get_pins $name]]] $name
  }
  set order {}
  dict for {net pins} $early_nets {
    set gap [expr {$latest - [latest_of $arrivals $pins]}]
    if {$gap > $trim_tolerance} {
      lappend order [list $net $gap]
    }
  }
  if {![llength $order]} {
    break
  }
  lassign [lindex [lsort -real -decreasing -index 1 $order] 0] net gap
  set pins [dict get $early_nets $net]

  # A smaller driver first, where the leaf drives tile clock pins alone
  set driver [lindex [get_pins -of_objects [get_nets $net] -filter "direction == output"] 0]
  set driver_inst [get_name [$driver instance]]
  set driver_cell [get_property [$driver instance] ref_name]
  set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
  set best [list resize $driver_cell $gap]
  if {[llength $loads] == [llength $pins] && [lsearch -exact $trim_cells $driver_cell] >= 0} {
    lassign [best_size $driver_inst $trim_cells $latest $pins $trim_scene] cell resized_gap
    if {$resized_gap < $gap} {
      set best [list resize $cell $resized_gap]
    }
    replace_cell $driver_inst $driver_cell
  }

  # Else a buffer in front of the pins, at the driver
  if {[lindex $best 2] > $trim_tolerance} {
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] found x y
    set buffer [get_name [insert_buffer -buffer_cell [lindex $trim_cells 0] -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name tile_clock_trim -net_name tile_clock_trim]]
    lassign [best_size $buffer $trim_cells $latest $pins $trim_scene] cell buffered_gap
    if {$buffered_gap < [lindex $best 2]} {
      set best [list buffer $cell $buffered_gap]
      incr trimmed
    } else {
      remove_trim $buffer $net
    }
  }
  if {[lindex $best 2] >= $gap} {
    puts [format "Tile clock pins: %s stay %.1f ps early" [join $pins] $gap]
    break
  }
  if {[lindex $best 0] eq "resize"} {
    replace_cell $driver_inst [lindex $best 1]
    incr resized
    lappend ::tdr_trim_nets $net [get_name [get_nets -of_objects [get_pins $driver_inst/A]]]
  } else {
    lappend ::tdr_trim_nets $net [get_name [get_nets -of_objects [get_pins $buffer/Y]]]
  }
  puts [format "Tile clock pins: %s %s %s, %.1f ps from the latest" [join $pins] \
    [expr {[lindex $best 0] eq "resize" ? "driven by a" : "behind a"}] [lindex $best 1] [lindex $best 2]]
}
set arrivals [tile_clock_arrivals $trim_scene]
puts [format "Tile clock pins: %d trim buffers, %d drivers resized, arrivals %.1f to %.1f ps at %s" $trimmed $resized \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [$trim_scene name]]
