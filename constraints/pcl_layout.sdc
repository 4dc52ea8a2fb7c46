# ==============================================================================
# pcl_layout.sdc
# Both modes of the point clusterer merged for layout
# ==============================================================================

# The layout flow times one set of constraints. These are the functional ones
# with scan enable left free, so that hold is timed on the functional and the
# shift paths alike, and with the paths that only shift mode times set to the
# shift clock. Sign-off times each mode on its own (pcl_func.sdc and
# pcl_shift.sdc).
set ::env(SCAN_EN_FREE) 1
source [file join [file dirname [info script]] pcl_func.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# Scan enable is a constant in both modes, low in func and high in shift, so
# neither times a path from it.
set_false_path -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# Scan hops
# ------------------------------------------------------------------------------

# A path into a scan input is timed only in shift mode, where both clocks run
# at 10 ns. Eight core periods (9,408 ps at 850 MHz, 8,000 ps at 1 GHz) and
# two clk_cfg periods stand for it, and hold stays on the launching edge. The flops take their scan inputs
# only after the floorplan, and the constraints are read again after the
# clock tree.
set core_scan_inputs [get_pins -quiet -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == SI"]
set cfg_scan_inputs  [get_pins -quiet -of_objects [all_registers -clock clk_cfg -edge_triggered] -filter "name == SI"]
if {[llength $core_scan_inputs]} {
  set_multicycle_path 8 -setup -to $core_scan_inputs
  set_multicycle_path 7 -hold  -to $core_scan_inputs
}
if {[llength $cfg_scan_inputs]} {
  set_multicycle_path 2 -setup -to $cfg_scan_inputs
  set_multicycle_path 1 -hold  -to $cfg_scan_inputs
}

# The scan inputs keep the shift mode's budget of half its period.
set_input_delay {*}$core -max 5000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$cfg  -max 5000 [get_ports {scan_in[8]}]
