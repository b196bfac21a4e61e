// ============================================================================
// scan_strobe_ungated.v : scan output not gated by scan_en
// ============================================================================
module cfe_top (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire chain_0;
  wire chain_1;
  wire gated_1;

  SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain_0));
  SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain_1));
  BUFx2_ASAP7_75t_R u_out_0 (.A(chain_0), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R u_gate_1 (.A(chain_1), .B(scan_en), .Y(gated_1));
  BUFx2_ASAP7_75t_R u_out_1 (.A(gated_1), .Y(scan_out[1]));
endmodule
