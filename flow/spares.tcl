# ==============================================================================
# spares.tcl
# Spare cell clusters after the scan stitch
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set site  [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------

# Kind, master and count in each cluster. The library has no 2:1 multiplexer,
# so an AO22 with one of the inverters on its select stands in for one. The
# flops are plain DFFHQN with their clocks tied, so neither the scan chains
# nor the clock tree take them.
set contents {
  inv   INVx2_ASAP7_75t_L     3
  buf   BUFx2_ASAP7_75t_L     2
  nand2 NAND2x1_ASAP7_75t_R   2
  nor2  NOR2x1_ASAP7_75t_R    2
  aoi21 AOI21x1_ASAP7_75t_R   2
  oai21 OAI21x1_ASAP7_75t_R   2
  xor2  XOR2x2_ASAP7_75t_R    1
  ao22  AO22x1_ASAP7_75t_R    2
  dff   DFFHQNx1_ASAP7_75t_R  2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

set cells [list [list tie $tie_master]]
foreach {kind name count} $contents {
  set master [$db findMaster $name]
  if {$master eq "NULL"} { error "spares: no master $name" }
  for {set index 1} {$index <= $count} {incr index} { lappend cells [list ${kind}_$index $master] }
}

# The cells fill two rows, the lower one first, each up to half the width.
set total 0
foreach cell $cells { incr total [[lindex $cell 1] getWidth] }
set lower_width 0
set split 0
foreach cell $cells {
  if {$lower_width >= $total / 2} break
  incr lower_width [[lindex $cell 1] getWidth]
  incr split
}
set ::cluster_width [expr {max($lower_width, $total - $lower_width)}]

# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

# Each row's sites less the fixed cells (taps) and hard blockages on it, as
# sorted spans of x, keyed by the row's y.
set ::rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set ::row_x [[[lindex [$block getRows] 0] getBBox] xMin]

set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} { lappend obstacles [$inst getBBox] }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}

set ::taken [dict create]
proc occupy {y x_min x_max} { dict lappend ::taken $y [list $x_min $x_max] }
set ::first_row [tcl::mathfunc::min {*}[dict keys $::rows]]
foreach box $obstacles {
  set y [expr {$::first_row + max(0, ([$box yMin] - $::first_row) / $::row_height) * $::row_height}]
  for {} {$y < [$box yMax]} {incr y $::row_height} {
    if {[dict exists $::rows $y] && $y + $::row_height > [$box yMin]} { occupy $y [$box xMin] [$box xMax] }
  }
}

proc free_spans {y} {
  set spans {}
  set taken [lsort -integer -index 0 [expr {[dict exists $::taken $y] ? [dict get $::taken $y] : {}}]]
  foreach segment [lsort -integer -index 0 [dict get $::rows $y]] {
    lassign $segment start end
    foreach range $taken {
      lassign $range from to
      if {$to <= $start || $from >= $end} continue
      if {$from > $start} { lappend spans [list $start $from] }
      set start [expr {max($start, $to)}]
    }
    if {$end > $start} { lappend spans [list $start $end] }
  }
  return $spans
}

proc overlap {first second} {
  set result {}
  foreach a $first {
    foreach b $second {
      set from [expr {max([lindex $a 0], [lindex $b 0])}]
      set to   [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$to > $from} { lappend result [list $from $to] }
    }
  }
  return $result
}

# The lower left corner, on the site grid, of the free two-row box of the
# given width whose centre lies nearest to the target.
proc nearest_box {target_x target_y width} {
  set best ""
  foreach y [lsort -integer [dict keys $::rows]] {
    set upper [expr {$y + $::row_height}]
    if {![dict exists $::rows $upper]} continue
    set dy [expr {double($upper - $target_y)}]
    if {$best ne "" && abs($dy) >= $best_distance} continue
    foreach span [overlap [free_spans $y] [free_spans $upper]] {
      lassign $span from to
      set first [expr {$::row_x + int(ceil(double($from - $::row_x) / $::site_width)) * $::site_width}]
      set last  [expr {$::row_x + int(floor(double($to - $width - $::row_x) / $::site_width)) * $::site_width}]
      if {$last < $first} continue
      set x [expr {$::row_x + round(double($target_x - $width / 2 - $::row_x) / $::site_width) * $::site_width}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} { error "spares: no free box of [expr {$width / double($::site_width)}] sites" }
  return $best
}

# ------------------------------------------------------------------------------
# Cluster grid
# ------------------------------------------------------------------------------

# The grid is planned for 22 um from any point of the core to the nearest
# cluster. That leaves 3 um of the 25 um reach for clusters that a macro
# pushes off their grid point and for cells that repair adds later.
set reach [expr {22.0 * $dbu}]
set core  [$block getCoreArea]
set core_width  [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

set best ""
for {set columns 1} {$columns <= 32} {incr columns} {
  for {set lines 1} {$lines <= 16} {incr lines} {
    if {hypot($core_width / (2.0 * $columns), $core_height / (2.0 * $lines)) > $reach} continue
    if {$best eq "" || $columns * $lines < [lindex $best 0] * [lindex $best 1]} { set best [list $columns $lines] }
  }
}
lassign $best columns lines

set targets {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend targets [list [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}] \
                          [expr {[$core yMin] + ($line + 0.5) * $core_height / $lines}]]
  }
}

# ------------------------------------------------------------------------------
# Cover every logic cell
# ------------------------------------------------------------------------------

# Global placement leaves some cells over halos, where no row lies. They are
# left out, since legalization moves them onto rows.
proc on_row {x y} {
  set y [expr {$::first_row + ($y - $::first_row) / $::row_height * $::row_height}]
  if {![dict exists $::rows $y]} { return 0 }
  foreach segment [dict get $::rows $y] {
    if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { return 1 }
  }
  return 0
}

set ::logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[on_row $x $y]} { lappend ::logic [list $x $y] }
}
set ::nearest [lrepeat [llength $::logic] Inf]
set ::corners {}

# The cluster's box is taken from the free sites, and each logic cell keeps
# its distance to the nearest cluster centre.
proc add_cluster {target} {
  set corner [nearest_box {*}$target $::cluster_width]
  lappend ::corners $corner
  lassign $corner x y
  occupy $y $x [expr {$x + $::cluster_width}]
  occupy [expr {$y + $::row_height}] $x [expr {$x + $::cluster_width}]
  set centre_x [expr {$x + $::cluster_width / 2}]
  set centre_y [expr {$y + $::row_height}]
  set ::nearest [lmap cell $::logic distance $::nearest {
    expr {min($distance, hypot([lindex $cell 0] - $centre_x, [lindex $cell 1] - $centre_y))}
  }]
}

proc farthest {} {
  set worst -1
  foreach cell $::logic distance $::nearest {
    if {$distance > $worst} {
      set worst $distance
      set found $cell
    }
  }
  list $worst $found
}

foreach target $targets { add_cluster $target }

# A macro can push a cluster far from its grid point. A further cluster then
# goes to the logic cell farthest from any cluster, until all are in reach.
for {set added 0} {$added <= 16} {incr added} {
  lassign [farthest] worst cell
  if {$worst <= $reach} break
  if {$added == 16} { error "spares: a logic cell stays [expr {$worst / $dbu}] um from the nearest cluster" }
  add_cluster $cell
}
utl::report [format "spares: %d clusters on a %d x %d grid and %d added, logic cells at most %.1f um from one" \
  [llength $::corners] $columns $lines $added [expr {$worst / $dbu}]]

# ------------------------------------------------------------------------------
# Create, place and tie
# ------------------------------------------------------------------------------

# Every input of a cluster is tied to its own tie cell, so that an ECO frees a
# spare by cutting one net. The outputs stay open. Placement is fixed and the
# cells and tie nets are kept from repair, so no later stage moves, resizes or
# removes them.
set list_file [open [file join $::env(RESULTS_DIR) spares.tsv] w]
puts $list_file "# generated by flow/spares.tcl"
puts $list_file [join {instance master cluster x_um y_um orient net} "\t"]

set index 0
foreach corner $::corners {
  set cluster [format c%02d $index]
  set net [odb::dbNet_create $block spare_${cluster}_low]
  lassign $corner x y
  set position 0
  foreach cell $cells {
    lassign $cell suffix master
    set row_y [expr {$position < $split ? $y : $y + $::row_height}]
    if {$position == $split} { set x [lindex $corner 0] }
    set orient [lindex [dict get $::rows $row_y] 0 2]
    set name spare_${cluster}_$suffix
    set inst [odb::dbInst_create $block $master $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $net }
      if {$suffix eq "tie" && [$iterm isOutputSignal]} { $iterm connect $net }
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM
    puts $list_file [join [list $name [$master getName] $cluster [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$row_y / double($dbu)}]] [dict get {R0 N MX FS} $orient] [$net getName]] "\t"]
    set x [expr {$x + [$master getWidth]}]
    incr position
  }
  set_dont_touch [get_nets [$net getName]]
  incr index
}
close $list_file

set_dont_touch [get_cells spare_c*]
global_connect
utl::report "spares: [expr {$index * ([llength $cells] - 1)}] spare cells and $index tie cells placed"
