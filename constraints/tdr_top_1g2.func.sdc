# Ring top, 1.2 GHz grade, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Register clock, asynchronous to the core clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks reg_clk]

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

# Each stop shifts the mask once, so its top bit leaves every tile as a constant 0 that the
# tile's timing view gives no arc. Stating it keeps the next stop's mask inputs timed.
set_case_analysis 0 [get_pins {*u_tile/cw_out_mask[11] *u_tile/ccw_out_mask[11]}]

# Port drivers and loads
# Timing views are written with tdr_no_port_drivers set, since a driver on the clock port would count into every arc.
if {![info exists tdr_no_port_drivers]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Global buffer
set_input_delay {*}$core -max 542 [get_ports -filter "direction == input" gb_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" gb_*]
set_output_delay {*}$core -max 542 [get_ports -filter "direction == output" gb_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" gb_*]

# Group ports
set_input_delay {*}$core -max 334 [get_ports -filter "direction == input" grp_*]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" grp_*]
set_output_delay {*}$core -max 334 [get_ports -filter "direction == output" grp_*]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" grp_*]

# Register port
set_input_delay {*}$register_side -max 2000 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$register_side -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$register_side -max 2000 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$register_side -min 0 [get_ports -filter "direction == output" cfg_*]

# Scan ports carry no function here. A chain's wire from the west edge to the farthest stop
# takes up to 300 ps at SS, which half of the 833 ps period no longer leaves, so the core
# chains' ports get 250 ps outside. Chain 51 runs through the register-clock flops and keeps
# half of its clock's period.
set register_chain 51
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < $register_chain} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 250 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core -min 0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register_side -max 2000 [get_ports "scan_in\[$register_chain\]"]
set_input_delay {*}$register_side -min 0 [get_ports "scan_in\[$register_chain\]"]
set_output_delay {*}$register_side -max 2000 [get_ports "scan_out\[$register_chain\]"]
set_output_delay {*}$register_side -min 0 [get_ports "scan_out\[$register_chain\]"]

# Asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]

# Each reset pin reaches only the first stage of its reset synchronizer. The pin's delay to
# that flop is bounded by one core period, so the reset takes hold within one known cycle.
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold does not apply to a pin that changes at any time against the clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings, core clock side
# The request synchronizer's first stage samples the register side's request flop, and the
# core's access registers sample the fields that the handshake holds still. Both are bounded
# by one core period, so the fields settle before the synchronized request can read them.
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells {*u_req_sync.meta* *u_reg_file.access_*}]
# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells {*u_req_sync.meta* *u_reg_file.access_*}]

# Register port crossings, register clock side
# The acknowledge and core reset synchronizers' first stages sample core flops, and the read
# data register samples the core's read data, held still while the acknowledge is high.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_cells {*u_ack_sync.meta* *u_core_reset_sync.meta* *u_cfg_port.cfg_rdata*}]
# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_cells {*u_ack_sync.meta* *u_core_reset_sync.meta* *u_cfg_port.cfg_rdata*}]
