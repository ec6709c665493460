# Placed top: cell count, controller column, port buffers and timing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fence [lindex [[[$block findGroup ctrl_column] getRegion] getBoundaries] 0]

# Cells of the top itself, leaving out the tiles, taps and fill
set cells 0
set cell_area 0.0
set fenced_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  if {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]} {
    set fenced_area [expr {$fenced_area + $area}]
  }
}
puts [format "Top cells: %d, %.1f um2" $cells $cell_area]

# Utilization of the rows inside the controller's fence
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set left [expr {max([$box xMin], [$fence xMin])}]
  set right [expr {min([$box xMax], [$fence xMax])}]
  if {$right > $left} {
    set row_area [expr {$row_area + double($right - $left) * [$box dy] / $dbu / $dbu}]
  }
}
puts [format "Controller column: %d fenced cells, %.1f um2 of cells on %.1f um2 of rows, %.1f%% utilization" \
  [llength [[$block findGroup ctrl_column] getInsts]] $fenced_area $row_area [expr {100.0 * $fenced_area / $row_area}]]

# Distance from each port to the nearest cell on its net, normally its buffer
set far 0
set farthest 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    set distance [expr {(abs([$box xCenter] - [$pin xCenter]) + abs([$box yCenter] - [$pin yCenter])) / double($dbu)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq ""} {
    continue
  }
  set farthest [expr {max($farthest, $nearest)}]
  if {$nearest > 10.0} {
    incr far
  }
}
puts [format "Port buffers: %d more than 10 um from their pin, farthest %.1f um" $far $farthest]

# Timing with the tile's views: setup at SS, hold at FF
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -scenes slow -path_delay max -group_path_count 5 -format end
report_checks -scenes slow -path_delay max -fields {slew cap input_pins fanout} -digits 1
report_checks -scenes fast -path_delay min -group_path_count 5 -format end
