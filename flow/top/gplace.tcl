# ============================================================================
# gplace.tcl : top port buffers and first global placement
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_4_pins
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layer_min-$clock_layer_max

# Event buffers land in the south strip under their slice, stream buffers
# at the builder's east edge.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# buffer_ports passes over a few inputs that go straight into logic, some
# beside a buffer of synthesis. Each input whose net has any load but a
# single buffer gets its buffer here, since sign-off wants one between
# every port and its logic. Timed global placement takes some out again,
# which the ECO stage puts back.
set added [buffer_bare_inputs]

# The clamps of slices 2 and 3 are kept from repair, so buffer_ports leaves
# the scan outputs that they drive. Those get their buffer here, with the
# clamp released for the insertion alone.
foreach port [get_ports -filter "direction == output"] {
  set net [get_nets -of_objects $port]
  set drivers [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} continue
  if {[string match BUF* [get_property [get_cells -of_objects $drivers] ref_name]]} continue
  set driver [get_cells -of_objects $drivers]
  unset_dont_touch $driver
  insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_net
  set_dont_touch $driver
  lappend added [get_full_name $port]
}
puts "place: port buffers added on [join $added {, }]"

# ----------------------------------------------------------------------------
# Event ready gates on a reset branch of their own
# ----------------------------------------------------------------------------
# Each ev*_ready is its slice's ready gated by the core reset. In V7-SO the
# gate's reset input hung on a deep branch of the reset net's buffer tree,
# 337 ps from the synchronizer in the north to the port in the south, and
# ev0_ready and ev1_ready ended under the 42 ps margin (40.2 and 41.3 ps at
# SS); the branch that placement gave them swung by up to 190 ps between
# builds. The gate inputs that reach the synchronizer's last stage through
# inverters and buffers alone are moved to one new driver fed by the
# synchronizer, an inverter or a buffer by the parity of the path, so that
# repair buffers one wire from the synchronizer to the ports. The logic is
# unchanged: the new driver gives the same value as the chain it bypasses.
# In run V8-A the four ready outputs read 115 to 120 ps at SS before the
# ECO stage.
proc driver_term {net} {
  if {$net eq "NULL"} { return "" }
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}
proc signal_inputs {inst} {
  set inputs {}
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} { lappend inputs $term }
  }
  return $inputs
}
set block [ord::get_db_block]
set branches {}
foreach port [$block getBTerms] {
  if {![string match $ready_port_pattern [$port getName]]} continue
  set gate_out [driver_term [$port getNet]]
  if {$gate_out eq ""} { error "place: no driver on [$port getName]" }
  # Back through the port buffer to the gate
  set gate [$gate_out getInst]
  if {[string match BUF* [[$gate getMaster] getName]]} {
    set gate_out [driver_term [[lindex [signal_inputs $gate] 0] getNet]]
    set gate [$gate_out getInst]
  }
  foreach pin [signal_inputs $gate] {
    set inverted 0
    set source [driver_term [$pin getNet]]
    for {set step 0} {$step < 6 && $source ne ""} {incr step} {
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isSequential]} break
      if {[llength [signal_inputs $inst]] != 1} { set source ""; break }
      if {[string match INV* $master]} {
        set inverted [expr {!$inverted}]
      } elseif {![string match BUF* $master]} {
        set source ""; break
      }
      set source [driver_term [[lindex [signal_inputs $inst] 0] getNet]]
    }
    if {$source eq "" || ![string match $core_reset_register [[$source getInst] getName]]} continue
    dict lappend branches [list [$source getNet] $inverted] $pin
  }
}
if {[dict size $branches] == 0} {
  error "place: no ready gate reaches $core_reset_register"
}
set branch_count 0
dict for {key pins} $branches {
  lassign $key source_net inverted
  set cell [expr {$inverted ? $reset_branch_inverter : $reset_branch_buffer}]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "place: no cell $cell" }
  set driver [odb::dbInst_create $block $master reset_branch_$branch_count]
  set net [odb::dbNet_create $block reset_branch_net_$branch_count]
  [$driver findITerm A] connect $source_net
  [$driver findITerm Y] connect $net
  set names {}
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
    lappend names "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  }
  puts "place: reset branch $branch_count, [expr {$inverted ? {inverter} : {buffer}}] from [$source_net getName] to [join $names {, }]"
  incr branch_count
}

# ----------------------------------------------------------------------------
# Stream output registers at their pins
# ----------------------------------------------------------------------------
# Each register that drives a stream output, through its port buffer, is
# held beside its pin during global placement, so that the 580 wires from
# the builder fan out over the SRAMs and not down the strip beside the edge.
set block [ord::get_db_block]
set dbu   [[[ord::get_db] getTech] getDbUnitsPerMicron]
set die_x [[$block getDieArea] xMax]
proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}
set held {}
foreach port [$block getBTerms] {
  if {![string match m_axis_* [$port getName]] || [$port getIoType] ne "OUTPUT"} continue
  set driver [driver_of [$port getNet]]
  if {$driver eq ""} continue
  # Back through the port buffer and the inverter behind a scan flop's QN
  set inst [$driver getInst]
  for {set step 0} {$step < 3 && ![[$inst getMaster] isSequential]} {incr step} {
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} { lappend inputs [$term getNet] }
    }
    if {[llength $inputs] != 1 || [set driver [driver_of [lindex $inputs 0]]] eq ""} break
    set inst [$driver getInst]
  }
  if {![[$inst getMaster] isSequential] || [$inst getPlacementStatus] eq "FIRM"} continue
  lassign [[$port getBBox] yMin] pin_y
  set row [expr {int($pin_y / ($row_h_um * $dbu))}]
  set lane [expr {[llength $held] % $stream_lanes}]
  set x [expr {$die_x - round(($stream_edge_gap + ($lane + 1) * $stream_lane_width) * $dbu)}]
  $inst setLocation $x [expr {round($row * $row_h_um * $dbu)}]
  $inst setPlacementStatus FIRM
  lappend held $inst
}
puts "place: [llength $held] stream output registers held at their pins"

# The isolation register drives the clamps on both edges of slices 2 and 3.
# Its ready clamps on the south edge carry the tightest budget, so it is
# held in the strip between the two slices.
set isolation [$block findInst $isolation_register]
if {$isolation eq "NULL"} {
  error "place: no isolation register $isolation_register"
}
set west [[[$block findInst [lindex $switched_slices 0]] getBBox] xMax]
set east [[[$block findInst [lindex $switched_slices 1]] getBBox] xMin]
$isolation setLocation [expr {($west + $east) / 2}] [expr {round($row_h_um * $dbu)}]
$isolation setPlacementStatus FIRM
lappend held $isolation

# ----------------------------------------------------------------------------
# Clamps at the pins of slices 2 and 3
# ----------------------------------------------------------------------------
# The wire from a slice's output pin to its clamp is kept from buffering, so
# each clamp is held just outside the slice's edge at its pin, in rows that
# alternate outwards so that neighbouring clamps do not pile up.
set clamp_count_held 0
foreach clamp [get_cells $clamp_pattern] {
  set inst [$block findInst [get_full_name $clamp]]
  set net [[$inst findITerm A] getNet]
  set pin ""
  foreach term [$net getITerms] {
    if {[[$term getInst] getName] in $switched_slices} { set pin $term }
  }
  if {$pin eq ""} {
    error "place: clamp [$inst getName] is not driven by a switched slice"
  }
  set pin_box   [$pin getBBox]
  set slice_box [[$pin getInst] getBBox]
  set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set offset    [expr {round((2 + $clamp_count_held % $clamp_rows) * $row_h_um * $dbu)}]
  set master_h  [[$inst getMaster] getHeight]
  if {[$pin_box yMin] >= [$slice_box yMax] - $dbu} {
    set y [expr {[$slice_box yMax] + $offset}]
  } else {
    set y [expr {[$slice_box yMin] - $offset - $master_h}]
  }
  $inst setLocation [expr {$pin_x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus FIRM
  lappend held $inst
  incr clamp_count_held
}
puts "place: $clamp_count_held clamps held at their slice pins"

global_placement -timing_driven -density $place_density

foreach inst $held {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_gplace
