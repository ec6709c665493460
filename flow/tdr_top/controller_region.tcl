# Fence for the controller in the west column, full height, up to the tiles.
# Global placement keeps other cells out of a fence, so it stops short of the west edge by
# a strip in which the buffers of the west ports can sit at their pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_edge [expr {round($::env(TDR_WEST_STRIP) * $dbu)}]
set column_edge [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tdr_tile"} {
    set column_edge [expr {min($column_edge, [[$inst getBBox] xMin])}]
  }
}

set region [odb::dbRegion_create $block ctrl_column]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $strip_edge 0 $column_edge [$die yMax]
set group [odb::dbGroup_create $region ctrl_column]

# The netlist is flat. Registers keep their RTL paths, and those outside the controller form
# the top's reset tree, which belongs by the tiles. Every other cell is the controller's.
set prefix "$::env(TDR_CTRL_INSTANCE)."
set members 0
set reset_tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  if {[$master isSequential] && [string first $prefix [$inst getName]] != 0} {
    incr reset_tree
    continue
  }
  $group addInst $inst
  incr members
}
if {$members == 0} {
  error "no cell for the controller column"
}
puts [format "Controller column: %d cells fenced in x %.3f to %.3f um, %d registers of the reset tree left free" \
  $members [expr {double($strip_edge) / $dbu}] [expr {double($column_edge) / $dbu}] $reset_tree]
