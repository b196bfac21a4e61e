# ============================================================================
# scan.tcl : top scan flop swap
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/scan/swap.tcl

load_stage 2_1_floorplan

# The reset synchronizers' flops keep their asynchronous clear and are left
# as they are.
scan::swap_flops scan_en

save_stage 2_2_scan
