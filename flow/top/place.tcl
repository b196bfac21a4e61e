# ============================================================================
# place.tcl : top placement repair and legalization
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 3_2_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max

# Electrical repair, with the scan enable's new loads
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair before the tree, on ideal clocks. Repair keeps the port
# buffers, which it would otherwise take out as it takes out its own.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -skip_buffer_removal
detailed_placement
optimize_mirroring
check_placement

estimate_parasitics -placement
report_stage 3_3_place

save_stage 3_3_place
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/placed.v
