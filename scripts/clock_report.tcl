# Clock arrivals of one level at one corner: registers, hardened blocks and port registers
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set wires extracted
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimate"
}

set level $::env(LEVEL)
set corner $::env(CORNER)
set pin_spread_limit $::env(BLOCK_PIN_SPREAD_PS)
set port_skew_limit $::env(PORT_SKEW_PS)
set balance_limit $::env(BALANCE_PS)
set failures {}
set figures {}

# Midway between early and late, as sign-off takes the mean that port budgets count from
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e20 || abs($early) > 1e20} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

proc note {line} {
  puts "clock-report $::level $::corner $line"
}

proc miss {line} {
  lappend ::failures $line
  note "FAIL $line"
}

# A block's own registers are reached at its clock pin's arrival plus the insertion delay
# that its timing view gives at that pin's slew, midway between the view's early and late
# clock tree paths.
# Clock tree path tables of a block's clock pin in its timing view:
# {min|max {index values}}, rising edge
proc clock_tree_tables {lib_file cell clock_pin} {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set templates {}
  foreach {all name index} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{\s*variable_1\s*:\s*\w+\s*;\s*index_1\s*\(\s*"([^"]*)"} $text] {
    dict set templates $name [split [string map {" " ""} $index] ,]
  }
  if {![regexp -indices "cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} {
    return {}
  }
  set start [lindex $found 0]
  set pin_start [string first "pin(\"$clock_pin\")" $text $start]
  set pin_end [string first "pin(" $text [expr {$pin_start + 5}]]
  if {$pin_start < 0} {
    return {}
  }
  set block [string range $text $pin_start [expr {$pin_end < 0 ? "end" : $pin_end - 1}]]
  set tables {}
  foreach {all kind template values} [regexp -all -inline {timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $block] {
    dict set tables $kind [list [dict get $templates $template] [split [string map {" " ""} $values] ,]]
  }
  return $tables
}

proc interpolate {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $index [expr {$i + 1}]] || $i == $last - 1} {
      set x0 [lindex $index $i]
      set x1 [lindex $index [expr {$i + 1}]]
      set y0 [lindex $values $i]
      set y1 [lindex $values [expr {$i + 1}]]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return [lindex $values 0]
}

# Registers that the tree reaches, and the clock pins of hardened blocks
set block_pins {}
foreach inst [get_cells *] {
  if {[get_property $inst is_macro]} {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {[get_property $pin is_clock]} {
        lappend block_pins $pin
      }
    }
  }
}

# A top whose block views were not read would show no block pins at all
set expected_blocks [expr {[info exists ::env(BLOCK_PINS)] ? $::env(BLOCK_PINS) : 0}]
if {[llength $block_pins] != $expected_blocks} {
  miss "[llength $block_pins] clock pins of hardened blocks, not $expected_blocks"
}

# Input ports that carry data, and outputs, by clock; constants and asynchronous resets aside
set skip_ports {scan_en rst_n reg_rst_n}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set time [arrival $pin]
    if {$time ne ""} {
      dict set registers [get_full_name $pin] $time
    }
  }
  if {[dict size $registers] == 0} {
    miss "$name: no register with a propagated arrival"
    continue
  }
  set times [dict values $registers]
  set register_mean [mean $times]
  note [format "%s registers %d mean %.1f ps spread %.1f ps (%.1f to %.1f)" $name [dict size $registers] \
    $register_mean [spread $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  dict set figures $name registers [dict size $registers]
  dict set figures $name register_mean_ps $register_mean
  dict set figures $name register_spread_ps [spread $times]

  # Hardened blocks on this clock
  set pin_times {}
  set flop_times {}
  foreach pin $block_pins {
    if {[lsearch -exact [get_name [get_property $pin clocks]] $name] < 0} {
      continue
    }
    set time [arrival $pin]
    if {$time eq ""} {
      miss "$name: no arrival at [get_full_name $pin]"
      continue
    }
    set cell [get_property [$pin instance] ref_name]
    set tables [clock_tree_tables $::env(BLOCK_LIB) $cell [get_name [$pin port]]]
    if {![dict exists $tables min] || ![dict exists $tables max]} {
      miss "$name: the view of $cell gives no clock tree path for [get_name [$pin port]]"
      continue
    }
    set slew [get_property $pin slew_max_rise]
    set inside [expr {([interpolate [dict get $tables min] $slew] + [interpolate [dict get $tables max] $slew]) / 2.0}]
    lappend pin_times $time
    lappend flop_times [expr {$time + $inside}]
    note [format "%s block pin %s arrival %.1f ps slew %.1f ps insertion inside %.1f ps" \
      $name [get_full_name $pin] $time $slew $inside]
  }
  if {[llength $pin_times]} {
    set pin_spread [spread $pin_times]
    set block_mean [mean $flop_times]
    set offset [expr {$register_mean - $block_mean}]
    note [format "%s block pins %d spread %.1f ps (limit %s), block registers mean %.1f ps, own registers %+.1f ps from them (limit %s)" \
      $name [llength $pin_times] $pin_spread $pin_spread_limit $block_mean $offset $balance_limit]
    dict set figures $name block_pins [llength $pin_times]
    dict set figures $name block_pin_spread_ps $pin_spread
    dict set figures $name block_pin_mean_ps [mean $pin_times]
    dict set figures $name block_register_mean_ps $block_mean
    dict set figures $name own_minus_block_ps $offset
    if {$pin_spread > $pin_spread_limit} {
      miss [format "%s: block clock pins spread over %.1f ps" $name $pin_spread]
    }
    if {abs($offset) > $balance_limit} {
      miss [format "%s: own registers %+.1f ps from the blocks' registers" $name $offset]
    }
  }

  # Port registers: those that a data input reaches and those that launch to an output
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni $skip_ports} {
      lappend inputs $port
    }
  }
  set port_registers {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only] {
      set inst [$pin instance]
      if {$inst ne "NULL" && ![get_property $inst is_macro]} {
        foreach clock_pin [get_pins -of_objects $inst -filter "is_register_clock == 1"] {
          dict set port_registers [get_full_name $clock_pin] 1
        }
      }
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    set inst [$pin instance]
    if {$inst ne "NULL" && ![get_property $inst is_macro] && [get_property $pin is_register_clock]} {
      dict set port_registers [get_full_name $pin] 1
    }
  }
  set worst 0.0
  set worst_pin ""
  set counted 0
  foreach pin [dict keys $port_registers] {
    if {![dict exists $registers $pin]} {
      continue
    }
    incr counted
    set off [expr {abs([dict get $registers $pin] - $register_mean)}]
    if {$off > $worst} {
      set worst $off
      set worst_pin $pin
    }
  }
  note [format "%s port registers %d, farthest %.1f ps from the mean (limit %s) at %s" \
    $name $counted $worst $port_skew_limit $worst_pin]
  dict set figures $name port_registers $counted
  dict set figures $name port_skew_ps $worst
  if {$worst > $port_skew_limit} {
    miss [format "%s: port register %s is %.1f ps from the mean" $name $worst_pin $worst]
  }
}

# Record
set entries [list [format {"level": "%s", "corner": "%s", "wires": "%s", "failures": %d} $level $corner $wires [llength $failures]]]
dict for {clock values} $figures {
  set inner {}
  dict for {key value} $values {
    lappend inner [format {"%s": %s} $key $value]
  }
  lappend entries [format {"%s": {%s}} $clock [join $inner ", "]]
}
set handle [open $::env(OUT) w]
puts $handle "{[join $entries {, }]}"
close $handle

if {[llength $failures]} {
  note "FAIL, [llength $failures] figures out of bounds"
  exit 1
}
note "PASS"
