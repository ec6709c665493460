# Timing ECO on the routed top, sourced by the flow right after detailed routing
# The top's port paths sit between a 650 ps outside budget for setup and a zero budget for
# hold, measured from the mean clock arrival across a tree of about 500 ps, so hold buffers
# from placement and the router's detours can cost setup, and setup repair can cost hold.
# The routed database is saved first, then repaired on extracted wires at both corners,
# routed again and extracted again, round by round; a round that makes things worse is
# undone. The margins leave room for fill and for flat timing, which reads a few ps worse
# at the controller than the top alone. The hold repair stops short of a margin wherever
# it would take setup below the setup margin, so the setup margin is kept at 25 ps: the
# enable fan-out from gb_drain_ready has about 20 ps of window at SS to share out.
orfs_write_db $::env(RESULTS_DIR)/5_2_route_pre_eco.odb

# Tile clock pins to one arrival on the routed wires, before timing is repaired against them
source $::env(TOP_CLOCK_TRIM_ROUTED)

# The controller's registers to the tiles' on the same wires, by the threshold of the
# controller's own tree buffers, as in the 1.2 GHz grade. Unbalanced, the tree can leave the
# controller's registers some 25 ps after the tiles' at SS, and flat timing, whose port
# budgets count from the tiles' mean, then reads the controller's outputs that much worse
# than the top alone does. Aimed at no gap, inputs and outputs keep in flat timing about
# the room that the top gives them.
set ::balance_late_target 0.0
source [file join [file dirname [info script]] .. flow tdr_top_1g2 clock_balance.tcl]

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

repair_routed_timing -setup_margin 25 -hold_margin 10 -more_rounds

puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
