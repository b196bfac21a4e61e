// ============================================================================
// cfe_flow_tracker.sv : in-flight events, forwarding select, record store
// ============================================================================
module cfe_flow_tracker #(
  parameter int TRACKER_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  // Event entering S1
  input  logic         s1_valid,
  input  logic [8:0]   s1_flow,
  input  logic [31:0]  s1_arrival,
  input  logic [31:0]  s1_owd,

  // Stage positions
  output logic         s2_valid,
  output logic         s2_bank,
  output logic         s3_valid,
  output logic         s6_valid,
  output logic [8:0]   s6_flow,
  output logic         s8_valid,
  output logic         s9_valid,
  output logic [8:0]   s9_flow,
  output logic         pipeline_busy,

  // Forwarding select, registered once per stage of use
  output logic         s2_hit_ahead2,
  output logic         s2_hit_ahead4,
  output logic         s2_hit_ahead6,
  output logic         s2_hit_ahead8,
  output logic         s3_hit_ahead2,
  output logic         s3_hit_ahead4,
  output logic         s4_hit_ahead4,
  output logic         s5_hit_ahead2,
  output logic         s6_hit_ahead2,

  // Record fill
  input  logic [15:0]  s6_gradient_avg,
  input  logic [15:0]  s6_marked_avg,
  input  logic [14:0]  s6_notify_time,

  // Record of the event in S7 (even cycles) or S8 (odd cycles)
  output logic [31:0]  store_arrival,
  output logic [31:0]  store_owd,
  output logic [15:0]  store_gradient_avg,
  output logic [15:0]  store_marked_avg,
  output logic [14:0]  store_notify_time
);

  localparam int SLOT_BITS = $clog2(TRACKER_DEPTH);

  typedef logic [SLOT_BITS-1:0] slot_t;

  // --------------------------------------------------------------------------
  // Stage positions S2 to S10
  // --------------------------------------------------------------------------
  logic       s4_valid;
  logic       s5_valid;
  logic       s7_valid;
  logic       s10_valid;
  logic [8:0] s2_flow;
  logic [8:0] s3_flow;
  logic [8:0] s4_flow;
  logic [8:0] s5_flow;
  logic [8:0] s7_flow;
  logic [8:0] s8_flow;
  slot_t      allocate_slot;
  slot_t      s2_slot;
  slot_t      s3_slot;
  slot_t      s4_slot;
  slot_t      s5_slot;
  slot_t      s6_slot;
  slot_t      store_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid  <= 1'b0;
      s3_valid  <= 1'b0;
      s4_valid  <= 1'b0;
      s5_valid  <= 1'b0;
      s6_valid  <= 1'b0;
      s7_valid  <= 1'b0;
      s8_valid  <= 1'b0;
      s9_valid  <= 1'b0;
      s10_valid <= 1'b0;
    end else begin
      s2_valid  <= s1_valid;
      s3_valid  <= s2_valid;
      s4_valid  <= s3_valid;
      s5_valid  <= s4_valid;
      s6_valid  <= s5_valid;
      s7_valid  <= s6_valid;
      s8_valid  <= s7_valid;
      s9_valid  <= s8_valid;
      s10_valid <= s9_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_flow <= s1_flow;
    s3_flow <= s2_flow;
    s4_flow <= s3_flow;
    s5_flow <= s4_flow;
    s6_flow <= s5_flow;
    s7_flow <= s6_flow;
    s8_flow <= s7_flow;
    s9_flow <= s8_flow;
    s2_slot <= allocate_slot;
    s3_slot <= s2_slot;
    s4_slot <= s3_slot;
    s5_slot <= s4_slot;
    s6_slot <= s5_slot;
  end

  assign s2_bank       = s2_flow[0];
  assign pipeline_busy = s2_valid | s3_valid | s4_valid | s5_valid | s6_valid
                       | s7_valid | s8_valid | s9_valid | s10_valid;

  // --------------------------------------------------------------------------
  // Lookup in S1
  // --------------------------------------------------------------------------
  // S1 runs only on even cycles, and a record reaches the state RAM in S10,
  // so the older events whose writes the S1 read cannot see are exactly those
  // now in S3, S5, S7 and S9. The newest match wins.
  logic match_ahead2;
  logic match_ahead4;
  logic match_ahead6;
  logic match_ahead8;

  assign match_ahead2 = s3_valid & (s3_flow == s1_flow);
  assign match_ahead4 = s5_valid & (s5_flow == s1_flow);
  assign match_ahead6 = s7_valid & (s7_flow == s1_flow);
  assign match_ahead8 = s9_valid & (s9_flow == s1_flow);

  logic s4_hit_ahead2;

  always_ff @(posedge clk) begin
    s2_hit_ahead2 <= match_ahead2;
    s2_hit_ahead4 <= match_ahead4 & ~match_ahead2;
    s2_hit_ahead6 <= match_ahead6 & ~match_ahead4 & ~match_ahead2;
    s2_hit_ahead8 <= match_ahead8 & ~match_ahead6 & ~match_ahead4 & ~match_ahead2;
    s3_hit_ahead2 <= s2_hit_ahead2;
    s3_hit_ahead4 <= s2_hit_ahead4;
    s4_hit_ahead2 <= s3_hit_ahead2;
    s4_hit_ahead4 <= s3_hit_ahead4;
    s5_hit_ahead2 <= s4_hit_ahead2;
    s6_hit_ahead2 <= s5_hit_ahead2;
  end

  // --------------------------------------------------------------------------
  // Slot allocation
  // --------------------------------------------------------------------------
  // Slots are taken in turn. An entry is read for the last time in its own
  // event's S8, before four later events can have come through S1, so every
  // depth from 4 up gives the same behaviour.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_slot <= '0;
    end else if (s1_valid) begin
      if (allocate_slot == slot_t'(TRACKER_DEPTH - 1)) begin
        allocate_slot <= '0;
      end else begin
        allocate_slot <= allocate_slot + 1'b1;
      end
    end
  end

  // The event in S6 moves to S7 and S8 over the next two cycles, so this one
  // register names its slot for forwarding and for the RAM write record.
  always_ff @(posedge clk) begin
    if (s6_valid) begin
      store_slot <= s6_slot;
    end
  end

  // --------------------------------------------------------------------------
  // Record store
  // --------------------------------------------------------------------------
  logic [31:0] entry_arrival      [TRACKER_DEPTH];
  logic [31:0] entry_owd          [TRACKER_DEPTH];
  logic [15:0] entry_gradient_avg [TRACKER_DEPTH];
  logic [15:0] entry_marked_avg   [TRACKER_DEPTH];
  logic [14:0] entry_notify_time  [TRACKER_DEPTH];

  for (genvar entry = 0; entry < TRACKER_DEPTH; entry++) begin : g_entry

    always_ff @(posedge clk) begin
      if (s1_valid && allocate_slot == slot_t'(entry)) begin
        entry_arrival[entry] <= s1_arrival;
        entry_owd[entry]     <= s1_owd;
      end
      if (s6_valid && s6_slot == slot_t'(entry)) begin
        entry_gradient_avg[entry] <= s6_gradient_avg;
        entry_marked_avg[entry]   <= s6_marked_avg;
        entry_notify_time[entry]  <= s6_notify_time;
      end
    end

  end

  assign store_arrival      = entry_arrival[store_slot];
  assign store_owd          = entry_owd[store_slot];
  assign store_gradient_avg = entry_gradient_avg[store_slot];
  assign store_marked_avg   = entry_marked_avg[store_slot];
  assign store_notify_time  = entry_notify_time[store_slot];

endmodule
