# ==============================================================================
# revision_ties.tcl
# Revision tie pairs kept and placed beside their logic
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Tie pairs
# ------------------------------------------------------------------------------

set pairs [dict create]
foreach inst [$block getInsts] {
  if {[regexp {u_revision\.g_bit\\?\[(\d+)\\?\]\.u_tie_(hi|lo)$} [$inst getName] -> bit kind]} {
    dict set pairs $bit $kind $inst
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach kind {lo hi} {
    if {![dict exists $pairs $bit $kind]} { error "revision_ties: g_bit\[$bit\].u_tie_$kind is missing" }
  }
}

proc loads {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} { lappend found [$load getInst] }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Keep
# ------------------------------------------------------------------------------

# Nothing reads the open tie of a pair. Steps that remove unread logic or
# share, resize and move tie cells must leave both cells and their nets as
# they are, from the floorplan on.
dict for {bit pair} $pairs {
  dict for {kind inst} $pair {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
  }
}

set used {}
dict for {bit pair} $pairs {
  set loaded [lmap inst [dict values $pair] { if {[llength [loads $inst]]} { set inst } else continue }]
  if {[llength $loaded] != 1} { error "revision_ties: [llength $loaded] ties of g_bit\[$bit\] have loads, 1 must" }
  dict set used $bit [lindex $loaded 0]
}

# Before global placement the logic has no place yet, and the pairs are only
# kept.
foreach load [loads [dict get $used 0]] {
  if {![$load isPlaced]} {
    utl::report "revision_ties: 16 tie cells kept"
    return
  }
}

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Spans in each row taken by fixed cells, macros and hard blockages. The flow
# sources this file inside a procedure, so the procedures below get the rows
# and spans as arguments.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

proc take {taken rows box} {
  foreach row $rows {
    lassign $row row_y_min row_y_max
    if {[$box yMin] < $row_y_max && [$box yMax] > $row_y_min} {
      dict lappend taken $row_y_min [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed]} { set taken [take $taken $rows [$inst getBBox]] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set taken [take $taken $rows [$blockage getBBox]] }
}

proc is_free {taken row_y x_min x_max} {
  if {![dict exists $taken $row_y]} { return 1 }
  foreach span [dict get $taken $row_y] {
    if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} { return 0 }
  }
  return 1
}

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# Each pair abuts in one row, low tie west of the high tie, on the free sites
# nearest the mean place of the logic that the used tie feeds. A metal change
# then moves the bit's connection by one cell width.
set search_um 20.0
dict for {bit pair} $pairs {
  set low   [dict get $pair lo]
  set high  [dict get $pair hi]
  set width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]

  set feeds [loads [dict get $used $bit]]
  set target_x 0
  set target_y 0
  foreach load $feeds {
    set box [$load getBBox]
    set target_x [expr {$target_x + ([$box xMin] + [$box xMax]) / 2}]
    set target_y [expr {$target_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  set target_x [expr {$target_x / [llength $feeds]}]
  set target_y [expr {$target_y / [llength $feeds]}]

  set best {}
  foreach row $rows {
    lassign $row row_y row_y_max row_x_min row_x_max site orient
    set dy [expr {abs(($row_y + $row_y_max) / 2 - $target_y)}]
    if {$dy > $search_um * $dbu} continue
    set start [expr {$row_x_min + round(($target_x - $width / 2 - $row_x_min) / double($site)) * $site}]
    for {set step 0} {$step * $site <= $search_um * $dbu} {incr step} {
      set found 0
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$x < $row_x_min || $x + $width > $row_x_max || ![is_free $taken $row_y $x [expr {$x + $width}]]} continue
        set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $row_y $orient] }
        set found 1
      }
      if {$found} break
    }
  }
  if {$best eq ""} { error "revision_ties: no free sites for g_bit\[$bit\] within $search_um um" }

  lassign $best cost x y orient
  $low  setOrient $orient
  $low  setLocation $x $y
  $low  setPlacementStatus FIRM
  $high setOrient $orient
  $high setLocation [expr {$x + [[$low getMaster] getWidth]}] $y
  $high setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]

  utl::report [format "revision_ties: g_bit\[%d\] at %.3f %.3f um, %.2f um from its logic" \
    $bit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$cost / double($dbu)}]]
}
