# ============================================================================
# spares.tcl : spare cells for a later metal-only fix (placeholder)
# ============================================================================
# Sourced by each level's spares stage after setup.tcl.
proc insert_spares {} {
  puts "spares: none yet"
}
