# ============================================================================
# image.tcl : picture of a layout from its DEF
# ============================================================================
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Rails and straps would hide the cells. Without a window, display
# controls go to save_image.
set hidden {}
foreach layer {M1 M2 M5 M6} {
  lappend hidden -display_option [list Layers/$layer false]
}
lappend hidden -display_option {Misc/Instances/Names false}
save_image -resolution 0.08 {*}$hidden $::env(IMAGE_FILE)
