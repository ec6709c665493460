# Ring stop, 1.2 GHz grade, functional mode without port drivers, for the timing views
set tdr_no_port_drivers 1
source [file join [file dirname [info script]] tdr_tile_1g2.func.sdc]
