# ============================================================================
# route.tcl : slice detailed route
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
load_stage 5_1_grt

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max

detailed_route -output_drc $build_dir/reports/5_2_route.drc.rpt \
  -bottom_routing_layer $route_layer_min -top_routing_layer $route_layer_max \
  -droute_end_iter 64 -verbose 1

save_stage 5_2_route
