// ============================================================================
// cfe_slice_tb.f : sources of the slice testbench
// ============================================================================
rtl/common/cfe_clock_gate.sv
rtl/common/cfe_iso_clamp.sv
rtl/common/cfe_reset_sync.sv
rtl/common/cfe_sram_2048x39.sv
rtl/common/cfe_sram_256x128.sv
rtl/common/cfe_sram_256x64.sv
rtl/common/cfe_sync.sv
rtl/slice/cfe_accum.sv
rtl/slice/cfe_ev_ingress.sv
rtl/slice/cfe_flow_tracker.sv
rtl/slice/cfe_notify.sv
rtl/slice/cfe_slice.sv
rtl/slice/cfe_slice_regs.sv
rtl/slice/cfe_state_ram.sv
tb/models/fakeram7_2048x39.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v
-v ${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_OA_RVT_TT_201020.v
tb/cfe_tb_pkg.sv
tb/cfe_slice_tb.sv
