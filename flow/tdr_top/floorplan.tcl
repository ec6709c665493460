# Die and core of the top, from the tile's size
source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list 0 0 $die_width $die_height]
puts [format "Top outline: die %.3f x %.3f um from a tile of %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]
