# ============================================================================
# place.tcl : top placement repair and legalization
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 3_2_stitch
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max

# Wires across a row of slices run on M7 over it, where no repeater can
# stand; repair would put its buffers beside the slices, far off the wire.
# Such nets of a few loads are therefore driven by a strong buffer at their
# driver and kept from repair.
if {[llength $slice_rows] > 1} {
  set block [ord::get_db_block]
  set rows {}
  foreach row $slice_rows {
    set box [[$block findInst [lindex $row 0]] getBBox]
    set east [[[$block findInst [lindex $row end]] getBBox] xMax]
    lappend rows [list [$box xMin] [$box yMin] $east [$box yMax]]
  }
  set kept 0
  set crossing {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
    set terms [$net getITerms]
    if {[llength $terms] + [llength [$net getBTerms]] > $row_crossing_fanout + 1} continue
    set ys {}
    set xs {}
    foreach term $terms {
      lassign [$term getAvgXY] found x y
      if {!$found} { lassign [[$term getInst] getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    foreach term [$net getBTerms] {
      set box [$term getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
    }
    if {[llength $ys] < 2} continue
    set low [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    foreach row $rows {
      lassign $row x0 y0 x1 y1
      if {$low <= $y0 && $high >= $y1 && [tcl::mathfunc::min {*}$xs] < $x1} {
        lappend crossing $net
        break
      }
    }
  }

  # Each gets a strong buffer at its driver, and the wire behind it is kept
  foreach net $crossing {
    set name [$net getName]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    set held_driver [expr {$driver ne "" && [$driver isDoNotTouch]}]
    if {$held_driver} { $driver setDoNotTouch 0 }
    set buffer [insert_buffer -buffer_cell $row_crossing_buffer -net [get_nets $name] \
      -buffer_name row_crossing_buffer_$kept -net_name row_crossing_net_$kept]
    if {$held_driver} { $driver setDoNotTouch 1 }
    set driven [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]
    set_dont_touch $driven
    incr kept
  }
  puts "place: $kept nets across a row of slices driven by $row_crossing_buffer and kept from repair"
}

# Electrical repair, with the scan enable's new loads
estimate_parasitics -placement
repair_design {*}[expr {$repair_wire_length eq "" ? {} : [list -max_wire_length $repair_wire_length]}]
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
