# Timing ECO on the routed top of the 1.2 GHz grade, sourced by the flow right after detailed routing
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
# controller's own tree buffers, which keeps their wires
source [file join [file dirname [info script]] .. flow tdr_top_1g2 clock_balance.tcl]

# Constraints again, on the routed parasitics that the trim left loaded, so that the port
# budgets' reference pin sits at the routed tree's mean arrival. Taken over from the tree
# stage, it read hold at the global-buffer inputs 16 ps worse than sign-off does. They are
# the flow's, with the global buffer's ports' setup budgets longer for the
# readings that come after the ECO (constraints/tdr_top_1g2.route_eco.sdc).
set ::clock_tree_built 1
read_sdc $::env(TOP_ROUTE_ECO_SDC)

# The timer as sign-off's, without the joint-input delay
source [file join [file dirname [info script]] flat_timing.tcl]

puts "Before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# At 833 ps the global-buffer inputs have about 20 ps between setup at SS and hold at FF,
# and hold repair stops wherever it would take setup below the setup margin. With the 25 ps
# of the 1.0 GHz grade it left the skid registers' hold 9 ps short, one buffer from closed,
# so the grade aims for 5 ps of setup and 5 ps of hold.
# Every net is extracted exactly: with only the nets near the worst slack priced, the
# repair read hold at the global-buffer inputs 19 ps worse than an exact extraction.
repair_routed_timing -setup_margin 5 -hold_margin 5 -more_rounds -extract_args {-exact}

puts "After the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns

# Last hold misses
# The rounds above stop with a few endpoints behind gb_drain_ready and the descriptor
# inputs short of hold, at SS by up to 23 ps and at FF by up to 8 ps, while each has 15
# to 68 ps of setup at SS: the repair weighs a round by total slack and undoes it. One
# more hold repair runs here on an exact extraction, with the constraints read after it,
# and only the new buffers and the nets whose pins they take are placed and routed again.
source [file join [file dirname [info script]] .. flow tdr_top_1g2 hold_eco.tcl]

puts "After the hold repair"
report_worst_slack -max
report_worst_slack -min
report_tns
