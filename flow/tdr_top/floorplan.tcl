# Die and core of the top, from the tile's size
source [file join [file dirname [info script]] geometry.tcl]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]

# The core stops one row short of the north and south edges. A rail on the die's own edge
# gets no via from the straps, which must end inside the die, and was then fed only from
# the ends of the strip (2.5% of static drop on VSS in the north strip).
set ::env(CORE_AREA) [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
puts [format "Top outline: die %.3f x %.3f um from a tile of %.3f x %.3f um" $die_width $die_height $tile_width $tile_height]
