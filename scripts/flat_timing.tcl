# Flat setup and hold across both levels, one mode at one corner
source [file join [file dirname [info script]] figures.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set problems {}
file mkdir [file dirname $report]
file delete -force $report

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tdr_top

set tiles [get_cells -filter "ref_name == tdr_tile" *]
if {[llength $tiles] != 12} {
  lappend problems "[llength $tiles] tile instances, not 12"
}

# Parasitics, read before the constraints so that the mean clock arrival sees the wires
set top_spef $::env(TOP_SPEF)
set tile_spef $::env(TILE_SPEF)
if {($top_spef eq "") != ($tile_spef eq "")} {
  error "parasitics for one level only: top '$top_spef', tile '$tile_spef'"
}
if {$top_spef ne ""} {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}

# Constraints of the mode
if {$::env(CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# Settings that only the timer in use knows, if the flow names any
if {[info exists ::env(TIMER_TOOL_TCL)] && $::env(TIMER_TOOL_TCL) ne ""} {
  source $::env(TIMER_TOOL_TCL)
}

# Read the top's parasitics again, or the output loads that the constraints set are timed wrongly
if {$top_spef ne ""} {
  read_spef $top_spef
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly_unannotated]} {
    lappend problems "no count of unannotated drivers in the annotation report"
    set unannotated -1
    set partly_unannotated -1
  }
} else {
  set unannotated all
  set partly_unannotated all
}

proc ns {value} {
  format %.4f [expr {[sta::time_ui_sta $value] * 1e9}]
}

# Whole design
set setup_slack [ns [worst_slack -max]]
set setup_tns [ns [total_negative_slack -max]]
set hold_slack [ns [worst_slack -min]]
set hold_tns [ns [total_negative_slack -min]]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report

# Paths across tile boundaries, by link
# The ring links join neighbouring stops and the controller. The group ports, the reset tree
# and the scan chains also cross the boundary, so they are listed too.
set links [dict create cw {cw_*} ccw {ccw_*} ret {ret_*} sts {sts_*} grp {grp_*} reset {rst_n} scan {scan_*}]

# Case analysis on scan_en turns the functional paths off in shift and the scan paths off in
# the functional mode, so each mode must time only its own links.
set required [expr {$mode eq "shift" ? {scan} : {cw ccw ret sts grp reset}}]
set link_record {}
set link_lines {}
dict for {link pattern} $links {
  set pins [get_pins -of_objects $tiles -filter "name =~ $pattern"]
  if {[llength $pins] == 0} {
    lappend problems "no tile pins match $pattern"
    continue
  }
  set entry {}
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      if {$link in $required} {
        lappend problems "no $side path through the $link pins"
      }
      lappend entry ${side}_paths none
      continue
    }
    set worst [lindex $ends 0]
    lappend entry ${side}_slack_ns [ns [get_property $worst slack]] \
      ${side}_from [get_full_name [get_property $worst startpoint]] \
      ${side}_to [get_full_name [get_property $worst endpoint]]
    set heading [open $report a]
    puts $heading "\n$link link, worst $side path"
    close $heading
    report_checks -path_delay $delay -through $pins -format full_clock_expanded >> $report
  }
  lappend link_record $link [list object $entry]
  if {[dict exists $entry setup_slack_ns] && [dict exists $entry hold_slack_ns]} {
    lappend link_lines "$link [dict get $entry setup_slack_ns]/[dict get $entry hold_slack_ns]"
  }
}

# Whether the figures are final
set estimate [expr {$top_spef eq "" || $::env(ESTIMATE) ne ""}]
set basis [expr {$::env(ESTIMATE) ne "" ? $::env(ESTIMATE) : ($top_spef eq "" ? "no parasitics" : "extracted parasitics")}]

set misses {}
if {$setup_slack < 0} {
  lappend misses "setup misses by $setup_slack ns at $setup_failing endpoints"
}
if {$hold_slack < 0} {
  lappend misses "hold misses by $hold_slack ns at $hold_failing endpoints"
}
set result [expr {[llength $problems] ? "error" : ([llength $misses] ? "miss" : "pass")}]
write_figures $::env(OUT) [list check flat_timing mode $mode corner $corner estimate [expr {$estimate ? "yes" : "no"}] \
  basis $basis clocks $::env(CLOCKS) timer_settings [expr {[info exists ::env(TIMER_TOOL_TCL)] ? $::env(TIMER_TOOL_TCL) : ""}] top_netlist $::env(TOP_NETLIST) tile_netlist $::env(TILE_NETLIST) \
  top_spef $top_spef tile_spef $tile_spef tiles [llength $tiles] unannotated_drivers $unannotated partly_unannotated_drivers $partly_unannotated \
  setup_slack_ns $setup_slack setup_tns_ns $setup_tns setup_failing_endpoints $setup_failing \
  hold_slack_ns $hold_slack hold_tns_ns $hold_tns hold_failing_endpoints $hold_failing \
  links [list object $link_record] misses [join $misses "; "] problems [join $problems "; "] result $result]

puts [format "flat-timing %s %s%s: setup %s ns (TNS %s), hold %s ns (TNS %s); links setup/hold ns: %s: %s" \
  $mode $corner [expr {$estimate ? " (estimate, $basis, $::env(CLOCKS) clocks)" : ""}] \
  $setup_slack $setup_tns $hold_slack $hold_tns [join $link_lines ", "] $result]
foreach item [concat $problems $misses] {
  puts "flat-timing $mode $corner: $item"
}
exit [expr {$result eq "pass" ? 0 : 1}]
