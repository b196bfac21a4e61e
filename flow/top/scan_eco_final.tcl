# ============================================================================
# scan_eco_final.tcl : netlist and parasitics of the gated top
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl

set clock_tree_built 1
load_stage 7_1_scan_eco

check_placement

save_stage 7_2_final
file copy -force $build_dir/7_2_final.def $build_dir/final.def
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fill_cells] $build_dir/final.v

# Sign-off's parasitics, with the constraints read between them as
# sign-off reads them
signoff_spef $build_dir/final.def $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints
read_spef $build_dir/final.spef
report_stage 7_2_final
report_clock_skew -digits 1 > $build_dir/reports/7_2_final.skew.rpt

# scan_en to scan_out, which sign-off holds constant in every mode. The
# interface allows 5 ns before the first bit of an unload is strobed.
report_checks -path_delay max -scenes slow -from [get_ports scan_en] -to [get_ports {scan_out[*]}] \
  -unconstrained -group_path_count 21 -endpoint_path_count 1 -format end -digits 1 \
  > $build_dir/reports/scan_enable_delay.rpt
