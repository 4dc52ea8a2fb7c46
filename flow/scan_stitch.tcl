# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Connectivity helpers
# ------------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return $iterm }
  }
  return ""
}

proc input_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc is_buffer {master} { regexp {^(BUF|HB)} [$master getName] }

# The port that a clock pin's net comes from, through clock gates and buffers.
# A clock through an inverter would clock on the falling edge, which the
# chains do not allow.
proc clock_source {net} {
  global clock_source_of
  set key [$net getName]
  if {[info exists clock_source_of($key)]} { return $clock_source_of($key) }
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set source [[lindex $bterms 0] getName]
  } else {
    set driver [driver_of $net]
    if {$driver eq ""} { error "scan_stitch: clock net [$net getName] has no driver" }
    set cell [$driver getInst]
    set master [$cell getMaster]
    if {[string match ICG* [$master getName]]} {
      set source [clock_source [[$cell findITerm CLK] getNet]]
    } elseif {[is_buffer $master]} {
      set source [clock_source [[input_of $cell] getNet]]
    } else {
      error "scan_stitch: clock net [$net getName] is driven by [$cell getName] ([$master getName])"
    }
  }
  set clock_source_of($key) $source
  return $source
}

# The flop behind a data pin, through buffers and inverters, or ""
proc flop_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    set name [[$cell getMaster] getName]
    if {[string match SDFH* $name]} { return $cell }
    if {![regexp {^(BUF|HB|INV)} $name]} { return "" }
    set net [[input_of $cell] getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set flops [dict create clk_core {} clk_cfg {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $source]} { error "scan_stitch: [$inst getName] is clocked from $source" }
  dict lappend flops $source [concat [centre $inst] [list $inst [[[$inst findITerm CLK] getNet] getName]]]
}

# A synchronizer's first stage takes its data from a flop of the other clock.
set first_stage {}
dict for {source members} $flops {
  foreach member $members {
    set inst [lindex $member 2]
    set from [flop_behind [$inst findITerm D]]
    if {$from ne "" && [clock_source [[$from findITerm CLK] getNet]] ne $source} {
      lappend first_stage [$inst getName]
    }
  }
}
utl::report "scan_stitch: [llength $first_stage] synchronizer first stages"

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Flops in bands of 40 rows, south to north or back, and within a band
# grouped by the clock net at their pins, so that neighbours in a chain
# mostly share a leaf of the tree and their shift paths see little skew.
set ::band_height [expr {40 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc by_band {members order} {
  global band_height
  set keyed [lmap member $members {
    list [expr {[lindex $member 1] / $band_height}] [lindex $member 3] [lindex $member 1] $member
  }]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -dictionary -index 1 $keyed]
  set keyed [lsort -integer $order -index 0 $keyed]
  lmap entry $keyed { lindex $entry 3 }
}

# The flops of one clock are cut into slices of equal count from west to east.
# Each chain climbs the west half of its slice and comes down the east half,
# so that both ends lie near its ports on the south edge.
proc chains {members count} {
  set members [lsort -integer -index 0 $members]
  set total [llength $members]
  set result {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set slice [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half  [expr {[llength $slice] / 2}]
    set west  [by_band [lrange $slice 0 [expr {$half - 1}]] -increasing]
    set east  [by_band [lrange $slice $half end] -decreasing]
    lappend result [lmap member [concat $west $east] { lindex $member 2 }]
  }
  return $result
}

# A chain must not end on a first stage, whose output would then also drive
# a scan output: the last flop that is no first stage moves to the end.
proc fix_end {chain first_stage} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[[lindex $chain $index] getName] ni $first_stage} break
  }
  if {$index < 0} { error "scan_stitch: a chain holds only first stages" }
  set last [lindex $chain $index]
  return [concat [lreplace $chain $index $index] [list $last]]
}

set order {}
foreach chain [chains [dict get $flops clk_core] 8] { lappend order [fix_end $chain $first_stage] }
foreach chain [chains [dict get $flops clk_cfg]  1] { lappend order [fix_end $chain $first_stage] }

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Core chains take the scan ports 0 to 7 from west to east, the clk_cfg chain
# port 8.
proc port_x {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  expr {[$box xMin]}
}
set core_ports [lsort -command {apply {{a b} { expr {[lindex $a 1] - [lindex $b 1]} }}} \
  [lmap index {0 1 2 3 4 5 6 7} { list $index [port_x $block "scan_in\[$index\]"] }]]
set ports [concat [lmap entry $core_ports { lindex $entry 0 }] 8]

proc remove_if_idle {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} { return }
  }
  odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

# A new buffer near a placed cell or port
proc add_buffer {block master name input output x y} {
  set buffer [odb::dbInst_create $block $master $name]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]}  { $iterm connect $input }
    if {[$iterm isOutputSignal]} { $iterm connect $output }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set core [$block getCoreArea]

foreach chain $order port $ports {
  set first [lindex $chain 0]
  set last  [lindex $chain end]
  regexp {_ASAP7_75t_[LRS]+$} [[$last getMaster] getName] flavour
  set buffer_master [$db findMaster BUFx2$flavour]

  # scan input to the first flop, through a port buffer as every input has
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set in_net  [odb::dbNet_create $block "scan_in_buffered_$port"]
  set pin     [[lindex [$in_port getBPins] 0] getBBox]
  add_buffer $block $buffer_master "scan_in_buffer_$port" [$in_port getNet] $in_net [$pin xMin] [$core yMin]
  [$first findITerm SI] connect $in_net

  # flop to flop
  for {set index 1} {$index < [llength $chain]} {incr index} {
    set from [lindex $chain [expr {$index - 1}]]
    [[lindex $chain $index] findITerm SI] connect [[$from findITerm QN] getNet]
  }

  # last flop to the scan output, through a buffer in place of the tie cell
  set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
  set driver  [driver_of $out_net]
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    remove_if_idle $tie
  }
  add_buffer $block $buffer_master "scan_out_buffer_$port" [[$last findITerm QN] getNet] $out_net {*}[$last getLocation]

  utl::report "scan_stitch: chain $port, [llength $chain] flops, [$first getName] to [$last getName]"
}

# The new port buffers join the supply nets.
global_connect
