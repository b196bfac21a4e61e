# ============================================================================
# settings_1300.tcl : slice settings of the 1,300 MHz grade
# ============================================================================

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# At the standard price the repair stopped 0.7 ps short of the margin
# (run G2), since 1% of the period was worth only 2.8% of area to it.
set eco_setup_price    20
set eco_passes         4
# The event inputs' hold paths landed 1 ps under the hold margin after the
# route (4.95 ps at FF in run G2), so the repair aims 2 ps higher.
set eco_hold_margin    8
# The repair stops within a picosecond above its aim, and the routed
# result lands up to 0.5 ps lower (38.0 ps in run G3), so it aims 2 ps
# above the grade's 38.5 ps.
set eco_setup_margin   40.5
