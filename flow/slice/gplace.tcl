# ============================================================================
# gplace.tcl : slice first global placement
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_3_power

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max

# Port buffers first, so placement sees them
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R

global_placement -timing_driven -density $place_density

save_stage 3_1_gplace
