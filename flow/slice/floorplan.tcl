# ============================================================================
# floorplan.tcl : slice die, SRAM placement and pins
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_libraries
read_physical
read_verilog $build_dir/synth.v
link_design $design
read_constraints

# ============================================================================
# Die size
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core holds cells and SRAMs at the starting utilization. Its height is
# core_aspect times its width, so that four slices in a row fill the height
# of the top's 2:1 die left by the return-path SRAM, unless the SRAMs with
# their halo need more.

set site_width  0.054
set row_height  0.270
set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set macro_width  0.0
set macro_height 0.0
foreach inst $macros {
  set macro_width  [expr {max($macro_width,  [[$inst getMaster] getWidth]  / double($dbu))}]
  set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight] / double($dbu))}]
}
set core_height [expr {max(sqrt($core_area * $core_aspect), $macro_height + 2 * $macro_halo_y + 4 * $row_height)}]
set rows        [expr {int(ceil($core_height / $row_height))}]
set core_height [expr {$rows * $row_height}]
# Whole sites are rounded down, so that the core stays at or above the
# starting utilization.
set sites       [expr {int(floor($core_area / $core_height / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

# Every speed grade keeps the released outline, so that each is a drop-in
# for the others. The starting utilization above only checks the netlist
# against it; the utilization that the outline gives is reported.
source $::env(FLOW_DIR)/slice/outline_release.tcl
set grade_die   [format "%.3f x %.3f" $die_width $die_height]
set die_width   $release_die_width
set die_height  $release_die_height
set core_width  [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set rows        [expr {int(round($core_height / $row_height))}]
set sites       [expr {int(round($core_width / $site_width))}]
set outline_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set summary [open $build_dir/reports/floorplan_size.rpt w]
puts $summary [format "%-22s %10.1f um2" "standard cells" $cell_area]
puts $summary [format "%-22s %10.1f um2" "SRAMs ([llength $macros])" $macro_area]
puts $summary [format "%-22s %10.2f" "utilization" $core_utilization]
puts $summary [format "%-22s %10.1f um2" "core needed" $core_area]
puts $summary [format "%-22s %10.3f x %.3f um (%d rows, %d sites)" "core" $core_width $core_height $rows $sites]
puts $summary [format "%-22s %10.3f x %.3f um" "die" $die_width $die_height]
puts $summary [format "%-22s %10s um" "die at utilization" $grade_die]
puts $summary [format "%-22s %10.4f" "outline utilization" $outline_utilization]
close $summary

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# SRAMs
# ============================================================================
# Bank 0 stands against the west edge, mirrored so its pins face east, and
# bank 1 against the east edge unmirrored. The origin is kept on a multiple
# of 2.16 um, where rows and M4 tracks meet, so the pins sit on track.
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
set core_lx $core_margin
set core_ux [expr {$core_margin + $core_width}]
set macro_y [expr {2.16 * round(($die_height - $macro_height) / 2 / 2.16)}]

place_macro -macro_name [[lindex $macros 0] getName] \
  -location [list $core_lx $macro_y] -orientation MY -exact
place_macro -macro_name [[lindex $macros 1] getName] \
  -location [list [expr {$core_ux - $macro_width}] $macro_y] -orientation R0 -exact
foreach inst $macros {
  $inst setPlacementStatus FIRM
}

# ============================================================================
# Pins
# ============================================================================
# Every pin stands where release 1.4 put it, so that the slice's LEF and
# the top's wiring to it stay as released. Release 1.4 placed them by edge
# and interface (clock at the north edge centre, events on the south edge,
# register bus, reset, status and scan west of the clock, the record link
# east of it); placed again on release 1.5's netlist, 1,460 pins of the
# two levels moved. The file is generated from release 1.4's hand-off LEF.
source $::env(FLOW_DIR)/slice/pins_release.tcl

save_stage 2_1_floorplan
