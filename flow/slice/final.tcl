# ============================================================================
# final.tcl : slice fill, extraction and timing
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
load_stage 5_3_eco

filler_placement $fill_cells
global_connect
check_placement

# The database and DEF are written before extraction, which drops the
# router's patches.
save_stage 6_final
file copy -force $build_dir/6_final.def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $build_dir/final.v

# Sign-off's parasitics, with the constraints read between them as
# sign-off reads them
signoff_spef $build_dir/final.def $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints
read_spef $build_dir/final.spef
report_stage 6_final
report_clock_skew -digits 1 > $build_dir/reports/6_final.skew.rpt
