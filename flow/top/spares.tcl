# ============================================================================
# spares.tcl : top spare cells
# ============================================================================
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl

load_stage 3_3_place

insert_spares

save_stage 3_4_spares
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $build_dir/spares.v
