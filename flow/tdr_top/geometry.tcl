# Top outline and tile origins, derived from the tile's abstract

set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
set tile_master [$db findMaster tdr_tile]
if {$tile_master eq "NULL"} {
  error "tdr_tile has no abstract in the design's libraries"
}
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

# Channel widths, in microns
set ctrl_width $::env(TDR_CTRL_WIDTH)
set row_channel $::env(TDR_ROW_CHANNEL)
set centre_channel $::env(TDR_CENTRE_CHANNEL)
set east_channel $::env(TDR_EAST_CHANNEL)
set port_strip $::env(TDR_PORT_STRIP)

# Row and site pitch of the standard cells
set site ""
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Six columns of tiles east of the controller
set columns 6
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [expr {$ctrl_width + $column * ($tile_width + $row_channel)}]
}
set south_row_y $port_strip
set north_row_y [expr {$port_strip + $tile_height + $centre_channel}]

# The die is trimmed to whole sites and rows, so the east channel and the north strip never grow
set die_width [expr {$ctrl_width + $columns * $tile_width + ($columns - 1) * $row_channel + $east_channel}]
set die_height [expr {2 * $port_strip + 2 * $tile_height + $centre_channel}]
set die_width [expr {floor($die_width / $site_width + 1e-6) * $site_width}]
set die_height [expr {floor($die_height / $row_height + 1e-6) * $row_height}]
