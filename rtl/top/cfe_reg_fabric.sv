// ============================================================================
// cfe_reg_fabric.sv : core register decode, top registers, slice bus
// ============================================================================
module cfe_reg_fabric (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             bus_req,
  input  logic             bus_write,
  input  logic [14:0]      bus_addr,
  input  logic [31:0]      bus_wdata,
  output logic             bus_busy,
  output logic             bus_ack,
  output logic             bus_error,
  output logic [31:0]      bus_rdata,

  output logic [3:0]       slice_req,
  output logic             slice_write,
  output logic [7:0]       slice_addr,
  output logic [31:0]      slice_wdata,
  input  logic [3:0]       slice_ack,
  input  logic [3:0][31:0] slice_rdata,

  output logic             table_req,
  output logic [1:0]       table_select,
  output logic             table_write,
  output logic [10:0]      table_row,
  output logic [1:0]       table_word,
  output logic [31:0]      table_wdata,
  input  logic             table_ack,
  input  logic [31:0]      table_rdata,

  output logic [47:0]      src_mac,
  output logic [127:0]     src_ip,
  output logic [15:0]      udp_source_port,
  input  logic             notify_sent,
  input  logic             no_path,
  input  logic [5:0]       power_status,

  input  logic             p23_run,
  output logic             p23_access_busy
);

  localparam logic [31:0] BLOCK_ID = 32'h4346_4501;

  localparam logic [1:0] TABLE_PATH = 2'd0;
  localparam logic [1:0] TABLE_IP   = 2'd1;
  localparam logic [1:0] TABLE_MAC  = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    SLICE_WAIT,
    TABLE_WAIT
  } state_t;

  state_t           state;
  logic             access_write;
  logic [14:0]      access_addr;
  logic [31:0]      access_wdata;
  logic [1:0]       access_slice;

  logic             in_top;
  logic             in_slices;
  logic             in_path;
  logic             in_ip;
  logic             in_mac;
  logic             slice_blocked;
  logic [5:0]       top_word;
  logic [31:0]      top_rdata;

  logic [3:0]       slice_ack_q;
  logic [3:0][31:0] slice_rdata_q;

  logic [31:0]      notify_count;
  logic [31:0]      no_path_count;

  // --------------------------------------------------------------------------
  // Access capture
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (bus_req) begin
      access_write <= bus_write;
      access_addr  <= bus_addr;
      access_wdata <= bus_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------
  assign in_top       = (access_addr[14:6] == 9'h000);
  assign in_slices    = (access_addr[14:10] == 5'b00001);
  assign in_path      = (access_addr[14:12] == 3'b100);
  assign in_ip        = (access_addr[14:10] == 5'b10100);
  assign in_mac       = (access_addr[14:9] == 6'b101010);
  assign top_word     = access_addr[5:0];
  assign access_slice = access_addr[9:8];

  // Slices 2 and 3 answer only in RUN
  assign slice_blocked = access_slice[1] && !p23_run;

  // --------------------------------------------------------------------------
  // Top registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      src_mac         <= '0;
      src_ip          <= '0;
      udp_source_port <= 16'hC000;
    end else if (state == DECODE && in_top && access_write) begin
      case (top_word)
        6'h02:   src_mac[31:0]     <= access_wdata;
        6'h03:   src_mac[47:32]    <= access_wdata[15:0];
        6'h04:   src_ip[127:96]    <= access_wdata;
        6'h05:   src_ip[95:64]     <= access_wdata;
        6'h06:   src_ip[63:32]     <= access_wdata;
        6'h07:   src_ip[31:0]      <= access_wdata;
        6'h08:   udp_source_port   <= access_wdata[15:0];
        default: ;
      endcase
    end
  end

  always_comb begin
    case (top_word)
      6'h00:   top_rdata = BLOCK_ID;
      6'h02:   top_rdata = src_mac[31:0];
      6'h03:   top_rdata = {16'h0000, src_mac[47:32]};
      6'h04:   top_rdata = src_ip[127:96];
      6'h05:   top_rdata = src_ip[95:64];
      6'h06:   top_rdata = src_ip[63:32];
      6'h07:   top_rdata = src_ip[31:0];
      6'h08:   top_rdata = {16'h0000, udp_source_port};
      6'h0C:   top_rdata = notify_count;
      6'h0D:   top_rdata = no_path_count;
      6'h10:   top_rdata = {26'h0, power_status};
      default: top_rdata = 32'h0;
    endcase
  end

  // Counters
  cfe_counter u_notify_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (notify_sent),
    .count     (notify_count)
  );

  cfe_counter u_no_path_count (
    .clk       (clk),
    .rst_n     (rst_n),
    .increment (no_path),
    .count     (no_path_count)
  );

  // --------------------------------------------------------------------------
  // Slice answers, registered on this side of the boundary
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_ack_q <= '0;
    end else begin
      slice_ack_q <= slice_ack;
    end
  end

  always_ff @(posedge clk) begin
    slice_rdata_q <= slice_rdata;
  end

  // The shared request fields come straight from the access registers, which
  // hold until the access ends.
  assign slice_write = access_write;
  assign slice_addr  = access_addr[7:0];
  assign slice_wdata = access_wdata;
  assign table_write = access_write;
  assign table_wdata = access_wdata;

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      bus_ack   <= 1'b0;
      slice_req <= '0;
      table_req <= 1'b0;
    end else begin
      bus_ack   <= 1'b0;
      slice_req <= '0;
      table_req <= 1'b0;
      case (state)
        IDLE: begin
          if (bus_req) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (in_slices && !slice_blocked) begin
            slice_req[access_slice] <= 1'b1;
            state                   <= SLICE_WAIT;
          end else if (in_path || in_ip || in_mac) begin
            table_req <= 1'b1;
            state     <= TABLE_WAIT;
          end else begin
            bus_ack <= 1'b1;
            state   <= IDLE;
          end
        end
        SLICE_WAIT: begin
          if (slice_ack_q[access_slice]) begin
            bus_ack <= 1'b1;
            state   <= IDLE;
          end
        end
        TABLE_WAIT: begin
          if (table_ack) begin
            bus_ack <= 1'b1;
            state   <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Answer word
  always_ff @(posedge clk) begin
    case (state)
      DECODE: begin
        bus_error <= !in_top;
        bus_rdata <= (in_top && !access_write) ? top_rdata : 32'h0;
      end
      SLICE_WAIT: begin
        bus_error <= 1'b0;
        bus_rdata <= slice_rdata_q[access_slice];
      end
      TABLE_WAIT: begin
        bus_error <= 1'b0;
        bus_rdata <= table_rdata;
      end
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Table request fields
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      if (in_path) begin
        table_select <= TABLE_PATH;
        table_row    <= access_addr[11:1];
        table_word   <= {1'b0, access_addr[0]};
      end else if (in_ip) begin
        table_select <= TABLE_IP;
        table_row    <= {3'b000, access_addr[9:2]};
        table_word   <= access_addr[1:0];
      end else begin
        table_select <= TABLE_MAC;
        table_row    <= {3'b000, access_addr[8:1]};
        table_word   <= {1'b0, access_addr[0]};
      end
    end
  end

  assign bus_busy        = (state != IDLE);
  assign p23_access_busy = (state == SLICE_WAIT) && access_slice[1];

endmodule
