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

proc masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
  return $masters
}

# ------------------------------------------------------------------------------
# Path classes
# ------------------------------------------------------------------------------

# A path is classed by the kinds of its start and end: port, register, grid
# bank, record macro, clock gate enable or scan input.
proc point_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {$master eq "fakeram_256x128"} { return "grid bank" }
  if {$master eq "fakeregfile_64x64"} { return "record macro" }
  if {[string match ICG* $master]} { return "gate enable" }
  if {[get_property $pin lib_pin_name] eq "SI"} { return "scan input" }
  return register
}

proc path_class {end} {
  set start [get_property $end startpoint]
  return "[point_kind $start] to [point_kind [get_property $end endpoint]]"
}

# The class of the worst path of one kind through a cell's output, or "none"
# where no timed path passes the cell.
proc cell_class {name delay} {
  set outputs [get_pins -quiet $name/* -filter "direction == output"]
  if {![llength $outputs]} { return none }
  set ends [find_timing_paths -through $outputs -path_delay $delay -group_path_count 1]
  if {![llength $ends]} { return none }
  return [path_class [lindex $ends 0]]
}

# Cells added and resized by one repair step, each counted under the class of
# the worst path through it
proc count_changes {block kept step delay} {
  global changes
  set after [masters $block]
  dict for {name master} $after {
    if {![dict exists $kept $name]} {
      set change added
    } elseif {[dict get $kept $name] ne $master} {
      set change resized
    } else {
      continue
    }
    set class [expr {$delay eq "" ? "design rules" : [cell_class $name $delay]}]
    dict incr changes [list $step $class $change]
  }
  dict for {name master} $kept {
    if {![dict exists $after $name]} { dict incr changes [list $step removed removed] }
  }
}

# Inputs without a buffer of their own. The repair after global route may
# merge a port buffer into the logic behind it, which sign-off fails.
proc unbuffered_inputs {block} {
  set ports {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$port getIoType] ne "INPUT"} continue
    if {[$port getName] in {clk_core clk_cfg}} continue
    set pins [$net getITerms]
    if {[llength $pins] == 0} continue
    set master [[[lindex $pins 0] getInst] getMaster]
    if {[llength $pins] == 1 && [get_property [lindex [get_lib_cells [$master getName]] 0] is_buffer]} continue
    lappend ports $port
  }
  return $ports
}

extract
set block  [ord::get_db_block]
set unbuffered [unbuffered_inputs $block]

# The leaf buffers are balanced again on the extracted wires, with threshold
# voltage swaps only, before the misses are counted.
set balance_routed 1
source $::env(PROJECT_DIR)/flow/clock_balance.tcl

set before [misses]
set cells_before [llength [$block getInsts]]
set rerouted 0

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The repair sizes and buffers on the extracted wires. Every net whose pins
# changed or moved loses its wires, and only those are routed again.
if {[clean $before] && [llength $unbuffered] == 0} {
  set action "nothing to fix"
} else {
  set action "repaired"
  set old_pins [net_pins $block]
  set changes [dict create]
  global_route -start_incremental
  foreach port $unbuffered {
    insert_buffer -net [[$port getNet] getName] -buffer_cell BUFx3_ASAP7_75t_L \
      -buffer_name port_buffer_eco -net_name port_buffer_eco_net
    dict incr changes [list ports "input port" added]
    puts "eco: buffer added on input [$port getName]"
  }
  set kept [masters $block]
  repair_design
  count_changes $block $kept "design rules" ""
  set kept [masters $block]
  # Hold buffers stay as they are through the setup repair, which otherwise
  # speeds up those on setup-critical paths, to SLVT in the 1 GHz grade.
  set hold_buffers [get_cells -quiet hold*]
  if {[llength $hold_buffers]} { set_dont_touch $hold_buffers }
  repair_timing -setup -setup_margin $setup_aim
  if {[llength $hold_buffers]} { unset_dont_touch $hold_buffers }
  count_changes $block $kept setup max
  set kept [masters $block]
  repair_timing -hold -hold_margin [expr {$hold_aim + 2}]
  count_changes $block $kept hold min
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
dict for {clock result} $balance_results {
  puts $out [format "leaf balance %s: %d twin swaps, register skew %.1f to %.1f ps" $clock {*}$result]
}
puts $out "eco: $action, $rerouted nets routed again"
foreach port $unbuffered { puts $out "eco: buffer added on input [$port getName]" }
puts $out [format "%-10s %12s %12s" figure before after]
dict for {name value} $before {
  puts $out [format "%-10s %12s %12s" $name $value [dict get $after $name]]
}
puts $out [format "%-10s %12d %12d" cells $cells_before $cells_after]
if {$action eq "repaired"} {
  puts $out "\n[format {%-12s %-32s %8s %8s %8s} step {path class} added resized removed]"
  set rows [lsort -unique [lmap key [dict keys $changes] { lrange $key 0 1 }]]
  foreach row $rows {
    set counts [lmap change {added resized removed} {
      expr {[dict exists $changes [list {*}$row $change]] ? [dict get $changes [list {*}$row $change]] : 0}
    }]
    puts $out [format "%-12s %-32s %8d %8d %8d" {*}$row {*}$counts]
  }
}
close $out
set file [open $::env(ECO_REPORT)]
puts [read $file]
close $file

write_db $::env(ECO_OUT)
