# Ring top with ERROR bit 7, scan shift mode (ps, fF)
# The spare flops shift like every other flop, so the base's constraints stand.
source [file join [file dirname [info script]] tdr_top.shift.sdc]
