# Ring top, layout flow: functional mode with scan_en free
set tdr_scan_free 1
source $::env(TOP_FUNC_SDC)

# With scan_en free the flow also times it at the functional period, into some 4,000 scan
# enables. Setup from it matters only in shift, at a tenth of that rate, so it is left to
# the shift mode's check; hold from it is still repaired here.
set_false_path -setup -from [get_ports scan_en]
