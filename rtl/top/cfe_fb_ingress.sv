// ============================================================================
// cfe_fb_ingress.sv : slice record queues and round-robin arbiter
// ============================================================================
module cfe_fb_ingress (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [3:0]        fb_valid,
  input  logic [3:0]        fb_last,
  input  logic [3:0][127:0] fb_data,
  output logic [3:0]        fb_ready,

  input  logic              slot_end,
  output logic              record_valid,
  output logic [178:0]      record,
  input  logic              record_take,

  output logic              p23_empty
);

  logic [3:0]        head_valid_next;
  logic [3:0]        second_valid_next;
  logic [3:0][2:0]   take_choice;
  logic [3:0][176:0] head_record;
  logic [3:0]        queue_empty;
  logic [3:0]        pop;

  logic              select_valid;
  logic [1:0]        select;
  logic [1:0]        last_taken;
  logic [1:0]        idle_select;
  logic              idle_found;
  logic [1:0]        take_select;
  logic              take_found;

  // --------------------------------------------------------------------------
  // Queues
  // --------------------------------------------------------------------------
  for (genvar slice = 0; slice < 4; slice++) begin : gen_queue
    cfe_record_queue u_queue (
      .clk               (clk),
      .rst_n             (rst_n),
      .fb_valid          (fb_valid[slice]),
      .fb_last           (fb_last[slice]),
      .fb_data           (fb_data[slice]),
      .fb_ready          (fb_ready[slice]),
      .head_valid_next   (head_valid_next[slice]),
      .second_valid_next (second_valid_next[slice]),
      .head_record       (head_record[slice]),
      .pop               (pop[slice]),
      .empty             (queue_empty[slice])
    );
  end

  assign p23_empty = queue_empty[2] && queue_empty[3];

  // --------------------------------------------------------------------------
  // Arbiter
  // --------------------------------------------------------------------------
  // The chosen record stays at the head of its queue while the lookup reads
  // its return path, and leaves only when the lookup takes it. A new choice
  // is made at the end of a slot. Both outcomes of the take are prepared
  // beforehand, because the take follows the return path read data.
  function automatic logic [2:0] round_robin(input logic [1:0] base, input logic [3:0] request);
    round_robin = {1'b0, base};
    for (int offset = 4; offset >= 1; offset--) begin
      if (request[2'(base + 2'(offset))]) begin
        round_robin = {1'b1, 2'(base + 2'(offset))};
      end
    end
  endfunction

  // The next choice is worked out for each possible selection in parallel
  // and picked by the selection last, which keeps the wide fan-out of select
  // off the round-robin logic
  for (genvar base = 0; base < 4; base++) begin : gen_take
    logic [3:0] valid_after_take;

    always_comb begin
      valid_after_take       = head_valid_next;
      valid_after_take[base] = second_valid_next[base];
    end

    assign take_choice[base] = round_robin(2'(base), valid_after_take);
  end

  assign {idle_found, idle_select} = round_robin(last_taken, head_valid_next);
  assign {take_found, take_select} = take_choice[select];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select       <= '0;
      last_taken   <= 2'd3;
    end else if (slot_end) begin
      if (record_take) begin
        last_taken   <= select;
        select_valid <= take_found;
        select       <= take_select;
      end else if (!select_valid) begin
        select_valid <= idle_found;
        select       <= idle_select;
      end
    end
  end

  always_comb begin
    pop         = '0;
    pop[select] = record_take;
  end

  // The slice number rides above the compact record and becomes record
  // bits [15:14] in the packet
  assign record_valid = select_valid;
  assign record       = {select, head_record[select]};

endmodule
