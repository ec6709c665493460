# Netlist of a saved stage, without the taps and fillers that carry no logic
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# Ports left out of the comparison
foreach pattern [expr {[info exists ::env(REMOVE_PORTS)] ? $::env(REMOVE_PORTS) : ""}] {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
  }
}

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set logic 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} { set logic 1 }
    }
    if {!$logic} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(OUT)
