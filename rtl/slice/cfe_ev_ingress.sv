// ============================================================================
// cfe_ev_ingress.sv : event port registers and phase alignment
// ============================================================================
module cfe_ev_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,

  output logic         s0_valid,
  output logic [8:0]   s0_flow,
  output logic         s1_valid,
  output logic [8:0]   s1_flow,
  output logic [23:0]  s1_psn,
  output logic [13:0]  s1_length,
  output logic         s1_marked,
  output logic [31:0]  s1_arrival,
  output logic [31:0]  s1_owd
);

  logic        ready;
  logic [23:0] s0_psn;
  logic [13:0] s0_length;
  logic [1:0]  s0_ecn;
  logic [31:0] s0_arrival;
  logic [31:0] s0_sender;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------
  // Ready is offered on alternate cycles only. An accepted event then enters
  // S1 in the read phase of the state RAM without waiting in S0, and a source
  // that holds ev_valid high still gets one event every two cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= init_done & ~ready;
    end
  end

  assign ev_ready = ready;

  // --------------------------------------------------------------------------
  // S0 port registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= ev_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (ready) begin
      s0_flow    <= ev_data[8:0];
      s0_psn     <= ev_data[39:16];
      s0_length  <= ev_data[53:40];
      s0_ecn     <= ev_data[55:54];
      s0_arrival <= ev_data[95:64];
      s0_sender  <= ev_data[127:96];
    end
  end

  // --------------------------------------------------------------------------
  // S1 registers and one-way delay
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) begin
      s1_flow    <= s0_flow;
      s1_psn     <= s0_psn;
      s1_length  <= s0_length;
      s1_marked  <= &s0_ecn;
      s1_arrival <= s0_arrival;
      s1_owd     <= s0_arrival - s0_sender;
    end
  end

endmodule
