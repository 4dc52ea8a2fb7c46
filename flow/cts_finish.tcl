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

# Each macro's clock gates are placed at its clock pins and sized up to
# MACRO_CLOCK_GATE, since a clock pin loads its gate with 25 fF, which took
# the netlist's ICGx1 190 ps at the slow corner. They hang on a tap buffer of
# their own (MACRO_CLOCK_TAP) at the driver of a net of the register tree, so
# that the long wire to the macro loads the tap and not the registers' net.
#
# The net is chosen by arrival. The macro's clock must reach it
# MACRO_CLOCK_LEAD_PS ahead of the mean arrival of the registers that drive
# its inputs at the slow corner, which covers the 50 ps of input hold that
# the macro views ask for at the fast corner (plan, clock tree section). The
# tap is first hung on the net above the macro's nearest register leaf, the
# delay through tap, wire and gate is measured, and the tap then moves up the
# leaf's chain of buffers to the net whose arrival comes nearest the target.
set gate_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_GATE)]
if {$gate_master eq "NULL"} { error "cts_finish: no master $::env(MACRO_CLOCK_GATE)" }
set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP)]
if {$tap_master eq "NULL"} { error "cts_finish: no master $::env(MACRO_CLOCK_TAP)" }
set leads [dict create {*}$::env(MACRO_CLOCK_LEAD_PS)]

set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_arrival {pin} { get_property [get_pins $pin] arrival_max_rise }

proc net_arrival {net} {
  set driver [driver_of $net]
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} { return [late_arrival [$driver getName]/[[$iterm getMTerm] getName]] }
  }
}

# The nets from a leaf buffer's input up to the last one driven by a buffer
proc buffer_chain {leaf_buffer} {
  set chain {}
  set net [input_net $leaf_buffer]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
    lappend chain $net
    set net [input_net $driver]
  }
  return $chain
}

proc sender_arrival {macro_name} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $macro_name] -filter "direction == input"] {
    if {![llength [get_property $pin clocks]]} { lappend inputs $pin }
  }
  set total 0.0
  set count 0
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {![llength $clock_pin] || ![llength [get_property $clock_pin clocks]]} continue
    set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
    incr count
  }
  if {!$count} { error "cts_finish: no register drives the inputs of $macro_name" }
  return [expr {$total / $count}]
}

proc hang_tap {tap net} {
  set pin [$tap findITerm A]
  $pin disconnect
  $pin connect $net
  $tap setLocation {*}[[driver_of $net] getLocation]
  $tap setPlacementStatus PLACED
}

# Gates of each macro, with the macro's clock pins
set gates_of [dict create]
foreach entry $macro_clock_gates {
  lassign $entry gate_name clock_pin net_name macro_name macro_pin
  dict lappend gates_of $macro_name [list $gate_name $clock_pin $net_name $macro_pin]
}

set leaves_of [dict create]
set taps [dict create]
dict for {macro_name gates} $gates_of {
  set macro [$block findInst $macro_name]
  set master [[$macro getMaster] getName]
  if {![dict exists $leads $master]} { error "cts_finish: no clock lead for $master" }
  lassign [lindex $gates 0] gate_name clock_pin net_name macro_pin
  if {![dict exists $leaves_of $net_name]} {
    dict set leaves_of $net_name [register_leaves [$block findNet $net_name]]
  }
  set leaves [dict get $leaves_of $net_name]
  if {![llength $leaves]} { error "cts_finish: clock net $net_name clocks no register" }

  lassign [centre [[$macro findITerm $macro_pin] getBBox]] pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    if {[driver_of $leaf] eq ""} continue
    lassign [centre [[driver_of $leaf] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set chain [buffer_chain [driver_of $nearest]]
  if {![llength $chain]} { error "cts_finish: no buffer above the leaf [$nearest getName]" }

  set index [dict size $taps]
  set tap     [odb::dbInst_create $block $tap_master "macro_clock_tap_$index"]
  set tap_net [odb::dbNet_create $block "macro_clock_tap_net_$index"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  hang_tap $tap [lindex $chain 0]
  dict set taps $macro_name $tap

  foreach gate_entry $gates {
    lassign $gate_entry gate_name clock_pin net_name macro_pin
    set gate [$block findInst $gate_name]
    lassign [centre [[$macro findITerm $macro_pin] getBBox]] x y
    $gate swapMaster $gate_master
    [$gate findITerm $clock_pin] connect $tap_net
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
  }
  estimate_parasitics -placement

  # The delay through tap, wire and gate grows with the wire, so the choice is
  # measured again after each move.
  set macro_pins [lmap gate_entry $gates { string cat $macro_name / [lindex $gate_entry 3] }]
  set senders [sender_arrival $macro_name]
  set target  [expr {$senders - [dict get $leads $master]}]
  set chosen 0
  for {set round 0} {$round < 4} {incr round} {
    set through [expr {[tcl::mathfunc::max {*}[lmap pin $macro_pins { late_arrival $pin }]] - \
                       [net_arrival [lindex $chain $chosen]]}]
    set best $chosen
    for {set level 0} {$level < [llength $chain]} {incr level} {
      if {abs([net_arrival [lindex $chain $level]] + $through - $target) <
          abs([net_arrival [lindex $chain $best]] + $through - $target)} {
        set best $level
      }
    }
    if {$best == $chosen} break
    set chosen $best
    hang_tap $tap [lindex $chain $chosen]
    estimate_parasitics -placement
  }
  set arrival [tcl::mathfunc::max {*}[lmap pin $macro_pins { late_arrival $pin }]]
  utl::report [format "cts_finish: %s clocked at %.1f ps, %+.1f from its senders' mean %.1f (target %+.1f),\
    tap %s on %s, %d levels above %s" $macro_name $arrival [expr {$arrival - $senders}] $senders \
    [expr {-[dict get $leads $master]}] [$tap getName] [[lindex $chain $chosen] getName] [expr {$chosen + 1}] \
    [[driver_of $nearest] getName]]
}
global_connect
detailed_placement
source $::env(PROJECT_DIR)/flow/scan_order.tcl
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

# The repair on propagated clocks is the first that may take SLVT in the 1 GHz
# grade. The cells it speeds up on paths that met go back to slower threshold
# voltages in the recovery on the routed design (vt_recover.tcl).
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
