# ==============================================================================
# views.tcl
# Timing model and parasitics of one corner
# ==============================================================================

# One corner a session: with both loaded, the fast model would take the slow
# clock-to-output times.
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach lib $::env($libraries) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/6_final.odb

# Port drivers are left out of the constraints, since the model would count
# the driving cell into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -ext_model_file $::env(RCX_RULES)
set name $::env(VIEW_NAME)_$corner
write_spef $::env(VIEW_DIR)/$name.spef
read_spef $::env(VIEW_DIR)/$name.spef

# The model carries the clock tree's own latency, not a source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $name $::env(VIEW_DIR)/$name.lib

report_worst_slack -max
report_worst_slack -min
