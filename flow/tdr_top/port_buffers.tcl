# Port buffers, each at its own pin.
# The flow's own buffering is off (DONT_BUFFER_PORTS): global placement may put a buffer
# anywhere along its two nets, up to 160 um from the pin, since any such place costs the
# same wire. Buffers are made here and held firm through placement, which also keeps them
# from the remove_buffers of timing-driven placement; release_port_buffers.tcl frees them after.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set inset [expr {2 * $row_height}]

set_dont_use $::env(DONT_USE_CELLS)
buffer_ports

set buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} {
    continue
  }

  # Just inside the edge that holds the pin, on the site and row grid
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin] + $inset, min([$pin xCenter], [$core xMax] - $inset))}]
  set y [expr {max([$core yMin] + $inset, min([$pin yCenter], [$core yMax] - $inset))}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  incr buffers
}
puts "Port buffers: $buffers held at their pins"
