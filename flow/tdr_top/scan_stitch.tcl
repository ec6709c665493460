# Scan chains 48 to 51 of the top, stitched by location after global placement
source [file join [file dirname [info script]] .. scan_chain.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set core_chains {48 49 50}
set register_chain 51

# Clock port at the root of a flop's clock, through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      break
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [lindex [scan_drivers $net] 0]
    if {$driver eq ""} {
      break
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 931 "No clock port found behind [$inst getName]."
}

# First stage of a synchronizer, which no chain may end on
proc first_stage {flop} {
  return [string match {*.meta$*} [[lindex $flop 0] getName]]
}

# Flops by clock domain, the reset tree being every core flop outside the controller
set controller "$::env(TDR_CTRL_INSTANCE)."
set core_flops {}
set tree_flops {}
set register_flops {}
foreach flop [scan_flops $block] {
  set inst [lindex $flop 0]
  switch -- [clock_root $inst] {
    clk {
      if {[string first $controller [$inst getName]] == 0} {
        lappend core_flops $flop
      } else {
        lappend tree_flops $flop
      }
    }
    reg_clk {
      lappend register_flops $flop
    }
    default {
      utl::error FLW 932 "Flop [$inst getName] is on neither clk nor reg_clk."
    }
  }
}
if {[llength $core_flops] < [llength $core_chains] || [llength $register_flops] == 0} {
  utl::error FLW 933 "Too few flops for the top's chains: [llength $core_flops] core, [llength $register_flops] register."
}

# Three core slices of equal length, the reset tree counted into the middle one
# Each slice climbs its west half and comes back down its east half, so both ends lie by
# the scan ports on the west edge. The registers of the reset tree stand by the tiles along
# the centre channel, so they go into the middle chain at its turn, where the long way out
# and back lies between flops, which have the whole period.
set total [expr {[llength $core_flops] + [llength $tree_flops]}]
set by_y [lsort -integer -index 2 $core_flops]
set start 0
for {set slice 0} {$slice < 3} {incr slice} {
  set length [expr {$total / 3 + ($slice < $total % 3 ? 1 : 0)}]
  if {$slice == 1} {
    set length [expr {$length - [llength $tree_flops]}]
  }
  set chain [lindex $core_chains $slice]
  set order($chain) [scan_loop [lrange $by_y $start [expr {$start + $length - 1}]] $band]
  incr start $length
}
set turn [expr {[llength $order(49)] / 2}]
set order(49) [concat [lrange $order(49) 0 [expr {$turn - 1}]] [lsort -integer -index 1 $tree_flops] \
  [lrange $order(49) $turn end]]
set order($register_chain) [scan_loop $register_flops $band]

# A chain that would end on a synchronizer's first stage ends one flop earlier instead
foreach chain [concat $core_chains $register_chain] {
  set flops $order($chain)
  set moves 0
  while {[first_stage [lindex $flops end]] && $moves < [llength $flops]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    incr moves
  }
  if {[first_stage [lindex $flops end]]} {
    utl::error FLW 934 "Chain $chain can only end on a synchronizer's first stage."
  }
  set order($chain) $flops
}

# Stitching
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 935 "No cell $::env(SCAN_PORT_BUFFER) for the scan port buffers."
}
set wire 0
foreach chain [concat $core_chains $register_chain] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 936 "Chain $chain has no scan_in or scan_out port."
  }
  set wire [expr {$wire + [scan_stitch $block scan_chain_$chain $order($chain) $in_port $out_port $buffer_master]}]
}
global_connect

# Record of all chains for the shift simulation
# Each SDFH drives QN alone, so a chain of n flops shows its input inverted when n is odd.
# The tiles' chains are those of the tile's own record.
set tile_record [open $::env(TILE_SCAN_RECORD)]
set tile_chains {}
foreach line [lrange [split [string trim [read $tile_record]] \n] 1 end] {
  lassign [split $line \t] chain length inverted first last
  dict set tile_chains $chain [list $length $inverted $first $last]
}
close $tile_record
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tlength\tinverted\tfirst\tlast"
for {set stop 0} {$stop < 12} {incr stop} {
  dict for {chain fields} $tile_chains {
    lassign $fields length inverted first last
    puts $record [join [list [expr {4 * $stop + $chain}] $length $inverted \
      "g_stop\[$stop\].u_tile/$first" "g_stop\[$stop\].u_tile/$last"] \t]
  }
}
set lengths {}
foreach chain [concat $core_chains $register_chain] {
  set length [llength $order($chain)]
  lappend lengths $length
  puts $record [join [list $chain $length [expr {$length % 2}] \
    [[lindex $order($chain) 0 0] getName] [[lindex $order($chain) end 0] getName]] \t]
}
close $record

utl::info FLW 937 [format "Stitched %d core and %d register-clock flops into chains 48 to 51 of %s, %.0f um of chain wire by Manhattan distance." \
  $total [llength $register_flops] [join $lengths /] [expr {$wire / double([$block getDbUnitsPerMicron])}]]
