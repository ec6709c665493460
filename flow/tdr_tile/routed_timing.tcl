# Timing of the routed tile in one mode at one corner, with extracted parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# Slack and worst paths
puts "wns [worst_slack -max]"
puts "tns [total_negative_slack -max]"
puts "hold [worst_slack -min]"
puts "hold_tns [total_negative_slack -min]"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -fields {fanout capacitance slew}
report_checks -path_delay min -fields {fanout capacitance slew}

# Clock and electrical
report_clock_skew
report_check_types -max_slew -max_capacitance -violators
