# ==============================================================================
# power_report.tcl
# Standard-cell and macro power of one activity window
# ==============================================================================

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  read_def $::env(DEF)
  set source $::env(DEF)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  set source $::env(NETLIST)
}
read_sdc $::env(SDC)

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics "extracted"
} elseif {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  source $::env(RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none, pin loads only"
}

# A netlist without a layout has no clock tree, and its clock ports would
# drive every flop through one net: clocks stay ideal there.
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

read_saif -scope $::env(SCOPE) $::env(SAIF)

# Every pin must carry activity from the run, since the timer would otherwise
# propagate defaults through the flops.
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || $unannotated > 0} {
  error "power_report: [expr {[info exists unannotated] ? $unannotated : {unknown}}] pins have no activity from $::env(SAIF)"
}

set saif [open $::env(SAIF)]
set header [read $saif 400]
close $saif
if {![regexp {\(DURATION (\d+)\)} $header -> duration] || ![regexp {\(TIMESCALE 1 ps\)} $header]} {
  error "power_report: $::env(SAIF) gives no duration in ps"
}

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# design_power gives total, sequential, combinational, clock, macro and pad,
# each as internal, switching, leakage and total, in watts.
set power [sta::design_power [sta::cmd_scene]]
set total_mw [expr {[lindex $power 3] * 1e3}]
set macro_mw [expr {[lindex $power 19] * 1e3}]
set pad_mw   [expr {[lindex $power 23] * 1e3}]
set cell_mw  [expr {$total_mw - $macro_mw - $pad_mw}]
set clock_mw [expr {[lindex $power 15] * 1e3}]
set leak_mw  [expr {([lindex $power 2] - [lindex $power 18]) * 1e3}]

set window_ns [expr {$duration / 1000.0}]
puts "power     $::env(RUN): $source, parasitics $parasitics, window [format %.1f $window_ns] ns"
puts [format "power     cells %.3f mW (clock network %.3f, leakage %.3f), macros %.3f mW" \
  $cell_mw $clock_mw $leak_mw $macro_mw]

set out [open $::env(OUT) w]
puts $out "std_cell_mw $cell_mw"
puts $out "clock_mw    $clock_mw"
puts $out "leakage_mw  $leak_mw"
puts $out "macro_mw    $macro_mw"
puts $out "window_ns   $window_ns"
close $out
