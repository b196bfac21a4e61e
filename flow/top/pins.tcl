# ============================================================================
# pins.tcl : top pins by interface and edge
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

read_physical
read_db $::build_dir/2_3_grid.odb

# Every pin of the 2:1 top stands where release 1.4 put it, so that the
# chip's wiring to the block stays as released. Release 1.4 placed them by
# interface and edge: events on the south edge under each slice,
# notifications on the east edge above the keep-out, AHB, power controller
# and scan on the west edge beside the band, and clock and reset at the
# north edge centre. Placed again on release 1.5's netlist, 1,460 pins of
# the two levels moved. The file is generated from release 1.4's hand-off
# LEF.
if {$pin_source eq "release"} {
  source $::env(FLOW_DIR)/top/pins_release.tcl
} else {
  source $::env(FLOW_DIR)/top/pins_query.tcl
}

save_stage 2_4_pins
