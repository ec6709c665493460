# Timing view of the routed top for one corner, and its abstract

# One corner
# Only this corner's libraries are loaded, the tile's view of that corner among them, since
# with several loaded every view gets the slow corner's clock-to-output.
foreach lib $::env(VIEW_LIBERTY) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# Views
write_timing_model -library_name tdr_top_$::env(VIEW_CORNER) $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
