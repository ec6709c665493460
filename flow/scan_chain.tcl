# Scan chain procedures shared by the levels' stitching scripts
# A flop is given as {instance x y}, with its centre in database units.

# Scan flops of the block, optionally only those that a filter command accepts
proc scan_flops {block {filter ""}} {
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    if {$filter ne "" && ![{*}$filter $inst]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

# One stretch of flops in bands of rows, rising or falling, each band crossed the other way
# from the last
proc scan_snake {flops band rising} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $rows]]
  if {!$rising} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# A stretch that climbs its west half and comes back down its east half, so that both ends
# lie at its foot
proc scan_loop {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {([llength $by_x] + 1) / 2}]
  return [concat \
    [scan_snake [lrange $by_x 0 [expr {$half - 1}]] $band 1] \
    [scan_snake [lrange $by_x $half end] $band 0]]
}

proc scan_pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Puts a new cell at a point, inside the core; detailed placement legalizes it
proc scan_place_near {inst location} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $location x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Takes an output port off whatever held it until stitching. A buffer or tie cell that is
# left without loads is removed, and so is a net left with nothing on it.
proc scan_free_output {block port} {
  set net [$port getNet]
  if {$net eq "NULL"} {
    return
  }
  $port disconnect
  set nets [list $net]
  set cells [scan_drivers $net]
  while {[llength $cells]} {
    set cells [lassign $cells inst]
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
      set pin_net [$iterm getNet]
      if {$pin_net eq "NULL"} {
        continue
      }
      if {[$iterm isOutputSignal] && ([llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]] > 0)} {
        set loaded 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $pin_net
      }
    }
    if {$loaded} {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      lappend nets $input
      lappend cells {*}[scan_drivers $input]
    }
  }
  set seen {}
  foreach net $nets {
    set name [$net getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc scan_drivers {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Stitches flops in order from an input port to an output port, with a buffer at each port.
# Each scan input is moved to the output of the flop before. Returns the chain's wire by
# Manhattan distance, in database units.
proc scan_stitch {block name flops in_port out_port buffer_master} {
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block ${name}_in]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master ${name}_in_buffer]
  [$buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block ${name}_first]
  [$buffer findITerm Y] connect $link
  scan_place_near $buffer [scan_pin_location $in_port]

  set wire 0
  set previous [scan_pin_location $in_port]
  foreach flop $flops {
    lassign $flop inst x y
    set scan_in [$inst findITerm SI]
    set old [$scan_in getNet]
    $scan_in disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
    $scan_in connect $link
    set link [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }

  scan_free_output $block $out_port
  set buffer [odb::dbInst_create $block $buffer_master ${name}_out_buffer]
  [$buffer findITerm A] connect $link
  set port_net [odb::dbNet_create $block ${name}_out]
  $out_port connect $port_net
  [$buffer findITerm Y] connect $port_net
  scan_place_near $buffer [scan_pin_location $out_port]
  lassign [scan_pin_location $out_port] x y
  return [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
}
