# Twelve tiles in stop order, north row R0 west to east, south row R180 east to west
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdr_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] != 12} {
  error "expected 12 instances of tdr_tile, found [llength $tiles]"
}

# Follow the clockwise ring: each tile's cw_out_valid drives the next tile's cw_in_valid
set next [dict create]
foreach tile $tiles {
  set net [[$tile findITerm cw_out_valid] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "cw_in_valid" && [[[$iterm getInst] getMaster] getName] eq "tdr_tile"} {
      dict set next $tile [$iterm getInst]
    }
  }
}
set fed [dict values $next]
set first {}
foreach tile $tiles {
  if {[lsearch -exact $fed $tile] < 0} {
    lappend first $tile
  }
}
if {[llength $first] != 1} {
  error "the clockwise ring does not start at exactly one tile: [llength $first] candidates"
}
set stops [lindex $first 0]
while {[dict exists $next [lindex $stops end]]} {
  lappend stops [dict get $next [lindex $stops end]]
}
if {[llength $stops] != 12} {
  error "the clockwise ring links [llength $stops] tiles, not 12"
}

# One pin per pin layer stands for all on that layer: the tile's pins sit on its own tracks,
# which repeat the top's. Each entry gives the axis across the layer, the pin's centre in the
# tile's own frame, and the top's track origin and pitch on that axis, all in database units.
set references {}
foreach mterm [$tile_master getMTerms] {
  if {[$mterm getSigType] ne "SIGNAL"} {
    continue
  }
  set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
  set layer [$shape getTechLayer]
  if {[dict exists $references [$layer getName]]} {
    continue
  }
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set axis y
  } else {
    set tracks [$grid getGridX]
    set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set axis x
  }
  dict set references [$layer getName] [list $axis $centre [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}

# Nearest origin to a target on one axis that is on the site or row grid and puts every
# reference pin of that axis on a track; R180 mirrors the pins across the tile
proc tile_origin {target step axis size orientation references} {
  set base [expr {round(double($target) / $step) * $step}]
  for {set tries 0} {$tries < 400} {incr tries} {
    set shift [expr {($tries + 1) / 2 * ($tries % 2 ? 1 : -1)}]
    set origin [expr {$base + $shift * $step}]
    set fits 1
    dict for {layer reference} $references {
      lassign $reference pin_axis centre track_origin pitch
      if {$pin_axis ne $axis} {
        continue
      }
      set position [expr {$orientation eq "R0" ? $origin + $centre : $origin + $size - $centre}]
      if {($position - $track_origin) % $pitch != 0} {
        set fits 0
      }
    }
    if {$fits} {
      return $origin
    }
  }
  error "no origin near $target on the $axis axis puts the tile's pins on tracks"
}

set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set width [$tile_master getWidth]
set height [$tile_master getHeight]
foreach tile $stops stop {0 1 2 3 4 5 6 7 8 9 10 11} {
  if {$stop < 6} {
    set column $stop
    set row_y $north_row_y
    set orientation R0
  } else {
    set column [expr {11 - $stop}]
    set row_y $south_row_y
    set orientation R180
  }
  set x [tile_origin [expr {round([lindex $column_x $column] * $dbu)}] $site_step x $width $orientation $references]
  set y [tile_origin [expr {round($row_y * $dbu)}] $row_step y $height $orientation $references]
  place_macro -macro_name [$tile getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $tile setPlacementStatus FIRM
  puts [format "Stop %2d %-24s %s at %.3f %.3f" $stop [$tile getName] $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Every signal pin of a tile must lie on a routing track of its layer
set on_track [dict create]
foreach grid [$block getTrackGrids] {
  set layer [[$grid getTechLayer] getName]
  foreach x [$grid getGridX] {
    dict set on_track $layer x $x 1
  }
  foreach y [$grid getGridY] {
    dict set on_track $layer y $y 1
  }
}
set off_track {}
foreach tile $stops {
  foreach iterm [$tile getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    if {[[[$db getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set axis y
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set axis x
    }
    if {![dict exists $on_track $layer $axis $centre]} {
      lappend off_track "[$tile getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $off_track]} {
  error "[llength $off_track] tile pins off the track grid, such as [lrange $off_track 0 4]"
}

# Channels as placed; none may pass 12 um
set boxes {}
foreach tile $stops {
  lappend boxes [$tile getBBox]
}
set die [$block getDieArea]
set row_gaps {}
for {set stop 0} {$stop < 5} {incr stop} {
  lappend row_gaps [expr {double([[lindex $boxes [expr {$stop + 1}]] xMin] - [[lindex $boxes $stop] xMax]) / $dbu}]
  lappend row_gaps [expr {double([[lindex $boxes [expr {10 - $stop}]] xMin] - [[lindex $boxes [expr {11 - $stop}]] xMax]) / $dbu}]
}
set centre [expr {double([[lindex $boxes 0] yMin] - [[lindex $boxes 11] yMax]) / $dbu}]
set east [expr {double([$die xMax] - max([[lindex $boxes 5] xMax], [[lindex $boxes 6] xMax])) / $dbu}]
set north [expr {double([$die yMax] - [[lindex $boxes 0] yMax]) / $dbu}]
set south [expr {double([[lindex $boxes 11] yMin] - [$die yMin]) / $dbu}]
puts [format "Channels: in the rows %.3f to %.3f um, between the rows %.3f um, east %.3f um; port strips north %.3f um, south %.3f um" \
  [tcl::mathfunc::min {*}$row_gaps] [tcl::mathfunc::max {*}$row_gaps] $centre $east $north $south]
foreach channel [concat $row_gaps $centre $east] {
  if {$channel > 12.0} {
    error "a channel of $channel um is wider than 12 um"
  }
}
