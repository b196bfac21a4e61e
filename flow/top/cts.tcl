# ============================================================================
# cts.tcl : top clock tree, balanced against the slices, and repair
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl

load_stage 3_4_spares
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The SRAM clock pins are taken off the tree builder, which would give them
# a macro tree of their own clocked well ahead of the flops, and are hung on
# the nearest leaf of the register tree afterwards. The slices stay on, and
# their clock pins are balanced against the top's registers below.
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

# Spare flops are kept from repair once the tree no longer needs them free
hold_spare_flops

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

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again. The register that stands for the mean is picked as they
# are read, so the wires are estimated first, as sign-off extracts first.
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slice clock pins
# ----------------------------------------------------------------------------
# The builder leaves the slices' flops clocking 10 to 40 ps ahead of the
# top's at the slow corner, most behind the power gate of slices 2 and 3,
# and flat timing then loses that on every path between the levels. Each
# slice clock pin therefore gets delay buffers, one at a time and each
# sized from a range of buffers, while that brings the mean latency of the
# slice's flops nearer the mean of the top's registers. The flops' mean is
# taken from the view, between its earliest and latest insertion delay at
# the pin's slew. The buffers are kept from repair.
proc rise_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
  expr {($early + $late) / 2}
}

proc table_value {index values slew} {
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1 && $slew > [lindex $index $i+1]} {incr i} {}
  lassign [lrange $index $i $i+1] x0 x1
  lassign [lrange $values $i $i+1] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

# Rising min_clock_tree_path and max_clock_tree_path of a view, each as
# its slew index and values
proc view_insertion {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  set tables {}
  foreach side {min max} {
    regexp "timing_type : ${side}_clock_tree_path;.*?cell_rise\\((\\w+)\\).*?values\\(\"(\[^\"\]+)\"" \
      $text -> template values
    regexp "lu_table_template\\($template\\).*?index_1\\(\"(\[^\"\]+)\"" $text -> index
    lappend tables [list [split $index ,] [split $values ,]]
  }
  return $tables
}

proc slice_gap {slice} {
  set pin [get_pins $slice/clk]
  set slew [get_property $pin slew_max]
  lassign [lmap table $::slice_insertion { table_value {*}$table $slew }] earliest latest
  set flops [expr {[rise_arrival $pin slow] + $earliest + $::slice_flop_share * ($latest - $earliest)}]
  expr {$::register_mean - $flops}
}

set slice_insertion [view_insertion [lsearch -inline -glob $::env(SLOW_LIBS) *${slice_master}_slow.lib]]
set register_mean [mean_clock_arrival clk slow]
set dbu [$block getDefUnits]
foreach slice $slice_instances {
  # Buffers go into the band just north of the pin
  lassign [box_centre [[$block findInst $slice] findITerm clk]] x y
  set location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 1.0}]]
  set gap [slice_gap $slice]
  set count 0
  while {$count < $slice_delay_most && $gap > 0} {
    trial_begin
    set buffer [insert_buffer -buffer_cell [lindex $slice_delay_cells 0] -load_pins [get_pins $slice/clk] \
      -location $location -buffer_name clkdelay_${slice}_$count -net_name clknet_delay_${slice}_$count]
    set best ""
    foreach cell $slice_delay_cells {
      replace_cell $buffer $cell
      estimate_parasitics -placement
      set trial [slice_gap $slice]
      if {$best eq "" || abs($trial) < abs($best_gap)} {
        set best $cell
        set best_gap $trial
      }
    }
    if {abs($best_gap) >= abs($gap)} {
      trial_end 0
      break
    }
    replace_cell $buffer $best
    set_dont_touch $buffer
    trial_end 1
    estimate_parasitics -placement
    set gap [slice_gap $slice]
    incr count
  }
  puts [format "clock: %s behind %d delay buffers, flops %.1f ps from the registers' mean of %.1f ps" \
    $slice $count [expr {-$gap}] $register_mean]
}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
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
