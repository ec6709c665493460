# Netlist and placement-estimated parasitics of a saved stage, for flat timing before extraction

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DESIGN_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# The estimate takes its units from Liberty, so the libraries must be read first
estimate_parasitics -placement -spef_file $::env(SPEF)

# Taps, fill and decap have no timing view and are left out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
