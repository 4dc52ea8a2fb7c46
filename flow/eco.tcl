# ==============================================================================
# eco.tcl
# Timing ECO on the detail-routed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_IN)] 5_1_grt.sdc

# The constraints are read again so that port budgets follow the routed tree.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

# ------------------------------------------------------------------------------
# Misses on extracted parasitics
# ------------------------------------------------------------------------------

# Slack aims in ps; they stay at zero in the flow.
set setup_aim [expr {[info exists ::env(ECO_SETUP_AIM)] ? $::env(ECO_SETUP_AIM) : 0}]
set hold_aim  [expr {[info exists ::env(ECO_HOLD_AIM)]  ? $::env(ECO_HOLD_AIM)  : 0}]

proc misses {} {
  dict create \
    setup_ps [format %.1f [sta::worst_slack -max]] \
    tns_ps   [format %.1f [sta::total_negative_slack -max]] \
    hold_ps  [format %.1f [sta::worst_slack -min]] \
    slew     [sta::max_slew_violation_count] \
    capacity [sta::max_capacitance_violation_count] \
    fanout   [sta::max_fanout_violation_count]
}

proc clean {figures} {
  global setup_aim hold_aim
  expr {[dict get $figures setup_ps] >= $setup_aim && [dict get $figures hold_ps] >= $hold_aim &&
        [dict get $figures slew] == 0 && [dict get $figures capacity] == 0 && [dict get $figures fanout] == 0}
}

# Each net as its pins, their cells and where those stand
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName] [[$inst getMaster] getName] [[$iterm getMTerm] getName] [$inst getLocation]"
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

extract
set block  [ord::get_db_block]
set before [misses]
set cells_before [llength [$block getInsts]]
set rerouted 0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair sizes and buffers on the extracted wires. Every net whose pins
# changed or moved loses its wires, and only those are routed again.
if {[clean $before]} {
  set action "nothing to fix"
} else {
  set action "repaired"
  set old_pins [net_pins $block]
  global_route -start_incremental
  repair_design
  repair_timing -setup_margin $setup_aim -hold_margin [expr {$hold_aim + 2}]
  detailed_placement
  set new_pins [net_pins $block]
  dict for {name pins} $new_pins {
    if {[dict exists $old_pins $name] && [dict get $old_pins $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 64 -verbose 1
  global_connect
  extract
}

set after [misses]
set cells_after [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set out [open $::env(ECO_REPORT) w]
puts $out "eco: $action, $rerouted nets routed again"
puts $out [format "%-10s %12s %12s" figure before after]
dict for {name value} $before {
  puts $out [format "%-10s %12s %12s" $name $value [dict get $after $name]]
}
puts $out [format "%-10s %12d %12d" cells $cells_before $cells_after]
close $out
set file [open $::env(ECO_REPORT)]
puts [read $file]
close $file

write_db $::env(ECO_OUT)
