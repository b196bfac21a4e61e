# ============================================================================
# eco.tcl : top ECO on the routed database
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set eco_script [file normalize [info script]]

# Sign-off modes
set eco_modes {
  func        constraints/cfe_top.sdc
  func_p23off constraints/cfe_top_p23off.sdc
  shift       constraints/cfe_top_shift.sdc
}

# Clamps, slice clock delay buffers and spare cells stay as placed
set eco_keep [list $clamp_pattern clkdelay_* $spare_prefix*]
set eco_layers [list $min_routing_layer $max_routing_layer $clock_layer_min $clock_layer_max]

run_eco
