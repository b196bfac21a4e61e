// ============================================================================
// cfe_state_ram.sv : flow state banks, initialization and read select
// ============================================================================
module cfe_state_ram (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         init_done,

  // Read for the event entering S1
  input  logic         s0_valid,
  input  logic [8:0]   s0_flow,

  // Select in S2
  input  logic         s2_valid,
  input  logic         s2_bank,
  input  logic         s2_hit_ahead2,
  input  logic         s2_hit_ahead4,
  input  logic         s2_hit_ahead6,
  input  logic         s2_hit_ahead8,
  input  logic [31:0]  ahead2_arrival,
  input  logic [31:0]  ahead2_owd,
  input  logic [31:0]  ahead4_arrival,
  input  logic [31:0]  ahead4_owd,

  // New record of the event in S8, written in S10
  input  logic         s8_valid,
  input  logic         s9_valid,
  input  logic [8:0]   s9_flow,
  input  logic [31:0]  store_arrival,
  input  logic [31:0]  store_owd,
  input  logic [15:0]  store_gradient_avg,
  input  logic [15:0]  store_marked_avg,
  input  logic [14:0]  store_notify_time,
  input  logic [15:0]  s8_rate_avg,

  // Previous record in S3
  output logic         s3_history,
  output logic [31:0]  s3_last_arrival,
  output logic [31:0]  s3_last_owd,
  output logic [15:0]  s3_gradient_avg,
  output logic [15:0]  s3_marked_avg,
  output logic [15:0]  s3_rate_avg,
  output logic [14:0]  s3_notify_time
);

  // --------------------------------------------------------------------------
  // Bank controls
  // --------------------------------------------------------------------------
  // The controls are registered a cycle ahead, from the event about to enter
  // S1 (read) or S10 (write). Those fall on cycles of opposite parity, so one
  // address and one write enable serve both banks. After reset the walker
  // writes rows 0 to 255 of both banks, one row per cycle.
  logic [7:0] walk_row;
  logic [7:0] address;
  logic [1:0] bank_enable;
  logic       write_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_row     <= 8'd1;
      init_done    <= 1'b0;
      address      <= 8'd0;
      bank_enable  <= 2'b11;
      write_enable <= 1'b1;
    end else if (!init_done) begin
      walk_row  <= walk_row + 8'd1;
      init_done <= (walk_row == 8'd0);
      address   <= walk_row;
      if (walk_row == 8'd0) begin
        bank_enable  <= 2'b00;
        write_enable <= 1'b0;
      end
    end else begin
      address        <= s9_valid ? s9_flow[8:1] : s0_flow[8:1];
      bank_enable[0] <= (s0_valid & ~s0_flow[0]) | (s9_valid & ~s9_flow[0]);
      bank_enable[1] <= (s0_valid & s0_flow[0]) | (s9_valid & s9_flow[0]);
      write_enable   <= s9_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Write record
  // --------------------------------------------------------------------------
  // The record is complete in S8, when its rate average leaves the adder. It
  // is registered here and written two cycles later, so that every bank input
  // comes straight from a register. It holds zero for the walker.
  logic [127:0] new_record;
  logic [127:0] write_record;

  assign new_record = {store_notify_time, 1'b1, s8_rate_avg, store_marked_avg,
                       store_gradient_avg, store_owd, store_arrival};

  always_ff @(posedge clk) begin
    if (!rst_n || !init_done) begin
      write_record <= 128'd0;
    end else if (s8_valid) begin
      write_record <= new_record;
    end
  end

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------
  logic [127:0] bank_rdata [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    cfe_sram_256x128 u_sram (
      .clk         (clk),
      .ce          (bank_enable[bank]),
      .test_enable (scan_en),
      .we          (write_enable),
      .addr        (address),
      .wdata       (write_record),
      .rdata       (bank_rdata[bank])
    );

  end

  // --------------------------------------------------------------------------
  // S2 select
  // --------------------------------------------------------------------------
  // Read data is defined only in S2. The events six and eight cycles ahead
  // have complete records by now. The two nearer ones supply only their
  // arrival and delay here, and their averages and notification time are
  // taken in later stages, when they have been produced.
  logic [127:0] read_record;
  logic [127:0] forward_record;
  logic         s2_hit;
  logic         s2_hit_complete;
  logic [31:0]  forward_arrival;
  logic [31:0]  forward_owd;

  assign read_record     = bank_rdata[s2_bank];
  assign forward_record  = s2_hit_ahead6 ? new_record : write_record;
  assign s2_hit_complete = s2_hit_ahead6 | s2_hit_ahead8;
  assign s2_hit          = s2_hit_ahead2 | s2_hit_ahead4 | s2_hit_complete;

  always_comb begin
    if (s2_hit_ahead2) begin
      forward_arrival = ahead2_arrival;
      forward_owd     = ahead2_owd;
    end else if (s2_hit_ahead4) begin
      forward_arrival = ahead4_arrival;
      forward_owd     = ahead4_owd;
    end else begin
      forward_arrival = forward_record[31:0];
      forward_owd     = forward_record[63:32];
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      if (s2_hit_complete) begin
        s3_history <= forward_record[112];
      end else begin
        s3_history <= s2_hit | read_record[112];
      end
      if (s2_hit) begin
        s3_last_arrival <= forward_arrival;
        s3_last_owd     <= forward_owd;
      end else begin
        s3_last_arrival <= read_record[31:0];
        s3_last_owd     <= read_record[63:32];
      end
      if (s2_hit_complete) begin
        s3_gradient_avg <= forward_record[79:64];
        s3_marked_avg   <= forward_record[95:80];
        s3_rate_avg     <= forward_record[111:96];
        s3_notify_time  <= forward_record[127:113];
      end else begin
        s3_gradient_avg <= read_record[79:64];
        s3_marked_avg   <= read_record[95:80];
        s3_rate_avg     <= read_record[111:96];
        s3_notify_time  <= read_record[127:113];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  read_write_apart : assert property (@(posedge clk) disable iff (!rst_n) !(s0_valid && s9_valid));

endmodule
