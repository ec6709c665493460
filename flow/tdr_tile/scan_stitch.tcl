# Scan chains stitched by location after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 4
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set total [llength $flops]
if {$total < $chains} {
  utl::error FLW 921 "Only $total scan flops for $chains chains."
}

# One half column in bands, rising or falling, each band crossed the other way from the last
proc snake {flops band rising} {
  set rows {}
  foreach flop $flops {
    dict lappend rows [expr {[lindex $flop 2] / $band}] $flop
  }
  set order {}
  set forward 1
  set keys [lsort -integer [dict keys $rows]]
  if {!$rising} { set keys [lreverse $keys] }
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$forward} { set row [lreverse $row] }
    lappend order {*}$row
    set forward [expr {!$forward}]
  }
  return $order
}

# Quarters of equal count
# Chain c takes the c-th quarter of the flops from the left. It climbs the left half of its
# quarter and comes back down the right half, so both of its ends lie near the scan ports
# in the middle of the south edge.
set by_x [lsort -integer -index 1 $flops]
set start 0
set lengths {}
for {set c 0} {$c < $chains} {incr c} {
  set length [expr {$total / $chains + ($c < $total % $chains ? 1 : 0)}]
  set quarter [lrange $by_x $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {($length + 1) / 2}]
  set order($c) [concat \
    [snake [lrange $quarter 0 [expr {$half - 1}]] $band 1] \
    [snake [lrange $quarter $half end] $band 0]]
  lappend lengths $length
}

# Port buffers
# The scan ports had no loads when the ports were buffered, so they get their buffers here,
# placed at the pin. Detailed placement legalizes them.
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer_master eq "NULL"} {
  utl::error FLW 924 "No cell $::env(SCAN_PORT_BUFFER) for the scan port buffers."
}
proc pin_location {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc place_near {inst location} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $location x y
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitching
set wire 0
set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "chain\tlength\tinverted\tfirst\tlast"
for {set c 0} {$c < $chains} {incr c} {
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set out_port [$block findBTerm "scan_out\[$c\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} {
    utl::error FLW 922 "Chain $c has no scan_in or scan_out port."
  }

  # Input buffer
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$c]
  [$buffer findITerm A] connect [$in_port getNet]
  set link [odb::dbNet_create $block scan_in_chain_$c]
  [$buffer findITerm Y] connect $link
  place_near $buffer [pin_location $in_port]
  set previous [pin_location $in_port]

  # Flops in order, each scan input on the output of the one before
  foreach flop $order($c) {
    lassign $flop inst x y
    set scan_in [$inst findITerm SI]
    $scan_in disconnect
    $scan_in connect $link
    set link [[$inst findITerm QN] getNet]
    set wire [expr {$wire + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    set previous [list $x $y]
  }

  # Output buffer, which takes the port off the tie that held it low
  # A tie left with no load goes too, or a netlist written from the layout would give it the
  # port's net name and so a second driver on the port.
  set tie_net [$out_port getNet]
  $out_port disconnect
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if {[regexp {^TIE(HI|LO)} [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$c]
  [$buffer findITerm A] connect $link
  set port_net [odb::dbNet_create $block scan_out_chain_$c]
  $out_port connect $port_net
  [$buffer findITerm Y] connect $port_net
  place_near $buffer [pin_location $out_port]
  set wire [expr {$wire + abs([lindex [pin_location $out_port] 0] - [lindex $previous 0]) \
    + abs([lindex [pin_location $out_port] 1] - [lindex $previous 1])}]

  # Each SDFH drives QN alone, so a chain of n flops shows its input inverted when n is odd
  set length [llength $order($c)]
  puts $record [join [list $c $length [expr {$length % 2}] \
    [[lindex $order($c) 0 0] getName] [[lindex $order($c) end 0] getName]] \t]
}
close $record
global_connect

utl::info FLW 923 [format "Stitched %d scan flops into %d chains of %s, %.0f um of chain wire by Manhattan distance." \
  $total $chains [join $lengths /] [expr {$wire / double($dbu)}]]
