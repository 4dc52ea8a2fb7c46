# ==============================================================================
# synth.tcl
# Synthesis of the point clusterer by gatesyn
# ==============================================================================

# Inputs come from tools.mk as environment variables.
set out     $::env(SYNTH_OUT)
set reports $::env(SYNTH_REPORTS)
file mkdir [file dirname $out] $reports

set_thread_count $::env(SYNTH_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units, so the macros' views come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_CELL_LIBS) {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ------------------------------------------------------------------------------
# Design rules
# ------------------------------------------------------------------------------

# Registers keep their names and their polarity, so that scan stitching,
# sign-off and equivalence checking can pair them with the RTL.
set_design_rules -same_polarity -keep_tap_names
set_register_policy keep
set_keep_registers

read_rtl -top pcl -parameter LANES=$::env(SYNTH_LANES) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Clock gates whose enable is constant would otherwise be removed.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

# Nothing reads the open tie of a revision bit, so it would otherwise be
# removed.
set revision_ties [get_cells -hierarchical -filter "ref_name =~ TIE*" u_regs.u_revision.*]
if {[llength $revision_ties] != 16} { error "synth: [llength $revision_ties] revision tie cells, not 16" }
set_dont_touch $revision_ties

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -stages $::env(SYNTH_STAGES)

report_results                > $reports/results.rpt
report_estimate -path_count 4 > $reports/estimate.rpt
report_cell_usage -flat       > $reports/cells.rpt
report_design_area            > $reports/area.rpt
report_checks -path_count 20  > $reports/paths.rpt

write_netlist $out
