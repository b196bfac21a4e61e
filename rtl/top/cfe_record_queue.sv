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
  // Two records per slice keep the builder at its full rate whenever two or
  // more slices send. One slice alone gets a record every four cycles.
  localparam int ENTRIES     = 2;
  localparam int BEATS       = 2 * ENTRIES;
  localparam int FIRST_BITS  = 97;
  localparam int SECOND_BITS = 80;

  // fb_ready is raised only with room for four beats after this cycle. Three
  // can still come under the fb_ready values already sent (one register on
  // each side of the boundary), and one more because fb_ready itself is a
  // register. The landing register counts as occupied.
  localparam int ROOM = 4;

  logic                   link_valid;
  logic                   link_last;
  logic [111:0]           link_data;

  logic [FIRST_BITS-1:0]  first_half  [ENTRIES];
  logic [SECOND_BITS-1:0] second_half [ENTRIES];
  logic                   write_index;
  logic                   read_index;
  logic [1:0]             records;
  logic [1:0]             records_next;
  logic                   partial;
  logic                   write_first;
  logic                   write_second;
  logic [3:0]             beats_held;
  logic [3:0]             beats_after;

  // --------------------------------------------------------------------------
  // Landing register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= fb_valid;
    end
  end

  // Bits [63:48] are reserved in both beats and are not kept
  always_ff @(posedge clk) begin
    link_last <= fb_last;
    link_data <= {fb_data[127:64], fb_data[47:0]};
  end

  // --------------------------------------------------------------------------
  // Storage
  // --------------------------------------------------------------------------
  assign write_first  = link_valid && !link_last;
  assign write_second = link_valid && link_last;

  always_ff @(posedge clk) begin
    if (write_first) begin
      first_half[write_index] <= {link_data[111:48], link_data[39:16], link_data[8:0]};
    end
    if (write_second) begin
      second_half[write_index] <= {link_data[79:48], link_data[47:0]};
    end
  end

  always_comb begin
    records_next = records;
    if (write_second && !pop) begin
      records_next = records + 2'd1;
    end else if (pop && !write_second) begin
      records_next = records - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      records     <= '0;
      partial     <= 1'b0;
    end else begin
      records <= records_next;
      if (write_first) begin
        partial <= 1'b1;
      end
      if (write_second) begin
        partial     <= 1'b0;
        write_index <= !write_index;
      end
      if (pop) begin
        read_index <= !read_index;
      end
    end
  end

  // Head valid after this cycle, without a pop and with one
  assign head_valid_next   = (records != 2'd0) || write_second;
  assign second_valid_next = (records == 2'd2) || (records != 2'd0 && write_second);
  assign head_record       = {second_half[read_index], first_half[read_index]};
  assign empty             = (records == 2'd0) && !partial && !link_valid;

  // --------------------------------------------------------------------------
  // Link credit
  // --------------------------------------------------------------------------
  assign beats_held  = {1'b0, records, 1'b0} + {3'b000, partial} + {3'b000, link_valid};
  assign beats_after = pop ? beats_held - 4'd2 : beats_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fb_ready <= 1'b0;
    end else begin
      fb_ready <= (beats_after <= 4'(BEATS - ROOM));
    end
  end

  // A first beat needs a free entry, or the head leaving in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n && write_first) begin
      assert (records != 2'(ENTRIES) || pop);
    end
  end

endmodule
