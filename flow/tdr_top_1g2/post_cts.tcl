# Timing repair after the clock tree, 1.2 GHz grade
# Port budgets count from the mean clock arrival, which the constraints can only find once
# the tree is built, so they are read again before setup and hold are repaired at both
# corners.
# The parasitics come first: the constraints pick the reference pin of the port budgets by
# its clock arrival, which without wires lies up to 18 ps off the mean at FF, and at 833 ps
# the global-buffer inputs have no such margin between setup and hold.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(TOP_FLOW_SDC)
estimate_parasitics -placement

# Tile clock pins to one arrival, before repair times against them
source [file join [file dirname [info script]] .. tdr_top clock_trim.tcl]

# Port buffers stay
# Setup repair takes out a port's buffer where the path is faster without it, but every
# switching port needs one, so the nets between the ports and their buffers are left alone.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
