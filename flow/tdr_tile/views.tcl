# Timing view of the routed tile for one corner, and its abstract

# One corner
# Only this corner's libraries are loaded, because with several loaded every view gets the
# slow corner's clock-to-output. The SDC sets no driving cell, which the model would count
# into every arc.
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Views
write_timing_model -library_name tdr_tile_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
