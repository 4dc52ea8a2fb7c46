# ==============================================================================
# cts_prepare.tcl
# Macro clock gates taken off before the tree
# ==============================================================================

# Each SRAM clock pin is driven by a clock gate of its own. The tree builder
# would give those gates a tree of their own, clocked well before the
# registers around the macros. Their clock pins are taken off the clock nets
# here and hung on the register tree by cts_finish.tcl.
global macro_clock_gates

proc macro_pin_of {gate} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} { return $load }
    }
  }
  return ""
}

set block [ord::get_db_block]
set macro_clock_gates {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} { error "cts_prepare: clock [get_name $clock] has no net at its source" }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set gate [$iterm getInst]
      if {[[$gate getMaster] isBlock]} {
        error "cts_prepare: [$gate getName] is clocked by [$net getName] without a gate"
      }
      if {![string match ICG* [[$gate getMaster] getName]]} continue
      set macro_pin [macro_pin_of $gate]
      if {$macro_pin eq ""} continue
      lappend macro_clock_gates [list [$gate getName] [[$iterm getMTerm] getName] [$net getName] \
        [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::report "cts_prepare: [llength $macro_clock_gates] macro clock gates taken off"

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and
# above, at about 19.
set_wire_rc -clock -layer M5
