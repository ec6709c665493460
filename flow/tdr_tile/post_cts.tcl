# Timing repair after the clock tree

# Constraints again
# Port budgets count from the mean clock arrival, which the constraints can only find once
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

# Port buffers stay
# Setup repair takes out a port's buffer where the path is faster without it, but every
# switching port needs one, so the nets between the ports and their buffers are left as
# they are from here on.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1} {
    $net setDoNotTouch 1
  }
}

# Setup and hold at both corners
repair_timing_helper

# Legal placement and the slack left
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
