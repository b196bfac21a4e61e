# ============================================================================
# settings_2x2.tcl : derivative top, slices in two rows of two
# ============================================================================
# Read after settings.tcl, whose values hold where none is given here.

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The switched pair stands in the south row, so that its clamped ready
# outputs keep the short way to the south edge, and the always-on pair's
# events and ready cross the south row on M7.
set die_width             182.304   ;# widest die whose bands hold the wires into the column
set die_width_most        190.0
set slice_rows            {{u_slice2 u_slice3} {u_slice0 u_slice1}}
set strip_rows            12     ;# event buffers of four slices under two, each at its pin
set row_channel_rows      44
set row_channel_wires     330    ;# into the column: the south row's record links and the fabric's access
set row_channel_layers    {M2 M4 M6}
set row_channel_cell_rows 4      ;# three clamp rows and a row beside them
set band_wires            300    ;# into the column: the north row's record links and status
set band_layers           {M2 M4 M6}
set band_middle_wires     300
set band_middle_layers    {M2 M4 M6}
set wall_wires            0      ;# the south row's wires cross the 2048x39 SRAM from M7 over slice 3
set sram_channel          0.756
set lookup_channel        3.5
set column_plan           east

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Events sit under their slice's pins, those of the north row one M5 track
# east. Scan moves to the north edge, since the west edge is free only
# beside the strip, the channel between the rows and the band.
set pin_source            query
set pin_event_offset      0.048
set pin_west_groups       {{pmc_* strip} {h* band}}
set pin_north_groups      {scan_*}
set pin_east_groups       {m_axis_*}
set pin_north_event_buffer BUFx4_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The record queues' entries all meet in one selection, so the queues stay
# whole in the column and the record links cross into it. The strip, the
# channel and the band hold only the cells at the pins and ports beside
# them. The fabric's slice access stays in the band beside the AHB pins and
# the north row's register ports, so that the register bus never enters the
# column and the configuration it writes enters the column's north part,
# apart from the south row's record links in the channel. The lookup's
# configuration stands beside its tables.
set place_regions {
  strip     {u_slice2 u_slice3} south 0.00 1.00 1.00 {port:ev*_data* port:ev*_valid port:ev2_ready port:ev3_ready}
  channel   {u_slice2 u_slice3} north 0.00 1.00 1.00 {port:pmc_* u_p23_ctrl u_core_reset_sync}
  band      {u_slice0 u_slice1} north 0.00 1.00 1.00 {port:scan_in* port:scan_out* port:h*addr* port:h*data* port:hsel port:hwrite port:htrans* port:hsize* port:hburst* port:hprot* port:hready* port:hresp u_ahb_slave u_reg_bridge u_reg_fabric.slice_* u_reg_fabric.access_* u_reg_fabric.bus_* u_reg_fabric.state*}
  tables    u_lookup.u_path_table.u_macro west 0.55 0.70 1.00 {u_lookup.config_* u_lookup.table_*}
}
set place_region_depth    2

# Wires over the slices run on M7 and have no room for a repeater there, so
# repair buffers them for slew and load only, not for length. The global
# placement leaves the netlist as it is, so that the nets across a row are
# known, and kept from repair, before any buffer lands on them.
set repair_wire_length    400
set place_options         {-keep_resize_below_overflow 0}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The strip, the channel and the band are a few rows high each, so each is
# a region of its own, and the grid is finer than in the 2:1 band.
set spare_pitch           24.0
set spare_regions         {strip channel band builder registers power}
set spare_strip           {port:ev*_data* port:ev*_valid port:ev2_ready port:ev3_ready}
set spare_channel         "u_fb_ingress.gen_queue?2? u_fb_ingress.gen_queue?3? $clamp_pattern port:ev0_ready port:ev1_ready"
set spare_band            {u_fb_ingress.gen_queue?0? u_fb_ingress.gen_queue?1? port:scan_*}
set spare_builder         {u_lookup u_pkt_build u_icrc u_axis_out}
