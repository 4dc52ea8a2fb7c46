# ==============================================================================
# picture.tcl
# Picture of a placed or routed layout from its DEF
# ==============================================================================

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Placed: cells and macros only. Routed: signal layers too, without the M8
# and M9 supply straps over them.
set hidden_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
if {[info exists ::env(SHOW)] && $::env(SHOW) eq "routes"} { set hidden_layers {M8 M9} }

set hidden {}
foreach layer $hidden_layers { lappend hidden -display_option [list Layers/$layer false] }
save_image -resolution 0.1 {*}$hidden -display_option {Tracks/Pref false} $::env(IMAGE)
