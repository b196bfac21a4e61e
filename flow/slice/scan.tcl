# ============================================================================
# scan.tcl : slice scan flop swap
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/scan/swap.tcl

load_stage 2_1_floorplan

scan::swap_flops scan_en

save_stage 2_2_scan
