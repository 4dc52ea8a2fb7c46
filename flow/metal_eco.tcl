# ==============================================================================
# metal_eco.tcl
# Metal-only ECO on the signed routed database
# ==============================================================================

set started [clock seconds]

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing and layout figures
# ------------------------------------------------------------------------------

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_spef $::env(ECO_SPEF)
}

proc figures {} {
  set slow [sta::find_corner slow]
  set fast [sta::find_corner fast]
  dict create \
    setup_slow_ps [format %.1f [expr {[sta::worst_slack_scene $slow max] * 1e12}]] \
    hold_fast_ps  [format %.1f [expr {[sta::worst_slack_scene $fast min] * 1e12}]] \
    setup_tns_ps  [format %.1f [expr {[sta::total_negative_slack -max] * 1e12}]] \
    slew          [sta::max_slew_violation_count] \
    capacitance   [sta::max_capacitance_violation_count] \
    fanout        [sta::max_fanout_violation_count]
}

# Every cell as its master, place and orientation
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# Every routed net as its wire length and extent
proc wire_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set shapes [$net getName] \
      [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $shapes
}

extract
set before       [figures]
set base_cells   [cell_places $block]
set base_wires   [wire_shapes $block]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# Names are taken as the netlist prints them, or as the database holds them,
# with the brackets of generate blocks and buses escaped.
proc find_object {kind name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} { return $object }
  }
  return ""
}

proc find_pin {where inst_name pin_name} {
  set inst [find_object Inst $inst_name]
  if {$inst eq ""} { error "$where: no cell $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { error "$where: cell $inst_name ([[$inst getMaster] getName]) has no pin $pin_name" }
  if {[$iterm getSigType] in {POWER GROUND}} { error "$where: $inst_name/$pin_name is a supply pin" }
  return $iterm
}

# Cells and nets under dont_touch are released for the edit and held again
# after it, since the database refuses to change their connections.
proc edit_pin {iterm net} {
  set inst [$iterm getInst]
  set held_inst [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set nets [list [$iterm getNet] $net]
  set held_nets {}
  foreach item $nets {
    if {$item ne "NULL" && $item ne "" && [$item isDoNotTouch]} {
      lappend held_nets $item
      $item setDoNotTouch 0
    }
  }
  if {$net eq ""} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach item $held_nets { $item setDoNotTouch 1 }
  $inst setDoNotTouch $held_inst
}

set patch        $::env(ECO_PATCH)
set edited_pins  {}
set edited_cells {}
set edited_nets  {}
set new_nets     {}
set freed_inputs {}

global_route -start_incremental

set file [open $patch]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set where "[file tail $patch]:$number"
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[catch {set words [list {*}$line]}]} { error "$where: not a list of words" }
  set arguments [lassign $words command]

  switch -- $command {
    eco_net {
      if {[llength $arguments] != 1} { error "$where: eco_net NET" }
      lassign $arguments name
      if {[find_object Net $name] ne ""} { error "$where: net $name exists" }
      set net [odb::dbNet_create $block $name]
      lappend new_nets $name
      lappend edited_nets $net
    }
    eco_disconnect {
      if {[llength $arguments] != 2} { error "$where: eco_disconnect CELL PIN" }
      lassign $arguments inst_name pin_name
      set iterm [find_pin $where $inst_name $pin_name]
      set net [$iterm getNet]
      if {$net eq "NULL"} { error "$where: $inst_name/$pin_name is not connected" }
      edit_pin $iterm ""
      lappend edited_nets $net
      lappend edited_pins $iterm
      lappend edited_cells [[$iterm getInst] getName]
      if {[$iterm isInputSignal]} { lappend freed_inputs $iterm }
    }
    eco_connect {
      if {[llength $arguments] != 3} { error "$where: eco_connect CELL PIN NET" }
      lassign $arguments inst_name pin_name net_name
      set iterm [find_pin $where $inst_name $pin_name]
      if {[$iterm getNet] ne "NULL"} {
        error "$where: $inst_name/$pin_name is already on net [[$iterm getNet] getName]"
      }
      set net [find_object Net $net_name]
      if {$net eq ""} { error "$where: no net $net_name" }
      if {[$net getSigType] in {POWER GROUND}} { error "$where: $net_name is a supply net" }
      edit_pin $iterm $net
      lappend edited_nets $net
      lappend edited_pins $iterm
      lappend edited_cells [[$iterm getInst] getName]
    }
    default {
      error "$where: $command is not a patch command (eco_net, eco_connect, eco_disconnect)"
    }
  }
}
close $file

# ------------------------------------------------------------------------------
# Patched netlist
# ------------------------------------------------------------------------------

# No input is left open, and every net that the patch touched has exactly one
# driver and at least one load. A net left with no pin at all is removed.
foreach iterm $freed_inputs {
  if {[$iterm getNet] eq "NULL"} {
    error "metal_eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is left open"
  }
}

set net_names {}
set kept_nets {}
set removed_nets {}
foreach net [lsort -unique $edited_nets] {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  lappend net_names [$net getName]
  if {$drivers + $loads == 0} {
    lappend removed_nets [$net getName]
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
  } elseif {$drivers != 1 || $loads == 0} {
    error "metal_eco: net [$net getName] has $drivers drivers and $loads loads"
  } else {
    lappend kept_nets $net
  }
}

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The global route of the
# edit session gives them new guides, and the router keeps every other wire
# where it can.
foreach net $kept_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

set drc_report $::env(REPORTS_DIR)/6_0_eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
if {[file size $drc_report] > 0} {
  error "metal_eco: the router left violations, listed in $drc_report"
}

# The base layers must come out as they went in.
set cells [cell_places $block]
if {[dict size $cells] != [dict size $base_cells]} {
  error "metal_eco: [dict size $base_cells] cells before the ECO and [dict size $cells] after"
}
dict for {name place} $cells {
  if {![dict exists $base_cells $name] || [dict get $base_cells $name] ne $place} {
    error "metal_eco: cell $name changed from {[dict get $base_cells $name]} to {$place}"
  }
}

# The database is written before extraction, which drops the router's patches.
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

extract
set after [figures]

set rerouted {}
dict for {name shape} [wire_shapes $block] {
  if {![dict exists $base_wires $name] || [dict get $base_wires $name] ne $shape} { lappend rerouted $name }
}

set edited_cells [lsort -unique $edited_cells]

set out [open $::env(ECO_REPORT) w]
puts $out "patch          $patch"
puts $out "cells changed  [llength $edited_cells]"
foreach name $edited_cells {
  puts $out [format "  %-48s %s" [string map {\\ ""} $name] [[[$block findInst $name] getMaster] getName]]
}
puts $out "nets changed   [llength $net_names] ([llength $new_nets] new, [llength $removed_nets] removed)"
foreach name $net_names {
  set plain [string map {\\ ""} $name]
  if {$name in $new_nets} {
    puts $out "  $plain (new)"
  } elseif {$name in $removed_nets} {
    puts $out "  $plain (removed)"
  } else {
    puts $out "  $plain"
  }
}
puts $out "nets rerouted  [llength $rerouted]"
puts $out [format "%-14s %10s %10s" figure before after]
dict for {name value} $before {
  puts $out [format "%-14s %10s %10s" $name $value [dict get $after $name]]
}
puts $out "run time       [expr {[clock seconds] - $started}] s"
close $out

# Worst paths through the changed pins
set pins {}
foreach iterm $edited_pins {
  if {[$iterm getNet] ne "NULL"} { lappend pins [sta::db_to_sta_pin $iterm] }
}
set paths $::env(REPORTS_DIR)/6_0_eco_paths.rpt
file delete $paths
if {[llength $pins]} {
  report_checks -through $pins -path_delay max -corner slow -format full_clock >> $paths
  report_checks -through $pins -path_delay min -corner fast -format full_clock >> $paths
}

set file [open $::env(ECO_REPORT)]
puts [read $file]
close $file

# The change may add no slew, capacitance or fanout violation, and leave no
# negative slack.
foreach name {slew capacitance fanout} {
  if {[dict get $after $name] > [dict get $before $name]} {
    error "metal_eco: $name violations rose from [dict get $before $name] to [dict get $after $name]"
  }
}
foreach name {setup_slow_ps hold_fast_ps} {
  if {[dict get $after $name] < 0} { error "metal_eco: $name is [dict get $after $name]" }
}
