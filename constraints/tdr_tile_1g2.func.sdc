# Ring stop, 1.2 GHz grade, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift is off in functional mode, which also opens every clock gate's test enable
# The layout flow sets tdr_scan_free to leave scan_en free, so that its hold repair also
# covers the shift paths.
if {![info exists tdr_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# Port drivers and loads
# Timing views are written with tdr_no_port_drivers set, since a driver on the clock port would count into every arc.
if {![info exists tdr_no_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Group ports
# The top's 334 ps plus its own port buffer, wire and skew, which take at most 50 ps and do
# not scale with the period
set_input_delay {*}$core -max 384 [get_ports -filter "direction == input" grp_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" grp_*]
set_output_delay {*}$core -max 384 [get_ports -filter "direction == output" grp_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" grp_*]

# Operand rings, return ring and status chain
# The longest link between two stops measured 116 ps at SS on the routed top. At 480 ps each
# stop keeps 323 ps inside, and a link between two stops has 157 ps.
set ring_ports {cw_* ccw_* ret_* sts_*}
set_input_delay {*}$core -max 480 [get_ports -filter "direction == input" $ring_ports]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $ring_ports]
set_output_delay {*}$core -max 480 [get_ports -filter "direction == output" $ring_ports]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $ring_ports]

# Reset from the top's register tree, synchronous to clk
set_input_delay {*}$core -max 480 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# Scan ports carry no function here and get half the period, as in shift mode
set_input_delay {*}$core -max 416 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max 416 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
