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
set sram_clock_gate    ICGx3_ASAP7_75t_R
set sram_clock_lead    2      ;# tree buffers that the SRAMs' clock leads the registers'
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
# A cluster of every type below is placed on a grid of this pitch over each
# region's logic, so that every cell of the region has each type within the
# distance (x plus y) once legalized. The plain flop takes a synchronous
# reset through a spare gate, as the design's own flops do, and the flop
# with set and reset serves a fix in a reset synchronizer. AO22 with a spare
# inverter stands in for the 2:1 mux that the kit lacks.
set spare_prefix       spare_
set spare_pitch        28.0
set spare_distance     36.0
set spare_mix          {
  dff     DFFHQNx1_ASAP7_75t_R    2
  dffsr   DFFASRHQNx1_ASAP7_75t_R 1
  inv     INVx1_ASAP7_75t_R       2
  invx    INVx2_ASAP7_75t_R       1
  buf     BUFx2_ASAP7_75t_R       1
  bufx    BUFx4_ASAP7_75t_R       1
  nand    NAND2x1_ASAP7_75t_R     1
  nor     NOR2x1_ASAP7_75t_R      1
  and     AND2x2_ASAP7_75t_R      1
  or      OR2x2_ASAP7_75t_R       1
  xor     XOR2x2_ASAP7_75t_R      1
  mux     AO22x1_ASAP7_75t_R      1
  ao      AO21x1_ASAP7_75t_R      1
  aoi     AOI22x1_ASAP7_75t_R     1
  oai     OAI22x1_ASAP7_75t_R     1
}
set spare_tie_low      TIELOx1_ASAP7_75t_R
set spare_tie_high     TIEHIx1_ASAP7_75t_R
set spare_high_pins    {SETN RESETN}
set spare_regions      {logic}
set spare_logic        {u_ingress* u_tracker* u_state_ram* u_accum* u_notify* u_regs*}

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Setup keeps 5% of the speed grade's period at SS, the usual guard band
# for a block of this kind (42 ps at 840 ps, 38.5 ps at 769 ps).
set eco_setup_margin   $::env(CFE_SETUP_MARGIN_PS)
# Hold keeps 6 ps because flat timing reads hold inside a slice 4 to 6 ps
# worse than the slice alone.
set eco_hold_margin    6
set eco_passes         3
set eco_hold_buffer_pattern hold*
set eco_reading_jobs   3   ;# readings side by side, each with the layout's threads

# Repair by sizing and buffering only. Buffers stay, so no port loses its
# buffer, and the clock tree is left as built.
set eco_setup_options  {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
set eco_hold_options   {}
# The slice's setup repair aims at the stage timer's own reading. Aimed at
# the sign-off timer's (run V7-C) it moved the slice's views, and the top,
# whose timed placement follows small changes of the slice's timing, lost
# 97 ps at SS when placed on them.
set eco_setup_from_signoff 0
set eco_recover_guard  10     ;# ps over the setup margin that a threshold swap leaves

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A grade's own settings, where it has any, follow the standard grade's
set grade_settings [file join [file dirname [info script]] settings_$::env(CFE_GRADE).tcl]
if {[file exists $grade_settings]} {
  source $grade_settings
}
