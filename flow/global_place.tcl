# ==============================================================================
# global_place.tcl
# Scan chains and spare cells after global placement
# ==============================================================================

source $::env(PROJECT_DIR)/flow/scan_stitch.tcl
source $::env(PROJECT_DIR)/flow/spares.tcl
