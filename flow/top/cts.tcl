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
# The SRAMs' clock gates are taken off the tree builder, which would give
# them a macro tree of their own clocked well ahead of the flops, and are
# hung beside leaves of the register tree afterwards.
set block [ord::get_db_block]
set sram_gates [sram_clock_gates]
foreach {gate pin} $sram_gates {
  [$gate findITerm CLK] disconnect
}

# The slices, or the clock gates of slices 2 and 3, are taken off as well.
# Behind a slice pin the builder sees the slice's own insertion delay, some
# 250 ps at SS, and delays every register to meet it, so the registers'
# latency followed where the builder happened to put the clock gates: 430
# ps with the gates under the root in release 1.2, 540 ps with them four
# levels down after the slice's last change. Each is hung on an early net
# of the finished tree instead, and balanced by delay buffers below.
set slice_clocks {}
foreach slice $slice_instances {
  set pin [[$block findInst $slice] findITerm clk]
  foreach term [[$pin getNet] getITerms] {
    if {[$term isOutputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      set pin [[$term getInst] findITerm CLK]
    }
  }
  lappend slice_clocks $slice $pin
  $pin disconnect
}

# A clock gate stands at its slice's pin: one weak gate 36 um from its pin
# drove 8 fF of wire at a slew of 120 ps.
foreach {slice pin} $slice_clocks {
  set gate [$pin getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  lassign [box_centre [[$block findInst $slice] findITerm clk]] x y
  $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y + [$block getDefUnits]}]
}
detailed_placement

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

# Spare flops are kept from repair once the tree no longer needs them free
hold_spare_flops

# Each SRAM's gate drives the long wire to its SRAM alone. Placed at the
# SRAM, a buffer's wire made the shared net twice as heavy as the others
# and clocked 380 registers up to 60 ps late after routing.
hang_sram_gates $sram_gates $sram_clock_gate $sram_clock_lead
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
# A slice's flops that clock apart from the top's registers cost every
# path between the levels in flat timing. Each slice clock pin therefore
# gets delay buffers, one at a time and each sized from a range of buffers,
# while that brings the mean latency of the slice's flops nearer the mean
# of the top's registers. The flops' mean is taken from the view, between
# its earliest and latest insertion delay at the pin's slew. The buffers are
# kept from repair.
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

# Taps
# Each slice, or its clock gate, hangs on the root's net through a buffer
# of its own beside the root, with repeaters every slice_tap_reach on the
# way. A slice that still comes early gets the delay buffers below, and one
# that comes late delays the register tree by the trunk buffers. A tap
# lower in the tree would take the trunk's delay too, and one 200 um away
# on a level-2 net left slice 0 105 ps late.
set root [$block findInst $clock_root_name]
set root_net [[$root findITerm Y] getNet]
lassign [box_centre $root] rx ry
set dbu [$block getDefUnits]
set tap_repeaters {}
foreach {slice pin} $slice_clocks {
  lassign [box_centre $pin] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $slice_tap_buffer] clktap_$slice]
  $buffer setLocation $rx $ry
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_tap_$slice]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $root_net
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set_dont_touch [get_cells clktap_$slice]

  set distance [expr {double(abs($rx - $x) + abs($ry - $y)) / $dbu}]
  set repeaters [expr {int(ceil($distance / $slice_tap_reach)) - 1}]
  set load [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]]
  for {set index $repeaters} {$index > 0} {incr index -1} {
    set share [expr {double($index) / ($repeaters + 1)}]
    set location [list [expr {($rx + $share * ($x - $rx)) / $dbu}] [expr {($ry + $share * ($y - $ry)) / $dbu}]]
    set repeater [insert_buffer -buffer_cell $slice_tap_buffer -load_pins $load \
      -location $location -buffer_name clktap_${slice}_$index -net_name clknet_tap_${slice}_$index]
    set load [get_pins [get_full_name $repeater]/A]
    lappend tap_repeaters $repeater
  }
  puts [format "clock: %s on the root through %d repeaters, %.1f um away" $slice $repeaters $distance]
}
foreach repeater $tap_repeaters { set_dont_touch $repeater }
global_connect
detailed_placement
estimate_parasitics -placement
set slice_insertion [view_insertion [lsearch -inline -glob $::env(SLOW_LIBS) *${slice_master}_slow.lib]]
set register_mean [mean_clock_arrival clk slow]

# Trunk
# Where a slice's flops still come after the registers' mean, the register
# tree is delayed below its root by buffers, one at a time, until the
# latest slice meets the mean. The delay is common to every register, so
# paths between registers lose nothing to derates on it.
proc latest_slice_gap {} {
  set latest 1e30
  foreach slice $::slice_instances {
    set latest [expr {min($latest, [slice_gap $slice])}]
  }
  return $latest
}

set trunk_loads {}
foreach term [[[$root findITerm Y] getNet] getITerms] {
  if {[$term isInputSignal] && ![string match clktap_* [[$term getInst] getName]]} {
    lappend trunk_loads [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
  }
}
set trunk_location [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu + 1.0}]]
set gap [latest_slice_gap]
set count 0
set trunk_buffers {}
while {$count < $trunk_delay_most && $gap < 0} {
  trial_begin
  set buffer [insert_buffer -buffer_cell [lindex $slice_delay_cells 0] -load_pins $trunk_loads \
    -location $trunk_location -buffer_name clkdelay_trunk_$count -net_name clknet_delay_trunk_$count]
  set best ""
  foreach cell $slice_delay_cells {
    replace_cell $buffer $cell
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk slow]
    set trial [latest_slice_gap]
    if {$best eq "" || abs($trial) < abs($best_gap)} {
      set best $cell
      set best_gap $trial
    }
  }
  if {abs($best_gap) >= abs($gap)} {
    trial_end 0
    estimate_parasitics -placement
    set register_mean [mean_clock_arrival clk slow]
    break
  }
  replace_cell $buffer $best
  lappend trunk_buffers $buffer
  trial_end 1
  estimate_parasitics -placement
  set register_mean [mean_clock_arrival clk slow]
  set gap [latest_slice_gap]
  set trunk_loads [list [get_pins [get_full_name $buffer]/A]]
  incr count
}
foreach buffer $trunk_buffers { set_dont_touch $buffer }
puts [format "clock: trunk behind %d delay buffers, registers' mean %.1f ps, latest slice %.1f ps after it" \
  $count $register_mean [expr {-$gap}]]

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
# The tree is final, so the register that stands for the mean is picked
# again before hold repair pads the ports against it.
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

report_clock_skew -digits 1
repair_design {*}[expr {$repair_wire_length eq "" ? {} : [list -max_wire_length $repair_wire_length]}]
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_hold_misses $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_cts
report_clock_skew -digits 1 > $build_dir/reports/4_cts.skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/4_cts.latency.rpt

save_stage 4_cts
