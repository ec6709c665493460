# Ring stop, scan shift mode (ps, fF)

# Core clock at the shift rate of 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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

# The scan enable is left free, so that its own paths from the pin to every scan flip-flop's
# and clock gate's enable are timed here, within the half shift period that its port budget
# below leaves. The functional mode holds it at 0. With it free, the functional paths are
# timed at the shift period too.

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 3 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Every port gets half the shift period, and 5 ns on
# each side of a port covers the longest scan route between the tiles and the top's scan pins.
set_input_delay {*}$core -max 5000 [get_ports -filter "direction == input" {cw_* ccw_* ret_* sts_* grp_* rst_n scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" {cw_* ccw_* ret_* sts_* grp_* rst_n scan_en scan_in*}]
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0 [all_outputs]
