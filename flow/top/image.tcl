# ============================================================================
# image.tcl : small picture of the routed top
# ============================================================================
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The M8 and M9 meshes would hide the signal routing, and display controls
# act only in the graphical mode, so the supply wiring is dropped from this
# session before the picture is taken. Nothing is written back.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_FILE)
