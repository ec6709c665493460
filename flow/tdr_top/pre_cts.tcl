# Clock wires estimated on M5, as in the tile
source [file join [file dirname [info script]] .. tdr_tile clock_wires.tcl]
