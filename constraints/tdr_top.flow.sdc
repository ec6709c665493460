# Ring top, layout flow: functional mode with scan_en free
set tdr_scan_free 1
source $::env(TOP_FUNC_SDC)

# With scan_en free the flow also times it at the functional period, into some 4,000 scan
# enables. Its setup is bounded by the shift mode, which leaves it free within half the
# shift period and which sign-off and flat timing read; hold from it is repaired here.
set_false_path -setup -from [get_ports scan_en]
