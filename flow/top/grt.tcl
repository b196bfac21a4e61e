# ============================================================================
# grt.tcl : top global route and repair on routed wires
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
load_stage 4_cts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $build_dir/reports/5_1_grt.congestion.rpt

# The register that stands for the mean arrival is picked again on the
# routed estimates.
estimate_parasitics -global_routing
read_constraints
estimate_parasitics -global_routing
repair_design {*}[expr {$repair_wire_length eq "" ? {} : [list -max_wire_length $repair_wire_length]}]
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_hold_misses $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 5_1_grt

save_stage 5_1_grt
