# Cells of a level by origin, from the names that synthesis and each repair give them:
# synthesized logic, port buffers, hold buffers, slew and length repair, clock tree, ties
read_db $::env(DESIGN_DB)
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set origin block
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    set origin fill_and_taps
  } elseif {[regexp {^(TIEHI|TIELO)} [$master getName]]} {
    set origin tie
  } elseif {[regexp {^(clkbuf|clkload|cts)} $name]} {
    set origin clock_tree
  } elseif {[regexp {^(hold|input|output|rebuffer|split|load_slew|wire|max_length|max_cap|remap|gate_clone|sizeup)} $name match prefix]} {
    set origin $prefix
  } else {
    set origin synthesized
  }
  dict incr counts $origin
}
set total 0
dict for {origin count} $counts {
  if {$origin ni {block fill_and_taps}} {
    incr total $count
  }
  puts "cell-origins $origin $count"
}
puts "cell-origins placed_cells $total"
