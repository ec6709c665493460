# Timing repair after the clock tree

# Constraints again
# Port budgets count from the mean clock arrival, which the constraints can only find once
# the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_FLOW_SDC)
estimate_parasitics -placement

# A buffer at every switching input
# Placement's repairs can leave an input port on a logic gate alone (grp_eject_ready on an
# OR2x6 in one run), and every switching port needs a buffer, so one is put back here at
# the pin. Detailed placement below legalizes it.
set block [ord::get_db_block]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell $::env(SCAN_PORT_BUFFER) -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer -net_name port_buffer_net
  incr port_buffers
}
puts "port buffers: $port_buffers input ports given a buffer after placement"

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
