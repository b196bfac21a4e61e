// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  // Bits are compared over the last third, after two lengths of fill
  localparam int      SHIFTS = 3 * LONGEST;
  localparam int      WINDOW = LONGEST;
  localparam realtime PERIOD = 10.0;

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) hclk = ~hclk;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
`ifdef SCAN_TOP
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_en = 1'b0;
  logic         pmc_p23_off_req = 1'b0;
  logic         pmc_p23_pwr_ok = 1'b1;
  wire          pmc_p23_off_ack;
  wire  [3:0]   ev_ready;
  wire          m_axis_tvalid;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;

  cfe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ev0_valid       (1'b0),
    .ev0_ready       (ev_ready[0]),
    .ev0_data        (128'h0),
    .ev1_valid       (1'b0),
    .ev1_ready       (ev_ready[1]),
    .ev1_data        (128'h0),
    .ev2_valid       (1'b0),
    .ev2_ready       (ev_ready[2]),
    .ev2_data        (128'h0),
    .ev3_valid       (1'b0),
    .ev3_ready       (ev_ready[3]),
    .ev3_data        (128'h0),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (1'b1),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (1'b0),
    .haddr           (32'h0),
    .htrans          (2'b00),
    .hwrite          (1'b0),
    .hsize           (3'd2),
    .hburst          (3'd0),
    .hprot           (4'h0),
    .hwdata          (32'h0),
    .hready          (1'b1),
    .hreadyout       (hreadyout),
    .hrdata          (hrdata),
    .hresp           (hresp),
    .pmc_p23_off_req (pmc_p23_off_req),
    .pmc_p23_pwr_ok  (pmc_p23_pwr_ok),
    .pmc_p23_off_ack (pmc_p23_off_ack),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // The resets are released ahead of the shift only to leave the design in
  // a known state. Shift itself needs no reset and no RUN state: the slice
  // clock gates and the clamps of slices 2 and 3 pass while scan_en is high.
  task automatic prepare_shift();
    scan_in = '0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (16) @(negedge clk);
    scan_en = 1'b1;
  endtask
`else
  wire         ev_ready;
  wire         fb_valid;
  wire         fb_last;
  wire [127:0] fb_data;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire         idle;
  wire         init_done;

  cfe_slice dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .ev_valid  (1'b0),
    .ev_ready  (ev_ready),
    .ev_data   (128'h0),
    .fb_valid  (fb_valid),
    .fb_last   (fb_last),
    .fb_data   (fb_data),
    .fb_ready  (1'b0),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (8'h0),
    .reg_wdata (32'h0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .idle      (idle),
    .init_done (init_done),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  `include "flops.svh"

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  logic [SHIFTS-1:0]  sent [CHAINS];
  logic [SHIFTS-1:0]  seen [CHAINS];
  logic [LONGEST-1:0] state [CHAINS];

  // Cycles in which the isolation register held 1 while shifting
  int isolation_set = 0;

  task automatic shift();
    foreach (sent[chain]) begin
      for (int cycle = 0; cycle < SHIFTS; cycle++) sent[chain][cycle] = $urandom_range(1);
    end
    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      foreach (sent[chain]) scan_in[NUMBER[chain]] = sent[chain][cycle];
      @(posedge clk);
      #1;
      foreach (seen[chain]) seen[chain][cycle] = scan_out[NUMBER[chain]];
      if (ISOLATION_ON_CHAIN && isolation_qn() === 1'b0) isolation_set++;
    end
    read_flops(state);
  endtask

  initial begin
    `ifdef SCAN_TOP
    prepare_shift();
    `endif
    shift();
    judge();
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  // A bit presented before clock c appears at scan_out after clock c + d - 1
  // on a chain of d flops. Every delay up to two lengths is tried, with both
  // polarities, so a chain that is shorter or longer shows its real length.
  int found [CHAINS];
  int found_inverted [CHAINS];
  int fits [CHAINS];
  int unknown [CHAINS];
  int first_out [CHAINS];
  int wrong_flops [CHAINS];
  bit judged [CHAINS];

  function automatic bit passes(int chain);
    return judged[chain] && fits[chain] == 1 && found[chain] == LENGTH[chain]
           && found_inverted[chain] == INVERTS[chain] && unknown[chain] == 0 && wrong_flops[chain] == 0;
  endfunction

  task automatic judge();
    foreach (seen[chain]) begin
      judged[chain] = 1'b1;
      found[chain] = -1;
      fits[chain] = 0;
      unknown[chain] = 0;
      first_out[chain] = -1;
      wrong_flops[chain] = 0;

      for (int cycle = 0; cycle < SHIFTS; cycle++) begin
        if (first_out[chain] < 0 && !$isunknown(seen[chain][cycle])) first_out[chain] = cycle + 1;
        if (cycle >= LENGTH[chain] - 1 && $isunknown(seen[chain][cycle])) unknown[chain]++;
      end

      for (int delay = 1; delay <= 2 * LONGEST; delay++) begin
        for (int inverted = 0; inverted < 2; inverted++) begin
          logic [WINDOW-1:0] expected;
          expected = sent[chain][2 * LONGEST - delay + 1 +: WINDOW] ^ {WINDOW{inverted[0]}};
          if (seen[chain][2 * LONGEST +: WINDOW] === expected) begin
            found[chain] = delay;
            found_inverted[chain] = inverted;
            fits[chain]++;
          end
        end
      end

      for (int position = 0; position < LENGTH[chain]; position++) begin
        logic stored;
        stored = sent[chain][SHIFTS - 1 - position] ^ MARKS[chain][position];
        if (state[chain][position] !== ~stored) wrong_flops[chain]++;
      end
    end
  endtask

  task automatic report();
    int    failures = 0;
    int    read_back = 0;
    bit    unexercised = 1'b0;
    string lengths = "";
    string polarity = "";

    foreach (seen[chain]) begin
      string name;
      name = $sformatf("chain %0d", NUMBER[chain]);
      if (!judged[chain]) begin
        failures++;
        $display("scan: %s was not judged", name);
      end else if (!passes(chain)) begin
        failures++;
        $display("scan: %s FAILS: report %0d flops %s, measured %s, %0d unknown outputs, %0d flops not as reported",
                 name, LENGTH[chain], INVERTS[chain] ? "inverted" : "true",
                 fits[chain] == 0 ? "no delay that fits" :
                 $sformatf("%0d flops %s", found[chain], found_inverted[chain] ? "inverted" : "true"),
                 unknown[chain], wrong_flops[chain]);
      end else begin
        $display("scan: %s passes: %0d flops, output %s, first bit out after %0d clocks",
                 name, found[chain], found_inverted[chain] ? "inverted" : "true", first_out[chain]);
      end
      read_back += LENGTH[chain] - wrong_flops[chain];
      lengths = {lengths, chain == 0 ? "" : "/", $sformatf("%0d", found[chain])};
      polarity = {polarity, chain == 0 ? "" : "/", found[chain] < 0 ? "-" : found_inverted[chain] ? "inv" : "true"};
    end

    // The top's shift must see the clamps of slices 2 and 3 pass with the
    // isolation register set, or it has not exercised them
    `ifdef SCAN_TOP
    unexercised = isolation_set == 0;
    `endif

    if (failures == 0 && !unexercised) begin
      $display("RESULT PASS %0d chains, measured lengths %s as reported, output %s, %0d flops read back in report order, %0d shifts a pass at %0.0f ns%s",
               CHAINS, lengths, polarity, read_back, SHIFTS, PERIOD,
               ISOLATION_ON_CHAIN ? $sformatf(", isolation register set in %0d of them", isolation_set) : "");
    end else begin
      $display("RESULT FAIL %0d of %0d chains broken or not as reported, measured lengths %s, output %s%s",
               failures, CHAINS, lengths, polarity,
               !unexercised ? "" : ISOLATION_ON_CHAIN ? ", isolation register never set" : ", isolation register on no chain");
      $error("scan shift failed");
    end
  endtask

endmodule
