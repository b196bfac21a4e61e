# ============================================================================
# cfe_top_p23off.sdc : top-level constraints, VDD_P23 off
# ============================================================================
# Units are ps and fF. Clocks, budgets and exceptions are those of the
# functional mode.

# ----------------------------------------------------------------------------
# Slices 2 and 3 off
# ----------------------------------------------------------------------------
# The case analysis comes ahead of the functional constraints, so that the
# port budgets' mean clock arrival is taken over registers that still clock.

# With VDD_P23 off the sequencer keeps the clock gates of slices 2 and 3
# closed. Their clock pins are held at 0, so no path starts or ends inside
# the two slices.
set_case_analysis 0 [get_pins {u_slice2/clk u_slice3/clk}]

# The sequencer also keeps isolation asserted, which drives the pass input
# of every clamp on the outputs of slices 2 and 3 to 0. Holding those inputs
# makes the clamped outputs constant 0, so no path runs from the unpowered
# slices into the top.
set_case_analysis 0 [get_pins {gen_isolation*u_clamp.u_and/B}]

source constraints/cfe_top.sdc
