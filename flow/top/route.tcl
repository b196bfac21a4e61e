# ============================================================================
# route.tcl : top detailed route
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
load_stage 5_1_grt

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max

detailed_route -output_drc $build_dir/reports/5_2_route.drc.rpt \
  -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer \
  -droute_end_iter $route_end_iteration -verbose 1

save_stage 5_2_route
