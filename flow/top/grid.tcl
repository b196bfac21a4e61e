# ============================================================================
# grid.tcl : bump map and split power grid
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_physical
read_db $::build_dir/2_2_scan.odb

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$tech getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

proc inst_box {name} {
  set box [[$::block findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }]
}

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
foreach {name type} {VDD POWER VDD_P23 POWER VSS GROUND VSS_P23 GROUND} {
  if {[$block findNet $name] eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
  }
}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Slices 2 and 3 take the switched rail. global_connect gives every VDD pin
# to the first rule, so their pins are moved by hand and counted. Their
# ground stays on a net of its own until the grid is built.
set moved 0
foreach name $switched_slices {
  foreach {pin net} {VDD VDD_P23 VSS VSS_P23} {
    set term [[$block findInst $name] findITerm $pin]
    $term disconnect
    $term connect [$block findNet $net]
  }
  incr moved
}
puts "grid: $moved slice supply pins on VDD_P23"

# ----------------------------------------------------------------------------
# Switched region
# ----------------------------------------------------------------------------
# The region covers slices 2 and 3 and the channel between them, from the
# middle of the channels beside them or the die's edge, and exactly their
# height.
lassign [inst_box [lindex $switched_slices 0]] p23_x0 p23_y0
lassign [inst_box [lindex $switched_slices end]] - - p23_x1 p23_y1
set p23_x0 [expr {max(0.0, $p23_x0 - $channel_width / 2)}]
set p23_x1 [expr {min($die_w, $p23_x1 + $channel_width / 2)}]
create_voltage_domain P23 -area [list $p23_x0 $p23_y0 $p23_x1 $p23_y1]

# ----------------------------------------------------------------------------
# Bump map
# ----------------------------------------------------------------------------
# One array at the bump pitch, shifted in steps from the die's west edge
# until no pad straddles an edge of the switched region, taking the shift
# with the most columns and then the one nearest the centre. Nets alternate
# along both rows and columns, so every part of the die, the builder column
# too, has power and ground bumps near it. A power bump over the switched
# region is a VDD_P23 bump, any other a VDD bump.
proc pad_clear {centre low high} {
  set half [expr {$::bump_pad / 2}]
  expr {$centre + $half <= $low || $centre - $half >= $high || ($centre - $half >= $low && $centre + $half <= $high)}
}

proc array_start {length low high} {
  set best {}
  for {set start [expr {$::bump_pad / 2}]} {$start < $::bump_pad / 2 + $::bump_pitch} {set start [expr {$start + $::bump_step}]} {
    set count [expr {int(($length - $::bump_pad / 2 - $start) / $::bump_pitch) + 1}]
    set clear 1
    for {set i 0} {$i < $count} {incr i} {
      if {![pad_clear [expr {$start + $i * $::bump_pitch}] $low $high]} { set clear 0 }
    }
    if {!$clear} continue
    set offcentre [expr {abs($start + ($count - 1) * $::bump_pitch / 2.0 - $length / 2.0)}]
    if {$best eq "" || $count > [lindex $best 1] || ($count == [lindex $best 1] && $offcentre < [lindex $best 2])} {
      set best [list $start $count $offcentre]
    }
  }
  if {$best eq ""} { error "grid: no bump array clears the switched region" }
  return [lrange $best 0 1]
}

lassign [array_start $die_w $p23_x0 $p23_x1] bump_x0 columns
lassign [array_start $die_h $p23_y0 $p23_y1] bump_y0 rows
set bumps {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$bump_x0 + $column * $bump_pitch}]
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$bump_y0 + $row * $bump_pitch}]
    if {($column + $row) % 2} {
      set net VSS
    } elseif {$x > $p23_x0 && $x < $p23_x1 && $y > $p23_y0 && $y < $p23_y1} {
      set net VDD_P23
    } else {
      set net VDD
    }
    lappend bumps [list $net $x $y]
  }
}
puts [format "grid: %d x %d bumps from (%.2f, %.2f) um" $columns $rows $bump_x0 $bump_y0]
foreach net {VDD VDD_P23 VSS} {
  puts "grid: [llength [lsearch -all -index 0 $bumps $net]] $net bumps"
}

# M8 and M9 are meshes of power and ground straps in turn over the whole
# die, so every pad lands on straps of its own net across its width. Each
# pitch is fitted to the region, with a whole number of straps across it
# and a gap on each of its edges, so that no strap is cut there. Positions
# are kept to whole nanometres, so that the region's straps fall exactly
# on the core's lines.
proc nm {value} {
  expr {round(1000.0 * $value) / 1000.0}
}
proc fitted_half_pitch {span aim} {
  set count [expr {max(1, round($span / ($aim / 2)))}]
  nm [expr {$span / $count}]
}

# Offsets name a strap's centre line: the straps either side of an edge
# stand half a half-pitch from it.
proc gap_offset {edge pitch} {
  nm [expr {fmod($edge - $pitch / 4 + 1000 * $pitch, $pitch)}]
}
set m8_pitch  [expr {2 * [fitted_half_pitch [expr {$p23_y1 - $p23_y0}] $m8_pitch_aim]}]
set m9_pitch  [expr {2 * [fitted_half_pitch [expr {$p23_x1 - $p23_x0}] $m9_pitch_aim]}]
set m8_offset [gap_offset $p23_y0 $m8_pitch]
set m9_offset [gap_offset $p23_x0 $m9_pitch]

# Bump list, and feed points on each pad's own M9 straps at three heights
# across the pad, for the drop analysis and the sign-off configuration
set map [open $build_dir/bumps.csv w]
puts $map "net,x_um,y_um,pad_um"
foreach bump $bumps {
  puts $map [join [list {*}$bump $bump_pad] ,]
}
close $map

foreach net {VDD VDD_P23 VSS} {
  set volts [expr {$net eq "VSS" ? 0.0 : $supply_voltage}]
  set sources [open $build_dir/sources_$net.vsrc w]
  set points [open $build_dir/sources_$net.toml w]
  set step [expr {$bump_pad / $bump_feed_grid}]
  foreach bump $bumps {
    lassign $bump bump_net x y
    if {$bump_net ne $net} {
      continue
    }
    set first [expr {$m9_offset + ($net eq "VSS" ? $m9_pitch / 2 : 0.0)}]
    set low   [expr {$x - $bump_pad / 2 + $m9_width / 2}]
    set high  [expr {$x + $bump_pad / 2 - $m9_width / 2}]
    for {set px [expr {$first + ceil(($low - $first) / $m9_pitch) * $m9_pitch}]} {$px <= $high} {set px [expr {$px + $m9_pitch}]} {
      for {set j 0} {$j < $bump_feed_grid} {incr j} {
        set py [expr {$y - $bump_pad / 2 + ($j + 0.5) * $step}]
        puts $sources [format "%.3f,%.3f,%.3f,%.3f" $px $py [expr {$m9_width / 2}] $volts]
        puts $points [format {["M9", %.3f, %.3f],} $px $py]
      }
    }
  }
  close $sources
  close $points
}

# ----------------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------------
set_voltage_domain -name CORE -power VDD -ground VSS
# The region's ground is built as a net of its own and joined to VSS after
# the grid: the grid's own check refuses a ground that is cut off, and the
# region's straps stop short of the core's.
set_voltage_domain -name P23 -region P23 -power VDD_P23 -ground VSS_P23

# ----------------------------------------------------------------------------
# Strap sets
# ----------------------------------------------------------------------------
# A set of power and ground straps at a pitch, its offset given from the die
# origin. Region grids count offsets from their own corner, so the offset is
# moved there, and whichever net then comes first starts the set; the
# region's straps so fall on the core's lines and ground straps meet across
# its edges.
proc strap_set {grid layer width pitch offset origin nets} {
  set power  [expr {round(1000 * fmod($offset - $origin + 100 * $pitch, $pitch)) / 1000.0}]
  set ground [expr {round(1000 * fmod($power + $pitch / 2, $pitch)) / 1000.0}]
  set order  [expr {$power <= $ground ? $nets : [lreverse $nets]}]
  add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [expr {min($power, $ground)}] -nets $order
}

puts [format "grid: M8 straps %.2f um at %.3f um, M9 straps %.2f um at %.3f um" $m8_width $m8_pitch $m9_width $m9_pitch]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 1.5 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 1.5 -nets {VDD VSS}
strap_set core M7 $m7_width $m7_pitch 2.0 0.0 {VDD VSS}
strap_set core M8 $m8_width $m8_pitch $m8_offset 0.0 {VDD VSS}
strap_set core M9 $m9_width $m9_pitch $m9_offset 0.0 {VDD VSS}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Switched grid
# ----------------------------------------------------------------------------
define_pdn_grid -name switched -voltage_domains P23 -starts_with POWER -pins {M9}
strap_set switched M7 $m7_width $m7_pitch 2.0 $p23_x0 {VDD_P23 VSS_P23}
strap_set switched M8 $m8_width $m8_pitch $m8_offset $p23_y0 {VDD_P23 VSS_P23}
strap_set switched M9 $m9_width $m9_pitch $m9_offset $p23_x0 {VDD_P23 VSS_P23}

add_pdn_connect -grid switched -layers {M7 M8}
add_pdn_connect -grid switched -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
define_pdn_grid -macro -name slices_on -instances {^u_slice[01]$} -voltage_domains CORE
add_pdn_connect -grid slices_on -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -macro -name slices_switched -instances {^u_slice[23]$} -voltage_domains P23
add_pdn_connect -grid slices_switched -layers {M6 M7} -cut_pitch {0.34 0.08}

define_pdn_grid -macro -name rams -cells {^fakeram} -voltage_domains CORE -halo [list $macro_halo 0]
add_pdn_connect -grid rams -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Region ground onto VSS
# ----------------------------------------------------------------------------
# Every shape of the region's ground moves to VSS, the slices' ground pins
# follow, and the ports that the grid made for it go.
set ground [$block findNet VSS]
set region_ground [$block findNet VSS_P23]
set moved_wire [odb::dbSWire_create $ground ROUTED]
set shapes 0
foreach wire [$region_ground getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      lassign [$box getViaXY] x y
      set via [$box getTechVia]
      if {$via eq "NULL"} { set via [$box getBlockVia] }
      odb::dbSBox_create $moved_wire $via $x $y [$box getWireShapeType]
    } else {
      odb::dbSBox_create $moved_wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]
    }
    incr shapes
  }
}
foreach wire [$region_ground getSWires] {
  odb::dbSWire_destroy $wire
}
foreach term [$region_ground getITerms] {
  $term disconnect
  $term connect $ground
}
foreach term [$region_ground getBTerms] {
  odb::dbBTerm_destroy $term
}
odb::dbNet_destroy $region_ground
puts "grid: $shapes region ground shapes moved to VSS"

# ----------------------------------------------------------------------------
# Ground across the region's edges
# ----------------------------------------------------------------------------
# The region's straps stop short of the core's, so each region ground strap
# on M8 and M9 is joined to the core strap on the same line by a piece of
# the same layer: across the region's side edges on M8, and across its
# north and south edges on M9.
proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# axis 0 joins along x (horizontal straps), 1 along y
proc join_ground {layer axis low high} {
  set joint [odb::dbSWire_create [$::block findNet VSS] ROUTED]
  set tech_layer [$::tech findLayer $layer]
  set across [expr {1 - $axis}]
  set boxes [strap_boxes VSS $layer]
  set joined 0
  foreach inner $boxes {
    set start [lindex $inner $axis]
    set end   [lindex $inner [expr {$axis + 2}]]
    if {$start < $low || $end > $high} continue
    set before ""
    set after ""
    foreach outer $boxes {
      if {abs([lindex $outer $across] - [lindex $inner $across]) > 2 ||
          abs([lindex $outer [expr {$across + 2}]] - [lindex $inner [expr {$across + 2}]]) > 2} continue
      set outer_end   [lindex $outer [expr {$axis + 2}]]
      set outer_start [lindex $outer $axis]
      if {$outer_end < $start && ($before eq "" || $outer_end > $before)} { set before $outer_end }
      if {$outer_start > $end && ($after eq "" || $outer_start < $after)} { set after $outer_start }
    }
    set side_low  [lindex $inner $across]
    set side_high [lindex $inner [expr {$across + 2}]]
    foreach {from to} [list $before $start $end $after] {
      if {$from eq "" || $to eq ""} continue
      if {$axis == 0} {
        odb::dbSBox_create $joint $tech_layer $from $side_low $to $side_high STRIPE
      } else {
        odb::dbSBox_create $joint $tech_layer $side_low $from $side_high $to STRIPE
      }
      incr joined
    }
  }
  puts "grid: $joined ground joints on $layer"
}

join_ground M8 0 [expr {round($p23_x0 * $dbu)}] [expr {round($p23_x1 * $dbu)}]
join_ground M9 1 [expr {round($p23_y0 * $dbu)}] [expr {round($p23_y1 * $dbu)}]

foreach net {VDD VDD_P23 VSS} {
  check_power_grid -net $net
}

save_stage 2_3_grid
