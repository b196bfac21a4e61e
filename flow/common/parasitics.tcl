# ============================================================================
# parasitics.tcl : SPEF of a routed layout, as sign-off extracts it
# ============================================================================
# The kit has one set of extraction rules, so one SPEF serves every corner.
# The DEF defaults to the level's final one; the ECO stage names its own.
source $::env(FLOW_DIR)/common/setup.tcl

set def $build_dir/final.def
if {[info exists ::env(PARASITICS_DEF)]} {
  set def $::env(PARASITICS_DEF)
}
read_physical
read_def $def

# The extractor takes via resistance from the technology, which has none.
# Each via gets the kit's value from its RC file, given there in kohm.
set tech [ord::get_db_tech]
set rc [open $::env(RC_TCL)]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    [$tech findLayer $via] setResistance [expr {$kohm * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
