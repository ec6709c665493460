# Ring top, leakage recovery: functional mode with the global buffer's outputs read
# against 30 ps more budget (ps)
#
# The recovery trades slack down to its setup margin of 40 ps in the top's own reading.
# Flat timing reads the drain outputs about 58 ps lower, since it counts their budget from
# the tiles' clock. On release 1.4's build the recovery took gb_drain_data[34] from +68.0 to
# +58.1 ps in the top's sign-off, and flat timing of the recovered base read -0.5 ps there
# (+11.6 ps on the closed base). With 30 ps more budget these outputs sit under the margin,
# where the recovery keeps what the closed top gave them.
#
# Sign-off and flat timing read the functional constraints as they are.

source [file join [file dirname [info script]] tdr_top.func.sdc]

set gb_output_setup_held 30
set_output_delay {*}$core -max [expr {650 + $gb_output_setup_held}] \
  [get_ports -filter "direction == output" gb_*]
