# ==============================================================================
# scan_order.tcl
# Scan chains reordered by clock branch after the tree
# ==============================================================================

global flop_x flop_y flop_leaf flop_branch flop_clock first_stage in_point out_point

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connectivity helpers
# ------------------------------------------------------------------------------

proc scan_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc scan_cell_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc scan_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc is_scan_flop {inst} { string match SDFH* [[$inst getMaster] getName] }

# The flop whose scan input is on a net, or ""; buffers that the placement's
# repair put on a hop are passed through.
proc scan_sink {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} { return [$iterm getInst] }
  }
  if {$depth > 8} { return "" }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} continue
    set output [[scan_cell_output $cell] getNet]
    if {$output eq "NULL"} continue
    set flop [scan_sink $output [expr {$depth + 1}]]
    if {$flop ne ""} {
      lappend ::scan_hop_buffers $cell
      return $flop
    }
  }
  return ""
}

# Whether a net reaches another through buffers alone
proc scan_reaches {net target {depth 0}} {
  if {$net eq $target} { return 1 }
  if {$depth > 8} { return 0 }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$cell getMaster] getName]]} continue
    set output [[scan_cell_output $cell] getNet]
    if {$output ne "NULL" && [scan_reaches $output $target [expr {$depth + 1}]]} {
      lappend ::scan_hop_buffers $cell
      return 1
    }
  }
  return 0
}

# The first clock gate above a clock net, through the tree's buffers, or ""
proc branch_gate {net} {
  global scan_gate_of
  set key [$net getName]
  if {[info exists scan_gate_of($key)]} { return $scan_gate_of($key) }
  set gate ""
  set driver [scan_net_driver $net]
  if {$driver ne ""} {
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$cell getName]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set gate [branch_gate [[scan_cell_input $cell] getNet]]
    }
  }
  set scan_gate_of($key) $gate
  return $gate
}

# The flop behind a data pin, through buffers and inverters, or ""
proc scan_flop_behind {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [scan_net_driver $net]
    if {$driver eq ""} { return "" }
    set cell [$driver getInst]
    if {[is_scan_flop $cell]} { return $cell }
    if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} { return "" }
    set net [[scan_cell_input $cell] getNet]
  }
  return ""
}

# ------------------------------------------------------------------------------
# Paths through points
# ------------------------------------------------------------------------------

# Points are {x y key}. A path starts at one point and ends at another, and
# passes every point of the list once, by nearest neighbour and then 2-opt
# with both ends held.
proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc scan_path {points start end} {
  set path [list $start]
  set left $points
  set here $start
  while {[llength $left]} {
    set best 0
    set best_distance [scan_distance $here [lindex $left 0]]
    for {set index 1} {$index < [llength $left]} {incr index} {
      set distance [scan_distance $here [lindex $left $index]]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set here [lindex $left $best]
    lappend path $here
    set left [lreplace $left $best $best]
  }
  lappend path $end

  set last [expr {[llength $path] - 2}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set better 0
    for {set i 1} {$i < $last} {incr i} {
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set before [lindex $path [expr {$i - 1}]]
        set after  [lindex $path [expr {$j + 1}]]
        set first  [lindex $path $i]
        set second [lindex $path $j]
        set gain [expr {[scan_distance $before $first] + [scan_distance $second $after] \
                        - [scan_distance $before $second] - [scan_distance $first $after]}]
        if {$gain > 0} {
          set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
          set better 1
        }
      }
    }
    if {!$better} break
  }
  lmap point [lrange $path 1 end-1] { lindex $point 2 }
}

proc scan_centre {flops} {
  global flop_x flop_y
  set x 0
  set y 0
  foreach flop $flops {
    set x [expr {$x + $flop_x($flop)}]
    set y [expr {$y + $flop_y($flop)}]
  }
  list [expr {$x / [llength $flops]}] [expr {$y / [llength $flops]}]
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------

set scan_ports {0 1 2 3 4 5 6 7 8}
set ::scan_hop_buffers {}
set chains [dict create]
foreach port $scan_ports {
  set in_buffer  [$block findInst "scan_in_buffer_$port"]
  set out_buffer [$block findInst "scan_out_buffer_$port"]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} { error "scan_order: chain $port has no port buffers" }
  set net [[scan_cell_output $in_buffer] getNet]
  set chain {}
  while {[set flop [scan_sink $net]] ne ""} {
    if {[llength $chain] > 20000} { error "scan_order: chain $port does not end" }
    lappend chain $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {![scan_reaches $net [[scan_cell_input $out_buffer] getNet]]} {
    error "scan_order: chain $port does not end at its scan output"
  }
  dict set chains $port $chain
}

set scan_flop_count 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} { incr scan_flop_count }
}
set chained [tcl::mathop::+ {*}[lmap port $scan_ports { llength [dict get $chains $port] }]]
if {$chained != $scan_flop_count} { error "scan_order: $chained of $scan_flop_count scan flops are chained" }

# ------------------------------------------------------------------------------
# Flops by branch
# ------------------------------------------------------------------------------

# A flop's branch is its clock gate, or its leaf net where it has none.
foreach port $scan_ports {
  foreach flop [dict get $chains $port] {
    set box [$flop getBBox]
    set flop_x($flop) [expr {([$box xMin] + [$box xMax]) / 2}]
    set flop_y($flop) [expr {([$box yMin] + [$box yMax]) / 2}]
    set clock_net [[$flop findITerm CLK] getNet]
    set flop_leaf($flop) [$clock_net getName]
    set gate [branch_gate $clock_net]
    set flop_branch($flop) [expr {$gate eq "" ? "leaf $flop_leaf($flop)" : "gate $gate"}]
    set flop_clock($flop) [expr {$port == 8 ? "clk_cfg" : "clk_core"}]
  }
}

# A synchronizer's first stage takes its data from a flop of the other clock.
set first_stages 0
foreach flop [array names flop_clock] {
  set from [scan_flop_behind [$flop findITerm D]]
  set first_stage($flop) [expr {$from ne "" && $flop_clock($from) ne $flop_clock($flop)}]
  incr first_stages $first_stage($flop)
}

proc port_point {block name} {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach port $scan_ports {
  set in_point($port)  [port_point $block "scan_in\[$port\]"]
  set out_point($port) [port_point $block "scan_out\[$port\]"]
}

# Flops, hops across branches and leaves, and wire from port to port in um
proc chain_figures {chain port} {
  global flop_x flop_y flop_leaf flop_branch in_point out_point
  set branch_hops 0
  set leaf_hops 0
  set wire 0
  set here $in_point($port)
  set previous ""
  foreach flop $chain {
    set point [list $flop_x($flop) $flop_y($flop)]
    set wire [expr {$wire + [scan_distance $here $point]}]
    if {$previous ne ""} {
      if {$flop_branch($flop) ne $flop_branch($previous)} { incr branch_hops }
      if {$flop_leaf($flop) ne $flop_leaf($previous)} { incr leaf_hops }
    }
    set here $point
    set previous $flop
  }
  set wire [expr {$wire + [scan_distance $here $out_point($port)]}]
  list [llength $chain] $branch_hops $leaf_hops [expr {$wire / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach port $scan_ports {
  set stitched($port) [chain_figures [dict get $chains $port] $port]
}

# ------------------------------------------------------------------------------
# Chain membership
# ------------------------------------------------------------------------------

# The core branches, west to east by their centres, fill chains 0 to 7 in
# equal counts. A branch is cut only where a chain is full, and then between
# its leaves where it can be.
set core_ports [lsort -command {apply {{a b} {
  expr {[lindex $::in_point($a) 0] - [lindex $::in_point($b) 0]}
}}} {0 1 2 3 4 5 6 7}]

set branches [dict create]
foreach port $core_ports {
  foreach flop [dict get $chains $port] { dict lappend branches $flop_branch($flop) $flop }
}
set keyed {}
dict for {branch flops} $branches {
  set ordered {}
  set leaf_keys {}
  foreach leaf [lsort -unique [lmap flop $flops { set flop_leaf($flop) }]] {
    set members [lmap flop $flops { if {$flop_leaf($flop) eq $leaf} { set flop } else continue }]
    lappend leaf_keys [list [lindex [scan_centre $members] 0] $members]
  }
  foreach entry [lsort -integer -index 0 $leaf_keys] {
    lappend ordered {*}[lsort -command {apply {{a b} { expr {$::flop_x($a) - $::flop_x($b)} }}} [lindex $entry 1]]
  }
  lappend keyed [list [lindex [scan_centre $flops] 0] $ordered]
}
set core_flops {}
foreach entry [lsort -integer -index 0 $keyed] { lappend core_flops {*}[lindex $entry 1] }

set total [llength $core_flops]
set members [dict create]
foreach port $core_ports index {0 1 2 3 4 5 6 7} {
  dict set members $port [lrange $core_flops [expr {$index * $total / 8}] [expr {($index + 1) * $total / 8 - 1}]]
}
dict set members 8 [dict get $chains 8]

# ------------------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------------------

# Branches are visited on one path from the scan input to the scan output,
# the leaves of a branch on one path from where the chain enters it towards
# the next branch, and the flops of a leaf likewise.
proc group_points {flops key_array} {
  upvar #0 $key_array key_of
  set groups [dict create]
  foreach flop $flops { dict lappend groups $key_of($flop) $flop }
  set points {}
  dict for {key group} $groups { lappend points [concat [scan_centre $group] [list $group]] }
  return $points
}

proc order_chain {flops port} {
  global in_point out_point flop_x flop_y
  set order {}
  set here $in_point($port)
  set branch_points [group_points $flops flop_branch]
  set branch_order [scan_path $branch_points $here $out_point($port)]
  foreach branch $branch_order next [lrange $branch_order 1 end] {
    set branch_end [expr {$next eq "" ? $out_point($port) : [scan_centre $next]}]
    set leaf_order [scan_path [group_points $branch flop_leaf] $here $branch_end]
    foreach leaf $leaf_order next_leaf [lrange $leaf_order 1 end] {
      set leaf_end [expr {$next_leaf eq "" ? $branch_end : [scan_centre $next_leaf]}]
      set flop_points [lmap flop $leaf { list $flop_x($flop) $flop_y($flop) $flop }]
      foreach flop [scan_path $flop_points $here $leaf_end] {
        lappend order $flop
        set here [list $flop_x($flop) $flop_y($flop)]
      }
    }
  }
  return $order
}

# A chain must not end on a first stage, whose output would then also drive
# a scan output: the last flop that is no first stage moves to the end.
proc end_on_register {chain} {
  global first_stage
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {!$first_stage([lindex $chain $index])} break
  }
  if {$index < 0} { error "scan_order: a chain holds only first stages" }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}

set order [dict create]
foreach port $scan_ports {
  dict set order $port [end_on_register [order_chain [dict get $members $port] $port]]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------

foreach port $scan_ports {
  foreach flop [dict get $chains $port] { [$flop findITerm SI] disconnect }
}

foreach port $scan_ports {
  set chain [dict get $order $port]
  set in_buffer  [$block findInst "scan_in_buffer_$port"]
  set out_buffer [$block findInst "scan_out_buffer_$port"]
  set net [[scan_cell_output $in_buffer] getNet]
  foreach flop $chain {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
  }

  # The output buffer follows the last flop.
  set out_input [scan_cell_input $out_buffer]
  $out_input disconnect
  $out_input connect $net
  $out_buffer setLocation {*}[[lindex $chain end] getLocation]
  $out_buffer setPlacementStatus PLACED
}

# A buffer that the placement's repair put on an old hop and that now drives
# nothing is removed.
set hop_buffers [lsort -unique $::scan_hop_buffers]
set removed_buffers {}
set removed 0
set idle 1
while {$idle} {
  set idle 0
  foreach buffer $hop_buffers {
    if {[lsearch -exact $removed_buffers $buffer] >= 0} continue
    set output [[scan_cell_output $buffer] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} continue
    lappend removed_buffers $buffer
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} { odb::dbNet_destroy $output }
    incr removed
    set idle 1
  }
}
utl::report "scan_order: [llength $hop_buffers] buffers on the old hops, $removed left idle and removed"
detailed_placement

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

utl::report "scan_order: $first_stages synchronizer first stages, none at a chain's end"
array set sum_before {0 0 1 0 2 0 3 0}
array set sum_after  {0 0 1 0 2 0 3 0}
utl::report "scan_order: chain, flops, hops across branches, hops across leaves, hop wire um, before -> after"
foreach port $scan_ports {
  set after [chain_figures [dict get $order $port] $port]
  utl::report [format "scan_order: chain %d  %5d -> %5d  %4d -> %4d  %4d -> %4d  %8.1f -> %8.1f" $port \
    [lindex $stitched($port) 0] [lindex $after 0] [lindex $stitched($port) 1] [lindex $after 1] \
    [lindex $stitched($port) 2] [lindex $after 2] [lindex $stitched($port) 3] [lindex $after 3]]
  foreach index {0 1 2 3} {
    set sum_before($index) [expr {$sum_before($index) + [lindex $stitched($port) $index]}]
    set sum_after($index)  [expr {$sum_after($index) + [lindex $after $index]}]
  }
}
utl::report [format "scan_order: all      %5d -> %5d  %4d -> %4d  %4d -> %4d  %8.1f -> %8.1f" \
  $sum_before(0) $sum_after(0) $sum_before(1) $sum_after(1) $sum_before(2) $sum_after(2) $sum_before(3) $sum_after(3)]
