# Ring top with ERROR bit 7, scan shift mode (ps, fF)
source [file join [file dirname [info script]] tdr_top.shift.sdc]

# Bit 7 of the write data on spare flops
# The core's spare access flop of bit 7 keeps the bound and hold exception that the base's
# shift constraints give the other access registers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells {u_ctrl.spare_port_flop_clk_2}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells {u_ctrl.spare_port_flop_clk_2}]
