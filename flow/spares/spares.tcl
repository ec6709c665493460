# Spare cells, placed in clusters after global placement
# Every spare is an RVT cell at the smallest drive outside the level's dont-use list. Gates
# take their inputs from tie cells of their own cluster and leave their outputs open, and
# they, their ties and the tie nets are dont_touch, so that repair, hold fixing and leakage
# recovery leave them as placed. Flops are scan flops on the free-running clock of their
# region, with the scan enable of a nearby flop, and are stitched into the chains of their
# clock domain like every other flop. They are not dont_touch, because the clock tree
# builder must drive them. A metal-only change rewires their data pins.

set ::spare_block [ord::get_db_block]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]
set ::spare_row_height [[[lindex [$::spare_block getRows] 0] getSite] getHeight]
set ::spare_site_width [[[lindex [$::spare_block getRows] 0] getSite] getWidth]

# Inputs of each gate type that a tie holds low
set ::spare_inputs {
  INVx1 {A} BUFx2 {A} NAND2x1 {A B} NOR2x1 {A B} AND2x2 {A B} OR2x2 {A B}
  AOI21x1 {A1 A2 B} OAI21x1 {A1 A2 B} AO22x1 {A1 A2 B1 B2} AOI22x1 {A1 A2 B1 B2}
  XOR2x1 {A B} XNOR2x1 {A B}
}
set ::spare_tie_fanout 16

proc spare_master {type} {
  set master [[ord::get_db] findMaster ${type}_ASAP7_75t_R]
  if {$master eq "NULL"} {
    utl::error FLW 950 "No cell ${type}_ASAP7_75t_R for the spares."
  }
  return $master
}

# Centre of a list of instances, in database units
proc spare_centre {insts} {
  if {[llength $insts] == 0} {
    utl::error FLW 951 "No instance to place a spare cluster by."
  }
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Registers among the standard cells whose names match a pattern
proc spare_registers {pattern} {
  set registers {}
  foreach inst [$::spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && [string match $pattern [$inst getName]]} {
      lappend registers $inst
    }
  }
  return $registers
}

# Scan flop nearest to a point whose clock port is the given one, for its scan enable net
proc spare_enable_net {x y} {
  set best ""
  set best_distance 0
  foreach inst [$::spare_block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [string match *spare_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "No scan flop to take the spares' scan enable from."
  }
  return [[$best findITerm SE] getNet]
}

# One cluster: gates as {type count ...}, flops as {clock_port count ...}, packed in rows
# of about the given width around a centre in database units, each cell named after the
# cluster. Detailed placement legalizes them where they stand.
proc spare_cluster {name x y gates flops {width_um 6.0}} {
  set block $::spare_block
  set width [expr {round($width_um * $::spare_dbu)}]
  set cells {}

  # Gates
  set pins {}
  set gate_cells {}
  foreach {type count} $gates {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [spare_master $type] ${name}_[string tolower $type]_$i]
      lappend cells $inst
      lappend gate_cells $inst
      foreach pin [dict get $::spare_inputs $type] {
        lappend pins [$inst findITerm $pin]
      }
    }
  }

  # Flops, with the scan input on their own output until stitching
  set enable [spare_enable_net $x $y]
  set flop_master [spare_master SDFHx1]
  set flop_count 0
  foreach {clock count} $flops {
    set clock_net [[$block findBTerm $clock] getNet]
    if {$clock_net eq "NULL"} {
      utl::error FLW 953 "Clock port $clock has no net for the spares."
    }
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block $flop_master ${name}_flop_${clock}_$i]
      set output [odb::dbNet_create $block ${name}_flop_${clock}_${i}_qn]
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] connect $enable
      [$inst findITerm QN] connect $output
      [$inst findITerm SI] connect $output
      lappend pins [$inst findITerm D]
      lappend cells $inst
      incr flop_count
    }
  }

  # Ties, each holding up to spare_tie_fanout inputs low
  set tie_master [spare_master TIELOx1]
  set ties 0
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$ties]
    set net [odb::dbNet_create $block ${name}_low_$ties]
    [$tie findITerm L] connect $net
    foreach pin [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]] {
      $pin connect $net
    }
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    lappend cells $tie
    incr ties
  }
  foreach inst $gate_cells {
    $inst setDoNotTouch 1
  }

  # Rows of the given width, centred on the point
  set rows [expr {max(1, int(ceil([spare_width $cells] / double($width))))}]
  set x0 [expr {$x - $width / 2}]
  set y0 [expr {$y - $rows * $::spare_row_height / 2}]
  set cursor 0
  set row 0
  foreach inst $cells {
    set cell_width [[$inst getMaster] getWidth]
    if {$cursor > 0 && $cursor + $cell_width > $width} {
      set cursor 0
      incr row
    }
    spare_place $inst [expr {$x0 + $cursor}] [expr {$y0 + $row * $::spare_row_height}]
    incr cursor $cell_width
  }
  lappend ::spare_clusters [list $name $x $y [llength $cells] $flop_count]
  return $cells
}

proc spare_width {cells} {
  set total 0
  foreach inst $cells {
    incr total [[$inst getMaster] getWidth]
  }
  return $total
}

# Inside the core, on the site and row grid
proc spare_place {inst x y} {
  set core [$::spare_block getCoreArea]
  set master [$inst getMaster]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $::spare_site_width * $::spare_site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $::spare_row_height * $::spare_row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Record of the clusters, and the farthest register from its nearest cluster
proc spare_report {registers} {
  set farthest 0
  foreach inst $registers {
    set box [$inst getBBox]
    set nearest -1
    foreach cluster $::spare_clusters {
      lassign $cluster name x y
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set farthest [expr {max($farthest, $nearest)}]
  }
  set area 0
  set count 0
  foreach inst [$::spare_block getInsts] {
    if {[string match *spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
      incr count
    }
  }
  foreach cluster $::spare_clusters {
    lassign $cluster name x y cells flops
    utl::info FLW 954 [format "Spare cluster %s at (%.1f, %.1f) um: %d cells, %d flops." \
      $name [expr {double($x) / $::spare_dbu}] [expr {double($y) / $::spare_dbu}] $cells $flops]
  }
  utl::info FLW 955 [format "Spares: %d cells in %d clusters, %.2f um2; farthest register %.1f um from a cluster." \
    $count [llength $::spare_clusters] [expr {$area / $::spare_dbu / $::spare_dbu}] \
    [expr {$farthest / $::spare_dbu}]]
}

set ::spare_clusters {}
