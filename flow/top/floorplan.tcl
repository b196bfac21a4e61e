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

set die_h [expr {floor(sqrt($die_area / $aspect_ratio) / $row_h + 1e-9) * $row_h}]
set die_w [expr {floor($aspect_ratio * $die_h / $site_w + 1e-9) * $site_w}]

# Every speed grade keeps the released outline, so that each is a drop-in
# for the others; the die that the utilization gives is only reported.
source $::env(FLOW_DIR)/top/outline_release.tcl
puts [format "floorplan: die at the starting utilization %.3f x %.3f um, released %.3f x %.3f um" \
  $die_w $die_h $release_die_width $release_die_height]
set die_w $release_die_width
set die_h $release_die_height
puts [format "floorplan: utilization of the top's own area %.4f" \
  [expr {($cell_area + $ram_area) / ($die_w * $die_h - 4 * $slice_w * $slice_h - $keepout_area)}]]

# ----------------------------------------------------------------------------
# Strip, band and column
# ----------------------------------------------------------------------------
# The band takes the height left above the slices. It must carry the record
# links, the register bus and the builder's spill on its horizontal layers
# at the given track use.
set strip_h [expr {$strip_rows * $row_h}]
set band_h  [expr {$die_h - $strip_h - $slice_h}]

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

# Block pins must fall on the top's tracks. The slices' pins are on M5, so
# each slice starts on a multiple of the M5 pitch that is also a site edge.
# The SRAMs' pins are on M4, so their origins keep to multiples of 2.16 um,
# where rows and M4 tracks meet.
set pin_step_x [expr {$site_w * 8}]
set pin_step_y [expr {$row_h * 8}]
set slice_x {}
set index 0
foreach name $slice_instances {
  lappend slice_x [snap_up [expr {$index * ($slice_w + $channel_width)}] $pin_step_x]
  incr index
}
set row_end [expr {[lindex $slice_x end] + $slice_w}]

# The builder column starts one SRAM channel east of the last slice; the
# return-path SRAM's west face, which has no pins, stands on that line. The
# column must hold that SRAM and its halo west of the keep-out, and the
# lookup channel with the peer SRAMs and their halo east of the SRAM.
set path_x       [snap_up [expr {$row_end + $sram_channel}] $site_w]
set column_w     [expr {$die_w - $path_x}]
set column_least [expr {$path_w + $lookup_channel + $ipv6_w + $macro_halo}]
set column_least [expr {max($column_least, $path_w + $macro_halo + $keepout_size)}]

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
if {$column_w < $column_least} {
  error "floorplan: the builder column is narrower than its SRAMs and the keep-out"
}
if {$die_h < $path_h + $macro_halo} {
  error "floorplan: the die is lower than the return-path SRAM"
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] -site $site_name
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------------
foreach name $slice_instances x $slice_x {
  place_macro -macro_name $name -location [list $x $strip_h] -orientation R0 -exact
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

# The return-path SRAM is mirrored so that its pins face the lookup channel.
place_macro -macro_name [inst_of_master $path_ram_master] -location [list $path_x 0] -orientation MY -exact

# Peer SRAMs keep their pins west, facing the return-path SRAM across the
# channel. They stand on the keep-out, so that the band's wires into the
# column spread out over the free rows at its north end.
set peer_x  [snap_up [expr {$path_x + $path_w + $lookup_channel}] $site_w]
set mac_y   [snap_up [expr {$keepout_size + $macro_halo}] $pin_step_y]
set ipv6_y  [snap_up [expr {$mac_y + $mac_h + $macro_halo}] $pin_step_y]
place_macro -macro_name [inst_of_master $ipv6_ram_master] -location [list $peer_x $ipv6_y] -orientation R0 -exact
place_macro -macro_name [inst_of_master $mac_ram_master]  -location [list $peer_x $mac_y]  -orientation R0 -exact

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
set slice_top [expr {$strip_h + $slice_h}]
for {set index 1} {$index <= 4} {incr index} {
  set x0 [expr {[lindex $slice_x [expr {$index - 1}]] + $slice_w}]
  set x1 [expr {$index == 4 ? $path_x : [lindex $slice_x $index]}]
  create_blockage -region [list $x0 $strip_h $x1 $slice_top]
  cut_rows_in $x0 $strip_h $x1 $slice_top
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
# One row stays free above and below each macro for the rails.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $row_h

save_stage 2_1_floorplan
