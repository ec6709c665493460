# Tile pins by edge and band, found by port name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# Ports matching a pattern, bits of a bus in index order
proc tile_ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[(\d+)\]$} $name -> bit
      lappend found [list [regsub {\[\d+\]$} $name ""] $bit $name]
    }
  }
  return [lmap entry [lsort -index 0 [lsort -index 1 -integer $found]] { lindex $entry 2 }]
}

# Centre of the track nearest a position
proc tile_track {block layer direction position} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set dbu [$block getDbUnitsPerMicron]
  set tracks [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} { set best $track }
  }
  return [expr {$best / double($dbu)}]
}

# Pins are 0.192 um long, so their centres lie this far inside the die
set reach 0.096

# Ring, return and status links
# Each pin on the west edge pairs with the pin of the same field and bit on the east
# edge, so the link to the next tile runs straight across the channel. The links fill
# the inner (south) half, operand rings lowest, where the operand datapaths run.
set pairs {}
foreach {west east} {cw_in_ cw_out_ ccw_out_ ccw_in_ ret_in_ ret_out_ sts_in_ sts_out_} {
  foreach name [tile_ports $block ${west}*] {
    set partner [string map [list $west $east] $name]
    if {[$block findBTerm $partner] eq "NULL"} {
      utl::error FLW 901 "Port $name has no partner $partner on the east edge."
    }
    lappend pairs $name $partner
  }
}

set layer $::env(PIN_LAYER_EAST_WEST)
set bottom 2.0
set top [expr {$height / 2 - 1.0}]
set count [expr {[llength $pairs] / 2}]
set step [expr {($top - $bottom) / $count}]
set index 0
foreach {west east} $pairs {
  set y [tile_track $block $layer y [expr {$bottom + ($index + 0.5) * $step}]]
  place_pin -pin_name $west -layer $layer -location [list $reach $y] -pin_size {0.192 0.024} -force_to_die_boundary
  place_pin -pin_name $east -layer $layer -location [list [expr {$width - $reach}] $y] -pin_size {0.192 0.024} -force_to_die_boundary
  incr index
}

# Group ports along the outer (north) edge
set layer $::env(PIN_LAYER_NORTH_SOUTH)
set group [concat [tile_ports $block grp_eject_*] [tile_ports $block grp_inject_*]]
set left 2.0
set step [expr {($width - 2 * $left) / [llength $group]}]
set index 0
foreach name $group {
  set x [tile_track $block $layer x [expr {$left + ($index + 0.5) * $step}]]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$height - $reach}]] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# Clock, reset and scan along the inner (south) edge, clock in the middle
set south [concat [tile_ports $block scan_in*] rst_n clk scan_en [tile_ports $block scan_out*]]
set middle [lsearch $south clk]
set index 0
foreach name $south {
  set x [tile_track $block $layer x [expr {$width / 2 + ($index - $middle) * 1.0}]]
  place_pin -pin_name $name -layer $layer -location [list $x $reach] -pin_size {0.024 0.192} -force_to_die_boundary
  incr index
}

# Every port must have been placed
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 902 "Port [$bterm getName] has no place on the outline."
  }
}
