// ============================================================================
// cfe_lookup.sv : return path and peer table lookups
// ============================================================================
module cfe_lookup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  output logic         slot_end,
  input  logic         record_valid,
  input  logic [178:0] record,
  output logic         record_take,

  input  logic         table_req,
  input  logic [1:0]   table_select,
  input  logic         table_write,
  input  logic [10:0]  table_row,
  input  logic [1:0]   table_word,
  input  logic [31:0]  table_wdata,
  output logic         table_ack,
  output logic [31:0]  table_rdata,

  output logic         packet_load,
  output logic [178:0] packet_record,
  output logic [23:0]  packet_qp,
  output logic [5:0]   packet_dscp,
  output logic [47:0]  packet_mac,
  output logic [127:0] packet_ip,
  input  logic         packet_free,

  output logic         no_path
);

  localparam logic [1:0] TABLE_PATH = 2'd0;
  localparam logic [1:0] TABLE_IP   = 2'd1;
  localparam logic [1:0] TABLE_MAC  = 2'd2;

  logic         phase;
  logic         path_missing;
  logic         record_moves;
  logic         peer_load;

  logic         peer_valid;
  logic [178:0] peer_record;
  logic [23:0]  peer_qp;
  logic [5:0]   peer_dscp;
  logic [7:0]   peer_index;
  logic         peer_space;

  logic         path_ce;
  logic         path_we;
  logic [10:0]  path_addr;
  logic [38:0]  path_wdata;
  logic [38:0]  path_rdata;
  logic         ip_ce;
  logic         ip_we;
  logic [7:0]   ip_addr;
  logic [127:0] ip_wdata;
  logic [127:0] ip_rdata;
  logic         mac_ce;
  logic         mac_we;
  logic [7:0]   mac_addr;
  logic [63:0]  mac_wdata;
  logic [63:0]  mac_rdata;

  logic         config_pending;
  logic         config_read_wait;
  logic         config_last_word;
  logic         config_stage_only;
  logic         config_sram;
  logic [31:0]  path_stage;
  logic [95:0]  ip_stage;
  logic [31:0]  mac_stage;
  logic [31:0]  read_word;

  // --------------------------------------------------------------------------
  // Slot phase
  // --------------------------------------------------------------------------
  // The builder owns the SRAMs on even cycles and table accesses own them on
  // odd cycles. Stages move at the end of an odd cycle, right after the read
  // data of the even cycle arrives. slot_end is a copy of the phase in its
  // own register, so that the SRAM port multiplexers do not load the take
  // path.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase    <= 1'b0;
      slot_end <= 1'b0;
    end else begin
      phase    <= !phase;
      slot_end <= !slot_end;
    end
  end

  // --------------------------------------------------------------------------
  // Pipeline control
  // --------------------------------------------------------------------------
  // The record chosen by the arbiter waits at the head of its queue during
  // the return path read. A record or stage that cannot move reads its SRAM
  // again in the next even cycle, because read data lasts one cycle only.
  assign packet_load  = slot_end && peer_valid && packet_free;
  assign peer_space   = !peer_valid || packet_load;
  assign path_missing = slot_end && record_valid && !path_rdata[38];
  assign record_moves = slot_end && record_valid && path_rdata[38] && peer_space;
  assign record_take  = path_missing || record_moves;

  // A dropped record is counted a cycle later, which keeps the read data off
  // the counter's carry logic
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      no_path <= 1'b0;
    end else begin
      no_path <= path_missing;
    end
  end

  // The peer stage loads whenever it has room, so that its wide enable does
  // not wait for the return path read data. A record without a path leaves
  // peer_valid low.
  assign peer_load = slot_end && peer_space && record_valid;

  // --------------------------------------------------------------------------
  // Peer stage
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      peer_valid <= 1'b0;
    end else if (slot_end && peer_space) begin
      peer_valid <= record_moves;
    end
  end

  always_ff @(posedge clk) begin
    if (peer_load) begin
      peer_record <= record;
      peer_qp     <= path_rdata[23:0];
      peer_index  <= path_rdata[31:24];
      peer_dscp   <= path_rdata[37:32];
    end
  end

  assign packet_record = peer_record;
  assign packet_qp     = peer_qp;
  assign packet_dscp   = peer_dscp;
  assign packet_mac    = mac_rdata[47:0];
  assign packet_ip     = ip_rdata;

  // --------------------------------------------------------------------------
  // Table accesses
  // --------------------------------------------------------------------------
  always_comb begin
    case (table_select)
      TABLE_IP: config_last_word = (table_word == 2'd3);
      default:  config_last_word = (table_word == 2'd1);
    endcase
  end

  // Words below the last go to the staging register without the SRAM
  assign config_stage_only = config_pending && table_write && !config_last_word;
  assign config_sram       = config_pending && !config_stage_only && phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_pending   <= 1'b0;
      config_read_wait <= 1'b0;
      table_ack        <= 1'b0;
    end else begin
      if (table_req) begin
        config_pending <= 1'b1;
      end else if (config_stage_only || config_sram) begin
        config_pending <= 1'b0;
      end
      config_read_wait <= config_sram && !table_write;
      table_ack        <= config_stage_only || (config_sram && table_write) || config_read_wait;
    end
  end

  // Each staged IPv6 word has its own enable. An indexed part-select here
  // lost words 1 and 2 in one synthesis front end, so the words are decoded.
  logic [2:0] ip_word_write;

  assign ip_word_write[0] = config_stage_only && (table_select == TABLE_IP) && (table_word == 2'd0);
  assign ip_word_write[1] = config_stage_only && (table_select == TABLE_IP) && (table_word == 2'd1);
  assign ip_word_write[2] = config_stage_only && (table_select == TABLE_IP) && (table_word == 2'd2);

  always_ff @(posedge clk) begin
    if (config_stage_only && table_select == TABLE_PATH) begin
      path_stage <= table_wdata;
    end
    if (ip_word_write[0]) begin
      ip_stage[31:0] <= table_wdata;
    end
    if (ip_word_write[1]) begin
      ip_stage[63:32] <= table_wdata;
    end
    if (ip_word_write[2]) begin
      ip_stage[95:64] <= table_wdata;
    end
    if (config_stage_only && table_select != TABLE_PATH && table_select != TABLE_IP) begin
      mac_stage <= table_wdata;
    end
  end

  always_comb begin
    case (table_select)
      TABLE_PATH: read_word = table_word[0] ? {25'h0, path_rdata[38:32]} : path_rdata[31:0];
      TABLE_IP:   read_word = ip_rdata[32*table_word +: 32];
      default:    read_word = table_word[0] ? mac_rdata[63:32] : mac_rdata[31:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (config_read_wait) begin
      table_rdata <= read_word;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM ports
  // --------------------------------------------------------------------------
  assign path_ce    = phase ? (config_sram && table_select == TABLE_PATH) : record_valid;
  assign path_we    = phase && table_write;
  assign path_addr  = phase ? table_row : {record[178:177], record[8:0]};
  assign path_wdata = {table_wdata[6:0], path_stage};

  assign ip_ce    = phase ? (config_sram && table_select == TABLE_IP) : peer_valid;
  assign ip_we    = phase && table_write;
  assign ip_addr  = phase ? table_row[7:0] : peer_index;
  assign ip_wdata = {table_wdata, ip_stage};

  assign mac_ce    = phase ? (config_sram && table_select == TABLE_MAC) : peer_valid;
  assign mac_we    = phase && table_write;
  assign mac_addr  = phase ? table_row[7:0] : peer_index;
  assign mac_wdata = {table_wdata, mac_stage};

  cfe_sram_2048x39 u_path_table (
    .clk         (clk),
    .ce          (path_ce),
    .test_enable (scan_en),
    .we          (path_we),
    .addr        (path_addr),
    .wdata       (path_wdata),
    .rdata       (path_rdata)
  );

  cfe_sram_256x128 u_ip_table (
    .clk         (clk),
    .ce          (ip_ce),
    .test_enable (scan_en),
    .we          (ip_we),
    .addr        (ip_addr),
    .wdata       (ip_wdata),
    .rdata       (ip_rdata)
  );

  cfe_sram_256x64 u_mac_table (
    .clk         (clk),
    .ce          (mac_ce),
    .test_enable (scan_en),
    .we          (mac_we),
    .addr        (mac_addr),
    .wdata       (mac_wdata),
    .rdata       (mac_rdata)
  );

endmodule
