# ============================================================================
# eco.tcl : top ECO on the routed database
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
load_stage 5_2_route
save_stage 5_3_eco
