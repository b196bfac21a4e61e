# ============================================================================
# skew.tcl : register clock skew of a saved stage at the slow corner
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(SKEW_SCRIPT)

set stage $::env(SKEW_STAGE)
set clock_tree_built 1
read_libraries slow
read_db $build_dir/$stage.odb
source $flow_common_dir/rc.tcl

# Wires as the stage saw them: estimated before routing, extracted after
if {[string match 5_2* $stage] || [string match 5_3* $stage] || [string match 6_* $stage]} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[string match 5_1* $stage]} {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
read_constraints
set_propagated_clock [all_clocks]

file mkdir $build_dir/skew
set skew [write_clock_skew $::env(SKEW_CLOCK) $build_dir/skew/${stage}_$::env(SKEW_CLOCK) \
  "stage $stage, slow corner"]
puts [format "skew: %s %s %.1f ps" $stage $::env(SKEW_CLOCK) $skew]
