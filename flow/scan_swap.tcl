# ==============================================================================
# scan_swap.tcl
# Every flop replaced by its scan twin
# ==============================================================================

# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, and only QN. The
# database swaps masters only between cells of equal pins, so each flop is
# made anew under its own name. SI stays open until the chains are stitched
# after global placement.
set block   [ord::get_db_block]
set db      [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[string match ICG* [$master getName]]} continue
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([LRS]+)$} [$master getName] -> drive vt]} {
    error "scan_swap: [$inst getName] is a [$master getName], which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} { error "scan_swap: no SDFHx${drive}_ASAP7_75t_$vt for [$inst getName]" }
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK QN} net $nets { [$scan findITerm $pin] connect $net }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}
utl::report "scan_swap: $swapped flops now scan flops"
