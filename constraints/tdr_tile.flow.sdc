# Ring stop, layout flow: functional mode with scan_en free
set tdr_scan_free 1
source $::env(TILE_FUNC_SDC)
