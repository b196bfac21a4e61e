# ============================================================================
# session.tcl : timed netlist of one level at one corner
# ============================================================================
# Libraries, netlist and parasitics are read in the order of the sign-off
# timing session, with the mode's constraints still to come.
source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(HANDOFF_CORNER)

read_physical
read_libraries [list $corner]
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)

# Worst slack and total negative slack on both sides, and the count of
# endpoints that no constraint reaches
proc slack_summary {} {
  with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
  set unconstrained 0
  foreach line [split $listing \n] {
    if {[regexp {^\s+\S} $line]} { incr unconstrained }
  }
  dict create \
    setup         [format %.4f [worst_slack -max]] \
    hold          [format %.4f [worst_slack -min]] \
    setup_tns     [format %.4f [total_negative_slack -max]] \
    hold_tns      [format %.4f [total_negative_slack -min]] \
    unconstrained $unconstrained
}
