# Scan flops in place of plain ones
source [file join [file dirname [info script]] .. tdr_tile scan_swap.tcl]

# The swap makes each flop anew, which drops the exceptions that name flops; read them again
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Settings that only the layout tool in use knows, if the flow names any
if {[info exists ::env(LAYOUT_TOOL_TCL)]} {
  source $::env(LAYOUT_TOOL_TCL)
}
