# ============================================================================
# sdc_write.tcl : standalone constraints of one mode
# ============================================================================
# The mode's constraints are read on the routed netlist and its parasitics,
# as sign-off reads them, and written back with every computed value
# resolved. Each port budget keeps the register clock pin nearest the mean
# clock arrival as its reference pin.
source $::env(FLOW_DIR)/handoff/session.tcl

set ::clock_tree_built 1
foreach sdc $::env(HANDOFF_MODE_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Loads set after the parasitics are timed only once these are read again
read_spef $::env(HANDOFF_SPEF)

write_sdc -digits 4 $::env(HANDOFF_SDC)

set record [open $::env(HANDOFF_SLACKS) w]
puts $record [slack_summary]
close $record
puts "sdc_write: $::env(HANDOFF_SDC): [slack_summary]"
