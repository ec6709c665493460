# Timing repair after the clock tree, 1.2 GHz grade
# Port budgets count from the mean clock arrival, which the constraints can only find once
# the tree is built, so they are read again before setup and hold are repaired at both
# corners.
# The parasitics come first: the constraints pick the reference pin of the port budgets by
# its clock arrival, which without wires lies up to 18 ps off the mean at FF, and at 833 ps
# the global-buffer inputs have no such margin between setup and hold.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Tile clock pins to one arrival, before repair times against them
source [file join [file dirname [info script]] .. tdr_top clock_trim.tcl]

# Port buffers stay
# Setup repair takes out a port's buffer where the path is faster without it, but every
# switching port needs one, so the nets between the ports and their buffers are left alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# Operand and descriptor inputs
# Each of these inputs feeds the skid register and, through one more level, the output
# register. Hold buffers on the net behind the input's buffer delay both, and took 82 ps
# of setup at SS from the output register, which the window at 833 ps cannot spare. That
# net is left alone, so that hold is mended on each register's own branch.
set kept 0
set first_gates {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match {gb_op_data*} [$bterm getName]] && ![string match {gb_desc_data*} [$bterm getName]]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  foreach iterm [$buffer getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    [$iterm getNet] setDoNotTouch 1
    incr kept
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $buffer} {
        lappend first_gates [$load getInst]
      }
    }
  }
}
puts "Input buffer nets left to their branches: $kept"

# The gate behind each such buffer selects between the input and the skid entry for both
# registers, so it sets the output register's setup and the skid register's hold at once,
# and repair, one move at a time, moves it in neither direction. It is made SLVT here, for
# setup, and the skid register's hold is then mended on its own branch.
set swapped 0
foreach inst [lsort -unique $first_gates] {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} {
    continue
  }
  set master [[ord::get_db] findMaster $faster]
  if {$master ne "NULL" && ![$master isSequential]} {
    $inst swapMaster $master
    incr swapped
  }
}
puts "Gates behind the input buffers made SLVT: $swapped"

# Port buffers held in place through the repair
# Without the controller's fence, the repair moved 2,164 port buffers 10 to 30 um off their
# pins as it sized them, which put 45 mm of wire on the group ports. They keep their places
# and sizes here and are free again for the routed ECO.
set held {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getType] eq "CORE"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "Port buffers held through the repair: [llength $held]"

repair_timing_helper

detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
