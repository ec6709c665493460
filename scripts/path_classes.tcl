# Worst slack of each class of paths, at one corner, on a saved stage. Parasitics come from
# the SPEF where one is given, else from placement; clocks are propagated once the tree is
# built.
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The constraints come after the parasitics, so that the reference pin of the port budgets
# sits at this corner's mean clock arrival, as in sign-off
if {[string match {[4-6]_*} $::env(STAGE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(TIMER_TOOL_TCL)
set delay_kind [expr {$::env(CHECK) eq "hold" ? "min" : "max"}]

# Classes: name, then -from, -through and -to lists (empty for none)
proc class_pins {pattern} {
  set found [get_ports -quiet $pattern]
  if {[llength $found] == 0} {
    set found [get_pins -quiet $pattern]
  }
  if {[llength $found] == 0} {
    set found [get_cells -quiet $pattern]
  }
  return $found
}

if {$::env(LEVEL) eq "tdr_tile"} {
  set classes {
    {return_hop_adder {} {} {u_return.*}}
    {inject_accumulate {} {} {u_inject.*}}
    {operand_path {} {} {u_cw.* u_ccw.* u_eject.*}}
    {ring_inputs {cw_in_* ccw_in_* ret_in_* sts_in_* rst_n} {} {}}
    {ring_outputs {} {} {cw_out_* ccw_out_* ret_out_* sts_out_*}}
    {group_inputs {grp_*} {} {}}
    {group_outputs {} {} {grp_eject_* grp_inject_ready}}
  }
} else {
  set classes {
    {gb_operand_inputs {gb_op_valid gb_op_data*} {} {}}
    {gb_descriptor_inputs {gb_desc_valid gb_desc_data*} {} {}}
    {gb_drain_ready {gb_drain_ready} {} {}}
    {gb_outputs {} {} {gb_drain_valid gb_drain_data* gb_drain_tag* gb_op_ready gb_desc_ready}}
    {controller_to_stop_0 {u_ctrl.*} {} {g_stop[0].u_tile/cw_in_* g_stop[0].u_tile/ret_in_* g_stop[0].u_tile/sts_in_*}}
    {controller_to_stop_11 {u_ctrl.*} {} {g_stop[11].u_tile/ccw_in_*}}
    {stops_to_controller {} {g_stop[11].u_tile/cw_out_* g_stop[11].u_tile/ret_out_* g_stop[11].u_tile/sts_out_* g_stop[0].u_tile/ccw_out_*} {u_ctrl.*}}
    {ring_links {} {g_stop*/cw_out_* g_stop*/ccw_out_* g_stop*/ret_out_* g_stop*/sts_out_*} {g_stop*/cw_in_* g_stop*/ccw_in_* g_stop*/ret_in_* g_stop*/sts_in_*}}
    {reset_tree {} {} {g_stop*/rst_n}}
    {group_inputs {grp_*} {} {}}
    {group_outputs {} {} {grp_eject_* grp_inject_ready*}}
    {controller_internal {u_ctrl.*} {} {u_ctrl.*}}
  }
}

set status 0
foreach class $classes {
  lassign $class name from through to
  set args {}
  foreach {flag patterns} [list -from $from -through $through -to $to] {
    if {[llength $patterns] == 0} {
      continue
    }
    set objects {}
    foreach pattern $patterns {
      set objects [concat $objects [class_pins $pattern]]
    }
    if {[llength $objects] == 0} {
      puts "path-class $::env(LEVEL) $name: nothing matches $patterns"
      set status 1
      continue
    }
    lappend args $flag $objects
  }
  set ends [find_timing_paths {*}$args -path_delay $delay_kind -group_path_count 1000 -endpoint_path_count 1 -slack_max 1e6 -sort_by_slack]
  if {[llength $ends] == 0} {
    puts "path-class $::env(LEVEL) $name: no path"
    set status 1
    continue
  }
  set worst [lindex $ends 0]
  set failing 0
  foreach end $ends {
    if {[get_property $end slack] < 0} {
      incr failing
    }
  }
  set points [get_property $worst points]
  set start [get_full_name [get_property [lindex $points 0] pin]]
  set finish [get_full_name [get_property [lindex $points end] pin]]
  puts [format "path-class %s %s %s %s: worst %.1f ps, %d of %d endpoints failing, %s -> %s" \
    $::env(LEVEL) $::env(CORNER) $::env(CHECK) $name [get_property $worst slack] $failing [llength $ends] $start $finish]
}
exit $status
