# Ring stop, 1.2 GHz grade, scan shift mode: the same shift as the 1.0 GHz grade
source [file join [file dirname [info script]] tdr_tile.shift.sdc]
