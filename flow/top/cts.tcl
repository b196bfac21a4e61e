# ============================================================================
# cts.tcl : top clock tree, balanced against the slices, and repair
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 3_3_place
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are taken off the tree builder, which would give them
# a macro tree of their own clocked well ahead of the flops, and are hung on
# the nearest leaf of the register tree afterwards. The slices stay on: the
# builder balances their clock pins with the insertion delay of their
# timing views, so their flops clock with the top's.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin
  $pin disconnect
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer: its clock then arrives with that
# leaf's, and the leaf's edges stay sharp.
set leaves [leaf_clock_nets]
set index 0
foreach pin $sram_clocks {
  lassign [box_centre $pin] x y
  set best ""
  set best_distance 1e30
  dict for {net driver} $leaves {
    lassign [box_centre $driver] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] clkbuf_sram_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts "clock: [[$pin getInst] getName] beside [$best getName], fed from [$feed getName]"
  incr index
}
global_connect

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Port budgets now count from the tree's mean arrival, so the constraints
# are read again.
set ::clock_tree_built 1
read_constraints

estimate_parasitics -placement
report_clock_skew -digits 1
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 > $build_dir/reports/4_cts.skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/4_cts.latency.rpt

save_stage 4_cts
