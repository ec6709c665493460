# Ring top, 1.2 GHz grade, the routed timing ECO's reading (ps): the flow's constraints with
# the global buffer's ports held short at setup by what flat timing reads less than the top
#
# The routed ECO repairs setup to its margin on its own extraction, but flat timing counts
# the port budgets from a register at the mean of all the block's registers, which is a
# register inside a tile, where the top counts them from one among the controller's. Run
# 22 of the grade's record read every global-buffer port both ways at SS on sign-off's
# parasitics (the top alone with the tile's views, and flat):
#   - every input read 3.9 ps less setup in flat timing, and 1.9 ps more hold: the flat
#     reference sits later in the tree;
#   - the outputs read less by what clock reconvergence credits the top and not flat
#     timing, since the top's reference shares more of the tree with the launching
#     register: gb_drain_data and gb_desc_ready 11.5 ps, gb_op_ready and gb_drain_tag
#     25.6 ps, gb_drain_valid 34.0 ps.
# On top of that the final extraction and sign-off's read up to 3.7 ps less than the
# ECO's last reading (gb_op_data[21] in the release run of 1.1: +5.7 ps, +3.0 ps, +1.9 ps),
# and the hold repair after the ECO may take setup to 1.5 ps above the budget. The
# leakage recovery then lets an endpoint under its margin lose up to 2.55 ps to rerouting.
# So the inputs' setup budget is read 9 ps longer here, and each output's by its flat
# shortfall plus 3 ps. Hold keeps the budget of 0: flat timing gives the inputs more hold
# than the top does, and the outputs' hold has tens of picoseconds.
#
# Only the routed ECO and its hold repair read this file; the stages before them, the
# leakage recovery and sign-off read the grade's functional constraints.

source [file join [file dirname [info script]] tdr_top.flow.sdc]

set_input_delay {*}$core -max [expr {542 + 9}] [get_ports -filter "direction == input" gb_*]
set_output_delay {*}$core -max [expr {542 + 15}] [get_ports {gb_drain_data* gb_desc_ready}]
set_output_delay {*}$core -max [expr {542 + 29}] [get_ports {gb_op_ready gb_drain_tag*}]
set_output_delay {*}$core -max [expr {542 + 37}] [get_ports gb_drain_valid]
