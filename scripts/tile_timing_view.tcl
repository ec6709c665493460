# Timing view of a placed tile for one corner, read by the top until the tile has views of its own.
# Each corner needs a session of its own: with several corners loaded, every view gets the slow
# clock-to-output. The SDC must set no driving cell, which the model would count into every arc.

foreach lib $::env(TILE_VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(TILE_VIEW_ODB)
read_sdc $::env(TILE_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The top adds its own source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name tdr_tile_$::env(TILE_VIEW_CORNER) $::env(TILE_VIEW_LIB)

if {[info exists ::env(TILE_VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(TILE_VIEW_LEF)
}
