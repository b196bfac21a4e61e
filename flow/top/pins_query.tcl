# ============================================================================
# pins_query.tcl : top pins placed by interface and edge from the slices
# ============================================================================
# Sourced by pins.tcl for an outline without released pins.

# ----------------------------------------------------------------------------
# Pins by query
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]
set depth 0.084

proc track_origin {layer} {
  foreach grid [$::block getTrackGrids] {
    if {[[$grid getTechLayer] getName] eq $layer} {
      set origins [expr {[[$grid getTechLayer] getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      return [list [expr {double([lindex $origins 0]) / $::dbu}] \
                   [expr {double([lindex $origins 1] - [lindex $origins 0]) / $::dbu}]]
    }
  }
  error "pins: no tracks on $layer"
}

proc ports_matching {patterns} {
  set found {}
  foreach port [$::block getBTerms] {
    set name [$port getName]
    if {[$port getSigType] ne "SIGNAL"} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

# Spreads names evenly over the tracks of a layer within the given spans
proc spread {names layer spans edge {taken {}}} {
  lassign [track_origin $layer] origin pitch
  set tracks {}
  foreach span $spans {
    lassign $span low high
    for {set track [expr {int(ceil(($low - $origin) / $pitch))}]} {$origin + $track * $pitch <= $high} {incr track} {
      if {![dict exists $taken $track]} {
        lappend tracks [expr {$origin + $track * $pitch}]
      }
    }
  }
  if {[llength $tracks] < [llength $names]} {
    error "pins: [llength $names] pins on $edge, only [llength $tracks] tracks"
  }
  set step [expr {double([llength $tracks]) / [llength $names]}]
  set index 0
  foreach name $names {
    place_edge_pin $name $layer [lindex $tracks [expr {int(($index + 0.5) * $step)}]] $edge
    incr index
  }
}

proc place_edge_pin {name layer position edge} {
  set half [expr {$::depth / 2}]
  switch $edge {
    south { place_pin -pin_name $name -layer $layer -location [list $position $half] -pin_size [list 0.024 $::depth] }
    north { place_pin -pin_name $name -layer $layer -location [list $position [expr {$::die_h - $half}]] -pin_size [list 0.024 $::depth] }
    west  { place_pin -pin_name $name -layer $layer -location [list $half $position] -pin_size [list $::depth 0.024] }
    east  { place_pin -pin_name $name -layer $layer -location [list [expr {$::die_w - $half}] $position] -pin_size [list $::depth 0.024] }
  }
}

# Grid straps at the south or north edge: the tracks of a vertical layer
# that they cover, with the spacing that a pin needs
proc strap_tracks {layer {edge south}} {
  lassign [track_origin $layer] origin pitch
  set taken {}
  set margin [expr {0.024 + 0.012}]
  foreach name {VDD VSS VDD_P23} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    foreach wire [$net getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
        if {$edge eq "south" ? [$box yMin] > 0 : [$box yMax] < [$::die getDY]} continue
        set low  [expr {double([$box xMin]) / $::dbu - $margin}]
        set high [expr {double([$box xMax]) / $::dbu + $margin}]
        for {set track [expr {int(ceil(($low - $origin) / $pitch))}]} {$origin + $track * $pitch <= $high} {incr track} {
          dict set taken $track 1
        }
      }
    }
  }
  return $taken
}

# ----------------------------------------------------------------------------
# Spans beside the slices
# ----------------------------------------------------------------------------
set south_row [lindex $slice_rows 0]
set north_row [lindex $slice_rows end]
lassign [box_um [[$block findInst [lindex $south_row 0]] getBBox]] - south_floor - south_top
lassign [box_um [[$block findInst [lindex $north_row 0]] getBBox]] - north_floor - north_top
set clearance 0.3
set spans [dict create \
  strip   [list [list $clearance [expr {$south_floor - $clearance}]]] \
  channel [list [list [expr {$south_top + $clearance}] [expr {$north_floor - $clearance}]]] \
  band    [list [list [expr {$north_top + $clearance}] [expr {$die_h - $clearance}]]]]

# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------
# Each event pin stands under its slice's pin on the same M5 track, and a
# north row's pin one track east of it, so that its wire runs straight up
# on M7 over the south row.
lassign [track_origin M5] m5_origin m5_pitch
set taken [strap_tracks M5]
set event_count 0
set moved 0
foreach name [ports_matching {ev*}] {
  if {![regexp {^ev(\d+)_(.*)$} $name - index pin]} {
    error "pins: event port $name names no slice"
  }
  set slice [lindex $slice_instances $index]
  set term [[$block findInst $slice] findITerm ev_$pin]
  if {$term eq "NULL"} {
    error "pins: $slice has no pin ev_$pin"
  }
  lassign [box_um [$term getBBox]] x0 - x1
  set x [expr {($x0 + $x1) / 2}]
  if {$slice in $north_row} {
    set x [expr {$x + $pin_event_offset}]
  }

  # A pin on a strap's track takes the nearest free track beside it
  set wanted [expr {round(($x - $m5_origin) / $m5_pitch)}]
  set track $wanted
  for {set step 1} {[dict exists $taken $track]} {incr step} {
    set track [expr {$wanted + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
  }
  if {$track != $wanted} { incr moved }
  dict set taken $track 1
  place_edge_pin $name M5 [expr {$m5_origin + $track * $m5_pitch}] south
  incr event_count
}
puts "pins: $event_count event pins under their slices, $moved beside a strap"

# ----------------------------------------------------------------------------
# Notifications
# ----------------------------------------------------------------------------
# The stream leaves the east edge above the SRAMs that stand there
set column_top 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $slice_master} continue
  lassign [box_um [$inst getBBox]] x0 - - y1
  if {$x0 > $die_w - $keepout_size} {
    set column_top [expr {max($column_top, $y1 + $macro_halo)}]
  }
}
set names [ports_matching $pin_east_groups]
spread $names M4 [list [list $column_top [expr {$die_h - $clearance}]]] east
puts [format "pins: %d notification pins east from %.2f um" [llength $names] $column_top]

# ----------------------------------------------------------------------------
# AHB, power controller and scan
# ----------------------------------------------------------------------------
foreach group $pin_west_groups {
  set names [ports_matching [lindex $group 0]]
  set group_spans {}
  foreach span [lrange $group 1 end] {
    lappend group_spans {*}[dict get $spans $span]
  }
  spread $names M4 $group_spans west
  puts "pins: [llength $names] [lindex $group 0] pins west beside [lrange $group 1 end]"
}

# Clock and reset at the north edge centre, scan west of them
set centre [expr {$die_w / 2}]
set taken [strap_tracks M5 north]
spread {rst_n clk} M5 [list [list [expr {$centre - $pin_clock_span / 4}] [expr {$centre + $pin_clock_span / 4}]]] north $taken
set names [ports_matching $pin_north_groups]
spread $names M5 [list [list $clearance [expr {$centre - $pin_clock_span}]]] north $taken
puts "pins: [llength $names] $pin_north_groups pins north"

