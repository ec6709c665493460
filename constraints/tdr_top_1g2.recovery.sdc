# Ring top, 1.2 GHz grade, leakage recovery: functional mode with setup at the tiles' pins
# read with 30 ps more uncertainty and at the global buffer's outputs with 40 ps more
# budget (ps)
#
# The recovery trades slack for leakage down to its setup margin of 10 ps, as read by the
# layout tool on the flow's extraction. The reset of stop 5 runs from its register in the
# controller through eight repeaters across the top into the tile. On the release run of
# 1.1 the recovery raised those repeaters from SLVT to RVT, after which its own reading of
# the path was +28.9 ps of setup at SS, sign-off's +0.4 ps and flat timing's -1.6 ps.
# Sign-off's timer read the same path +29.3 ps on the flow's parasitics, so the 28.5 ps
# between the readings is the extraction: sign-off's gives two of the long wires 16% more
# capacitance. Paths into a tile from the top cross the top's long wires, so setup at the
# tiles' clock pins is read here with 30 ps more uncertainty, and the recovery leaves them
# their margin in sign-off's terms.
#
# The global buffer's outputs read 11.5 to 34.0 ps less setup in flat timing than in the
# top (tdr_top_1g2.route_eco.sdc gives the reasons), and they leave the top over long
# wires to the die's edge as well. With only the allowance above, gb_drain_data[114] ended
# at the recovery's margin in its own reading and at -0.6 ps in flat timing. Their setup
# budget is read 40 ps longer here, which leaves them below the margin, where the recovery
# keeps what the routed ECO gave them.
#
# The global buffer's inputs read less setup in flat timing than in the top as well, since
# flat timing's reference register sits later in the tree. On release 1.5's closed and
# recovered tops the operand and drain-ready inputs read 14.4 ps less there at SS
# (op_skid.out_data[176]: +9.0 ps in the top alone on the flow's extraction after the
# recovery, -5.4 ps flat; slot_parity[12]: +11.9 and -2.6 ps). Read without an allowance,
# the recovery took endpoints that the routed ECO had left above its margin down to it
# (out_data[176] from +22.0 to +9.0 ps), and flat timing of that recovered top missed
# setup by 5.4 ps at 155 endpoints. Their setup budget is read 15 ps longer here, so the
# recovery leaves flat timing its margin less the 2.55 ps that rerouting may cost.
#
# Sign-off and flat timing read the grade's functional constraints as they are.

source [file join [file dirname [info script]] tdr_top_1g2.func.sdc]

set tile_pin_setup_held 30
set_clock_uncertainty -setup [expr {30 + $tile_pin_setup_held}] \
  [get_pins -of_objects [get_cells g_stop*.u_tile] -filter "name == clk"]

set gb_output_setup_held 40
set_output_delay {*}$core -max [expr {542 + $gb_output_setup_held}] \
  [get_ports -filter "direction == output" gb_*]

set gb_input_setup_held 15
set_input_delay {*}$core -max [expr {542 + $gb_input_setup_held}] \
  [get_ports -filter "direction == input" gb_*]
