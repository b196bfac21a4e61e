// ============================================================================
// cfe_sram_2048x39.sv : single-port 2048x39 return-path SRAM wrapper
// ============================================================================
module cfe_sram_2048x39 (
  input  logic         clk,
  input  logic         ce,
  input  logic         test_enable,
  input  logic         we,
  input  logic [10:0]  addr,
  input  logic [38:0]  wdata,
  output logic [38:0]  rdata
);

  // The macro draws its clock power on every edge, so it is clocked only in
  // cycles that access it, and always while scan shifts.
  logic sram_clk;

  cfe_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk     (sram_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
