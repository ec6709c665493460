# Ring top, scan shift mode (ps, fF)

# Both clocks at the shift rate of 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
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

# The scan enable is left free, so that its own paths from the pin to every scan flip-flop's
# and clock gate's enable are timed here, within the half shift period that its port budget
# below leaves. The functional mode holds it at 0. With it free, the functional paths are
# timed at the shift period too.

# Each stop shifts the mask once, so its top bit leaves every tile as a constant 0 that the
# tile's timing view gives no arc. Stating it keeps the next stop's mask inputs timed.
set_case_analysis 0 [get_pins {*u_tile/cw_out_mask[11] *u_tile/ccw_out_mask[11]}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the block's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# Every port gets half the shift period. 5 ns on each side of a port covers the scan route
# and the scan enable's tree from the west edge to the farthest tile.
set core_inputs {gb_* grp_* scan_en}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
}
set core_outputs {gb_* grp_*}
for {set chain 0} {$chain < 51} {incr chain} {
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports -filter "direction == input" $core_inputs]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" $core_inputs]
set_output_delay {*}$core -max 5000 [get_ports -filter "direction == output" $core_outputs]
set_output_delay {*}$core -min 0 [get_ports -filter "direction == output" $core_outputs]
set_input_delay {*}$register_side -max 5000 [get_ports -filter "direction == input" {cfg_* scan_in[51]}]
set_input_delay {*}$register_side -min 0 [get_ports -filter "direction == input" {cfg_* scan_in[51]}]
set_output_delay {*}$register_side -max 5000 [get_ports -filter "direction == output" {cfg_* scan_out[51]}]
set_output_delay {*}$register_side -min 0 [get_ports -filter "direction == output" {cfg_* scan_out[51]}]

# The scan enable's budget counts on the core clock. Into the register clock's scan
# flip-flops it would be a crossing, whose bound of one core period its 5 ns budget can't
# meet: their scan enables are held at 1, as a shift holds them, and are not timed.
set_case_analysis 1 [get_pins -of_objects [all_registers -clock reg_clk] -filter "name == SE"]

# Asynchronous resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register_side 0 [get_ports reg_rst_n]

# Each reset pin reaches only the first stage of its reset synchronizer. The pin's delay to
# that flop is bounded by one core period, so the reset takes hold within one known cycle.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# Hold does not apply to a pin that changes at any time against the clock.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Register port crossings, core clock side
# The two clocks stay apart in shift too, and the functional crossings keep the bound of one
# core period that the functional mode gives them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells {*u_req_sync.meta* *u_reg_file.access_*}]
# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells {*u_req_sync.meta* *u_reg_file.access_*}]

# Register port crossings, register clock side
# The acknowledge, the core reset copy and the read data keep their functional bound too, at
# their data pins: the scan enable reaches the same flip-flops under its own bound above.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_pins {*u_ack_sync.meta*/D *u_core_reset_sync.meta*/D *u_cfg_port.cfg_rdata*/D}]
# A crossing has no hold relation between the two clocks.
set_false_path -hold -from [get_clocks clk] -to [get_pins {*u_ack_sync.meta*/D *u_core_reset_sync.meta*/D *u_cfg_port.cfg_rdata*/D}]
