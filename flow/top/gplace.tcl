# ============================================================================
# gplace.tcl : top port buffers and first global placement
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl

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
# North row events
# ----------------------------------------------------------------------------
# A north row's events and ready cross the south row on M7, with no room
# for a repeater over the slice. Each input's port buffer stands at its pin
# and drives the whole wire, and each ready's gate and port buffer stand at
# the slice's pin, the buffer driving the wire to the port. The wires are
# kept from repair.
set north_held {}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
if {[llength $slice_rows] > 1 && $pin_north_event_buffer ne ""} {
  set north_row [lindex $slice_rows end]
  set long_nets {}
  foreach port [$block getBTerms] {
    if {![regexp {^ev(\d+)_} [$port getName] - index]} continue
    set slice [lindex $slice_instances $index]
    if {$slice ni $north_row} continue
    if {[$port getIoType] eq "INPUT"} {
      set buffer ""
      foreach term [[$port getNet] getITerms] {
        if {[string match BUF* [[[$term getInst] getMaster] getName]]} { set buffer [$term getInst] }
      }
      if {$buffer eq ""} { error "place: no port buffer on [$port getName]" }
      set pin_x [[$port getBBox] xMin]
      $buffer setLocation $pin_x [expr {round($row_h_um * $dbu)}]
      lappend north_held $buffer
    } else {
      set buffer [driver_term [$port getNet]]
      if {$buffer eq ""} { error "place: no driver on [$port getName]" }
      set buffer [$buffer getInst]
      set gate [[driver_term [[lindex [signal_inputs $buffer] 0] getNet]] getInst]
      set pin [[$block findInst $slice] findITerm ev_ready]
      set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2}]
      set floor [[[$block findInst $slice] getBBox] yMin]
      $gate setLocation $pin_x [expr {$floor - round(3 * $row_h_um * $dbu)}]
      $buffer setLocation $pin_x [expr {$floor - round(5 * $row_h_um * $dbu)}]
      lappend north_held $gate $buffer
    }
    replace_cell [get_cells [$buffer getName]] $pin_north_event_buffer
    lappend long_nets [expr {[$port getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [$port getNet]}]
  }
  foreach inst $north_held {
    $inst setPlacementStatus FIRM
  }
  foreach net $long_nets {
    set_dont_touch [get_nets [$net getName]]
  }
  puts "place: [llength $long_nets] north row event wires driven by $pin_north_event_buffer and kept from repair"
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
# held in the strip between the two slices. Where the slices stand in
# rows, most of its clamps stand on the switched slices' north edge, a
# whole slice away from the strip, and it is held in the channel between
# them instead.
set isolation [$block findInst $isolation_register]
if {$isolation eq "NULL"} {
  error "place: no isolation register $isolation_register"
}
set west [[[$block findInst [lindex $switched_slices 0]] getBBox] xMax]
set east [[[$block findInst [lindex $switched_slices 1]] getBBox] xMin]
set isolation_y [expr {round($row_h_um * $dbu)}]
if {[llength $slice_rows] > 1} {
  set isolation_y [expr {[[[$block findInst [lindex $switched_slices 0]] getBBox] yMax] + round($row_h_um * $dbu)}]
}
$isolation setLocation [expr {($west + $east) / 2}] $isolation_y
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

# With the register in the channel, the ready clamps' enable gates hang on
# a buffer of their own in the strip, fed straight from the register's
# net, so that they stay off the tree that repair builds for the others.
if {[llength $slice_rows] > 1} {
  set ready_gates {}
  foreach slice $switched_slices {
    set term [[$block findInst $slice] findITerm ev_ready]
    foreach load [[$term getNet] getITerms] {
      set clamp [$load getInst]
      if {![string match $clamp_pattern [$clamp getName]]} continue
      set gate [[driver_term [[$clamp findITerm B] getNet]] getInst]
      foreach pin [signal_inputs $gate] {
        dict lappend ready_gates [[$pin getNet] getName] [get_pins [get_full_name [get_cells [$gate getName]]]/[[$pin getMTerm] getName]]
      }
    }
  }
  set count 0
  dict for {net pins} $ready_gates {
    set location [list [expr {double($west + $east) / 2 / $dbu}] $row_h_um]
    set buffer [insert_buffer -buffer_cell $clamp_enable_buffer -load_pins $pins -location $location \
      -buffer_name ready_enable_buffer_$count -net_name ready_enable_net_$count]
    set inst [$block findInst [get_full_name $buffer]]
    $inst setPlacementStatus FIRM
    lappend held $inst
    puts "place: [llength $pins] ready clamp enables from $net through [get_full_name $buffer] in the strip"
    incr count
  }
}

# ----------------------------------------------------------------------------
# Regions by data flow
# ----------------------------------------------------------------------------
# Each region takes a share of a macro's side, across it, and a share of
# the free span beyond that side, up to the next macro or the die's edge.
# It holds the cells that its patterns name for the global placement only.
# The free span from a macro's side, across the given range, up to the
# next macro or the die's edge
proc free_span {box side low high} {
  set die [[ord::get_db_block] getDieArea]
  set limit [dict get [list north [$die yMax] south [$die yMin] east [$die xMax] west [$die xMin]] $side]
  foreach other [[ord::get_db_block] getInsts] {
    if {![[$other getMaster] isBlock]} continue
    set next [$other getBBox]
    if {[$next xMin] >= [$box xMin] && [$next xMax] <= [$box xMax] && [$next yMin] >= [$box yMin] && [$next yMax] <= [$box yMax]} continue
    switch $side {
      north {
        if {[$next xMax] <= $low || [$next xMin] >= $high || [$next yMin] < [$box yMax]} continue
        set limit [expr {min($limit, [$next yMin])}]
      }
      south {
        if {[$next xMax] <= $low || [$next xMin] >= $high || [$next yMax] > [$box yMin]} continue
        set limit [expr {max($limit, [$next yMax])}]
      }
      east {
        if {[$next yMax] <= $low || [$next yMin] >= $high || [$next xMin] < [$box xMax]} continue
        set limit [expr {min($limit, [$next xMin])}]
      }
      west {
        if {[$next yMax] <= $low || [$next yMin] >= $high || [$next xMax] > [$box xMin]} continue
        set limit [expr {max($limit, [$next xMax])}]
      }
    }
  }
  return $limit
}

# The logic where two or more of the merge sources meet: each source's
# outputs are followed through combinational cells for a few stages, and a
# cell reached from two sources is taken. The logic after such a cell
# belongs to whatever reads the merged result, so the search stops there.
proc merge_cells {} {
  set reached {}
  set stops {}
  set index 0
  foreach pattern $::place_merge_sources {
    set front [region_members [list $pattern]]
    set own {}
    foreach inst $front { dict set own [$inst getName] 1 }
    for {set depth 0} {$depth <= $::place_region_depth} {incr depth} {
      set next {}
      foreach inst $front {
        foreach term [$inst getITerms] {
          if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
          foreach load [[$term getNet] getITerms] {
            set cell [$load getInst]
            set name [$cell getName]
            if {![$load isInputSignal] || ![logic_cell $cell] || [[$cell getMaster] isSequential]} continue
            if {[dict exists $own $name]} continue
            dict set own $name 1
            dict lappend reached $name $index
            if {![dict exists $stops $name]} { lappend next $cell }
          }
        }
      }
      set front $next
    }
    dict for {name sources} $reached {
      if {[llength [lsort -unique $sources]] > 1} { dict set stops $name 1 }
    }
    incr index
  }
  set block [ord::get_db_block]
  set merged {}
  dict for {name sources} $reached {
    if {[llength [lsort -unique $sources]] > 1} { lappend merged [$block findInst $name] }
  }
  return $merged
}

# Cells that patterns name, and for port:PATTERN the cells on each port's
# net with the combinational cells one stage behind them
proc region_cells {patterns} {
  set block [ord::get_db_block]
  set cells {}
  foreach pattern $patterns {
    if {$pattern eq "merge"} {
      foreach inst [merge_cells] { dict set cells [$inst getName] $inst }
      continue
    }
    if {![string match port:* $pattern]} {
      foreach inst [region_members [list $pattern]] { dict set cells [$inst getName] $inst }
      continue
    }
    foreach bterm [$block getBTerms] {
      if {![string match [string range $pattern 5 end] [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
      foreach term [[$bterm getNet] getITerms] {
        set inst [$term getInst]
        if {![logic_cell $inst]} continue
        dict set cells [$inst getName] $inst
        if {[[$inst getMaster] isSequential]} continue
        foreach input [signal_inputs $inst] {
          set source [driver_term [$input getNet]]
          if {$source ne "" && [logic_cell [$source getInst]] && ![[[$source getInst] getMaster] isSequential]} {
            dict set cells [[$source getInst] getName] [$source getInst]
          }
        }
      }
    }
  }

  # The logic in front of each register goes with it, a few stages deep
  set front [dict values $cells]
  for {set depth 0} {$depth < $::place_region_depth} {incr depth} {
    set next {}
    foreach inst $front {
      foreach input [signal_inputs $inst] {
        if {[[$input getMTerm] getSigType] eq "CLOCK" || [$input getNet] eq "NULL"} continue
        set source [driver_term [$input getNet]]
        if {$source eq ""} continue
        set driver [$source getInst]
        if {![logic_cell $driver] || [[$driver getMaster] isSequential] || [dict exists $cells [$driver getName]]} continue
        dict set cells [$driver getName] $driver
        lappend next $driver
      }
    }
    set front $next
  }
  dict values $cells
}

set regions {}
set die_box [$block getDieArea]
foreach {name anchors side from to along patterns} $place_regions {
  set xs {}
  set ys {}
  foreach anchor $anchors {
    set inst [$block findInst $anchor]
    if {$inst eq "NULL"} { error "place: region $name names no instance $anchor" }
    set anchor_box [$inst getBBox]
    lappend xs [$anchor_box xMin] [$anchor_box xMax]
    lappend ys [$anchor_box yMin] [$anchor_box yMax]
  }
  set box [odb::Rect x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                       [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  set gap 0
  if {$side in {north south}} {
    set span [expr {[$box xMax] - [$box xMin]}]
    set low  [expr {[$box xMin] + round($from * $span)}]
    set high [expr {min([$die_box xMax], [$box xMin] + round($to * $span))}]
    set limit [free_span $box $side $low $high]
    if {$side eq "north"} {
      set floor [expr {[$box yMax] + $gap}]
      set area [list $low $floor $high [expr {$floor + round($along * ($limit - $gap - $floor))}]]
    } else {
      set ceiling [expr {[$box yMin] - $gap}]
      set area [list $low [expr {$ceiling - round($along * ($ceiling - $limit))}] $high $ceiling]
    }
  } else {
    set span [expr {[$box yMax] - [$box yMin]}]
    set low  [expr {[$box yMin] + round($from * $span)}]
    set high [expr {min([$die_box yMax], [$box yMin] + round($to * $span))}]
    set limit [free_span $box $side $low $high]
    if {$side eq "east"} {
      set wall [expr {[$box xMax] + $gap}]
      set area [list $wall $low [expr {$wall + round($along * ($limit - $gap - $wall))}] $high]
    } else {
      set wall [expr {[$box xMin] - $gap}]
      set area [list [expr {$wall - round($along * ($wall - $limit - $gap))}] $low $wall $high]
    }
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$area
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [region_cells $patterns] {
    if {[$inst getPlacementStatus] eq "FIRM" || [$inst getGroup] ne "NULL"} continue
    $group addInst $inst
    incr count
  }
  if {$count == 0 && [llength $patterns] > 0} { error "place: region $name holds no cell of $patterns" }
  puts [format "place: region %s (%.2f %.2f %.2f %.2f um) holds %d cells" $name \
    {*}[lmap value $area { expr {double($value) / $dbu} }] $count]
  lappend regions $region $group
}

global_placement -timing_driven -density $place_density {*}$place_options

foreach {region group} $regions {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

foreach inst [concat $held $north_held] {
  $inst setPlacementStatus PLACED
}

save_stage 3_1_gplace
