# ============================================================================
# cts.tcl : slice clock tree and timing repair
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl

load_stage 3_4_spares

set_routing_layers -signal $route_layer_min-$route_layer_max -clock $clock_layer_min-$clock_layer_max

# ============================================================================
# Clock tree
# ============================================================================
# The SRAMs' clock gates are taken off the tree builder, which would give
# them a macro tree of their own clocked well ahead of the flops. Each is
# hung beside a leaf of the register tree once that is built.
set sram_gates [sram_clock_gates]
foreach {gate pin} $sram_gates {
  [$gate findITerm CLK] disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Spare flops are kept from repair once the tree no longer needs them free
hold_spare_flops

hang_sram_gates $sram_gates $sram_clock_gate $sram_clock_lead
detailed_placement
global_connect

# ============================================================================
# Timing repair
# ============================================================================
# Port budgets now count from the tree's mean arrival, so the constraints
# are read again.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_clock_skew -digits 1
repair_timing -setup -setup_margin 0
repair_hold_misses 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 > $build_dir/reports/4_cts.skew.rpt

save_stage 4_cts
