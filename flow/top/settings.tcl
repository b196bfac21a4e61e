# ============================================================================
# settings.tcl : layout settings of cfe_top by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set slice_master          cfe_slice
set slice_instances       {u_slice0 u_slice1 u_slice2 u_slice3}
set switched_slices       {u_slice2 u_slice3}
set path_ram_master       fakeram7_2048x39
set ipv6_ram_master       fakeram_256x128
set mac_ram_master        fakeram_256x64
set builder_units         {u_fb_ingress u_lookup u_pkt_build u_icrc u_axis_out}
set clamp_pattern         {gen_isolation*u_clamp.u_and}
set clamp_count           340
set isolation_register    {u_p23_ctrl.isolate$_DFFE_PP_}
set core_reset_register   {u_core_reset_sync.stage2*}
set ready_port_pattern    {ev*_ready}
set clamp_rows            3

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name             asap7sc7p5t
set aspect_ratio          2.0
set die_width             {}     ;# empty: the released outline
set die_width_most        {}
set slice_rows            {{u_slice0 u_slice1 u_slice2 u_slice3}}   ;# south row first, each west to east
set row_channel_rows      0
set channel_most          12.0
set column_plan           west   ;# west: return-path SRAM against the slices, or east: against the east edge
set top_utilization       0.54   ;# starting utilization of the synthesized netlist
set strip_rows            7      ;# 7% used at 12 rows, run R1; holds the M6 strap at 1.5 um
set channel_width         0.702  ;# one or two nets cross a channel, run R1
set sram_channel          3.456  ;# west of the 2048x39 SRAM: band wires down to M6 over it
set band_wires            358    ;# nets across the band's east end on M4 and M6, run R1
set band_layers           {M4 M6}
set band_middle_wires     792    ;# nets across the band at x = 165 um on M2, M4 and M6, run R1
set band_middle_layers    {M2 M4 M6}
set wall_wires            472    ;# nets from the band into the column at the SRAM's west edge, run R1
set band_track_use        0.75
set keepout_size          30.0
set lookup_channel        8.1
set macro_halo            1.08
set tap_master            TAPCELL_ASAP7_75t_R
set tap_distance          25

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set pin_layer_horizontal  M4
set pin_layer_vertical    M5
set pin_clock_span        10.0
set pin_source            release   ;# release: release 1.4's pins, or query: by interface and edge
set pin_north_event_buffer {}     ;# port buffer of a north row's events, where the slices stand in rows

# ----------------------------------------------------------------------------
# Power grid and bumps
# ----------------------------------------------------------------------------
set bump_pitch            50.0
set bump_pad              16.0
set bump_feed_grid        3
set bump_step             0.5
set m8_width              0.9
set m8_pitch_aim          2.9
set m9_width              2.0
set m9_pitch_aim          6.25
set rail_width            0.018
set m5_width              0.12
set m5_pitch              4.32
set m6_width              0.288
set m6_pitch              4.32
set m7_width              0.544
set m7_pitch              4.32
set supply_voltage        0.70
set ir_limit_pct          2.0
set ir_macro_mw           {fakeram7_2048x39 6.0 fakeram_256x128 9.0 fakeram_256x64 5.0}
set ir_slice_sram_mw      18.0   ;# two 256x128 SRAMs in each slice
set ir_m8_m9_rc           0.01   ;# kohm per um at least width, 0.4 ohm a square as sign-off takes it
set ir_activity           0.2    ;# transitions per clock cycle at inputs and registers

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           5
set scan_domains          {{clk 4} {hclk 1}}
set scan_first_chain      16
set scan_band             5.4
set scan_sync_pattern     {*sync*stage1*}
set scan_out_gate         AND2x2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement and routing
# ----------------------------------------------------------------------------
set min_routing_layer     M2
set max_routing_layer     M7
set place_density         0.62
set place_options         {}     ;# further options of the global placement
set place_regions         {}     ;# name, macro, side, shares across it and beyond it, cell patterns
set place_region_depth    3      ;# stages of logic in front of a region's registers that join it
set place_merge_sources   {}     ;# groups whose meeting logic a region takes with the pattern merge
set repair_wire_length    {}     ;# um: longest wire that repair leaves unbuffered, or the tool's own
set row_crossing_fanout   8      ;# loads of a net across a row of slices that repair still buffers above
set row_crossing_buffer   BUFx6f_ASAP7_75t_R
set port_buffer           BUFx2_ASAP7_75t_R
set reset_branch_inverter INVx4_ASAP7_75t_R
set reset_branch_buffer   BUFx4_ASAP7_75t_R
set clamp_enable_buffer   BUFx8_ASAP7_75t_R
set row_h_um              0.27
set stream_lanes          3
set stream_lane_width     1.5
set stream_edge_gap       1.0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_buffers         {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_root_buffer     BUFx12_ASAP7_75t_R
set sram_clock_gate       ICGx5_ASAP7_75t_R
set sram_clock_lead       1      ;# tree buffers that the SRAMs' clock leads the registers'
set slice_tap_buffer      BUFx16f_ASAP7_75t_R
set slice_tap_reach       80.0   ;# um that one tap buffer drives
set clock_max_skew        30
set clock_cluster_size    20
set clock_layer_min       M4
set clock_layer_max       M7
set hold_margin           5
set slice_delay_cells     {}
foreach size {2 3 4 6f 8 12 16f} {
  lappend slice_delay_cells BUFx${size}_ASAP7_75t_R
}
set slice_delay_most      6
set trunk_delay_most      4
set clock_root_name       clkbuf_0_clk
set slice_flop_share      0.27   ;# slice flops' mean between the view's earliest and latest, by flat timing

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set route_adjustments     {M2 0.3 M3 0.2 M4 0.2 M5 0.1 M6 0.1 M7 0.1}
set route_end_iteration   64

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
set fill_cells            {}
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
set spare_prefix          spare_
set spare_pitch           32.0
set spare_distance        40.0
set spare_mix             {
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
set spare_tie_low         TIELOx1_ASAP7_75t_R
set spare_tie_high        TIEHIx1_ASAP7_75t_R
set spare_high_pins       {SETN RESETN}
# A name that starts with port: takes the cells within one stage of the
# ports it matches, which have no module name.
set spare_regions         {strip band builder registers power}
set spare_strip           {port:ev*}
set spare_band            "u_fb_ingress.gen_queue* $clamp_pattern"
set spare_builder         $builder_units
set spare_registers       {u_reg_fabric* u_reg_bridge* u_ahb_slave*}
set spare_power           {u_p23_ctrl*}

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# Setup keeps 5% of the speed grade's period at SS, the usual guard band
# for a block of this kind (42 ps at 840 ps, 38.5 ps at 769 ps).
set eco_setup_margin      $::env(CFE_SETUP_MARGIN_PS)
# Hold keeps the tree stage's margin, so the ECO pads no endpoint that the
# earlier repairs left alone.
set eco_hold_margin       $hold_margin
set eco_passes            3
set eco_hold_buffer_pattern hold*
set eco_reading_jobs      3   ;# readings side by side, each with the layout's threads

# Repair by sizing and buffering only. Buffers stay, so no port loses its
# buffer, and the clock tree is left as built.
set eco_setup_options     {-skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp}
set eco_hold_options      {}
set eco_setup_from_signoff 1   ;# setup repair to the margin as the sign-off timer reads it
set eco_setup_price       20     ;# percent of area that 1% of period is worth in the ECO
set eco_recover_guard     10     ;# ps over the setup margin that a threshold swap leaves
set eco_recover_hold_guard 5     ;# ps over the hold margin at FF within which a cell keeps its threshold voltage

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A grade's own settings, where it has any, follow the standard grade's
set grade_settings [file join [file dirname [info script]] settings_$::env(CFE_GRADE).tcl]
if {[file exists $grade_settings]} {
  source $grade_settings
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# A derivative outline's own settings follow the grade's
if {[info exists ::env(CFE_OUTLINE)]} {
  set outline_settings [file join [file dirname [info script]] settings_$::env(CFE_OUTLINE).tcl]
  if {[file exists $outline_settings]} {
    source $outline_settings
  }
}
