// ============================================================================
// cfe_icrc.sv : invariant CRC of the notification packet
// ============================================================================
module cfe_icrc (
  input  logic         clk,

  input  logic         first_load,
  input  logic [255:0] first_record,
  input  logic [23:0]  first_qp,

  input  logic         second_load,
  input  logic [127:0] peer_ip,
  input  logic [127:0] src_ip,
  input  logic [15:0]  udp_source_port,

  output logic [31:0]  icrc
);

  // The CRC runs over eight bytes of 0xFF and packet bytes 14 to 105, so
  // packet byte i is message byte i - 6. Message bit 8j + k is bit k of
  // message byte j, in the order in which the reflected CRC takes them.
  localparam int          MESSAGE_BYTES = 100;
  localparam int          MESSAGE_BITS  = 8 * MESSAGE_BYTES;
  localparam logic [31:0] POLYNOMIAL    = 32'hEDB8_8320;

  typedef logic [MESSAGE_BITS-1:0] message_t;

  // --------------------------------------------------------------------------
  // Linear algebra of the CRC
  // --------------------------------------------------------------------------
  // With a fixed length the CRC is a constant combined by XOR with a linear
  // function of the variable bits. Row k of the matrix marks the message bits
  // that flip CRC bit k. A one at message bit p reaches the end of the message
  // as the polynomial shifted through the 799 - p zero bits that follow it.
  function automatic logic [31:0][MESSAGE_BITS-1:0] crc_matrix();
    logic [31:0] column;
    column = POLYNOMIAL;
    for (int position = MESSAGE_BITS - 1; position >= 0; position--) begin
      for (int row = 0; row < 32; row++) begin
        crc_matrix[row][position] = column[row];
      end
      column = {1'b0, column[31:1]} ^ (column[0] ? POLYNOMIAL : 32'h0);
    end
  endfunction

  function automatic logic [31:0] crc_of(input message_t message);
    logic [31:0] state;
    state = 32'hFFFF_FFFF;
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      state = {1'b0, state[31:1]} ^ ((state[0] ^ message[position]) ? POLYNOMIAL : 32'h0);
    end
    return ~state;
  endfunction

  // Fixed bytes, with the masked fields read as ones
  function automatic message_t fixed_message();
    message_t message;
    message = '0;
    for (int j = 0; j < 8; j++) begin
      message[8*j +: 8] = 8'hFF;
    end
    message[8*8  +: 8] = 8'h6F;
    message[8*9  +: 8] = 8'hFF;
    message[8*10 +: 8] = 8'hFF;
    message[8*11 +: 8] = 8'hFF;
    message[8*12 +: 8] = 8'h00;
    message[8*13 +: 8] = 8'h38;
    message[8*14 +: 8] = 8'h11;
    message[8*15 +: 8] = 8'hFF;
    message[8*50 +: 8] = 8'h12;
    message[8*51 +: 8] = 8'hB7;
    message[8*52 +: 8] = 8'h00;
    message[8*53 +: 8] = 8'h38;
    message[8*54 +: 8] = 8'hFF;
    message[8*55 +: 8] = 8'hFF;
    message[8*56 +: 8] = 8'h81;
    message[8*57 +: 8] = 8'h00;
    message[8*58 +: 8] = 8'hFF;
    message[8*59 +: 8] = 8'hFF;
    message[8*60 +: 8] = 8'hFF;
    message[8*64 +: 8] = 8'h00;
    return message;
  endfunction

  // Message bit p falls in part p modulo PARTS. Each tree then takes about a
  // quarter of the variable bits.
  localparam int PARTS = 4;

  function automatic logic [PARTS-1:0][MESSAGE_BITS-1:0] part_masks();
    part_masks = '0;
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      part_masks[position % PARTS][position] = 1'b1;
    end
  endfunction

  localparam logic [31:0][MESSAGE_BITS-1:0]      MATRIX   = crc_matrix();
  localparam logic [PARTS-1:0][MESSAGE_BITS-1:0] PART     = part_masks();
  localparam logic [31:0]                        CRC_BASE = crc_of(fixed_message());

  message_t               first_message;
  message_t               second_message;
  logic [PARTS-1:0][31:0] first_part;
  logic [PARTS-1:0][31:0] second_part;
  logic [PARTS-1:0][31:0] record_sums;
  logic [PARTS-1:0][31:0] second_sums;
  logic [31:0]            record_total;
  logic [31:0]            second_total;
  logic [31:0]            first_sum;

  // --------------------------------------------------------------------------
  // First stage: record, PSN and destination QP
  // --------------------------------------------------------------------------
  // The parts are summed in every cycle and joined at the load. The record
  // and QP are held at the inputs for at least one cycle before the load,
  // because the peer stage and the builder both move only at the end of a
  // slot, so the sums are always those of the record being loaded.
  always_comb begin
    first_message = '0;
    for (int k = 0; k < 3; k++) begin
      first_message[8*(61+k) +: 8] = first_qp[23-8*k -: 8];
      first_message[8*(65+k) +: 8] = first_record[39-8*k -: 8];
    end
    for (int k = 0; k < 32; k++) begin
      first_message[8*(68+k) +: 8] = first_record[8*k +: 8];
    end
  end

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int row = 0; row < 32; row++) begin
        first_part[part][row] = ^(first_message & MATRIX[row] & PART[part]);
      end
    end
  end

  always_ff @(posedge clk) begin
    record_sums <= first_part;
  end

  always_comb begin
    record_total = '0;
    for (int part = 0; part < PARTS; part++) begin
      record_total = record_total ^ record_sums[part];
    end
  end

  always_ff @(posedge clk) begin
    if (first_load) begin
      first_sum <= record_total;
    end
  end

  // --------------------------------------------------------------------------
  // Second stage: destination address and source fields
  // --------------------------------------------------------------------------
  // The parts meet the first sum in the cycle of the second beat
  always_comb begin
    second_message = '0;
    for (int k = 0; k < 16; k++) begin
      second_message[8*(16+k) +: 8] = src_ip[127-8*k -: 8];
      second_message[8*(32+k) +: 8] = peer_ip[127-8*k -: 8];
    end
    second_message[8*48 +: 8] = udp_source_port[15:8];
    second_message[8*49 +: 8] = udp_source_port[7:0];
  end

  always_comb begin
    for (int part = 0; part < PARTS; part++) begin
      for (int row = 0; row < 32; row++) begin
        second_part[part][row] = ^(second_message & MATRIX[row] & PART[part]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (second_load) begin
      second_sums <= second_part;
    end
  end

  always_comb begin
    second_total = '0;
    for (int part = 0; part < PARTS; part++) begin
      second_total = second_total ^ second_sums[part];
    end
  end

  assign icrc = first_sum ^ second_total ^ CRC_BASE;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  record_held : assert property (@(posedge clk)
                                 first_load |-> first_record == $past(first_record) && first_qp == $past(first_qp));

endmodule
