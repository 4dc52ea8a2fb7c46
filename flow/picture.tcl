# ==============================================================================
# picture.tcl
# Picture of a layout from its DEF
# ==============================================================================

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
save_image -resolution 0.1 $::env(IMAGE)
