# Ring stop, 1.2 GHz grade, leakage recovery: functional mode with the group ports'
# budgets that the routed top leaves them (ps)
#
# The tile closes its group ports against 384 ps, the top's 334 ps plus the 50 ps that
# the top was planned to take between its port and the tile's pin. On the grade's routed
# top the group ports take more than that: the port buffer, the wire across the top and
# the clock skew between the controller's registers, from which the top's budgets count,
# and the tile's registers. The recovery trades slack for leakage down to its setup
# margin, so against 384 ps it would leave these ports short at the top. It reads them
# against the top's 334 ps plus the top's own part as measured; every other budget is
# the tile's own, and the closed tile keeps 384 ps.
#
# The top's own part is the tile's slack at a port against 384 ps, plus 384 ps, less
# the top's slack at that tile pin and its 334 ps. The worst of each port family at SS, in
# the sign-off reports of the grade's closed tile and top of release 1.3 (run 5):
#   grp_eject_ready: tile 61.7 ps, top 32.3 ps (stop 2), so the top takes 79.4 ps
#   grp_inject_valid: tile 183.9 ps, top 98.8 ps, so the top takes 135.1 ps
#   grp_inject_data: tile 140.6 ps, top 58.3 ps, so the top takes 132.3 ps
#   grp_inject_tag: tile 144.2 ps, top 67.4 ps, so the top takes 126.8 ps
#   grp_eject_data: tile 129.1 ps, top 135.9 ps, so the top takes 43.2 ps
# An earlier reading gave grp_eject_ready 58.9 ps, and against that the recovered top of
# run 5 missed setup at stop 2's pin by 5.1 ps. The budgets below round these up to the
# next picosecond, and the outputs keep the larger 87 ps of that reading.

source [file join [file dirname [info script]] tdr_tile_1g2.func.sdc]

set_input_delay {*}$core -max [expr {334 + 80}] [get_ports grp_eject_ready]
set_input_delay {*}$core -max [expr {334 + 136}] [get_ports grp_inject_valid]
set_input_delay {*}$core -max [expr {334 + 133}] [get_ports grp_inject_data*]
set_input_delay {*}$core -max [expr {334 + 127}] [get_ports grp_inject_tag*]
set_output_delay {*}$core -max [expr {334 + 87}] [get_ports -filter "direction == output" grp_*]
