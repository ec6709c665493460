# Delays of the links between stops on the routed top, by class, from each tile output
# pin to the input pin that it drives, with the tiles read from their timing views
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
source $::env(TIMER_TOOL_TCL)

set delay_kind [expr {$::env(CHECK) eq "min" ? "min" : "max"}]
set classes {cw_out ccw_out ret_out sts_out}
set out [open $::env(OUT) w]
puts $out "class\tsource\tsink\tsource_arrival_ps\tlink_ps\tslack_ps"
set status 0

# Worst path through each output pin of every stop
foreach class $classes {
  set worst_link 0.0
  set worst_slack 1e9
  set worst_arrival 0.0
  set count 0
  foreach pin [get_pins -quiet "g_stop*/${class}_*"] {
    set ends [find_timing_paths -through $pin -path_delay $delay_kind -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    set source_arrival ""
    set sink ""
    set sink_arrival ""
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {$name eq [get_full_name $pin]} {
        set source_arrival [get_property $point arrival]
      } elseif {$source_arrival ne ""} {
        set sink $name
        set sink_arrival [get_property $point arrival]
      }
    }
    if {$sink eq ""} {
      continue
    }
    set link [expr {$sink_arrival - $source_arrival}]
    set slack [get_property $end slack]
    puts $out [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $class [get_full_name $pin] $sink $source_arrival $link $slack]
    incr count
    if {$link > $worst_link} {
      set worst_link $link
    }
    if {$slack < $worst_slack} {
      set worst_slack $slack
    }
    if {$source_arrival > $worst_arrival} {
      set worst_arrival $source_arrival
    }
  }
  if {$count == 0} {
    puts "link-delays $::env(CORNER) $class: no link found"
    set status 1
    continue
  }
  puts [format "link-delays %s %s: %d links, longest %.1f ps, latest source %.1f ps, worst %s slack %.1f ps" \
    $::env(CORNER) $class $count $worst_link $worst_arrival $delay_kind $worst_slack]
}
close $out
exit $status
