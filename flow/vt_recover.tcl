# ==============================================================================
# vt_recover.tcl
# Leakage recovery on the detail-routed design
# ==============================================================================

# Cells move to the next slower threshold voltage of the same footprint, SLVT
# to LVT and LVT to RVT, while every path through them keeps the grade's setup
# aim at the slow corner and no hold slack at the fast corner falls below the
# hold aim, or below what it was, on extracted wires with the constraints'
# derates. The twins share their outline and pins, so no wire changes. The
# clock tree, the macro clock taps and gates, hold buffers, spare cells and
# tie cells are left as they are.

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(RECOVER_IN)] 5_1_grt.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RECOVER_SPEF)
read_spef $::env(RECOVER_SPEF)

set block     [ord::get_db_block]
# Slacks and aims in ps
set setup_aim $::env(RECOVER_SETUP_AIM)
set hold_aim  $::env(ECO_HOLD_AIM)
set batch     500

# ------------------------------------------------------------------------------
# Cells that stay
# ------------------------------------------------------------------------------

# Every cell met on the way back from a clock pin, through buffers, inverters
# and the clock pins of clock gates, is part of a clock path. The search starts
# from the clock pins of registers and macros alike, which the record macros
# name rclk and wclk.
proc clock_cells {block} {
  set found [dict create]
  set pending {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[regexp -nocase {^[rw]?clk$} [[$iterm getMTerm] getName]] && [$iterm isInputSignal]
          && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set name [$net getName]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIE* $master]} continue
      dict set found [$inst getName] 1
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
        set pin [[$input getMTerm] getName]
        if {[string match ICG* $master] ? $pin eq "CLK" : [regexp {^(BUF|HB|INV|CKINV)} $master]} {
          lappend pending [$input getNet]
        }
      }
    }
  }
  return $found
}

# The twin of a master at one threshold voltage, or "" where the library
# has none
proc twin {master vt} {
  if {![regsub {_ASAP7_75t_(SL|L|R)$} $master "_ASAP7_75t_$vt" name]} { return "" }
  if {[[ord::get_db] findMaster $name] eq "NULL"} { return "" }
  return $name
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} { return $vt }
  return ""
}

set clock [clock_cells $block]

# The gates that drive macro clock pins, listed in the report with their
# masters after recovery
set macro_gates [dict create]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp -nocase {^[rw]?clk$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} { dict set macro_gates [[$load getInst] getName] 1 }
    }
  }
}
set kept_by [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [[$inst getMaster] isFiller] || [[$inst getMaster] getType] ne "CORE"} continue
  if {[vt_of $master] ni {SL L}} continue
  if {[dict exists $clock $name]} {
    dict incr kept_by "clock path"
  } elseif {[string match ICG* $master]} {
    dict incr kept_by "clock gate"
  } elseif {[string match hold* $name]} {
    dict incr kept_by "hold buffer"
  } elseif {[string match spare_* $name]} {
    dict incr kept_by "spare cell"
  } elseif {[string match TIE* $master]} {
    dict incr kept_by "tie cell"
  } else {
    lappend candidates $name
  }
}

# ------------------------------------------------------------------------------
# Slack through a cell
# ------------------------------------------------------------------------------

# The worst slack of the paths through any signal pin of the cell, so that a
# register's setup and hold ends count as well as the paths it launches
proc cell_slack {name kind} {
  set worst 1e6
  foreach pin [get_pins -quiet $name/*] {
    set slack [get_property $pin slack_$kind]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

proc vt_counts {block} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [$block getInsts] {
    set vt [vt_of [[$inst getMaster] getName]]
    if {$vt ne ""} { dict incr counts $vt }
  }
  return $counts
}

set before [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
  counts [vt_counts $block]]

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

# Each pass takes the cells of one threshold voltage in falling order of their
# slack, swaps them a batch at a time, and swaps back every cell of the batch
# whose paths then miss an aim, until none does.
set swapped [dict create]
set tried 0
set undone 0
foreach {from to} {SL L L R} {
  set order {}
  foreach name $candidates {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[vt_of $master] ne $from || [twin $master $to] eq ""} continue
    set slack [cell_slack $name max]
    if {$slack < $setup_aim} continue
    lappend order [list $name $slack $master [cell_slack $name min]]
  }
  set order [lsort -real -decreasing -index 1 $order]
  for {set first 0} {$first < [llength $order]} {incr first $batch} {
    set group [lrange $order $first [expr {$first + $batch - 1}]]
    foreach entry $group {
      lassign $entry name slack master
      replace_cell $name [twin $master $to]
      incr tried
    }
    set open $group
    while {[llength $open]} {
      set missed {}
      set still {}
      foreach entry $open {
        lassign $entry name slack master hold
        set hold_floor [expr {min($hold_aim, $hold)}]
        if {[cell_slack $name max] < $setup_aim || [cell_slack $name min] < $hold_floor} {
          lappend missed $entry
        } else {
          lappend still $entry
        }
      }
      if {![llength $missed]} break
      foreach entry $missed {
        lassign $entry name slack master
        replace_cell $name $master
        incr undone
      }
      set open $still
    }
    puts "vt_recover: $from to $to, cells [expr {$first + 1}] to [expr {$first + [llength $group]}] of [llength $order], [llength $open] kept, worst setup [format %.1f [sta::worst_slack -max]] ps"
    foreach entry $open {
      lassign $entry name slack master
      set new [[[$block findInst $name] getMaster] getName]
      if {[dict exists $swapped $name]} { set master [lindex [dict get $swapped $name] 0] }
      dict set swapped $name [list $master $new]
    }
  }
}

# A swap also changes the load and the slew that a cell's neighbours see, and
# the timer carries the worst slew of all inputs of a cell on to its output,
# so a path that passes no swapped cell can still fall. The swapped cells on
# every net that touches a cell of the worst path, or the clock pin of its
# registers, are taken back until the worst setup slack keeps the aim, or what
# it was where it started below.
set floor [expr {min($setup_aim, [dict get $before setup])}]
while {[sta::worst_slack -max] < $floor} {
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} { lappend cells [get_full_name [get_cells -of_objects $pin]] }
  }
  set pins {}
  foreach cell [lsort -unique $cells] { lappend pins {*}[get_pins -quiet $cell/*] }
  set back 0
  set nets {}
  foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} { lappend nets [get_full_name $net] }
  }
  foreach net [lsort -unique $nets] {
    foreach other [get_pins -quiet -of_objects [get_nets $net]] {
      if {[get_property $other is_port]} continue
      set name [get_full_name [get_cells -of_objects $other]]
      if {![dict exists $swapped $name]} continue
      replace_cell $name [lindex [dict get $swapped $name] 0]
      dict unset swapped $name
      incr undone
      incr back
    }
  }
  if {!$back} break
}

set after [dict create setup [sta::worst_slack -max] hold [sta::worst_slack -min] \
  counts [vt_counts $block]]

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

set moves [dict create]
dict for {name change} $swapped {
  lassign $change old new
  dict incr moves "[vt_of $old] to [vt_of $new]"
}

set out [open $::env(RECOVER_REPORT) w]
puts $out "recovery: [dict size $swapped] cells swapped, $tried swaps tried, $undone taken back"
puts $out "aims: setup $setup_aim ps, hold $hold_aim ps"
puts $out [format "%-12s %12s %12s" figure before after]
foreach key {setup hold} {
  puts $out [format "%-12s %12.1f %12.1f" ${key}_ps [dict get $before $key] [dict get $after $key]]
}
foreach vt {SL L R} {
  puts $out [format "%-12s %12d %12d" "cells $vt" [dict get $before counts $vt] [dict get $after counts $vt]]
}
puts $out "\nmoves"
dict for {move count} $moves { puts $out [format "  %-12s %8d" $move $count] }
puts $out "kept"
dict for {reason count} $kept_by { puts $out [format "  %-12s %8d" $reason $count] }
puts $out "macro clock gates"
foreach gate [lsort [dict keys $macro_gates]] {
  puts $out [format "  %-60s %s" $gate [[[$block findInst $gate] getMaster] getName]]
}
close $out
set file [open $::env(RECOVER_REPORT)]
puts [read $file]
close $file

# A fall that no swapped cell near the worst path explains is left to the
# ECO that follows, up to 1 ps.
if {[dict get $after setup] < $floor - 1.0} {
  error "vt_recover: the worst setup slack fell [format %.1f [expr {$floor - [dict get $after setup]}]] ps below [format %.1f $floor] ps"
}
write_db $::env(RECOVER_OUT)
