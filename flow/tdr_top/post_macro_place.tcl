# Ports over their tiles and on the west edge, then the controller's fence west of the tiles
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] controller_region.tcl]
