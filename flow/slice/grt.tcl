# ============================================================================
# grt.tcl : slice global route and repair on routed wires
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
load_stage 4_cts

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
repair_hold_misses 3
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
