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
# The SRAM clock pins are taken off the tree builder, which would give them
# a macro tree of their own clocked well ahead of the flops. Each is hung on
# the nearest leaf of the register tree once that is built.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Spare flops are kept from repair once the tree no longer needs them free
hold_spare_flops

set leaves [leaf_clock_nets]
foreach pin $sram_clocks {
  lassign [box_centre $pin] x y
  set best ""
  set best_distance 1e30
  dict for {net driver} $leaves {
    lassign [box_centre $driver] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts "clock: [[$pin getInst] getName] hung on [$best getName]"
}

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
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 > $build_dir/reports/4_cts.skew.rpt

save_stage 4_cts
