# Ring stop, leakage recovery: functional mode with the group ports' budgets that the
# routed top leaves them (ps)
#
# The tile closes its group ports against 450 ps, the top's 400 ps plus the 50 ps that
# the top was planned to take between its port and the tile's pin. On the routed top of
# the spare base the group ports take more than that, and the recovery, which trades
# slack for leakage down to its setup margin, would leave them short at the top: with
# 450 ps it left grp_eject_ready of stop 9 at -15.3 ps in the recovered top's sign-off.
# It therefore reads them against the top's 400 ps plus the top's own part as measured;
# every other budget is the tile's own, and the closed tile keeps 450 ps.
#
# The top's own part is the tile's slack at a port against 450 ps, plus 450 ps, less the
# top's slack at that tile pin and its 400 ps. make path-classes PATH_CLASS_STAGE=6_final
# on the closed levels of the spare base read at SS:
#   group inputs, grp_eject_ready: tile 130.4 ps, top 92.6 ps, so the top takes 87.8 ps
#   group outputs, grp_eject_data: tile 187.2 ps, top 130.9 ps, so the top takes 106.3 ps
# The budgets below round those up to the next picosecond.

source [file join [file dirname [info script]] tdr_tile.func.sdc]

set_input_delay {*}$core -max [expr {400 + 88}] [get_ports -filter "direction == input" grp_*]
set_output_delay {*}$core -max [expr {400 + 107}] [get_ports -filter "direction == output" grp_*]
