# Power grid of the top: rails and M5/M6 straps wherever cells sit, an M7 to M9 mesh over all

add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Cell rows of the controller, channels and port strips; the M9 straps are the block's supply pins
define_pdn_grid -name {top} -voltage_domains {CORE} -pins {M9}
add_pdn_stripe -grid {top} -layer {M1} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M2} -width {0.018} -pitch {0.54} -offset {0} -followpins
add_pdn_stripe -grid {top} -layer {M5} -width {0.12} -spacing {0.072} -pitch {5.4} -offset {0.3}
add_pdn_stripe -grid {top} -layer {M6} -width {0.288} -spacing {0.096} -pitch {5.4} -offset {0.513}

# Mesh over the whole block; M7 crosses the tiles' M6 pins
add_pdn_stripe -grid {top} -layer {M7} -width {0.544} -spacing {0.96} -pitch {10.8} -offset {2.0}
add_pdn_stripe -grid {top} -layer {M8} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {1.0}
add_pdn_stripe -grid {top} -layer {M9} -width {1.6} -spacing {3.8} -pitch {10.8} -offset {1.0}

add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}

# Cuts on V6 and V8 are spread out, because pdngen's default arrays break the deck's cut spacing
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch {0.078}
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch {0.114}

# Tiles: their M6 supply pins meet the M7 straps that pass over them
define_pdn_grid -name {tile} -voltage_domains {CORE} -macro -cells {tdr_tile} -halo {0 0 0 0}
add_pdn_connect -grid {tile} -layers {M6 M7} -cut_pitch {0.078}
