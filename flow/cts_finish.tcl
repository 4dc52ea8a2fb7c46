# ==============================================================================
# cts_finish.tcl
# Macro clocks, port budgets and repair after the tree
# ==============================================================================

global macro_clock_gates

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Macro clock gates on the register tree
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

# Each macro clock gate is placed at its macro's clock pin and fed
# MACRO_CLOCK_LEAD levels above the nearest leaf buffer of its clock, in
# place of that many buffers, so the macro is clocked about that many buffer
# delays ahead of the registers around it. The SRAMs need 50 ps of hold on
# every input, and the earlier clock gives part of it from setup slack that
# their inputs have to spare. The gate is sized up to MACRO_CLOCK_GATE: the
# clock pin loads it with 25 fF, which takes the netlist's ICGx1 190 ps at
# the slow corner.
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
if {$gate_master eq "NULL"} { error "cts_finish: no master $::env(MACRO_CLOCK_GATE)" }
set leaves_of [dict create]
foreach entry $macro_clock_gates {
  lassign $entry gate_name clock_pin net_name macro_name macro_pin
  set gate   [$block findInst $gate_name]
  set iterm  [$gate findITerm $clock_pin]
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_of $net_name]
  if {![llength $leaves]} { error "cts_finish: clock net $net_name clocks no register" }

  lassign [centre [[[$block findInst $macro_name] findITerm $macro_pin] getBBox]] pin_x pin_y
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
  $gate swapMaster $gate_master
  $iterm connect $input_net
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
  utl::report [format "cts_finish: %s at %s/%s, fed from %s, %d levels above %s (%.1f um away)" $gate_name \
    $macro_name $macro_pin [$input_net getName] $level [$leaf_buffer getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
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
