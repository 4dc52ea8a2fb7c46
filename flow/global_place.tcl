# ==============================================================================
# global_place.tcl
# Scan chains and spare cells after global placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/spares.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Port buffering before placement left one matcher input of the 1 GHz netlist
# driving logic directly, which sign-off fails. Every input that does not
# drive a single buffer of its own gets one here; an output without one stops
# the flow.
set port_block [ord::get_db_block]
foreach port [$port_block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getName] in {clk_core clk_cfg}} continue
  set pins [$net getITerms]
  if {[llength $pins] == 0} continue
  set master   [[[lindex $pins 0] getInst] getMaster]
  set buffered [expr {[llength $pins] == 1 && [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]}]
  if {$buffered} continue
  if {[$port getIoType] ne "INPUT"} {
    error "global_place: output [$port getName] has no buffer of its own"
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_L -buffer_name port_buffer -net_name port_buffer_net
  puts "global_place: buffer added on input [$port getName]"
}
