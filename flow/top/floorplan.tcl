# ============================================================================
# floorplan.tcl : die, slice row, builder column and keep-out
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design $design

# ----------------------------------------------------------------------------
# Isolation clamps
# ----------------------------------------------------------------------------
# Repair would merge a clamp into a larger gate or buffer the wire from the
# slice's pin, so the clamps and the nets into them are kept as synthesized.
set clamps [get_cells $clamp_pattern]
if {[llength $clamps] != $clamp_count} {
  error "floorplan: [llength $clamps] isolation clamps, expected $clamp_count"
}
set_dont_touch $clamps
set_dont_touch [get_nets -of_objects [get_pins $clamp_pattern/A]]

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$tech getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc master_size {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no view of $name"
  }
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_w     [microns [$site getWidth]]
set row_h      [microns [$site getHeight]]

lassign [master_size $slice_master]    slice_w slice_h
lassign [master_size $path_ram_master] path_w  path_h
lassign [master_size $ipv6_ram_master] ipv6_w  ipv6_h
lassign [master_size $mac_ram_master]  mac_w   mac_h

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The die holds the four slices, the keep-out, and the top's own cells and
# SRAMs of the synthesized netlist at the starting utilization.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set ram_area     [expr {$path_w * $path_h + $ipv6_w * $ipv6_h + $mac_w * $mac_h}]
set keepout_area [expr {$keepout_size * $keepout_size}]
set top_area     [expr {($cell_area + $ram_area) / $top_utilization}]
set die_area     [expr {4 * $slice_w * $slice_h + $keepout_area + $top_area}]

if {$die_width eq ""} {
  set die_h [expr {floor(sqrt($die_area / $aspect_ratio) / $row_h + 1e-9) * $row_h}]
  set die_w [expr {floor($aspect_ratio * $die_h / $site_w + 1e-9) * $site_w}]

  # Every speed grade keeps the released outline, so that each is a drop-in
  # for the others; the die that the utilization gives is only reported.
  source $::env(FLOW_DIR)/top/outline_release.tcl
  puts [format "floorplan: die at the starting utilization %.3f x %.3f um, released %.3f x %.3f um" \
    $die_w $die_h $release_die_width $release_die_height]
  set die_w $release_die_width
  set die_h $release_die_height
} else {
  # A given width takes the height that holds the same area in whole rows
  set die_w [expr {round($die_width / $site_w) * $site_w}]
  set die_h [expr {floor($die_area / $die_w / $row_h + 1e-9) * $row_h}]
  if {$die_w > $die_width_most + 1e-6} {
    error "floorplan: the die is wider than $die_width_most um"
  }
}
puts [format "floorplan: utilization of the top's own area %.4f" \
  [expr {($cell_area + $ram_area) / ($die_w * $die_h - 4 * $slice_w * $slice_h - $keepout_area)}]]

# ----------------------------------------------------------------------------
# Strip, band and column
# ----------------------------------------------------------------------------
# The band takes the height left above the slices. It must carry the record
# links, the register bus and the builder's spill on its horizontal layers
# at the given track use.
set strip_h [expr {$strip_rows * $row_h}]
set row_count [llength $slice_rows]
set row_channel_h [expr {$row_channel_rows * $row_h}]
set band_h  [expr {$die_h - $strip_h - $row_count * $slice_h - ($row_count - 1) * $row_channel_h}]

proc tracks_per_um {names} {
  set tracks 0.0
  foreach name $names {
    set layer [$::tech findLayer $name]
    set tracks [expr {$tracks + 1.0 / [microns [$layer getPitch]]}]
  }
  return $tracks
}
set band_need [expr {max($band_wires / ($band_track_use * [tracks_per_um $band_layers]),
                         $band_middle_wires / ($band_track_use * [tracks_per_um $band_middle_layers]))}]

# The 2048x39 SRAM walls off the column's east part below its top edge, and
# blocks M1 to M4. The band's wires into the column pass over it on M6
# from the band's floor up, above it on M2, M4 and M6, or go down the
# channel west of it on M3 and M5 to M6 tracks lower over it.
set wall_over    [expr {($path_h - $strip_h - $slice_h) * [tracks_per_um M6] + \
                        ($die_h - $path_h) * [tracks_per_um {M2 M4 M6}]}]
set channel_need [expr {max($channel_width, ($wall_wires / $band_track_use - $wall_over) / [tracks_per_um {M3 M5}])}]

# Between two rows of slices, the channel carries the south row's north
# side east to the column, above the rows that its cells take.
if {$row_count > 1} {
  set row_channel_need [expr {$row_channel_wires / ($band_track_use * [tracks_per_um $row_channel_layers]) + \
                              $row_channel_cell_rows * $row_h}]
}

# Block pins must fall on the top's tracks. The slices' pins are on M5, so
# each slice starts on a multiple of the M5 pitch that is also a site edge.
# The SRAMs' pins are on M4, so their origins keep to multiples of 2.16 um,
# where rows and M4 tracks meet.
set pin_step_x [expr {$site_w * 8}]
set pin_step_y [expr {$row_h * 8}]
set slice_x {}
set slice_y {}
set row_index 0
foreach row $slice_rows {
  set index 0
  foreach name $row {
    dict set slice_x $name [snap_up [expr {$index * ($slice_w + $channel_width)}] $pin_step_x]
    dict set slice_y $name [expr {$strip_h + $row_index * ($slice_h + $row_channel_h)}]
    incr index
  }
  incr row_index
}
set row_end [expr {[dict get $slice_x [lindex $slice_rows 0 end]] + $slice_w}]

# The builder column starts one SRAM channel east of the last slice; the
# return-path SRAM's west face, which has no pins, stands on that line. The
# column must hold that SRAM and its halo west of the keep-out, and the
# lookup channel with the peer SRAMs and their halo east of the SRAM.
set path_x       [snap_up [expr {$row_end + $sram_channel}] $site_w]
set column_w     [expr {$die_w - $path_x}]
set column_least [expr {$path_w + $lookup_channel + $ipv6_w + $macro_halo}]
set path_y 0
set column_least [expr {max($column_least, $path_w + $macro_halo + $keepout_size)}]

# With two rows of slices the return-path SRAM stands against the east edge
# on the keep-out's halo, its pins facing west, so that the channel between
# the rows opens into the column beside it. The peer SRAMs stand side by
# side above it, their pins facing each other across the lookup channel.
set column_x $path_x
if {$column_plan eq "east"} {
  set path_x       [expr {floor(($die_w - $path_w) / $site_w + 1e-9) * $site_w}]
  set path_y       [snap_up [expr {$keepout_size + $macro_halo}] $pin_step_y]
  set peer_y       [snap_up [expr {$path_y + $path_h + $macro_halo}] $pin_step_y]
  set mac_x        [expr {floor(($die_w - $mac_w) / $site_w + 1e-9) * $site_w}]
  set column_least [expr {max($path_w, $ipv6_w + $lookup_channel + $mac_w)}]
  if {$peer_y + $ipv6_h + $macro_halo > $die_h} {
    error "floorplan: the peer SRAMs do not fit above the 2048x39 SRAM"
  }
}

puts [format "floorplan: die %.3f x %.3f um (%.1f um2), slice %.3f x %.3f um" $die_w $die_h [expr {$die_w * $die_h}] $slice_w $slice_h]
puts [format "floorplan: top cells %.1f um2 synthesized, SRAMs %.1f um2, own area %.1f um2" $cell_area $ram_area $top_area]
puts [format "floorplan: strip %.3f um, band %.3f um (wires need %.3f), column %.3f um (least %.3f)" \
  $strip_h $band_h $band_need $column_w $column_least]
puts [format "floorplan: channels %.3f um, SRAM channel %.3f um (wires need %.3f)" $channel_width $sram_channel $channel_need]
if {$band_h < $band_need} {
  error "floorplan: the band is lower than its wires need"
}
if {$sram_channel < $channel_need} {
  error "floorplan: the channel west of the 2048x39 SRAM is narrower than its wires need"
}
if {$row_count > 1} {
  puts [format "floorplan: channel between rows %.3f um (wires and cells need %.3f, at most %.3f)" \
    $row_channel_h $row_channel_need $channel_most]
  if {$row_channel_h < $row_channel_need} {
    error "floorplan: the channel between the rows is lower than its wires and cells need"
  }
  if {$row_channel_h > $channel_most} {
    error "floorplan: the channel between the rows is wider than $channel_most um"
  }
}
if {$column_w < $column_least} {
  error "floorplan: the builder column is narrower than its SRAMs and the keep-out"
}
if {$die_h < $path_y + $path_h + $macro_halo} {
  error "floorplan: the die is lower than the return-path SRAM"
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------
foreach name $slice_instances {
  place_macro -macro_name $name -location [list [dict get $slice_x $name] [dict get $slice_y $name]] \
    -orientation R0 -exact
}

# ----------------------------------------------------------------------------
# Builder column
# ----------------------------------------------------------------------------
proc inst_of_master {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: expected one instance of $name, found [llength $found]"
  }
  return [lindex $found 0]
}

if {$column_plan eq "east"} {
  place_macro -macro_name [inst_of_master $path_ram_master] -location [list $path_x $path_y] -orientation R0 -exact
  place_macro -macro_name [inst_of_master $ipv6_ram_master] -location [list $column_x $peer_y] -orientation MY -exact
  place_macro -macro_name [inst_of_master $mac_ram_master]  -location [list $mac_x $peer_y]    -orientation R0 -exact
} else {
  # The return-path SRAM is mirrored so that its pins face the lookup channel.
  place_macro -macro_name [inst_of_master $path_ram_master] -location [list $path_x $path_y] -orientation MY -exact

  # Peer SRAMs keep their pins west, facing the return-path SRAM across the
  # channel. They stand on the keep-out, so that the band's wires into the
  # column spread out over the free rows at its north end.
  set peer_x  [snap_up [expr {$path_x + $path_w + $lookup_channel}] $site_w]
  set mac_y   [snap_up [expr {$keepout_size + $macro_halo}] $pin_step_y]
  set ipv6_y  [snap_up [expr {$mac_y + $mac_h + $macro_halo}] $pin_step_y]
  place_macro -macro_name [inst_of_master $ipv6_ram_master] -location [list $peer_x $ipv6_y] -orientation R0 -exact
  place_macro -macro_name [inst_of_master $mac_ram_master]  -location [list $peer_x $mac_y]  -orientation R0 -exact
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# Removes the part of every row inside a box, keeping the pieces beside it
proc cut_rows_in {x0 y0 x1 y1} {
  set left   [expr {round($x0 * $::dbu)}]
  set right  [expr {round($x1 * $::dbu)}]
  set bottom [expr {round($y0 * $::dbu)}]
  set top    [expr {round($y1 * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $top || [$box yMax] <= $bottom || [$box xMin] >= $right || [$box xMax] <= $left} {
      continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set orient [$row getOrient]
    set step   [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set row_end [$box xMax]
    odb::dbRow_destroy $row
    set count [expr {($left - $origin_x) / $step}]
    if {$count > 0} {
      odb::dbRow_create $::block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $count $step
    }
    set start [expr {$origin_x + (($right - $origin_x + $step - 1) / $step) * $step}]
    set count [expr {($row_end - $start) / $step}]
    if {$count > 0} {
      odb::dbRow_create $::block ${name}_e $site $start $origin_y $orient HORIZONTAL $count $step
    }
  }
}

# The process monitor's corner takes no cells and no signal wires on any
# layer the top routes.
set keepout_x [expr {$die_w - $keepout_size}]
create_blockage -region [list $keepout_x 0 $die_w $keepout_size]
cut_rows_in $keepout_x 0 $die_w $keepout_size
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $name] \
    [expr {round($keepout_x * $dbu)}] 0 [expr {round($die_w * $dbu)}] [expr {round($keepout_size * $dbu)}]
}

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------
# Channels hold no cells. Their rows would be too short for taps.
foreach row $slice_rows {
  set row_floor [dict get $slice_y [lindex $row 0]]
  set slice_top [expr {$row_floor + $slice_h}]
  for {set index 1} {$index <= [llength $row]} {incr index} {
    set x0 [expr {[dict get $slice_x [lindex $row [expr {$index - 1}]]] + $slice_w}]
    set x1 [expr {$index == [llength $row] ? $column_x : [dict get $slice_x [lindex $row $index]]}]
    create_blockage -region [list $x0 $row_floor $x1 $slice_top]
    cut_rows_in $x0 $row_floor $x1 $slice_top
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# One row stays free above and below each macro for the rails.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $row_h

save_stage 2_1_floorplan
