// ============================================================================
// cfe_notify.sv : minimum interval, record queue and record link
// ============================================================================
module cfe_notify (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feedback_enable,
  input  logic [13:0]  min_interval,

  // Event
  input  logic [23:0]  s1_psn,
  input  logic         s5_history,
  input  logic         s5_gap_far,
  input  logic [14:0]  s5_gap_units,
  input  logic [14:0]  s5_time_units,
  input  logic [14:0]  s5_notify_time,
  input  logic         s6_valid,
  input  logic [8:0]   s6_flow,
  input  logic [31:0]  s6_arrival,
  input  logic [31:0]  s6_owd,
  input  logic [31:0]  s6_gradient,
  input  logic [15:0]  s6_gradient_avg,
  input  logic [15:0]  s6_marked_avg,
  input  logic [15:0]  s8_rate_avg,
  output logic [14:0]  s6_notify_time_new,
  output logic [14:0]  s7_notify_time,

  // Record link
  output logic         fb_valid,
  output logic         fb_last,
  output logic [127:0] fb_data,
  input  logic         fb_ready,

  // Counting and idle
  output logic         record_sent,
  output logic         record_dropped,
  output logic         record_suppressed,
  output logic         output_busy
);

  localparam int QUEUE_DEPTH = 4;

  // --------------------------------------------------------------------------
  // PSN delay to S6
  // --------------------------------------------------------------------------
  logic [23:0] s2_psn;
  logic [23:0] s3_psn;
  logic [23:0] s4_psn;
  logic [23:0] s5_psn;
  logic [23:0] s6_psn;

  always_ff @(posedge clk) begin
    s2_psn <= s1_psn;
    s3_psn <= s2_psn;
    s4_psn <= s3_psn;
    s5_psn <= s4_psn;
    s6_psn <= s5_psn;
  end

  // --------------------------------------------------------------------------
  // Link state
  // --------------------------------------------------------------------------
  logic       fb_ready_q;
  logic [2:0] queue_count;
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic       second_beat;
  logic       send_beat;
  logic       pop;

  assign send_beat = fb_ready_q & (queue_count != 3'd0);
  assign pop       = send_beat & second_beat;

  // --------------------------------------------------------------------------
  // S5 minimum-interval test
  // --------------------------------------------------------------------------
  logic [14:0] notify_interval;
  logic        s6_interval_passed;
  logic [14:0] s6_notify_time;

  assign notify_interval = s5_time_units - s5_notify_time;

  always_ff @(posedge clk) begin
    s6_interval_passed <= ~s5_history
                        | s5_gap_far
                        | (s5_gap_units >= {1'b0, min_interval})
                        | (notify_interval >= {1'b0, min_interval});
    s6_notify_time     <= s5_notify_time;
  end

  // --------------------------------------------------------------------------
  // S6 decision
  // --------------------------------------------------------------------------
  logic eligible;
  logic room;
  logic send;

  assign eligible = feedback_enable & s6_interval_passed;
  assign room     = (queue_count != 3'(QUEUE_DEPTH)) | pop;
  assign send     = s6_valid & eligible & room;

  assign s6_notify_time_new = send ? s6_arrival[24:10] : s6_notify_time;

  // Kept one more cycle for the next event of the same flow
  always_ff @(posedge clk) begin
    s7_notify_time <= s6_notify_time_new;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_sent       <= 1'b0;
      record_dropped    <= 1'b0;
      record_suppressed <= 1'b0;
    end else begin
      record_sent       <= send;
      record_dropped    <= s6_valid & eligible & ~room;
      record_suppressed <= s6_valid & ~eligible;
    end
  end

  // --------------------------------------------------------------------------
  // Record queue
  // --------------------------------------------------------------------------
  // A record enters the queue at the end of S6 without its rate average,
  // which is only ready in S8. The second beat of the record in S8 takes it
  // straight from the adder, and the entry is written at the same time.
  logic [8:0]  entry_flow         [QUEUE_DEPTH];
  logic [23:0] entry_psn          [QUEUE_DEPTH];
  logic [31:0] entry_arrival      [QUEUE_DEPTH];
  logic [31:0] entry_owd          [QUEUE_DEPTH];
  logic [31:0] entry_gradient     [QUEUE_DEPTH];
  logic [15:0] entry_gradient_avg [QUEUE_DEPTH];
  logic [15:0] entry_marked_avg   [QUEUE_DEPTH];
  logic [15:0] entry_rate_avg     [QUEUE_DEPTH];
  logic        s7_pushed;
  logic        s8_pushed;
  logic [1:0]  s7_entry;
  logic [1:0]  s8_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_pushed <= 1'b0;
      s8_pushed <= 1'b0;
    end else begin
      s7_pushed <= send;
      s8_pushed <= s7_pushed;
    end
  end

  always_ff @(posedge clk) begin
    s7_entry <= queue_tail;
    s8_entry <= s7_entry;
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry

    always_ff @(posedge clk) begin
      if (s6_valid && room && queue_tail == 2'(entry)) begin
        entry_flow[entry]         <= s6_flow;
        entry_psn[entry]          <= s6_psn;
        entry_arrival[entry]      <= s6_arrival;
        entry_owd[entry]          <= s6_owd;
        entry_gradient[entry]     <= s6_gradient;
        entry_gradient_avg[entry] <= s6_gradient_avg;
        entry_marked_avg[entry]   <= s6_marked_avg;
      end
      if (s8_pushed && s8_entry == 2'(entry)) begin
        entry_rate_avg[entry] <= s8_rate_avg;
      end
    end

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      second_beat <= 1'b0;
    end else begin
      queue_count <= queue_count + 3'(send) - 3'(pop);
      if (send) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (send_beat) begin
        second_beat <= ~second_beat;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Link registers
  // --------------------------------------------------------------------------
  // Bits [63:48] are zero in both beats and have no register
  logic [47:0] fb_data_low;
  logic [63:0] fb_data_high;
  logic [15:0] head_rate_avg;

  assign head_rate_avg = (s8_pushed && s8_entry == queue_head) ? s8_rate_avg : entry_rate_avg[queue_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_ready_q <= 1'b0;
      fb_valid   <= 1'b0;
      fb_last    <= 1'b0;
    end else begin
      fb_ready_q <= fb_ready;
      fb_valid   <= send_beat;
      fb_last    <= send_beat & second_beat;
    end
  end

  // Every slice output holds a known value after reset, because the top
  // releases isolation a few cycles after the reset ends
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_data_low  <= 48'd0;
      fb_data_high <= 64'd0;
    end else if (send_beat) begin
      if (second_beat) begin
        fb_data_low  <= {head_rate_avg, entry_marked_avg[queue_head], entry_gradient_avg[queue_head]};
        fb_data_high <= {32'd0, entry_gradient[queue_head]};
      end else begin
        fb_data_low  <= {8'd0, entry_psn[queue_head], 7'd0, entry_flow[queue_head]};
        fb_data_high <= {entry_owd[queue_head], entry_arrival[queue_head]};
      end
    end
  end

  assign fb_data     = {fb_data_high, 16'd0, fb_data_low};
  assign output_busy = (queue_count != 3'd0) | fb_valid;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  queue_bound : assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'(QUEUE_DEPTH));

endmodule
