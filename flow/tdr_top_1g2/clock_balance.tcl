# Controller registers to the tiles' registers, on the routed wires, 1.2 GHz grade
# The flow sources hooks inside a procedure, so what the procedures below share is global.
#
# After the tree the controller's registers and the tiles' registers met within 0.5 ps at
# SS, by the placement estimates that timing repair then worked against. Routed, the wires
# to the tile pins came out shorter than estimated, and the controller's registers saw the
# clock 21.8 ps after the tiles' at SS and 0.7 ps after at FF (the clock report of the
# grade's first clean-checkout run). The top's port budgets count from a register at the
# controller's mean arrival, and flat timing's from one at the mean of all the block's
# registers, nearly all of them in the tiles. The top closes its global-buffer ports with
# a few ps in its own reading, so flat timing read them that much worse: -27.6 ps of setup
# and -18.8 ps of hold at SS.
#
# The controller's own buffers of the tree are changed in threshold, which keeps their
# footprint and wires: a faster buffer takes about four times as much off at SS as at FF.
# Each round tries every such buffer in each other threshold, and keeps the change that
# brings the gap at SS closest to its target, as long as the gap at FF stays within
# balance_early_limit.
#
# The gap is the controller registers' mean arrival less the tiles' registers' mean, a
# tile's registers being reached at its clock pin plus the insertion that its timing view
# gives at that pin's slew: late arrivals and the slow view for SS, early arrivals and the
# fast view for FF. Balanced to zero at both corners (run 17 of the grade's record: clock
# report +1.8 ps at SS and -5.5 ps at FF), flat timing read the controller's reference
# register 7.8 ps after its own at SS (their early arrivals in the hold reports, 436.1 and
# 428.3 ps), where this reading gave +6.0 ps; the view gives one insertion for all of a
# tile's registers, so it cannot place their mean more closely. Flat timing then missed
# hold by 7.2 ps at the descriptor inputs, where the top's own sign-off read +0.6 ps, and
# setup by 1.7 ps at gb_op_ready; the top's worst setup was +4.5 ps, at an operand input.
# So the target is set at SS alone: -3.7 ps, the gap at which those two input slacks would
# get equal room in flat timing (-1.9 ps), less the 1.8 ps by which this reading fell
# short of flat timing's; FF is kept within half the clock report's 30 ps. With it this
# reading ended at -4.2 ps and flat timing's at -4.0 ps (run 18): flat timing kept hold and
# missed setup by 2.1 ps at the operand inputs, where the top's own sign-off read +1.9 ps.
# Aimed again at equal room in run 18's figures (run 19, target -0.1 ps), the top's own
# closure moved by 2 ps and missed hold at FF by 0.1 ps, and flat timing missed both by
# about 2 ps. The top closes these ports with a few ps at either side and each build
# moves them by about that much, so no target holds flat timing; run 18's is kept, the
# best of the three.

set ::balance_min_registers 100
set ::balance_rounds 12
set ::balance_step 0.2
# The 1.0 GHz grade's routed ECO sets its own target before it sources this file
if {![info exists ::balance_late_target]} {
  set ::balance_late_target -3.7
}
set ::balance_early_limit 15.0
# No change may take a port register of the controller farther than this from the
# controller's mean at SS, which the clock report bounds at 30 ps
set ::balance_port_limit 25.0

# Clock tree path table of the tile's clock pin in a view: {index values}
proc balance_view_table {lib_file kind} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set pin_start [string first {pin("clk")} $text]
  if {$pin_start < 0} {
    utl::error FLW 951 "No clock pin in $lib_file."
  }
  set pin_end [string first "pin(" $text [expr {$pin_start + 5}]]
  set section [string range $text $pin_start [expr {$pin_end < 0 ? "end" : $pin_end - 1}]]
  set path_pattern [format {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $kind]
  if {![regexp $path_pattern $section -> template values]} {
    utl::error FLW 952 "No $kind clock tree path at the clock pin in $lib_file."
  }
  set template_pattern [format {lu_table_template\s*\(\s*%s\s*\)\s*\{\s*variable_1\s*:\s*\w+\s*;\s*index_1\s*\(\s*"([^"]*)"} $template]
  if {![regexp $template_pattern $text -> index]} {
    utl::error FLW 953 "No template $template in $lib_file."
  }
  return [list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]]
}

proc balance_lookup {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last && $x > [lindex $index [expr {$i + 1}]]} {incr i} {}
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

set ::tile_tree_late [balance_view_table $::env(TILE_LIB_SLOW) max]
set ::tile_tree_early [balance_view_table $::env(TILE_LIB_FAST) min]

# The controller's registers, without the clock gates, as sign-off counts the mean
set ::balance_registers {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set inst [$pin instance]
  if {[get_property $inst is_macro]} continue
  set drives_clock 0
  foreach out [get_pins -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    lappend ::balance_registers $pin
  }
}
set ::balance_tile_pins [get_pins -of_objects [get_cells -filter "ref_name == tdr_tile" *] -filter "name == clk"]
if {![llength $::balance_registers] || [llength $::balance_tile_pins] != 12} {
  utl::error FLW 954 "Clock balance: [llength $::balance_registers] registers and [llength $::balance_tile_pins] tile clock pins."
}

# Port registers, as the clock report counts them: those that a data input reaches and those
# that launch to an output
set ::balance_port_pins {}
set balance_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en rst_n reg_rst_n}} {
    lappend balance_inputs $port
  }
}
set balance_port_names {}
foreach pin [get_fanout -from $balance_inputs -endpoints_only] {
  set inst [$pin instance]
  if {$inst ne "NULL" && ![get_property $inst is_macro]} {
    foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
      dict set balance_port_names [get_full_name $clock_pin] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  set inst [$pin instance]
  if {$inst ne "NULL" && ![get_property $inst is_macro] && [get_property $pin is_register_clock]} {
    dict set balance_port_names [get_full_name $pin] 1
  }
}
foreach pin $::balance_registers {
  if {[dict exists $balance_port_names [get_full_name $pin]]} {
    lappend ::balance_port_pins $pin
  }
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {late early}: the controller's mean less the tiles' at each corner
proc balance_gap {} {
  set late {}
  set early {}
  foreach pin $::balance_registers {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set tile_late {}
  set tile_early {}
  foreach pin $::balance_tile_pins {
    lappend tile_late [expr {[get_property $pin arrival_max_rise] \
      + [balance_lookup $::tile_tree_late [get_property $pin slew_max_rise]]}]
    lappend tile_early [expr {[get_property $pin arrival_min_rise] \
      + [balance_lookup $::tile_tree_early [get_property $pin slew_min_rise]]}]
  }
  set mean_late [balance_mean $late]
  set port_off 0.0
  foreach pin $::balance_port_pins {
    set off [expr {abs([get_property $pin arrival_max_rise] - $mean_late)}]
    if {$off > $port_off} {
      set port_off $off
    }
  }
  return [list [expr {$mean_late - [balance_mean $tile_late]}] \
    [expr {[balance_mean $early] - [balance_mean $tile_early]}] $port_off]
}

proc balance_cost {gap} {
  lassign $gap late early port_off
  set cost [expr {abs($late - $::balance_late_target)}]
  if {abs($early) > $::balance_early_limit} {
    set cost [expr {$cost + 1000.0}]
  }
  if {$port_off > $::balance_port_limit} {
    set cost [expr {$cost + 1000.0 + $port_off}]
  }
  return $cost
}

proc balance_line {gap} {
  lassign $gap late early port_off
  return [format "controller %+.1f ps from the tiles late (SS), %+.1f ps early (FF), port registers within %.1f ps of its mean (SS)" $late $early $port_off]
}

# Buffers of the tree that reach controller registers alone, at least balance_min_registers
# of them: {instance registers}
proc balance_walk {net} {
  set registers 0
  set tiles 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master getName] eq "tdr_tile"} {
      incr tiles
      continue
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
      continue
    }
    set out "NULL"
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set out [$other getNet]
      }
    }
    if {$out eq "NULL"} continue
    lassign [balance_walk $out] below_registers below_tiles
    if {[string match BUF* [$master getName]] && $below_tiles == 0} {
      dict set ::balance_buffers [$inst getName] $below_registers
    }
    incr registers $below_registers
    incr tiles $below_tiles
  }
  return [list $registers $tiles]
}
set ::balance_buffers {}
balance_walk [[ord::get_db_block] findNet clk]
set ::balance_candidates {}
dict for {name registers} $::balance_buffers {
  if {$registers >= $::balance_min_registers} {
    lappend ::balance_candidates $name
  }
}

proc balance_twin {master flavour} {
  regsub {_(R|L|SL)$} $master "_$flavour" twin
  return $twin
}

proc balance_use {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

set gap [balance_gap]
set cost [balance_cost $gap]
puts "Clock balance: [llength $::balance_candidates] buffers of the controller's tree with $::balance_min_registers registers or more"
puts "Clock balance: [balance_line $gap]"
set balance_changes 0
for {set round 0} {$round < $::balance_rounds} {incr round} {
  set best $cost
  set choice {}
  foreach name $::balance_candidates {
    set original [get_property [get_cells $name] ref_name]
    foreach flavour {R L SL} {
      set master [balance_twin $original $flavour]
      if {$master eq $original || ![llength [get_lib_cells -quiet */$master]]} continue
      balance_use $name $master
      set trial [balance_cost [balance_gap]]
      if {$trial < $best - $::balance_step} {
        set best $trial
        set choice [list $name $original $master]
      }
    }
    balance_use $name $original
  }
  if {![llength $choice]} {
    break
  }
  lassign $choice name original master
  balance_use $name $master
  set gap [balance_gap]
  set cost [balance_cost $gap]
  incr balance_changes
  puts "Clock balance: $name $original to $master, [balance_line $gap]"
}
puts "Clock balance: $balance_changes buffers changed, [balance_line $gap]"
