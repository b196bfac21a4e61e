// ============================================================================
// cfe_slice_bounds_tb.sv : slice event spacing, idle and link hold
// ============================================================================
`timescale 1ns/1ps

module cfe_slice_bounds_tb;

  localparam int RESET_CYCLES = 8;
  localparam int INIT_LIMIT   = 400;
  localparam int ROUNDS       = 24;
  localparam int IN_FLIGHT    = 4;
  localparam int SPAN         = 8;
  localparam int FLOWS        = 6;
  localparam int RUN_LIMIT    = 40000;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ev_valid = 1'b0;
  wire          ev_ready;
  logic [127:0] ev_data = '0;
  wire          fb_valid;
  wire          fb_last;
  wire  [127:0] fb_data;
  logic         fb_ready = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          idle;
  wire          init_done;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

  realtime period_ns = 0.84;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.84;
    forever #(period_ns / 2) clk = ~clk;
  end

  cfe_slice dut (.*);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int           failures = 0;
  string        first_failure = "";
  int           cycle = 0;
  int           accepted = 0;
  int           records = 0;
  int           idle_cycles = 0;
  int           data_changes = 0;
  int           widest = 0;
  bit           live = 1'b0;
  logic [SPAN-2:0] accept_history = '0;
  logic [127:0] last_fb_data = '0;

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 10) $display("bounds: FAIL at cycle %0d: %s", cycle, message);
  endfunction

  // Values are read at the rising edge, before the slice's registers move
  always @(posedge clk) begin
    bit accept;
    int in_span;

    cycle++;
    accept = ev_valid && ev_ready;
    in_span = $countones({accept_history, accept});
    if (live) begin
      if (accept && accept_history[0]) fail("events accepted in two consecutive cycles");
      if (in_span > IN_FLIGHT) fail($sformatf("%0d events accepted within %0d cycles", in_span, SPAN));
      if (idle && fb_valid) fail("idle is high with a beat on the link");
      if (fb_data !== last_fb_data && fb_valid !== 1'b1) fail("fb_data changed without fb_valid");
      if (fb_data !== last_fb_data) data_changes++;
      if (idle) idle_cycles++;
      if (fb_valid && fb_last) records++;
    end
    if (in_span > widest) widest = in_span;
    if (accept) accepted++;
    accept_history = {accept_history[SPAN-3:0], accept};
    last_fb_data   = fb_data;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [31:0] now_units = 32'd1000;
  logic [23:0] next_psn = 24'd1;

  function automatic logic [127:0] new_event();
    logic [8:0]  flow;
    logic [31:0] owd;
    flow = ($urandom_range(0, 3) == 0) ? 9'($urandom_range(0, 511)) : 9'($urandom_range(0, FLOWS - 1));
    owd  = 32'($urandom_range(200, 900));
    now_units += 32'($urandom_range(1, 40));
    next_psn++;
    return {now_units - owd, now_units, 8'd0, 2'($urandom_range(0, 3)), 14'($urandom_range(64, 4096)),
            next_psn, 7'd0, flow};
  endfunction

  // One burst of events, with the link stalled at times and a counter read
  task automatic burst(int cycles, int valid_percent, int ready_percent);
    for (int step = 0; step < cycles; step++) begin
      @(negedge clk);
      if (!ev_valid || accept_history[0]) ev_data = new_event();
      ev_valid  = $urandom_range(0, 99) < valid_percent;
      fb_ready  = $urandom_range(0, 99) < ready_percent;
      reg_req   = step % 37 == 5;
      reg_write = 1'b0;
      reg_addr  = 8'($urandom_range(3, 7));
    end
    @(negedge clk);
    ev_valid = 1'b0;
    reg_req  = 1'b0;
  endtask

  task automatic drain(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      fb_ready = $urandom_range(0, 99) < 80;
    end
  endtask

  initial begin
    int seed;
    int waited;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    waited = 0;
    while (init_done !== 1'b1 && waited < INIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (init_done !== 1'b1) fail("init_done never rose");
    live = 1'b1;

    for (int round = 0; round < ROUNDS; round++) begin
      case (round % 3)
        0:       burst(300, 100, 90);
        1:       burst(300, 60, 40);
        default: burst(200, 100, 10);
      endcase
      drain($urandom_range(20, 80));
    end
    drain(100);
    report();
  end

  initial begin
    #(RUN_LIMIT * 1.0ns);
    fail("run timed out");
    report();
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // A run that never fills the span, never idles or sends no record judges
  // nothing, so it fails
  task automatic report();
    if (widest != IN_FLIGHT) fail($sformatf("at most %0d events accepted within %0d cycles", widest, SPAN));
    if (idle_cycles == 0) fail("idle never rose");
    if (records == 0) fail("no record was sent");
    if (failures == 0) begin
      $display("RESULT PASS %0d events, %0d records, %0d fb_data changes, %0d idle cycles, at most %0d events in %0d cycles",
               accepted, records, data_changes, idle_cycles, widest, SPAN);
      $display("BENCH PASS");
    end else begin
      $display("RESULT FAIL %0d faults in %0d cycles, first %s", failures, cycle, first_failure);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
