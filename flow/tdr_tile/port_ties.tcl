# One tie cell for each constant output port
# Synthesis drives the constant outputs (the top bits of both mask outputs) from one tie cell
# through a buffer each, and placement's repair takes the buffers out, which leaves both
# ports on one net. Inside the tile that is one net, but the top joins each port to a
# different neighbour, and so the two neighbours would be shorted through the tile. Each
# constant output gets a tie cell of its own here, kept from later repairs. The cell and its
# net take different names, since a netlist may not give an instance and a wire one name.
# The scan outputs are left alone, since the chains take them off their ties when they are
# stitched.

set block [ord::get_db_block]

proc tdr_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Tie cell behind a chain of buffers, or NULL
proc tdr_tie_behind {net} {
  while {$net ne "NULL"} {
    set driver [tdr_driver $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master]} {
      return $driver
    }
    if {![regexp {^BUF} $master]} {
      return NULL
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

set given 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT" || [string match scan_* [$port getName]]} {
    continue
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tie [tdr_tie_behind $net]
  if {$tie eq "NULL"} {
    continue
  }
  set name [string map {[ _ ] _} [$port getName]]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $port disconnect
  $net setDoNotTouch $kept
  set port_net [odb::dbNet_create $block port_tie_$name]
  $port connect $port_net
  set inst [odb::dbInst_create $block [[$tie getInst] getMaster] port_tie_cell_$name]
  [$inst findITerm [[$tie getMTerm] getName]] connect $port_net
  set_dont_touch [list [get_cells [$inst getName]] [get_nets [$port_net getName]]]
  incr given
}

# Buffers and ties that drive nothing any more
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|TIEHI|TIELO)} [[$inst getMaster] getName]] || [string match port_tie_cell_* [$inst getName]]} {
      continue
    }
    set loads 0
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set out_net [$iterm getNet]
        lappend nets $out_net
        incr loads [expr {[llength [$out_net getITerms]] - 1 + [llength [$out_net getBTerms]]}]
      }
    }
    if {[llength $nets] && $loads == 0} {
      odb::dbInst_destroy $inst
      foreach out_net $nets {
        odb::dbNet_destroy $out_net
      }
      set removed 1
    }
  }
}
puts "port ties: $given constant output ports given a tie cell of their own"
