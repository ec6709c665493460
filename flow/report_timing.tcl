# Timing of a placed stage at the slow corner, with placement parasitics
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# Paths by kind
group_path -name input_to_register -from [all_inputs] -to [all_registers]
group_path -name register_to_output -from [all_registers] -to [all_outputs]
group_path -name input_to_output -from [all_inputs] -to [all_outputs]

puts "wns [worst_slack -max]"
puts "tns [total_negative_slack -max]"
puts "hold [worst_slack -min]"
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 1 -fields {fanout capacitance slew}
report_checks -path_delay max -group_path_count 300 -format end -slack_max 0
