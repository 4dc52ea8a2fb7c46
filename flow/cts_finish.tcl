# ==============================================================================
# cts_finish.tcl
# Macro clocks, port budgets and repair after the tree
# ==============================================================================

global macro_clock_pins

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock pins on the register tree
# ------------------------------------------------------------------------------

# Nets of the tree that clock registers directly, below no clock gate. Only
# buffers and inverters are followed, so a gated branch is never reached.
proc register_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set clocks_register 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      } elseif {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set clocks_register 1
      }
    }
    if {$clocks_register} { lappend leaves $net }
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc input_net {buffer} {
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} { return [$pin getNet] }
  }
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Each macro gets a buffer of its own, a copy of the nearest leaf buffer of
# its clock, placed at the macro's clock pin and fed MACRO_CLOCK_LEAD levels
# above that leaf, so the macro is clocked that many buffers ahead of the
# registers around it. The SRAMs need 50 ps of hold on every input, and the
# earlier clock gives part of it from setup slack that their inputs have to
# spare.
set leaves_of [dict create]
set macro_net [dict create]
set copies 0
foreach entry $macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  if {[dict exists $macro_net $inst_name]} {
    $iterm connect [dict get $macro_net $inst_name]
    continue
  }
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_of $net_name]
  if {![llength $leaves]} { error "cts_finish: clock net $net_name clocks no register" }

  lassign [centre [$iterm getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    if {[driver_of $leaf] eq ""} continue
    lassign [centre [[driver_of $leaf] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set leaf_buffer [driver_of $best]
  set input_net [input_net $leaf_buffer]
  for {set level 0} {$level < $::env(MACRO_CLOCK_LEAD)} {incr level} {
    set parent [driver_of $input_net]
    if {$parent eq "" || ![regexp {^(BUF|INV)} [[$parent getMaster] getName]]} break
    set input_net [input_net $parent]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_$copies"]
  set output [odb::dbNet_create $block "clknet_macro_$copies"]
  $output setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]}  { $pin connect $input_net }
    if {[$pin isOutputSignal]} { $pin connect $output }
  }
  $iterm connect $output
  dict set macro_net $inst_name $output
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr copies
  utl::report [format "cts_finish: %s on a copy of %s (%.1f um away), fed %d levels above it" $inst_name \
    [$leaf_buffer getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}] $level]
}
global_connect
detailed_placement

# ------------------------------------------------------------------------------
# Port budgets from the built tree
# ------------------------------------------------------------------------------

# The constraints count port delays from the registers' mean clock arrival,
# which exists only now.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
