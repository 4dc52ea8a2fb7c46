# ==============================================================================
# abstract.tcl
# LEF abstract of the routed block
# ==============================================================================

read_db $::env(RESULTS_DIR)/6_final.odb

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Every layer in use is blocked over the die, M7 too at first.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m7    [[[ord::get_db] getTech] findLayer M7]
set lef   $::env(VIEW_DIR)/$::env(VIEW_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef.full

# ------------------------------------------------------------------------------
# Reserved M7 tracks
# ------------------------------------------------------------------------------

# The routing obstructions of the reservation give the tracks that the top
# level routes on. The M7 blockage is rewritten as strips between them, each
# ending one spacing from the edge of a top-level wire on the reserved track.
set half  [expr {[$m7 getWidth] / 2}]
set grid  [$block findTrackGrid $m7]
set space [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0] - [$m7 getWidth]}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} { lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}] }
}
set reserved [lsort -integer $reserved]
if {![llength $reserved]} { error "abstract: the database holds no M7 reservation" }

set die    [$block getDieArea]
set strips {}
set from   [$die xMin]
foreach x $reserved {
  set to [expr {$x - $half - $space}]
  if {$to > $from} { lappend strips [list $from $to] }
  set from [expr {$x + $half + $space}]
}
if {$from < [$die xMax]} { lappend strips [list $from [$die xMax]] }

proc um {value} {
  global dbu
  format %.4f [expr {$value / double($dbu)}]
}
set y_low  [um [$die yMin]]
set y_high [um [$die yMax]]
set rects  [lmap strip $strips { format "     RECT  %s %s %s %s ;" [um [lindex $strip 0]] $y_low [um [lindex $strip 1]] $y_high }]

set file [open $lef.full]
set text [read $file]
close $file
set full_m7 "    LAYER M7 ;\n     RECT  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] ;\n"
regsub -all {\.0+ } $full_m7 { } full_m7
if {[info exists ::env(ABSTRACT_FULL_M7)]} {
  set count 1
} else {
  set count [regsub {    LAYER M7 ;\n     RECT  [^\n]*\n} $text "    LAYER M7 ;\n[join $rects \n]\n" text]
}
if {$count != 1} { error "abstract: no M7 blockage found in the written abstract" }
set file [open $lef w]
puts -nonewline $file $text
close $file
file delete $lef.full

# ------------------------------------------------------------------------------
# Check of the abstract
# ------------------------------------------------------------------------------

# No M7 blockage may come within one spacing of a wire on a reserved track.
set file [open $lef]
set in_obs  0
set layer   ""
set covered 0
set boxes   0
while {[gets $file line] >= 0} {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    OBS   { set in_obs 1 }
    END   { set in_obs 0 }
    LAYER { set layer [lindex $words 1] }
    RECT {
      if {!$in_obs || $layer ne "M7"} continue
      incr boxes
      set x_low  [expr {round([lindex $words 1] * $dbu)}]
      set x_high [expr {round([lindex $words 3] * $dbu)}]
      foreach x $reserved {
        if {$x_low < $x + $half + $space && $x_high > $x - $half - $space} { incr covered; break }
      }
    }
  }
}
close $file
utl::report "abstract: $boxes M7 blockages, $covered of them on the [llength $reserved] reserved tracks"
if {$covered} { error "abstract: $covered M7 blockages cover reserved tracks" }
