# ============================================================================
# place.tcl : slice placement repair and legalization
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/gate_checks.tcl

load_stage 3_2_stitch

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max

# Electrical repair, with the scan enable's new loads
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair before the tree, on ideal clocks
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement

# Constraints, macros and supplies must hold before the design goes on
check_flow_gate

estimate_parasitics -placement
report_stage 3_3_place

save_stage 3_3_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/placed.v
