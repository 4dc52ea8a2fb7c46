# ==============================================================================
# revision_bad.tcl
# Revision tie faults on a copy of a layout
# ==============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc tie {block bit kind} {
  foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] eq "u_regs.u_revision.g_bit\[$bit\].u_tie_$kind"} { return $inst }
  }
  error "revision_bad: g_bit\[$bit\].u_tie_$kind not found"
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
}

# bit 1: the read logic no longer takes the used low tie, as where a step
# folds the constant
set net [[output_of [tie $block 1 lo]] getNet]
$net setDoNotTouch 0
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} { $iterm disconnect }
}

# bit 2: the high tie 10 um east of its pair
set high [tie $block 2 hi]
lassign [$high getLocation] x y
$high setPlacementStatus PLACED
$high setLocation [expr {$x + 10 * $dbu}] $y
$high setPlacementStatus FIRM

# bit 3: the metal change that moves the bit to its high tie, so that 0x09
# is read. The keeps are lifted for the change and set again after it.
set low  [tie $block 3 lo]
set high [tie $block 3 hi]
set net  [[output_of $low] getNet]
set open [[output_of $high] getNet]
foreach object [list $low $high $net $open] { $object setDoNotTouch 0 }
[output_of $low] disconnect
[output_of $high] disconnect
[output_of $high] connect $net
odb::dbNet_destroy $open
foreach object [list $low $high $net] { $object setDoNotTouch 1 }

# bit 5: the low tie no longer under dont_touch
[tie $block 5 lo] setDoNotTouch 0

# bit 6: the open high tie removed
set high [tie $block 6 hi]
set open [[output_of $high] getNet]
foreach object [list $high $open] { $object setDoNotTouch 0 }
odb::dbInst_destroy $high

# bit 7: the low tie free to move
[tie $block 7 lo] setPlacementStatus PLACED

write_db $::env(BAD_ODB)
