# Utilization of the tile, or the tile positions, channels and strips of the top, as placed
source [file join [file dirname [info script]] figures.tcl]

# The specification's floorplan targets
set channel_limit_um 12.0
set utilization_target_pct 60.0

read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set stage $::env(STAGE)
set die [$block getDieArea]
set core [$block getCoreArea]
set problems {}
set misses {}
set record [list check floorplan level $level stage $stage database $::env(DESIGN_DB) \
  die_width_um [expr {double([$die dx]) / $dbu}] die_height_um [expr {double([$die dy]) / $dbu}] \
  die_area_um2 [format %.1f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]]

if {$level eq "tdr_tile"} {
  # Cells and taps over the core, without fill and decap
  set cell_area 0.0
  set tap_area 0.0
  set cells 0
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
      set tap_area [expr {$tap_area + $area}]
      incr taps
    } elseif {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    } elseif {[$master isBlock]} {
      lappend problems "the tile holds a block, [$master getName]"
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$cells == 0 || $core_area <= 0} {
    lappend problems "no cells or no core in $::env(DESIGN_DB)"
    set core_area 1.0
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area) / $core_area}]
  lappend record cells $cells taps $taps cell_area_um2 [format %.1f $cell_area] tap_area_um2 [format %.1f $tap_area] \
    core_area_um2 [format %.1f $core_area] utilization_pct [format %.2f $utilization]
  set line [format "floorplan %s %s: %.1f%% of a %.1f um2 core (%d cells %.1f um2, %d taps %.1f um2), die %.3f x %.3f um" \
    $level $stage $utilization $core_area $cells $cell_area $taps $tap_area \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

  # The target applies at the floorplan, where the make include passes a tolerance. Later
  # stages are only reported, since repair and the clock tree add cells.
  if {[info exists ::env(UTILIZATION_TOLERANCE_PCT)]} {
    set tolerance $::env(UTILIZATION_TOLERANCE_PCT)
    lappend record utilization_target_pct $utilization_target_pct utilization_tolerance_pct $tolerance
    append line [format " (target %.0f%% within %s points)" $utilization_target_pct $tolerance]
    if {abs($utilization - $utilization_target_pct) > $tolerance} {
      lappend misses [format "utilization %.1f%% is more than %s points from %.0f%%" $utilization $tolerance $utilization_target_pct]
    }
  }
} else {
  # Tiles, found by their master, sorted into rows by their lower edge
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "tdr_tile"} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] [$inst getName]]
    }
  }
  set row_keys [lsort -integer [dict keys $rows]]
  set tiles [llength [concat {*}[dict values $rows]]]
  if {$tiles != 12 || [llength $row_keys] != 2} {
    lappend problems "expected two rows of six tiles, found $tiles tiles in [llength $row_keys] rows"
  }

  if {![llength $problems]} {
    set south [lsort -integer -index 0 [dict get $rows [lindex $row_keys 0]]]
    set north [lsort -integer -index 0 [dict get $rows [lindex $row_keys 1]]]
    if {[llength $south] != 6 || [llength $north] != 6} {
      lappend problems "rows of [llength $north] and [llength $south] tiles, not six each"
    }
  }

  if {![llength $problems]} {
    # Channels between neighbours in each row
    set row_channels {}
    foreach row [list $north $south] {
      for {set i 1} {$i < [llength $row]} {incr i} {
        lappend row_channels [expr {double([lindex $row $i 0] - [lindex $row [expr {$i - 1}] 1]) / $dbu}]
      }
    }

    # Between the rows, at the east end, the controller column and the port strips
    set south_top [tcl::mathfunc::max {*}[lmap tile $south { lindex $tile 3 }]]
    set north_bottom [tcl::mathfunc::min {*}[lmap tile $north { lindex $tile 2 }]]
    set east_edge [tcl::mathfunc::max {*}[lmap tile [concat $north $south] { lindex $tile 1 }]]
    set west_edge [tcl::mathfunc::min {*}[lmap tile [concat $north $south] { lindex $tile 0 }]]
    set north_top [tcl::mathfunc::max {*}[lmap tile $north { lindex $tile 3 }]]
    set south_bottom [tcl::mathfunc::min {*}[lmap tile $south { lindex $tile 2 }]]
    set centre_channel [expr {double($north_bottom - $south_top) / $dbu}]
    set east_channel [expr {double([$die xMax] - $east_edge) / $dbu}]
    set controller_column [expr {double($west_edge - [$die xMin]) / $dbu}]
    set north_strip [expr {double([$die yMax] - $north_top) / $dbu}]
    set south_strip [expr {double($south_bottom - [$die yMin]) / $dbu}]

    lappend record tiles $tiles \
      row_channel_min_um [format %.3f [tcl::mathfunc::min {*}$row_channels]] \
      row_channel_max_um [format %.3f [tcl::mathfunc::max {*}$row_channels]] \
      centre_channel_um [format %.3f $centre_channel] east_channel_um [format %.3f $east_channel] \
      controller_column_um [format %.3f $controller_column] \
      aspect [format %.3f [expr {double([$die dx]) / [$die dy]}]] \
      north_strip_um [format %.3f $north_strip] south_strip_um [format %.3f $south_strip] \
      channel_limit_um $channel_limit_um
    set line [format "floorplan %s %s: channels %.3f to %.3f um in the rows, %.3f um between them, %.3f um at the east end (at most %.0f um); controller column %.3f um; port strips %.3f um north, %.3f um south; die %.3f x %.3f um, %.1f um2" \
      $level $stage [tcl::mathfunc::min {*}$row_channels] [tcl::mathfunc::max {*}$row_channels] \
      $centre_channel $east_channel $channel_limit_um $controller_column $north_strip $south_strip \
      [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
      [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]

    foreach {name widths} [list "a channel in a row" $row_channels "the channel between the rows" [list $centre_channel] \
                             "the east channel" [list $east_channel]] {
      foreach width $widths {
        if {$width > $channel_limit_um} {
          lappend misses [format "%s is %.3f um, over %.0f um" $name $width $channel_limit_um]
        } elseif {$width < 0} {
          lappend misses [format "tiles overlap in %s (%.3f um)" $name $width]
        }
      }
    }
  } else {
    set line "floorplan $level $stage: no tile rows measured"
  }
}

set judged [expr {$level ne "tdr_tile" || [info exists ::env(UTILIZATION_TOLERANCE_PCT)]}]
set result [expr {[llength $problems] ? "error" : ([llength $misses] ? "miss" : ($judged ? "pass" : "reported"))}]
lappend record misses [join $misses "; "] problems [join $problems "; "] result $result
write_figures $::env(OUT) $record
puts "$line: $result"
foreach item [concat $problems $misses] {
  puts "floorplan $level: $item"
}
exit [expr {$result in {pass reported} ? 0 : 1}]
