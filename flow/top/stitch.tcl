# ============================================================================
# stitch.tcl : top scan chains by location
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/scan/swap.tcl
source $::env(FLOW_DIR)/scan/stitch.tcl

load_stage 3_1_gplace

# Chains 16 to 19 on clk and 20 on hclk. The slices' chains pass through
# the top from scan_in[4N+k] to scan_out[4N+k] and are left as they are.
scan::stitch_chains $scan_domains scan_in scan_out $scan_band $scan_sync_pattern \
  $build_dir/reports/scan_chains.txt $scan_first_chain
global_connect

save_stage 3_2_stitch
