# Top after global placement: port buffers freed, spare clusters, then the scan chains, which
# take in the spare flops
set spare_hooks [file dirname [info script]]
source [file join $spare_hooks .. tdr_top release_port_buffers.tcl]
source [file join $spare_hooks spares.tcl]

# Cluster contents
# A full cluster is the tile's. A large one carries a register-file patch of about 40
# two-input gates and three flops on each clock it serves, and a small one stands by each
# register of the reset tree. Synthesis in the spare types builds wide ANDs, ORs and
# compares as trees of two-input gates, whose kind follows the polarity in which the base
# already carries their inputs: the exponent check of the four lanes took 16 OR2 and 8 NOR2
# on one base, and 24 AND2 on another. The large cluster holds that many of each kind.
set full_gates {INVx1 2 BUFx2 1 NAND2x1 2 NOR2x1 2 AND2x2 1 OR2x2 1 AOI21x1 1 OAI21x1 1
  AO22x1 1 AOI22x1 1 XOR2x1 1 XNOR2x1 1}
set large_gates {INVx1 8 BUFx2 2 NAND2x1 12 NOR2x1 12 AND2x2 24 OR2x2 24 AOI21x1 4 OAI21x1 4
  AO22x1 6 AOI22x1 2 XOR2x1 2 XNOR2x1 2}
set small_gates {INVx1 1 BUFx2 1 NAND2x1 1 NOR2x1 1 AO22x1 1}
set controller $::env(TDR_CTRL_INSTANCE)
set column_group [$::spare_block findGroup ctrl_column]
if {$column_group eq "NULL"} {
  utl::error FLW 956 "No group ctrl_column for the controller's spares."
}

# Large clusters at the register port, on both clocks, and at the drain buffer
set port_registers [concat [spare_registers $controller.u_cfg_port.*] [spare_registers $controller.u_reg_file.*]]
lassign [spare_centre $port_registers] x y
set cells [spare_cluster $controller.spare_port $x $y $large_gates {reg_clk 3 clk 3} 8.0]
lassign [spare_centre [spare_registers $controller.u_drain_buffer.*]] x y
lappend cells {*}[spare_cluster $controller.spare_drain $x $y $large_gates {clk 3} 8.0]

# Full clusters over the controller column, on the tile's 20 um rule
set column [lindex [[$column_group getRegion] getBoundaries] 0]
set side [expr {20.0 * sqrt(2.0) * $::spare_dbu}]
set columns [expr {int(ceil([$column getDX] / $side))}]
set rows [expr {int(ceil([$column getDY] / $side))}]
for {set row 0} {$row < $rows} {incr row} {
  for {set index 0} {$index < $columns} {incr index} {
    set x [expr {[$column xMin] + round(($index + 0.5) * [$column getDX] / $columns)}]
    set y [expr {[$column yMin] + round(($row + 0.5) * [$column getDY] / $rows)}]
    lappend cells {*}[spare_cluster $controller.spare_c[expr {$row * $columns + $index}] $x $y $full_gates {clk 2}]
  }
}
foreach inst $cells {
  $column_group addInst $inst
}

# Small clusters by the reset tree, every register outside the controller
set tree 0
foreach register [spare_registers *] {
  if {[string first $controller. [$register getName]] == 0 || [string match *spare_* [$register getName]]} {
    continue
  }
  lassign [spare_centre [list $register]] x y
  spare_cluster spare_tree$tree $x $y $small_gates {clk 1} 3.0
  incr tree
}
spare_report [spare_registers $controller.*]

source [file join $spare_hooks .. tdr_top scan_stitch.tcl]
