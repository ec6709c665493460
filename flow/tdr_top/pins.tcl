# Top ports: each group port straight over its tile's pin, the rest on the west edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]

# Group ports take the x and layer of the tile pin on their net
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match grp_* $port]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "tdr_tile"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$port reaches no tile pin"
  }
  set pin_box [$target getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set layer [[[lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
  set tile_box [[$target getInst] getBBox]
  if {[$tile_box yMin] > [$die yMax] / 2} {
    set y $die_top
  } else {
    set y 0
  }
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# West edge, bottom to top: scan, drain, clocks and core reset at the middle, operands and
# descriptors, then the register port. Pins stand on every few tracks of their layer.
set west_layer $::env(TDR_WEST_PIN_LAYER)
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $west_layer]]
set track_y [$tracks getGridY]
set track_origin [lindex $track_y 0]
set track_step [expr {[lindex $track_y 1] - $track_origin}]
set tracks_apart [expr {round($::env(TDR_WEST_PIN_PITCH) * $dbu / $track_step)}]
set middle_track [expr {round(([$die yMax] / 2 - $track_origin) / double($track_step))}]

proc ports_named {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach port [get_ports -quiet $pattern] {
      lappend matched [get_name $port]
    }
    if {$matched eq ""} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Places ports on tracks from the given track, every few tracks up (step 1) or down (step -1)
proc place_west {ports track step} {
  upvar 1 west_layer layer track_origin origin track_step pitch tracks_apart apart dbu dbu
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list 0 [expr {($origin + $track * $pitch) / double($dbu)}]] -force_to_die_boundary
    incr track [expr {$step * $apart}]
  }
  return $track
}

set middle_ports [ports_named {clk rst_n scan_en}]
set below [ports_named {gb_drain_valid gb_drain_ready gb_drain_tag* gb_drain_data*}]
set lowest [ports_named {scan_in* scan_out*}]
set above [ports_named {gb_op_valid gb_op_ready gb_op_data* gb_desc_valid gb_desc_ready gb_desc_data*}]
set highest [ports_named {reg_clk reg_rst_n cfg_req cfg_ack cfg_write cfg_addr* cfg_wdata* cfg_rdata*}]

# A gap of eight pin places parts the groups
set gap [expr {8 * $tracks_apart}]
place_west $middle_ports [expr {$middle_track - $tracks_apart}] 1
set next [place_west $below [expr {$middle_track - 2 * $tracks_apart}] -1]
place_west $lowest [expr {$next - $gap}] -1
set next [place_west $above [expr {$middle_track + 2 * $tracks_apart}] 1]
place_west $highest [expr {$next + $gap}] 1

# Every port has one pin, wholly inside the die
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place on the edge"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "the pin of [$bterm getName] reaches out of the die"
  }
}
