# ============================================================================
# rc.tcl : wire resistance and capacitance for estimates
# ============================================================================
source $::env(RC_TCL)

# The tree is routed on M5 (19 ohm/um), not at the platform's 51 ohm/um
# clock estimate, so insertion delay is not overstated.
set_wire_rc -clock -layer M5
