# ==============================================================================
# congestion_picture.tcl
# Routing congestion over the bank field
# ==============================================================================

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Same layers and reserve as the layout flow
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion

# The bank field spans the north two thirds of the core between the first
# and the last grid bank.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set margin [expr {20 * $dbu}]
set area [lmap value [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                           [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys]}]] {
  expr {$value / double($dbu)}
}]

# The heat map exists only in the GUI, so this script runs under -gui on an
# offscreen display and ends with exit.
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
save_image -area $area -resolution 0.08 $::env(IMAGE)

# Usage of the bank field's routing cells outside the macros, from the heat
# map's own values
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
}
set table "[file rootname $::env(IMAGE)].csv"
gui::dump_heatmap Routing $table
lassign $area x_min y_min x_max y_max
set values {}
set file [open $table]
gets $file
while {[gets $file line] >= 0} {
  lassign [split $line ,] x0 y0 x1 y1 value
  if {![string is double -strict $value]} { error "congestion_picture: unread line of $table: $line" }
  if {$x0 < $x_min || $x1 > $x_max || $y0 < $y_min || $y1 > $y_max} continue
  set covered 0
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {$x0 < $mx1 && $x1 > $mx0 && $y0 < $my1 && $y1 > $my0} { set covered 1; break }
  }
  if {!$covered} { lappend values $value }
}
close $file
if {![llength $values]} { error "congestion_picture: no routing cell of the heat map lies in the bank field" }
set bins {}
foreach limit {50 70 90 100} {
  lappend bins [llength [lmap value $values { expr {$value > $limit ? $value : [continue]} }]]
}
puts [format "congestion: bank field %.1f x %.1f um, %d cells outside the macros, usage mean %.1f%%, largest %.1f%%,\
  above 50, 70, 90, 100%%: %s" [expr {$x_max - $x_min}] [expr {$y_max - $y_min}] [llength $values] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values] [join $bins {, }]]
exit
