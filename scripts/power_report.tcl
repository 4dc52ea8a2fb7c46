# ==============================================================================
# power_report.tcl
# Standard-cell and macro power of one activity window
# ==============================================================================

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }

# ------------------------------------------------------------------------------
# Corner
# ------------------------------------------------------------------------------

# The corner is taken from the operating conditions that the timer read, so
# that cells of two corners, or of a corner other than the one named, stop
# the run. The macros have one view and are reported at its conditions.
set cell_conditions {}
set macro_conditions {}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  set file [get_property $library filename]
  set conditions [$library default_operating_conditions]
  if {$conditions eq "NULL"} {
    error "power_report: $file gives no operating conditions"
  }
  set pvt [format "%g V %g C" [$conditions voltage] [$conditions temperature]]
  if {$file in $::env(MACRO_LIBS)} {
    dict lappend macro_conditions $pvt $file
  } elseif {![string match "*_$::env(CORNER)_*" [file tail $file]]} {
    error "power_report: $file is not a Liberty file of the $::env(CORNER) corner"
  } else {
    dict lappend cell_conditions $pvt $file
  }
}
$libraries finish
if {[dict size $cell_conditions] != 1} {
  set found [join [dict keys $cell_conditions] ", "]
  error "power_report: the standard-cell Liberty files are at $found, one corner expected"
}
set cell_pvt [lindex [dict keys $cell_conditions] 0]
set corner "$::env(CORNER) $cell_pvt"
set macro_corner [join [dict keys $macro_conditions] ", "]
puts "power     corner $corner for the standard cells ([llength [dict get $cell_conditions $cell_pvt]] Liberty files),\
  macros at their one view, $macro_corner"

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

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
  set parasitics "extracted ([file tail $::env(SPEF)])"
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
puts "power     $::env(RUN) at $corner: $source, parasitics $parasitics, window [format %.1f $window_ns] ns"
puts [format "power     cells %.3f mW at %s (clock network %.3f, leakage %.3f), macros %.3f mW at %s" \
  $cell_mw $corner $clock_mw $leak_mw $macro_mw $macro_corner]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set macros [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
if {[llength $macros] == 0} {
  error "power_report: $source has no fakeram or fakeregfile instance"
}

# Names are written without the timer's escapes, as the netlist reader and
# the SAIF reader give them.
set macro_lines {}
set clock_lines {}
set macro_leak_mw 0.0
foreach macro $macros {
  set name [string map {\\ {}} [get_full_name $macro]]
  set master [get_property $macro ref_name]
  lassign [sta::instance_power $macro [sta::cmd_scene]] internal switching leakage total
  set macro_leak_mw [expr {$macro_leak_mw + $leakage * 1e3}]
  lappend macro_lines [format "macro       %s %s %.6f %.6f %.6f %.6f" $name $master \
    [expr {$total * 1e3}] [expr {$leakage * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}]]
  puts [format "power     macro %s %s %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" $name $master \
    [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]

  # Clock pins and the port their clock enters by
  set clock_pins 0
  foreach pin [get_pins -of_objects $macro] {
    if {![get_property $pin is_clock]} { continue }
    set pin_name [get_property $pin lib_pin_name]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      error "power_report: $name/$pin_name is reached by [llength $clocks] clocks, one expected"
    }
    set sources [get_property [lindex $clocks 0] sources]
    if {[llength $sources] != 1} {
      error "power_report: clock [get_full_name [lindex $clocks 0]] of $name/$pin_name has [llength $sources] sources"
    }
    set net [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
    set root [get_full_name [lindex $sources 0]]
    lappend clock_lines "macro_clock $name $pin_name $net $root"
    puts "power     macro $name/$pin_name on net $net, clock [get_full_name [lindex $clocks 0]] from $root"
    incr clock_pins
  }
  if {$clock_pins == 0} {
    error "power_report: $name ($master) has no clock pin in its Liberty view"
  }
}
puts [format "power     %d macros, leakage %.3f mW at %s" [llength $macros] $macro_leak_mw $macro_corner]

set out [open $::env(OUT) w]
puts $out "corner      $corner"
puts $out "macro_corner $macro_corner"
puts $out "std_cell_mw $cell_mw"
puts $out "clock_mw    $clock_mw"
puts $out "leakage_mw  $leak_mw"
puts $out "macro_mw    $macro_mw"
puts $out "window_ns   $window_ns"
puts $out "macro_leakage_mw $macro_leak_mw"
puts $out "# macro instance master total_mw leakage_mw internal_mw switching_mw"
puts $out [join $macro_lines "\n"]
puts $out "# macro_clock instance pin net root_port"
puts $out [join $clock_lines "\n"]
close $out
