# ==============================================================================
# clock_balance.tcl
# Leaf buffers of the clock trees sized to even arrivals
# ==============================================================================

# The tree builder sizes each leaf buffer by its load and takes BUFx4f as its
# smallest, so a leaf of two or three registers below a deep clock gate is
# clocked 10 to 15 ps before the register median and sets the early end of
# the skew. Each leaf buffer whose registers lie, at the middle of their
# range, more than the tolerance from the median of the clock is given the
# size and threshold voltage from the list below that brings them nearest to
# it, without raising the largest register slew of the tree. The swaps keep
# every net, and only the larger cells move when they are legalized.
set balance_cells {
  BUFx2_ASAP7_75t_R  BUFx2_ASAP7_75t_L  BUFx3_ASAP7_75t_R  BUFx3_ASAP7_75t_L
  BUFx4f_ASAP7_75t_R BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_R  BUFx8_ASAP7_75t_L  BUFx12f_ASAP7_75t_R BUFx12f_ASAP7_75t_L
  BUFx16f_ASAP7_75t_L
}
set balance_tolerance 3.0
set balance_passes    3

# On the routed design (balance_routed set by the caller) the timer holds the
# extracted wires, and a leaf may take only the LVT and RVT twins of its own
# size. They share its outline and pins, so no wire changes; a balance that
# resized leaves there had its gain undone once the changed nets were routed
# again.
if {![info exists balance_routed]} { set balance_routed 0 }

set block [ord::get_db_block]
set balance_masters {}
foreach name $balance_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} { error "clock_balance: no master $name" }
  lappend balance_masters $master
}

proc median {values} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {[llength $sorted] / 2}]
}

proc midrange {values} {
  set sorted [lsort -real $values]
  expr {([lindex $sorted 0] + [lindex $sorted end]) / 2.0}
}

# leaf_pins CLOCK: dict of leaf buffer to the register clock pins it drives
proc leaf_pins {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isOutputSignal]} continue
      set driver [$load getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} { dict lappend leaves $driver $pin }
    }
  }
  return $leaves
}

proc arrivals {pins} {
  lmap pin $pins { get_property $pin arrival_max_rise }
}

proc largest_slew {pins} {
  lindex [lsort -real [lmap pin $pins { get_property $pin slew_max }]] end
}

# ------------------------------------------------------------------------------
# Passes over the leaves
# ------------------------------------------------------------------------------

# The leaf's own twins on the routed design, the list above before routing
proc balance_choices {leaf routed masters} {
  if {!$routed} { return $masters }
  set choices {}
  set name [[$leaf getMaster] getName]
  foreach vt {L R} {
    regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$vt" twin
    set master [[ord::get_db] findMaster $twin]
    if {$master ne "NULL"} { lappend choices $master }
  }
  return $choices
}

if {!$balance_routed} { estimate_parasitics -placement }
set balance_results [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set leaves [leaf_pins $name]
  if {![dict size $leaves]} continue
  set all_pins [concat {*}[dict values $leaves]]
  set slew_limit [largest_slew $all_pins]
  set before [arrivals $all_pins]
  set swaps 0

  for {set pass 0} {$pass < $balance_passes} {incr pass} {
    set target [median [arrivals $all_pins]]
    set changed 0
    dict for {leaf pins} $leaves {
      set deviation [expr {[midrange [arrivals $pins]] - $target}]
      if {abs($deviation) <= $balance_tolerance} continue
      set original [$leaf getMaster]
      set best $original
      set best_deviation $deviation
      foreach master [balance_choices $leaf $balance_routed $balance_masters] {
        if {$master eq $original} continue
        $leaf swapMaster $master
        set trial [expr {[midrange [arrivals $pins]] - $target}]
        if {abs($trial) < abs($best_deviation) - 0.5 && [largest_slew $pins] <= $slew_limit} {
          set best $master
          set best_deviation $trial
        }
      }
      $leaf swapMaster $best
      if {$best ne $original} { incr changed }
    }
    incr swaps $changed
    if {!$changed} break
  }

  set after [arrivals $all_pins]
  set spread_before [expr {[lindex [lsort -real $before] end] - [lindex [lsort -real $before] 0]}]
  set spread_after  [expr {[lindex [lsort -real $after] end] - [lindex [lsort -real $after] 0]}]
  dict set balance_results $name [list $swaps $spread_before $spread_after]
  utl::report [format "clock_balance: %s%s, %d leaf buffers, %d swaps, register skew %.1f to %.1f ps, slew limit %.1f ps" \
    $name [expr {$balance_routed ? " (routed, twins only)" : ""}] [dict size $leaves] $swaps $spread_before \
    $spread_after $slew_limit]
}
if {!$balance_routed} { detailed_placement }
