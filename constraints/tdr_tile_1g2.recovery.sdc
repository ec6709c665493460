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
# the top's slack at that tile pin and its 334 ps. ``make path-classes GRADE=1g2
# PATH_CLASS_STAGE=6_final`` on the grade's closed levels, with the controller's clock
# balanced to the tiles' on the routed wires (run 18 of the grade's record), read at SS:
#   group inputs, grp_eject_ready: tile 57.4 ps, top 48.5 ps, so the top takes 58.9 ps
#   group outputs, grp_eject_data: tile 98.5 ps, top 62.3 ps, so the top takes 86.2 ps
# The budgets below round those up to the next picosecond.

source [file join [file dirname [info script]] tdr_tile_1g2.func.sdc]

set_input_delay {*}$core -max [expr {334 + 59}] [get_ports -filter "direction == input" grp_*]
set_output_delay {*}$core -max [expr {334 + 87}] [get_ports -filter "direction == output" grp_*]
