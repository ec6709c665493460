# Metal-only functional ECO on spare cells
# The patch lists the gates and flops of the changed registers' fan-in cones, in the spare
# types, and the base nets where those cones meet the base logic. Each new flop takes a free
# spare flop of its clock nearest to the middle of its cone's inputs, and each gate the
# nearest free spare of its type to its own inputs, in the patch's order. Only pins are
# reconnected and only the touched nets are routed again: no cell is added, moved, removed
# or resized.

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# Corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells as they stand, to prove at the end that none was added, moved or resized
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set cells_before [cell_snapshot]

# Timing before, on the flow's extraction
define_process_corner -ext_model_index 0 X
proc timing_now {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  if {[info exists ::env(TIMER_TOOL_TCL)] && $::env(TIMER_TOOL_TCL) ne ""} {
    source $::env(TIMER_TOOL_TCL)
  }
  read_spef $spef
  return [list [format %.2f [worst_slack -max -corner slow]] [format %.2f [worst_slack -min -corner fast]]]
}
set before [timing_now $out_dir/base.spef]
puts "Before the ECO: setup [lindex $before 0] ps at SS, hold [lindex $before 1] ps at FF"

# The patch
set flops {}
set gates {}
set retargets {}
set patch [open $::env(PATCH)]
foreach line [split [read $patch] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    flop { lappend flops [lrange $fields 1 end] }
    gate { lappend gates [lrange $fields 1 end] }
    retarget { lappend retargets [lrange $fields 1 end] }
    default { utl::error ECO 1 "Unknown patch line: $line" }
  }
}
close $patch
puts "Patch: [llength $flops] flops, [llength $gates] gates, [llength $retargets] registers with a new input"

# Free spares
# A spare gate is free while each of its inputs is on a tie net and its output is open, a
# spare flop while its data input is on a tie net.
proc on_tie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc spare_type {inst} {
  regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {} type
  return $type
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match *spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set type [spare_type $inst]
  set is_free 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$type eq "SDFHx1"} {
      if {$pin eq "D" && ![on_tie $iterm]} { set is_free 0 }
    } elseif {[$iterm isInputSignal] && ![on_tie $iterm]} {
      set is_free 0
    } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set is_free 0
    }
  }
  if {$is_free} {
    if {$type eq "SDFHx1"} {
      if {![regexp {_flop_(reg_clk|clk)_\d+$} [$inst getName] -> clock]} {
        utl::error ECO 2 "Spare flop [$inst getName] names no clock."
      }
      set type SDFHx1/$clock
    }
    dict lappend free $type $inst
  }
}
dict for {type insts} $free {
  puts [format "Free spares %-16s %d" $type [llength $insts]]
}

# The clock port behind a flop, through the clock tree's buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input ne "NULL"} { set next [$input getNet] }
      }
    }
    set net $next
  }
  return ""
}

# Nets of the patch
# base:A|B names base nets that carry the same function, new:X a net that the patch drives.
set new_nets [dict create]
set new_location [dict create]
proc net_driver_location {net} {
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  utl::error ECO 3 "Net [$net getName] has no driver."
}

proc base_candidates {reference} {
  set nets {}
  foreach name [split [string range $reference 5 end] |] {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      utl::error ECO 4 "Base net $name of the patch is not in the database."
    }
    lappend nets $net
  }
  return $nets
}

# The place a net's signal comes from, for a reference; a base net with copies is taken at
# the copy nearest to the point given
proc reference_location {reference {near ""}} {
  if {[string match base:* $reference]} {
    set best ""
    foreach net [base_candidates $reference] {
      set location [net_driver_location $net]
      if {$near eq ""} {
        return $location
      }
      set distance [expr {abs([lindex $location 0] - [lindex $near 0]) + abs([lindex $location 1] - [lindex $near 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $location
        set best_distance $distance
      }
    }
    return $best
  }
  if {[string match new:* $reference] && [dict exists $::new_location [string range $reference 4 end]]} {
    return [dict get $::new_location [string range $reference 4 end]]
  }
  return ""
}

proc reference_net {reference near} {
  if {[string match base:* $reference]} {
    # A copy that also drives a port, such as a scan output, is taken only if no other is
    set candidates {}
    set port_nets {}
    foreach net [base_candidates $reference] {
      if {[llength [$net getBTerms]]} {
        lappend port_nets $net
      } else {
        lappend candidates $net
      }
    }
    if {![llength $candidates]} {
      set candidates $port_nets
    }
    set best ""
    foreach net $candidates {
      set location [net_driver_location $net]
      set distance [expr {abs([lindex $location 0] - [lindex $near 0]) + abs([lindex $location 1] - [lindex $near 1])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    return $best
  }
  if {[string match new:* $reference]} {
    set name [string range $reference 4 end]
    if {![dict exists $::new_nets $name]} {
      dict set ::new_nets $name [odb::dbNet_create [ord::get_db_block] eco_nonfinite_[dict size $::new_nets]]
    }
    return [dict get $::new_nets $name]
  }
  utl::error ECO 5 "Patch net $reference cannot be connected (constants need a tie of their own)."
}

proc take_spare {type location} {
  if {![dict exists $::free $type] || [llength [dict get $::free $type]] == 0} {
    utl::error ECO 6 "No free spare of type $type is left."
  }
  set best ""
  set index 0
  foreach inst [dict get $::free $type] {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_index $index
      set best_distance $distance
    }
    incr index
  }
  dict set ::free $type [lreplace [dict get $::free $type] $best_index $best_index]
  return [list $best $best_distance]
}

proc mean {points} {
  if {[llength $points] == 0} {
    return ""
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Cone inputs of each new flop: the base nets that reach its data input through the patch
proc cone_sources {reference} {
  if {[string match base:* $reference]} {
    return [list $reference]
  }
  if {![dict exists $::driver_of $reference]} {
    return {}
  }
  if {[dict exists $::sources_of $reference]} {
    return [dict get $::sources_of $reference]
  }
  dict set ::sources_of $reference {}
  set sources {}
  foreach input [dict get $::driver_of $reference] {
    lappend sources {*}[cone_sources $input]
  }
  dict set ::sources_of $reference [lsort -unique $sources]
  return [dict get $::sources_of $reference]
}

# Each gate's pins; the output is the pin that the cell's master gives as an output
set driver_of [dict create]
set sources_of [dict create]
set gate_pins [dict create]
foreach gate $gates {
  lassign $gate name type
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error ECO 7 "Patch gate $name has an unknown type $type."
  }
  set inputs {}
  set output ""
  set pins {}
  foreach field [lrange $gate 2 end] {
    set pin [lindex [split $field =] 0]
    set reference [string range $field [string length $pin]+1 end]
    dict set pins $pin $reference
    if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
      set output $reference
    } else {
      lappend inputs $reference
    }
  }
  if {$output eq ""} {
    utl::error ECO 8 "Patch gate $name has no output."
  }
  dict set driver_of $output $inputs
  dict set gate_pins $name [list $type $pins $output $inputs]
}

# Record
set record [open $out_dir/assignment.tsv w]
puts $record "kind\tpatch\tspare\ttype\tdistance_um"
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# New flops
set flop_data [dict create]
foreach flop $flops {
  lassign $flop key name clock data output
  set data [string range $data 2 end]
  set output [string range $output 3 end]
  set location [mean [lmap source [cone_sources $data] {reference_location $source}]]
  if {$location eq ""} {
    utl::error ECO 9 "Flop $key has no cone input to place it by."
  }
  lassign [take_spare SDFHx1/$clock $location] spare distance
  if {[clock_port $spare] ne $clock} {
    utl::error ECO 10 "Spare flop [$spare getName] is not on $clock."
  }
  dict set new_nets [string range $output 4 end] [[$spare findITerm QN] getNet]
  dict set new_location [string range $output 4 end] [centre $spare]
  dict set flop_data [$spare getName] $data
  puts $record [join [list flop $key [$spare getName] SDFHx1 [format %.1f [expr {double($distance) / $dbu}]]] \t]
}

# Gates, inputs before users
foreach gate $gates {
  set name [lindex $gate 0]
  lassign [dict get $gate_pins $name] type pins output inputs
  set points {}
  foreach input $inputs {
    set point [reference_location $input]
    if {$point ne ""} {
      lappend points $point
    }
  }
  set location [mean $points]
  lassign [take_spare $type $location] spare distance
  dict set new_location [string range $output 4 end] [centre $spare]
  dict set gate_spare $name $spare
  puts $record [join [list gate $name [$spare getName] $type [format %.1f [expr {double($distance) / $dbu}]]] \t]
}
close $record

# Connections
# The router's incremental session starts before the first pin moves, so that it sees
# every change. A used spare stays dont_touch once connected, like every spare gate.
global_route -start_incremental
foreach gate $gates {
  set name [lindex $gate 0]
  lassign [dict get $gate_pins $name] type pins output inputs
  set spare [dict get $gate_spare $name]
  $spare setDoNotTouch 0
  set here [centre $spare]
  dict for {pin reference} $pins {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old
      $iterm disconnect
    }
    set net [reference_net $reference $here]
    $net setDoNotTouch 0
    $iterm connect $net
    touch $net
  }
  $spare setDoNotTouch 1
}
dict for {spare_name data} $flop_data {
  set spare [$block findInst $spare_name]
  set iterm [$spare findITerm D]
  set old [$iterm getNet]
  $old setDoNotTouch 0
  touch $old
  $iterm disconnect
  set net [reference_net $data [centre $spare]]
  $iterm connect $net
  touch $net
  touch [[$spare findITerm QN] getNet]
}
foreach retarget $retargets {
  lassign $retarget name data
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 11 "Register $name of the patch is not in the database."
  }
  set data [string range $data 2 end]
  set iterm [$inst findITerm D]
  touch [$iterm getNet]
  $iterm disconnect
  set net [reference_net $data [centre $inst]]
  $iterm connect $net
  touch $net
}

# Routing of the touched nets
# Their wires go and the incremental session routes them again; every other wire stays.
proc route_touched {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  global_connect
}
route_touched $touched

# Slew at the patch's inputs
# A base net that the patch loads can end slower than sign-off's limit of 320 ps where its
# driver is small: on release 1.4's recovered base an INVxp33 drove two patch gates 14 um
# away at 527 ps. The patch's loads on such a net go behind a spare buffer next to the
# net's driver, so that the base cell sees one small load.
set slew_limit 300.0
timing_now $out_dir/6_final.spef
set slow_nets [dict create]
set patch_insts {}
dict for {name spare} $gate_spare {
  lappend patch_insts $spare
}
dict for {spare_name data} $flop_data {
  lappend patch_insts [$block findInst $spare_name]
}
foreach inst $patch_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [string match eco_nonfinite_* [$net getName]]
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} {
      dict lappend slow_nets [$net getName] $iterm
      puts [format "Slew %.0f ps at %s/%s on base net %s" [get_property $pin slew_max] [$inst getName] \
        [[$iterm getMTerm] getName] [$net getName]]
    }
  }
}
set slew_buffers 0
if {[dict size $slow_nets]} {
  global_route -start_incremental
  set round_nets [dict create]
  dict for {name iterms} $slow_nets {
    set net [$block findNet $name]
    lassign [take_spare BUFx2 [net_driver_location $net]] buffer distance
    set link [odb::dbNet_create $block eco_nonfinite_slew_$slew_buffers]
    $buffer setDoNotTouch 0
    foreach term [$buffer getITerms] {
      if {[$term isInputSignal]} {
        set old [$term getNet]
        $old setDoNotTouch 0
        dict set round_nets [$old getName] $old
        $term disconnect
        $term connect $net
      } elseif {[$term isOutputSignal]} {
        $term connect $link
      }
    }
    $buffer setDoNotTouch 1
    foreach iterm $iterms {
      set inst [$iterm getInst]
      $inst setDoNotTouch 0
      $iterm disconnect
      $iterm connect $link
      if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
      }
    }
    dict set round_nets $name $net
    dict set round_nets [$link getName] $link
    dict set touched $name $net
    dict set touched [$link getName] $link
    incr slew_buffers
    set record [open $out_dir/assignment.tsv a]
    puts $record [join [list slew $name [$buffer getName] BUFx2 [format %.1f [expr {double($distance) / $dbu}]]] \t]
    close $record
    puts "Slew: [$buffer getName] drives the patch's [llength $iterms] loads of $name"
  }
  route_touched $round_nets
}
puts "Slew buffers from the spares: $slew_buffers"

# Hold of the patch's endpoints
# A short path into a new register, such as from an input port that the base never read,
# gets a spare buffer in front of its first patch gate, nearest to that gate, as long as
# the endpoint keeps ample setup slack. Each round is routed and extracted again.
set hold_margin [expr {[info exists ::env(HOLD_MARGIN_PS)] ? $::env(HOLD_MARGIN_PS) : 10.0}]
set setup_guard 100.0
set endpoints {}
dict for {spare_name data} $flop_data {
  lappend endpoints $spare_name/D
}
foreach retarget $retargets {
  lappend endpoints [lindex $retarget 0]/D
}
set patch_cells [dict create]
dict for {name spare} $gate_spare {
  dict set patch_cells [$spare getName] 1
}
dict for {spare_name data} $flop_data {
  dict set patch_cells $spare_name 1
}
set hold_buffers 0
for {set round 1} {$round <= 3} {incr round} {
  timing_now $out_dir/6_final.spef
  set fixes {}
  foreach endpoint $endpoints {
    set hold_path [lindex [find_timing_paths -path_delay min -to [get_pins $endpoint] -corner fast] 0]
    set setup_path [lindex [find_timing_paths -path_delay max -to [get_pins $endpoint] -corner slow] 0]
    if {$hold_path eq "" || [get_property $hold_path slack] >= $hold_margin} {
      continue
    }
    if {$setup_path eq "" || [get_property $setup_path slack] < $setup_guard} {
      puts [format "Hold %.2f ps at %s left: its setup slack is below %.0f ps" [get_property $hold_path slack] $endpoint $setup_guard]
      continue
    }
    foreach point [get_property $hold_path points] {
      set pin [get_full_name [get_property $point pin]]
      set cell [join [lrange [split $pin /] 0 end-1] /]
      if {[dict exists $patch_cells $cell] && [[[$block findInst $cell] findITerm [lindex [split $pin /] end]] isInputSignal]} {
        lappend fixes [list $endpoint $pin [get_property $hold_path slack]]
        break
      }
    }
  }
  if {![llength $fixes]} {
    break
  }
  global_route -start_incremental
  set round_nets [dict create]
  foreach fix $fixes {
    lassign $fix endpoint pin slack
    set inst [$block findInst [join [lrange [split $pin /] 0 end-1] /]]
    set iterm [$inst findITerm [lindex [split $pin /] end]]
    lassign [take_spare BUFx2 [centre $inst]] buffer distance
    set net [$iterm getNet]
    set link [odb::dbNet_create $block eco_nonfinite_hold_$hold_buffers]
    $buffer setDoNotTouch 0
    foreach input [$buffer getITerms] {
      if {[$input isInputSignal]} {
        set old [$input getNet]
        $old setDoNotTouch 0
        dict set round_nets [$old getName] $old
        $input disconnect
        $input connect $net
      } elseif {[$input isOutputSignal]} {
        $input connect $link
      }
    }
    $buffer setDoNotTouch 1
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $link
    if {[dict exists $patch_cells [$inst getName]] && ![string match *_flop_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    dict set round_nets [$net getName] $net
    dict set round_nets [$link getName] $link
    dict set touched [$net getName] $net
    dict set touched [$link getName] $link
    incr hold_buffers
    set record [open $out_dir/assignment.tsv a]
    puts $record [join [list hold $pin [$buffer getName] BUFx2 [format %.1f [expr {double($distance) / $dbu}]]] \t]
    close $record
    puts [format "Hold %.2f ps at %s: %s put in front of %s" $slack $endpoint [$buffer getName] $pin]
  }
  route_touched $round_nets
}
puts "Hold buffers from the spares: $hold_buffers"

set nets_file [open $out_dir/rerouted.txt w]
puts $nets_file [join [lsort [dict keys $touched]] \n]
close $nets_file
puts "Nets routed again: [dict size $touched]"

# No cell added, moved, removed or resized
set cells_after [cell_snapshot]
set changed 0
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    incr changed
  }
}
if {$changed || [dict size $cells_after] != [dict size $cells_before]} {
  utl::error ECO 12 "The ECO changed $changed cells ([dict size $cells_before] before, [dict size $cells_after] after)."
}
puts "Cells unchanged: [dict size $cells_after]"

# Results: database, DEF, netlist without physical cells, parasitics, timing after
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
set after [timing_now $out_dir/6_final.spef]
puts "After the ECO: setup [lindex $after 0] ps at SS, hold [lindex $after 1] ps at FF"
set figures [open $out_dir/timing.tsv w]
puts $figures "state\tsetup_ps\thold_ps"
puts $figures "before\t[join $before \t]"
puts $figures "after\t[join $after \t]"
close $figures
