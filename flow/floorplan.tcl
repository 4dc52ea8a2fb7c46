# ==============================================================================
# floorplan.tcl
# Macros and scan flops after the floorplan
# ==============================================================================

source $::env(PROJECT_DIR)/flow/macros.tcl
source $::env(PROJECT_DIR)/flow/scan_swap.tcl
