# ==============================================================================
# write_verilog.tcl
# Netlist of a saved layout
# ==============================================================================

read_db $::env(ODB)

# Taps and fillers have no function.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
