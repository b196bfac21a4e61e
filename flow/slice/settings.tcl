# ============================================================================
# settings.tcl : slice layout settings by stage
# ============================================================================

# Floorplan
set site_name          asap7sc7p5t
set core_utilization   0.54
set core_aspect        2.15
set core_margin        2.16
set macro_halo_x       3.0
set macro_halo_y       2.16
set tap_distance       25

# Pins
set pin_layer_hor      M4
set pin_layer_ver      M5

# Power grid
set strap_m5_width     0.12
set strap_m5_spacing   0.072
set strap_m5_pitch     4.32
set strap_m6_width     0.288
set strap_m6_spacing   0.096
set strap_m6_pitch     4.32

# Scan
set scan_chains        4
set scan_band          5.4
set scan_sync_pattern  {*sync*stage1*}

# Placement
set place_density      0.62

# Clock tree
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_max_skew     30
set clock_cluster_size 20

# Routing
set route_layer_min    M2
set route_layer_max    M6
set clock_layer_min    M4
set clock_layer_max    M6
set route_adjustments  {M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.1}

# Fill
set fill_cells         {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
