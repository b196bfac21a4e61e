# ============================================================================
# parasitics.tcl : hand-off SPEF of a routed level
# ============================================================================
# The kit has one set of extraction rules, so one SPEF serves every corner.
source $::env(FLOW_DIR)/common/setup.tcl

read_db $build_dir/6_final.odb

extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
