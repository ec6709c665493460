# After the floorplan: scan flops in place of plain ones, then a tie cell for each constant output
set tdr_hook_dir [file dirname [info script]]
source [file join $tdr_hook_dir scan_swap.tcl]
source [file join $tdr_hook_dir port_ties.tcl]
