# Tile after global placement: spare clusters, then the scan chains, which take in the spare flops
source [file join [file dirname [info script]] spares.tcl]

# Full cluster
set full_gates {INVx1 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1
  AO22x1 1 AOI22x1 1 XOR2x1 1 XNOR2x1 1}
set full_flops {clk 2}

# A full cluster within about 20 um of every register
# The core is cut into a grid of cells at most 20 um times the square root of two on a
# side, so that no point of a cell lies farther than 20 um from its centre, and each cell
# gets a cluster at its centre.
set core [$::spare_block getCoreArea]
set side [expr {20.0 * sqrt(2.0) * $::spare_dbu}]
set columns [expr {int(ceil([$core dx] / $side))}]
set rows [expr {int(ceil([$core dy] / $side))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
    set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
    spare_cluster spare_c[expr {$row * $columns + $column}] $x $y $full_gates $full_flops
  }
}
spare_report [spare_registers *]

source [file join [file dirname [info script]] .. tdr_tile scan_stitch.tcl]
