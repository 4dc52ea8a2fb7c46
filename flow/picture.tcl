# ==============================================================================
# picture.tcl
# Picture of a placed layout from its DEF
# ==============================================================================

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# Cells and macros only, without the power grid over them
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} { lappend hidden -display_option [list Layers/$layer false] }
save_image -resolution 0.1 {*}$hidden -display_option {Tracks/Pref false} $::env(IMAGE)
