# ==============================================================================
# cts_prepare.tcl
# Macro clock pins taken off before the tree
# ==============================================================================

# The tree builder would give the SRAMs a tree of their own, clocked well
# before the registers around them. Their clock pins are taken off the clock
# nets here and hung on the register tree by cts_finish.tcl.
global macro_clock_pins

set block [ord::get_db_block]
set macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} { error "cts_prepare: clock [get_name $clock] has no net at its source" }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      lappend macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::report "cts_prepare: [llength $macro_clock_pins] macro clock pins taken off"

# ------------------------------------------------------------------------------
# Clock wires
# ------------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um. The tree is routed on M5 and
# above, at about 19.
set_wire_rc -clock -layer M5
