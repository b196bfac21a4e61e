// ============================================================================
// cfe_pkt_build.sv : notification packet assembly into two beats
// ============================================================================
module cfe_pkt_build (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         packet_load,
  input  logic [178:0] packet_record,
  input  logic [23:0]  packet_qp,
  input  logic [5:0]   packet_dscp,
  input  logic [47:0]  packet_mac,
  input  logic [127:0] packet_ip,
  output logic         packet_free,

  input  logic [47:0]  src_mac,
  input  logic [127:0] src_ip,
  input  logic [15:0]  udp_source_port,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  output logic         packet_sent
);

  logic               held;
  logic               second;
  logic [178:0]       held_record;
  logic [23:0]        held_qp;
  logic [5:0]         held_dscp;
  logic [47:0]        held_mac;
  logic [127:0]       held_ip;

  logic [255:0]       load_record;
  logic [255:0]       record;
  logic               first_taken;
  logic [31:0]        icrc;
  logic               beat_ready;
  logic [511:0]       beat_data;

  // --------------------------------------------------------------------------
  // Packet register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held   <= 1'b0;
      second <= 1'b0;
    end else if (packet_load) begin
      held   <= 1'b1;
      second <= 1'b0;
    end else if (held && beat_ready) begin
      held   <= !second;
      second <= !second;
    end
  end

  always_ff @(posedge clk) begin
    if (packet_load) begin
      held_record <= packet_record;
      held_qp     <= packet_qp;
      held_dscp   <= packet_dscp;
      held_mac    <= packet_mac;
      held_ip     <= packet_ip;
    end
  end

  assign packet_free = !held || (second && beat_ready);

  // --------------------------------------------------------------------------
  // Record with reserved fields restored
  // --------------------------------------------------------------------------
  function automatic logic [255:0] full_record(input logic [178:0] compact);
    return {32'h0, compact[176:145], 16'h0, compact[144:97], compact[96:33],
            24'h0, compact[32:9], compact[178:177], 5'h00, compact[8:0]};
  endfunction

  assign load_record = full_record(packet_record);
  assign record      = full_record(held_record);

  // --------------------------------------------------------------------------
  // ICRC
  // --------------------------------------------------------------------------
  // The source fields enter the CRC in the cycle in which they are copied
  // into the first beat. A write to those registers while a packet is built
  // then cannot make its header and its ICRC disagree.
  assign first_taken = held && !second && beat_ready;

  cfe_icrc u_icrc (
    .clk             (clk),
    .first_load      (packet_load),
    .first_record    (load_record),
    .first_qp        (packet_qp),
    .second_load     (first_taken),
    .peer_ip         (held_ip),
    .src_ip          (src_ip),
    .udp_source_port (udp_source_port),
    .icrc            (icrc)
  );

  // --------------------------------------------------------------------------
  // First beat, bytes 0 to 63
  // --------------------------------------------------------------------------
  function automatic logic [511:0] first_beat_of(input logic [47:0]  mac,
                                                 input logic [5:0]   dscp,
                                                 input logic [127:0] ip,
                                                 input logic [47:0]  source_mac,
                                                 input logic [127:0] source_ip,
                                                 input logic [15:0]  source_port);
    logic [63:0][7:0] beat;
    beat = '0;

    // Ethernet
    for (int k = 0; k < 6; k++) begin
      beat[k]     = mac[47-8*k -: 8];
      beat[6 + k] = source_mac[47-8*k -: 8];
    end
    beat[12] = 8'h86;
    beat[13] = 8'hDD;

    // IPv6
    beat[14] = {4'h6, dscp[5:2]};
    beat[15] = {dscp[1:0], 6'h00};
    beat[19] = 8'd56;
    beat[20] = 8'd17;
    beat[21] = 8'd64;
    for (int k = 0; k < 16; k++) begin
      beat[22 + k] = source_ip[127-8*k -: 8];
      beat[38 + k] = ip[127-8*k -: 8];
    end

    // UDP
    beat[54] = source_port[15:8];
    beat[55] = source_port[7:0];
    beat[56] = 8'h12;
    beat[57] = 8'hB7;
    beat[59] = 8'd56;

    // BTH opcode
    beat[62] = 8'h81;
    return beat;
  endfunction

  // --------------------------------------------------------------------------
  // Second beat, bytes 64 to 109
  // --------------------------------------------------------------------------
  function automatic logic [511:0] second_beat_of(input logic [23:0]  qp,
                                                  input logic [255:0] full,
                                                  input logic [31:0]  crc);
    logic [63:0][7:0] beat;
    beat = '0;

    // BTH
    beat[0] = 8'hFF;
    beat[1] = 8'hFF;
    for (int k = 0; k < 3; k++) begin
      beat[3 + k] = qp[23-8*k -: 8];
      beat[7 + k] = full[39-8*k -: 8];
    end

    // Payload, record byte k first
    for (int k = 0; k < 32; k++) begin
      beat[10 + k] = full[8*k +: 8];
    end

    // ICRC, least significant byte first
    for (int k = 0; k < 4; k++) begin
      beat[42 + k] = crc[8*k +: 8];
    end
    return beat;
  endfunction

  assign beat_data = second ? second_beat_of(held_qp, record, icrc)
                            : first_beat_of(held_mac, held_dscp, held_ip, src_mac, src_ip, udp_source_port);

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------
  // Bits that no field reaches and that hold the same value in both beats
  // are found here by building the beats from all-zero and all-one fields.
  // The output stage keeps no register for them.
  localparam logic [511:0] FIRST_LOW   = first_beat_of('0, '0, '0, '0, '0, '0);
  localparam logic [511:0] FIRST_HIGH  = first_beat_of('1, '1, '1, '1, '1, '1);
  localparam logic [511:0] SECOND_LOW  = second_beat_of('0, full_record('0), '0);
  localparam logic [511:0] SECOND_HIGH = second_beat_of('1, full_record('1), '1);
  localparam logic [511:0] FIXED       = ~(FIRST_LOW ^ FIRST_HIGH) & ~(SECOND_LOW ^ SECOND_HIGH)
                                         & ~(FIRST_LOW ^ SECOND_LOW);

  cfe_axis_out #(
    .FIXED       (FIXED),
    .FIXED_VALUE (FIRST_LOW)
  ) u_axis_out (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (held),
    .beat_last     (second),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .packet_sent   (packet_sent)
  );

endmodule
