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
# Microns per pixel; coarser for the small pictures kept with the run records
set resolution 0.08
if {[info exists ::env(IMAGE_RESOLUTION)]} {
  set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$hidden $::env(IMAGE_FILE)
