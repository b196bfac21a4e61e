# ============================================================================
# stitch.tcl : slice scan chains by location
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/scan/swap.tcl
source $::env(FLOW_DIR)/scan/stitch.tcl

load_stage 3_1_gplace

scan::stitch_chains [list [list clk $scan_chains]] scan_in scan_out $scan_band $scan_sync_pattern \
  $build_dir/reports/scan_chains.txt
global_connect

save_stage 3_2_stitch
