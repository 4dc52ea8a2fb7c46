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
#
# The net so found belongs to the register tree, and the gate stands at the
# macro, 40 to 130 um from that net's driver. Wired straight to the gate, the
# net carried those wires too: in release 1.1 the 57 registers below the net
# that fed the four grid gates were clocked 19 ps after the register mean and
# set the skew. So each macro's gates hang on a tap buffer of their own,
# MACRO_CLOCK_TAP, placed at the driver of that net, which then carries one
# buffer input more and the long wire goes to the tap's output.
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
if {$gate_master eq "NULL"} { error "cts_finish: no master $::env(MACRO_CLOCK_GATE)" }
set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP)]
if {$tap_master eq "NULL"} { error "cts_finish: no master $::env(MACRO_CLOCK_TAP)" }
set leaves_of [dict create]
set taps [dict create]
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
  # One tap for each macro and feeding net, at the net's driver
  set tap_key "$macro_name $input_net"
  if {![dict exists $taps $tap_key]} {
    set index    [dict size $taps]
    set tap      [odb::dbInst_create $block $tap_master "macro_clock_tap_$index"]
    set tap_net  [odb::dbNet_create $block "macro_clock_tap_net_$index"]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $input_net
    [$tap findITerm Y] connect $tap_net
    set feeder [driver_of $input_net]
    if {$feeder eq ""} { error "cts_finish: clock net [$input_net getName] has no driver" }
    $tap setLocation {*}[$feeder getLocation]
    $tap setPlacementStatus PLACED
    dict set taps $tap_key $tap_net
  }
  set tap_net [dict get $taps $tap_key]
  $gate swapMaster $gate_master
  $iterm connect $tap_net
  $gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth]}] $pin_y
  $gate setPlacementStatus PLACED
  utl::report [format "cts_finish: %s at %s/%s, fed by tap %s from %s, %d levels above %s (%.1f um away)" $gate_name \
    $macro_name $macro_pin [$tap_net getName] [$input_net getName] $level [$leaf_buffer getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
global_connect
detailed_placement
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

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
