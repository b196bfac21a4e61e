# ============================================================================
# views.tcl : slice abstract and timing view of one corner
# ============================================================================
# One corner is loaded a session: with several, every view would take the
# slow corner's clock-to-output. The constraints are read without their
# port drivers, which the timing model would count into every arc.
source $::env(FLOW_DIR)/common/setup.tcl

set corner $::env(VIEW_CORNER)
set views  $build_dir/views
file mkdir $views

read_libraries [list $corner]
read_db $build_dir/6_final.odb

set source [open $::env(SDC)]
set text [read $source]
close $source
set plain [open $views/$design.views.sdc w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell*" [string trim $line]]} { puts $plain $line }
}
close $plain

set ::clock_tree_built 1
read_sdc $views/$design.views.sdc
source $::flow_common_dir/rc.tcl
read_spef $build_dir/final.spef

write_timing_model -corner $corner -library_name ${design}_$corner $views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
