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
exit
