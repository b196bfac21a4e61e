# ============================================================================
# timing_model.tcl : top timing model of one corner
# ============================================================================
# One corner is loaded a session, so each model takes its own corner's
# clock-to-output. The functional constraints are read without their port
# drivers, which the model would count into every arc.
source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(HANDOFF_CORNER)
set work   $::env(HANDOFF_WORK)
file mkdir $work

read_libraries [list $corner]
read_db $::env(HANDOFF_DB)

set source [open $::env(SDC)]
set text [read $source]
close $source
set plain_sdc $work/$design.$corner.model.sdc
set plain [open $plain_sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $plain $line }
}
close $plain

set ::clock_tree_built 1
read_sdc $plain_sdc
source $::flow_common_dir/rc.tcl
read_spef $::env(HANDOFF_SPEF)

write_timing_model -corner $corner -library_name ${design}_$corner $work/${design}_$corner.lib
