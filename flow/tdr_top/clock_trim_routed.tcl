# Tile clock pins trimmed again on the routed wires
# The trim after the tree goes by placement estimates, and the routed trunk then spread the
# tile clock pins over 17 to 20 ps at SS, the stops by the controller late. The same trim
# runs here on extracted wires, which the timer reads from a SPEF file. Only the trimmed
# nets lose their wires, and the router lays them again.
set ::tdr_trim_routed 1
set ::tdr_trim_nets {}
proc tdr_extract_routed {} {
  set spef $::env(RESULTS_DIR)/5_2_route_trim.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  report_parasitic_annotation
}

global_route -start_incremental
tdr_extract_routed
source [file join [file dirname [info script]] clock_trim.tcl]
detailed_placement

set block [ord::get_db_block]
foreach name [lsort -unique $::tdr_trim_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route {*}$::all_args

# The arrivals on the new wires
tdr_extract_routed
set arrivals [tile_clock_arrivals $trim_scene]
puts [format "Tile clock pins after routing: %.1f to %.1f ps at %s" \
  [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]] [$trim_scene name]]
set ::tdr_trim_routed 0
