# ==============================================================================
# report_placed.tcl
# Timing and size of the placed design, slow corner
# ==============================================================================

foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(RESULTS_DIR)/3_place.odb

# Functional mode as sign-off reads it, with scan enable held low
unset -nocomplain ::env(SCAN_EN_FREE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report ""
proc section {title command} {
  upvar report report
  append report "\n[string repeat = 78]\n$title\n[string repeat = 78]\n"
  with_output_to_variable text { uplevel #0 $command }
  append report $text
}

# ------------------------------------------------------------------------------
# Size
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set cells  0
set macros 0
set counts [dict create SDFH 0 DFF 0 ICG 0 BUF 0 INV 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  if {[$master isBlock]} { incr macros; continue }
  incr cells
  foreach kind [dict keys $counts] {
    if {[string match $kind* [$master getName]]} { dict incr counts $kind }
  }
}
append report [format "%-12s %d\n" "cells" $cells]
append report [format "%-12s %d\n" "macros" $macros]
dict for {kind count} $counts { append report [format "%-12s %d\n" $kind $count] }

# Flavours and gated flops, before the clock tree
set flavours [dict create L 0 R 0 SL 0]
set gated 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_([LRS]+)$} $name -> flavour] && ![string match TAPCELL* $name]} {
    dict incr flavours $flavour
  }
  if {[string match SDFH* $name]} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { incr gated }
    }
  }
}
dict for {flavour count} $flavours {
  append report [format "%-12s %d (%.1f%%)\n" "${flavour}VT" $count [expr {100.0 * $count / $cells}]]
}
append report [format "%-12s %d of %d flops (%.1f%%)\n" "gated" $gated [dict get $counts SDFH] \
  [expr {100.0 * $gated / max(1, [dict get $counts SDFH])}]]

section "Area" { report_design_area }

# ------------------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------------------

# Spare flops keep their clock pins tied low, so the timer lists them as
# unclocked. They are left out of that warning, and the spare report checks
# their ties.
proc unclocked_registers {} {
  with_output_to_variable text { check_setup -verbose -no_clock }
  set pins [lsearch -all -inline -regexp [split $text \n] {^\s+\S}]
  set pins [lsearch -all -inline -not -regexp $pins {^\s+spare_c\d+_dff_\d+/CLK$}]
  if {[llength $pins]} { puts "Warning: There are [llength $pins] unclocked register/latch pins.\n[join $pins \n]" }
}

section "Setup" { report_worst_slack -max -digits 1; report_tns -digits 1 }
section "Hold"  { report_worst_slack -min -digits 1 }
section "Worst setup paths" { report_checks -path_delay max -group_path_count 5 -format end -digits 1 }
section "Worst setup path"  { report_checks -path_delay max -fields {slew cap fanout} -digits 1 }
section "Worst hold path"   { report_checks -path_delay min -digits 1 }
section "Electrical" { report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 }
section "Unconstrained" {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
    -generated_clocks -clock_gating
  unclocked_registers
}

# ------------------------------------------------------------------------------
# Macros and supplies
# ------------------------------------------------------------------------------

# A macro must be fixed, inside the core, in R0 or MY, and clear of the other
# macros. Every supply pin must be on a net.
set core    [$block getCoreArea]
set illegal {}
set boxes   {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend illegal "[$inst getName] is [$inst getPlacementStatus]" }
  if {[$inst getOrient] ni {R0 MY}} { lappend illegal "[$inst getName] is turned [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] leaves the core"
  }
  foreach {name other} $boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps $name"
    }
  }
  lappend boxes [$inst getName] $box
}

set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

append report "\n[string repeat = 78]\nMacros and supplies\n[string repeat = 78]\n"
append report [format "%-22s %d\n" "illegal macros" [llength $illegal]]
foreach line $illegal { append report "  $line\n" }
append report [format "%-22s %d\n" "unconnected supplies" [llength $unconnected]]
foreach line [lrange $unconnected 0 19] { append report "  $line\n" }

set out [open $::env(REPORT_FILE) w]
puts $out $report
close $out
puts $report

if {[llength $illegal] || [llength $unconnected]} {
  error "report_placed: [llength $illegal] illegal macros, [llength $unconnected] unconnected supply pins"
}
