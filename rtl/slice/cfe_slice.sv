// ============================================================================
// cfe_slice.sv : congestion feedback slice for one port
// ============================================================================
module cfe_slice #(
  parameter int TRACKER_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ev_valid,
  output logic         ev_ready,
  input  logic [127:0] ev_data,

  output logic         fb_valid,
  output logic         fb_last,
  output logic [127:0] fb_data,
  input  logic         fb_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         idle,
  output logic         init_done,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Nets
  // --------------------------------------------------------------------------
  logic        feedback_enable;
  logic [3:0]  shift_gradient;
  logic [3:0]  shift_marked;
  logic [3:0]  shift_rate;
  logic [13:0] min_interval;

  logic        s0_valid;
  logic [8:0]  s0_flow;
  logic        s1_valid;
  logic [8:0]  s1_flow;
  logic [23:0] s1_psn;
  logic [13:0] s1_length;
  logic        s1_marked;
  logic [31:0] s1_arrival;
  logic [31:0] s1_owd;

  logic        s2_valid;
  logic        s2_bank;
  logic        s3_valid;
  logic        s6_valid;
  logic [8:0]  s6_flow;
  logic        s8_valid;
  logic        s9_valid;
  logic [8:0]  s9_flow;
  logic        pipeline_busy;
  logic        s2_hit_ahead2;
  logic        s2_hit_ahead4;
  logic        s2_hit_ahead6;
  logic        s2_hit_ahead8;
  logic        s3_hit_ahead2;
  logic        s3_hit_ahead4;
  logic        s4_hit_ahead4;
  logic        s5_hit_ahead2;
  logic        s6_hit_ahead2;

  logic [31:0] store_arrival;
  logic [31:0] store_owd;
  logic [15:0] store_gradient_avg;
  logic [15:0] store_marked_avg;
  logic [14:0] store_notify_time;

  logic        s3_history;
  logic [31:0] s3_last_arrival;
  logic [31:0] s3_last_owd;
  logic [15:0] s3_gradient_avg;
  logic [15:0] s3_marked_avg;
  logic [15:0] s3_rate_avg;
  logic [14:0] s3_notify_time;

  logic [31:0] ahead2_arrival;
  logic [31:0] ahead2_owd;
  logic [31:0] ahead4_arrival;
  logic [31:0] ahead4_owd;
  logic        s5_history;
  logic        s5_gap_far;
  logic [14:0] s5_gap_units;
  logic [14:0] s5_time_units;
  logic [14:0] s5_notify_time;
  logic [14:0] s6_notify_time_new;
  logic [14:0] s7_notify_time;
  logic [31:0] s6_arrival;
  logic [31:0] s6_owd;
  logic [31:0] s6_gradient;
  logic [15:0] s6_gradient_avg;
  logic [15:0] s6_marked_avg;
  logic [15:0] s8_rate_avg;

  logic        record_sent;
  logic        record_dropped;
  logic        record_suppressed;
  logic        output_busy;

  // --------------------------------------------------------------------------
  // Event ingress, S0 and S1
  // --------------------------------------------------------------------------
  cfe_ev_ingress u_ingress (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_done  (init_done),
    .ev_valid   (ev_valid),
    .ev_ready   (ev_ready),
    .ev_data    (ev_data),
    .s0_valid   (s0_valid),
    .s0_flow    (s0_flow),
    .s1_valid   (s1_valid),
    .s1_flow    (s1_flow),
    .s1_psn     (s1_psn),
    .s1_length  (s1_length),
    .s1_marked  (s1_marked),
    .s1_arrival (s1_arrival),
    .s1_owd     (s1_owd)
  );

  // --------------------------------------------------------------------------
  // In-flight tracker
  // --------------------------------------------------------------------------
  cfe_flow_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .s1_valid           (s1_valid),
    .s1_flow            (s1_flow),
    .s1_arrival         (s1_arrival),
    .s1_owd             (s1_owd),
    .s2_valid           (s2_valid),
    .s2_bank            (s2_bank),
    .s3_valid           (s3_valid),
    .s6_valid           (s6_valid),
    .s6_flow            (s6_flow),
    .s8_valid           (s8_valid),
    .s9_valid           (s9_valid),
    .s9_flow            (s9_flow),
    .pipeline_busy      (pipeline_busy),
    .s2_hit_ahead2      (s2_hit_ahead2),
    .s2_hit_ahead4      (s2_hit_ahead4),
    .s2_hit_ahead6      (s2_hit_ahead6),
    .s2_hit_ahead8      (s2_hit_ahead8),
    .s3_hit_ahead2      (s3_hit_ahead2),
    .s3_hit_ahead4      (s3_hit_ahead4),
    .s4_hit_ahead4      (s4_hit_ahead4),
    .s5_hit_ahead2      (s5_hit_ahead2),
    .s6_hit_ahead2      (s6_hit_ahead2),
    .s6_gradient_avg    (s6_gradient_avg),
    .s6_marked_avg      (s6_marked_avg),
    .s6_notify_time     (s6_notify_time_new),
    .store_arrival      (store_arrival),
    .store_owd          (store_owd),
    .store_gradient_avg (store_gradient_avg),
    .store_marked_avg   (store_marked_avg),
    .store_notify_time  (store_notify_time)
  );

  // --------------------------------------------------------------------------
  // Flow state
  // --------------------------------------------------------------------------
  cfe_state_ram u_state_ram (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .init_done          (init_done),
    .s0_valid           (s0_valid),
    .s0_flow            (s0_flow),
    .s2_valid           (s2_valid),
    .s2_bank            (s2_bank),
    .s2_hit_ahead2      (s2_hit_ahead2),
    .s2_hit_ahead4      (s2_hit_ahead4),
    .s2_hit_ahead6      (s2_hit_ahead6),
    .s2_hit_ahead8      (s2_hit_ahead8),
    .ahead2_arrival     (ahead2_arrival),
    .ahead2_owd         (ahead2_owd),
    .ahead4_arrival     (ahead4_arrival),
    .ahead4_owd         (ahead4_owd),
    .s8_valid           (s8_valid),
    .s9_valid           (s9_valid),
    .s9_flow            (s9_flow),
    .store_arrival      (store_arrival),
    .store_owd          (store_owd),
    .store_gradient_avg (store_gradient_avg),
    .store_marked_avg   (store_marked_avg),
    .store_notify_time  (store_notify_time),
    .s8_rate_avg        (s8_rate_avg),
    .s3_history         (s3_history),
    .s3_last_arrival    (s3_last_arrival),
    .s3_last_owd        (s3_last_owd),
    .s3_gradient_avg    (s3_gradient_avg),
    .s3_marked_avg      (s3_marked_avg),
    .s3_rate_avg        (s3_rate_avg),
    .s3_notify_time     (s3_notify_time)
  );

  // --------------------------------------------------------------------------
  // Record update
  // --------------------------------------------------------------------------
  cfe_accum u_accum (
    .clk                (clk),
    .rst_n              (rst_n),
    .shift_gradient     (shift_gradient),
    .shift_marked       (shift_marked),
    .shift_rate         (shift_rate),
    .s1_arrival         (s1_arrival),
    .s1_owd             (s1_owd),
    .s1_length          (s1_length),
    .s1_marked          (s1_marked),
    .s3_valid           (s3_valid),
    .s3_history         (s3_history),
    .s3_last_arrival    (s3_last_arrival),
    .s3_last_owd        (s3_last_owd),
    .s3_gradient_avg    (s3_gradient_avg),
    .s3_marked_avg      (s3_marked_avg),
    .s3_rate_avg        (s3_rate_avg),
    .s3_notify_time     (s3_notify_time),
    .s3_hit_ahead2      (s3_hit_ahead2),
    .s3_hit_ahead4      (s3_hit_ahead4),
    .s4_hit_ahead4      (s4_hit_ahead4),
    .s5_hit_ahead2      (s5_hit_ahead2),
    .s6_hit_ahead2      (s6_hit_ahead2),
    .store_gradient_avg (store_gradient_avg),
    .store_marked_avg   (store_marked_avg),
    .store_notify_time  (store_notify_time),
    .ahead2_notify_time (s7_notify_time),
    .ahead2_arrival     (ahead2_arrival),
    .ahead2_owd         (ahead2_owd),
    .ahead4_arrival     (ahead4_arrival),
    .ahead4_owd         (ahead4_owd),
    .s5_history         (s5_history),
    .s5_gap_far         (s5_gap_far),
    .s5_gap_units       (s5_gap_units),
    .s5_time_units      (s5_time_units),
    .s5_notify_time     (s5_notify_time),
    .s6_arrival         (s6_arrival),
    .s6_owd             (s6_owd),
    .s6_gradient        (s6_gradient),
    .s6_gradient_avg    (s6_gradient_avg),
    .s6_marked_avg      (s6_marked_avg),
    .s8_rate_avg        (s8_rate_avg)
  );

  // --------------------------------------------------------------------------
  // Records out
  // --------------------------------------------------------------------------
  cfe_notify u_notify (
    .clk                (clk),
    .rst_n              (rst_n),
    .feedback_enable    (feedback_enable),
    .min_interval       (min_interval),
    .s1_psn             (s1_psn),
    .s6_valid           (s6_valid),
    .s6_flow            (s6_flow),
    .s5_history         (s5_history),
    .s5_gap_far         (s5_gap_far),
    .s5_gap_units       (s5_gap_units),
    .s5_time_units      (s5_time_units),
    .s5_notify_time     (s5_notify_time),
    .s6_arrival         (s6_arrival),
    .s6_owd             (s6_owd),
    .s6_gradient        (s6_gradient),
    .s6_gradient_avg    (s6_gradient_avg),
    .s6_marked_avg      (s6_marked_avg),
    .s8_rate_avg        (s8_rate_avg),
    .s6_notify_time_new (s6_notify_time_new),
    .s7_notify_time     (s7_notify_time),
    .fb_valid           (fb_valid),
    .fb_last            (fb_last),
    .fb_data            (fb_data),
    .fb_ready           (fb_ready),
    .record_sent        (record_sent),
    .record_dropped     (record_dropped),
    .record_suppressed  (record_suppressed),
    .output_busy        (output_busy)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  cfe_slice_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .feedback_enable   (feedback_enable),
    .shift_gradient    (shift_gradient),
    .shift_marked      (shift_marked),
    .shift_rate        (shift_rate),
    .min_interval      (min_interval),
    .init_done         (init_done),
    .busy              (s0_valid | s1_valid | pipeline_busy | output_busy),
    .event_accepted    (s1_valid),
    .record_sent       (record_sent),
    .record_dropped    (record_dropped),
    .record_suppressed (record_suppressed),
    .idle              (idle)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  // The chains are stitched after synthesis
  assign scan_out = 4'd0;

endmodule
