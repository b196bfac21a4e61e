// ============================================================================
// cfe_slice_regs.sv : slice register slave, counters and idle
// ============================================================================
module cfe_slice_regs (
  input  logic         clk,
  input  logic         rst_n,

  // Register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Configuration
  output logic         feedback_enable,
  output logic [3:0]   shift_gradient,
  output logic [3:0]   shift_marked,
  output logic [3:0]   shift_rate,
  output logic [13:0]  min_interval,

  // Status and counting
  input  logic         init_done,
  input  logic         busy,
  input  logic         event_accepted,
  input  logic         record_sent,
  input  logic         record_dropped,
  input  logic         record_suppressed,
  output logic         idle
);

  // --------------------------------------------------------------------------
  // Word indices
  // --------------------------------------------------------------------------
  localparam logic [7:0] CONTROL        = 8'h00;
  localparam logic [7:0] SHIFTS         = 8'h01;
  localparam logic [7:0] MIN_INTERVAL   = 8'h02;
  localparam logic [7:0] STATUS         = 8'h03;
  localparam logic [7:0] EVENT_COUNT    = 8'h04;
  localparam logic [7:0] RECORD_COUNT   = 8'h05;
  localparam logic [7:0] DROP_COUNT     = 8'h06;
  localparam logic [7:0] SUPPRESS_COUNT = 8'h07;

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [13:0] request_wdata;
  logic [3:0]  request_rate_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    request_write      <= reg_write;
    request_addr       <= reg_addr;
    request_wdata      <= reg_wdata[13:0];
    request_rate_shift <= reg_wdata[19:16];
  end

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------
  logic write_strobe;

  assign write_strobe = request & request_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      feedback_enable <= 1'b1;
      shift_gradient  <= 4'd4;
      shift_marked    <= 4'd4;
      shift_rate      <= 4'd4;
      min_interval    <= 14'd0;
    end else if (write_strobe) begin
      if (request_addr == CONTROL) begin
        feedback_enable <= request_wdata[0];
      end
      if (request_addr == SHIFTS) begin
        shift_gradient <= request_wdata[3:0];
        shift_marked   <= request_wdata[11:8];
        shift_rate     <= request_rate_shift;
      end
      if (request_addr == MIN_INTERVAL) begin
        min_interval <= request_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------
  logic [31:0] event_count;
  logic [31:0] record_count;
  logic [31:0] drop_count;
  logic [31:0] suppress_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_count    <= 32'd0;
      record_count   <= 32'd0;
      drop_count     <= 32'd0;
      suppress_count <= 32'd0;
    end else begin
      if (event_accepted) begin
        event_count <= event_count + 32'd1;
      end
      if (record_sent) begin
        record_count <= record_count + 32'd1;
      end
      if (record_dropped) begin
        drop_count <= drop_count + 32'd1;
      end
      if (record_suppressed) begin
        suppress_count <= suppress_count + 32'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Idle and empty
  // --------------------------------------------------------------------------
  logic empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle  <= 1'b0;
      empty <= 1'b0;
    end else begin
      idle  <= ~(busy | request | reg_ack);
      empty <= ~busy;
    end
  end

  // --------------------------------------------------------------------------
  // Read data and acknowledge
  // --------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (request_addr)
      CONTROL:        read_value = {31'd0, feedback_enable};
      SHIFTS:         read_value = {12'd0, shift_rate, 4'd0, shift_marked, 4'd0, shift_gradient};
      MIN_INTERVAL:   read_value = {18'd0, min_interval};
      STATUS:         read_value = {30'd0, empty, init_done};
      EVENT_COUNT:    read_value = event_count;
      RECORD_COUNT:   read_value = record_count;
      DROP_COUNT:     read_value = drop_count;
      SUPPRESS_COUNT: read_value = suppress_count;
      default:        read_value = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= request;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else begin
      reg_rdata <= (request && !request_write) ? read_value : 32'd0;
    end
  end

endmodule
