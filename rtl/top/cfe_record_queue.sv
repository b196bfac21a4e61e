// ============================================================================
// cfe_record_queue.sv : record link landing and queue of one slice
// ============================================================================
module cfe_record_queue (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         fb_valid,
  input  logic         fb_last,
  input  logic [127:0] fb_data,
  output logic         fb_ready,

  output logic         head_valid_next,
  output logic         second_valid_next,
  output logic [176:0] head_record,
  input  logic         pop,
  output logic         empty
);

  // Compact record, reserved fields dropped:
  //   [96:0]    first beat  {owd, arrival, psn, flow}
  //   [176:97]  second beat {gradient, rate, marked, gradient average}
  localparam int ENTRIES     = 4;
  localparam int BEATS       = 2 * ENTRIES;
  localparam int FIRST_BITS  = 97;
  localparam int SECOND_BITS = 80;

  // fb_ready is raised only with room for four beats after this cycle. Three
  // can still come under the fb_ready values already sent (one register on
  // each side of the boundary), and one more because fb_ready itself is a
  // register. The landing register counts as occupied.
  //
  // Eight beats of storage keep that rule from blocking the link. A queue
  // without a whole record holds at most two beats (a first beat and one on
  // the landing register), so it always has room for four more and fb_ready
  // is high in the next cycle. A slice that stopped after a first beat can
  // then always send the second. Eight beats also cover the loop from a pop
  // to the next beat landing, so one slice alone keeps fb_ready high at one
  // record every two cycles.
  localparam int ROOM = 4;

  logic                   link_valid;
  logic                   write_first;
  logic                   write_second;
  logic [111:0]           link_data;

  logic [FIRST_BITS-1:0]  first_half  [ENTRIES];
  logic [SECOND_BITS-1:0] second_half [ENTRIES];
  logic [ENTRIES-1:0]     write_slot;
  logic [ENTRIES-1:0]     landing_slot;
  logic [ENTRIES-1:0]     first_enable;
  logic [ENTRIES-1:0]     second_enable;
  logic [1:0]             read_index;
  logic [2:0]             records;
  logic [2:0]             records_kept;
  logic [2:0]             records_popped;
  logic                   one_kept;
  logic                   one_popped;
  logic                   two_kept;
  logic                   two_popped;
  logic                   holds_one;
  logic                   holds_two;
  logic                   partial;
  logic [3:0]             beats_held;
  logic                   room_kept;
  logic                   room_freed;

  // --------------------------------------------------------------------------
  // Landing register
  // --------------------------------------------------------------------------
  // The beat is decoded on its way in, down to the entry it will be written
  // to, so that the arbiter and the wide write enables start from registers
  assign landing_slot = write_second ? {write_slot[ENTRIES-2:0], write_slot[ENTRIES-1]} : write_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first   <= 1'b0;
      write_second  <= 1'b0;
      first_enable  <= '0;
      second_enable <= '0;
    end else begin
      write_first   <= fb_valid && !fb_last;
      write_second  <= fb_valid && fb_last;
      first_enable  <= (fb_valid && !fb_last) ? landing_slot : '0;
      second_enable <= (fb_valid && fb_last) ? landing_slot : '0;
    end
  end

  // Bits [63:48] are reserved in both beats and are not kept
  always_ff @(posedge clk) begin
    link_data <= {fb_data[127:64], fb_data[47:0]};
  end

  assign link_valid = write_first || write_second;

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (first_enable[entry]) begin
        first_half[entry] <= {link_data[111:48], link_data[39:16], link_data[8:0]};
      end
      if (second_enable[entry]) begin
        second_half[entry] <= {link_data[79:48], link_data[47:0]};
      end
    end
  end

  // Count and its flags for both outcomes of the pop
  assign records_kept   = write_second ? records + 3'd1 : records;
  assign records_popped = write_second ? records : records - 3'd1;
  assign one_kept       = (records_kept != 3'd0);
  assign one_popped     = (records_popped != 3'd0);
  assign two_kept       = (records_kept >= 3'd2);
  assign two_popped     = (records_popped >= 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_slot <= ENTRIES'(1);
      read_index <= '0;
      records    <= '0;
      holds_one  <= 1'b0;
      holds_two  <= 1'b0;
      partial    <= 1'b0;
    end else begin
      records   <= pop ? records_popped : records_kept;
      holds_one <= pop ? one_popped : one_kept;
      holds_two <= pop ? two_popped : two_kept;
      if (write_first) begin
        partial <= 1'b1;
      end
      if (write_second) begin
        partial    <= 1'b0;
        write_slot <= landing_slot;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  // Head valid after this cycle, without a pop and with one
  assign head_valid_next   = holds_one || write_second;
  assign second_valid_next = holds_two || (holds_one && write_second);
  assign head_record       = {second_half[read_index], first_half[read_index]};
  assign empty             = !holds_one && !partial && !link_valid;

  // --------------------------------------------------------------------------
  // Link credit
  // --------------------------------------------------------------------------
  // Both outcomes of the pop are compared ahead, because the pop follows the
  // return path read data late in the cycle.
  assign beats_held = {records, 1'b0} + {3'b000, partial} + {3'b000, link_valid};
  assign room_kept  = (beats_held <= 4'(BEATS - ROOM));
  assign room_freed = (beats_held <= 4'(BEATS - ROOM + 2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_ready <= 1'b0;
    end else begin
      fb_ready <= room_kept || (pop && room_freed);
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // A first beat needs a free entry, or the head leaving in the same cycle
  entry_overflow : assert property (@(posedge clk) disable iff (!rst_n)
                                    write_first |-> (records != 3'(ENTRIES)) || pop);

  // A pop takes a whole record
  entry_underflow : assert property (@(posedge clk) disable iff (!rst_n)
                                     pop |-> holds_one);

  // Without a whole record queued the link must open again at once. The
  // first cycle out of reset is left out, since fb_ready leaves its reset
  // value one cycle later.
  link_open : assert property (@(posedge clk) disable iff (!rst_n)
                               (records == 3'd0) && $past(rst_n) |=> fb_ready);

  // The registered enables follow the write slot
  enable_slot : assert property (@(posedge clk) disable iff (!rst_n)
                                 first_enable == (write_first ? write_slot : '0)
                                 && second_enable == (write_second ? write_slot : '0));

  // The flags follow the count
  count_flags : assert property (@(posedge clk) disable iff (!rst_n)
                                 holds_one == (records != 3'd0) && holds_two == (records >= 3'd2));

endmodule
