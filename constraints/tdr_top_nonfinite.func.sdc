# Ring top with ERROR bit 7, functional mode (ps, fF)
source [file join [file dirname [info script]] tdr_top.func.sdc]

# Bit 7 of the write data on spare flops
# The register port's field and the core's access register of bit 7 are spare flops, which
# the crossing bounds of the base do not name. The core's flop gets the same one-period
# bound and hold exception as the other access registers, or the pair is timed as a
# synchronous path and misses hold at FF with no cell to mend it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_cells {u_ctrl.spare_port_flop_clk_2}]
set_false_path -hold -from [get_clocks reg_clk] -to [get_cells {u_ctrl.spare_port_flop_clk_2}]
