# ============================================================================
# eco.tcl : slice ECO on the routed database
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/eco.tcl

set eco_script [file normalize [info script]]

# Sign-off modes
# The two functional modes share one SDC at the slice, and both are timed.
set eco_modes {
  func        constraints/cfe_slice.sdc
  func_p23off constraints/cfe_slice.sdc
  shift       constraints/cfe_slice_shift.sdc
}

# Spare cells stay as placed
set eco_keep [list $spare_prefix*]
set eco_layers [list $route_layer_min $route_layer_max $clock_layer_min $clock_layer_max]

run_eco
