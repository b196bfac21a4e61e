// ============================================================================
// scan_out_tb.sv : scan_out gated by scan_en, functional and scan
// ============================================================================
`timescale 1ns/1ps

module scan_out_tb;

  localparam realtime CLK_PERIOD   = 0.84;
  localparam realtime HCLK_PERIOD  = 1.333;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime STROBE_DELAY = 5.0;
  localparam realtime TIME_LIMIT   = 200000.0;
  localparam int      RESET_CYCLES = 8;
  localparam int      EVENTS       = 100;
  localparam int      BURST        = 8;
  localparam int      EVENT_GAP    = 10;
  localparam int      WAIT_LIMIT   = 2000;
  localparam int      OFF_CYCLES   = 60;
  localparam int      SCAN_BITS    = 21;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic                 clk = 1'b0;
  logic                 rst_n = 1'bx;
  logic                 ev0_valid = 1'b0;
  logic                 ev1_valid = 1'b0;
  logic                 ev2_valid = 1'b0;
  logic                 ev3_valid = 1'b0;
  logic [127:0]         ev0_data = '0;
  logic [127:0]         ev1_data = '0;
  logic [127:0]         ev2_data = '0;
  logic [127:0]         ev3_data = '0;
  wire                  ev0_ready;
  wire                  ev1_ready;
  wire                  ev2_ready;
  wire                  ev3_ready;
  wire                  m_axis_tvalid;
  logic                 m_axis_tready = 1'b1;
  wire  [511:0]         m_axis_tdata;
  wire  [63:0]          m_axis_tkeep;
  wire                  m_axis_tlast;
  logic                 hclk = 1'b0;
  logic                 hresetn = 1'bx;
  wire                  hsel;
  wire  [31:0]          haddr;
  wire  [1:0]           htrans;
  wire                  hwrite;
  wire  [2:0]           hsize;
  wire  [2:0]           hburst;
  wire  [3:0]           hprot;
  wire  [31:0]          hwdata;
  wire                  hready;
  wire                  hreadyout;
  wire  [31:0]          hrdata;
  wire                  hresp;
  logic                 pmc_p23_off_req = 1'b1;
  logic                 pmc_p23_pwr_ok = 1'b0;
  wire                  pmc_p23_off_ack;
  logic                 scan_en = 1'b0;
  logic [SCAN_BITS-1:0] scan_in = '0;
  wire  [SCAN_BITS-1:0] scan_out;

  // The scan part stops these and drives both clocks itself
  bit free_clocks = 1'b1;

  always #(CLK_PERIOD / 2) if (free_clocks) clk = ~clk;
  always #(HCLK_PERIOD / 2) if (free_clocks) hclk = ~hclk;

  cfe_top dut (.*);

  gate_ahb_master bus (
    .hclk      (hclk),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hburst    (hburst),
    .hprot     (hprot),
    .hwdata    (hwdata),
    .hready    (hready),
    .hreadyout (hreadyout),
    .hrdata    (hrdata),
    .hresp     (hresp)
  );

  `include "power_state.svh"
  `include "scan_out_chains.svh"
  `include "scan_out_boot.svh"

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------
  localparam int P23_OFF_FROM_BOOT = 0;
  localparam int PWR_ON_TRAFFIC    = 1;
  localparam int OFF_AND_WAKE      = 2;
  localparam int SCAN_LOAD         = 3;
  localparam int SCAN_CAPTURE      = 4;
  localparam int SCAN_UNLOAD       = 5;
  localparam int PHASES            = 6;

  int phase = -1;

  function automatic string phase_name(int index);
    case (index)
      P23_OFF_FROM_BOOT: return "p23_off_from_boot";
      PWR_ON_TRAFFIC:    return "pwr_on_traffic";
      OFF_AND_WAKE:      return "off_and_wake";
      SCAN_LOAD:         return "scan_load";
      SCAN_CAPTURE:      return "scan_capture";
      SCAN_UNLOAD:       return "scan_unload";
      default:           return "none";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Failures
  // --------------------------------------------------------------------------
  int                   failures [PHASES];
  bit [SCAN_BITS-1:0]   failed_bits [PHASES];
  string                first_failure [PHASES];
  string                overall_first = "";
  int                   samples [PHASES];
  realtime              phase_start [PHASES];
  realtime              phase_end [PHASES];

  function automatic void fail(int bit_index, logic value, string note);
    string text;
    failures[phase]++;
    if (failed_bits[phase][bit_index]) return;

    // Text only for the first failure of a bit in a phase
    failed_bits[phase][bit_index] = 1'b1;
    text = $sformatf("scan_out[%0d] is %b at %0.3f ns in phase %s, %s", bit_index, value, $realtime,
                     phase_name(phase), note);
    if (failures[phase] == 1) begin
      first_failure[phase] = text;
      $display("scan-out: first failure: %s", text);
    end else begin
      $display("scan-out: first failure of bit %0d: %s", bit_index, text);
    end
    if (overall_first == "") overall_first = text;
  endfunction

  // --------------------------------------------------------------------------
  // scan_out with scan_en low
  // --------------------------------------------------------------------------
  // Checked from the end of reset, when rst_n and hresetn are both high, on
  // every edge of both clocks and on every change of scan_out. The check
  // after scan_en falls waits 1 ps, so that the gate has settled.
  wire out_of_reset = rst_n === 1'b1 && hresetn === 1'b1;

  function automatic void check_low(string note);
    if (phase < 0 || !out_of_reset || scan_en !== 1'b0) return;
    samples[phase]++;
    for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
      if (scan_out[bit_index] !== 1'b0) fail(bit_index, scan_out[bit_index], note);
    end
  endfunction

  always @(clk) check_low("scan_en low, clk edge");
  always @(hclk) check_low("scan_en low, hclk edge");
  always @(scan_out) check_low("scan_en low, scan_out changed");
  always @(negedge scan_en) #0.001 check_low("scan_en low, 1 ps after it fell");

  // --------------------------------------------------------------------------
  // VDD_P23
  // --------------------------------------------------------------------------
  // While the supply is cut the outputs of slices 2 and 3 are forced unknown
  // and their flops are made unknown on every clock, as in the power-off bench
  logic vdd_p23_on = 1'b1;

  task automatic cut_supply();
    vdd_p23_on = 1'b0;
    supply_lost();
  endtask

  task automatic restore_supply();
    vdd_p23_on = 1'b1;
    supply_back();
  endtask

  always @(posedge clk) begin
    if (!vdd_p23_on) scramble_switched();
  end

  // --------------------------------------------------------------------------
  // Event ports
  // --------------------------------------------------------------------------
  logic [127:0] events [4 * EVENTS];
  int           sent [4];
  int           never_taken = 0;

  task automatic load_events();
    string name;
    for (int slice = 0; slice < 4; slice++) begin
      name = $sformatf("tests/cases/top_events_%0d.hex", slice);
      $readmemh(name, events, slice * EVENTS, slice * EVENTS + EVENTS - 1);
    end
  endtask

  task automatic drive_event(int slice, logic valid, logic [127:0] data);
    case (slice)
      0: begin ev0_valid = valid; ev0_data = data; end
      1: begin ev1_valid = valid; ev1_data = data; end
      2: begin ev2_valid = valid; ev2_data = data; end
      default: begin ev3_valid = valid; ev3_data = data; end
    endcase
  endtask

  function automatic logic ready_of(int slice);
    case (slice)
      0: return ev0_ready;
      1: return ev1_ready;
      2: return ev2_ready;
      default: return ev3_ready;
    endcase
  endfunction

  // Events of a slice are ten cycles apart, as the vectors were made for
  task automatic send_events(int slice, int first, int count);
    for (int index = first; index < first + count; index++) begin
      int waited = 0;
      @(negedge clk);
      drive_event(slice, 1'b1, events[slice * EVENTS + index % EVENTS]);
      while (ready_of(slice) !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          never_taken++;
          drive_event(slice, 1'b0, '0);
          return;
        end
      end
      sent[slice]++;
      @(negedge clk);
      drive_event(slice, 1'b0, '0);
      repeat (EVENT_GAP - 2) @(negedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Register accesses
  // --------------------------------------------------------------------------
  logic [31:0] read_data;
  logic        read_error;

  task automatic bus_traffic(int rounds);
    for (int round = 0; round < rounds; round++) begin
      bus.write_word(32'h0000_0008, 32'h5E00_0001);
      bus.write_word(32'h0000_000C, 32'h0000_0200);
      bus.write_word(32'h0000_0010, 32'hFD00_0000);
      bus.write_word(32'h0000_001C, 32'h0000_0001);
      bus.read_word(32'h0000_0000, read_data, read_error);
      bus.read_word(32'h0000_0040, read_data, read_error);
      bus.read_word(32'h0000_0030, read_data, read_error);
      for (int slice = 0; slice < 4; slice++) begin
        bus.write_word(32'h0000_1008 + 32'h400 * slice, 32'h0000_0000);
        bus.read_word(32'h0000_1010 + 32'h400 * slice, read_data, read_error);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset and power handshake
  // --------------------------------------------------------------------------
  // Every always-on flop is made unknown before each reset, as at power-up.
  // hresetn is released after a rising edge of hclk, with the bus idle.
  task automatic boot(bit p23_on);
    end_phase();
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.1;
    scramble_always_on();
    if (p23_on) begin
      if (!vdd_p23_on) restore_supply();
      pmc_p23_off_req = 1'b0;
      pmc_p23_pwr_ok = 1'b1;
    end else begin
      pmc_p23_off_req = 1'b1;
      pmc_p23_pwr_ok = 1'b0;
      if (vdd_p23_on) cut_supply();
    end
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  int ready_waits = 0;
  int handshake_faults = 0;

  task automatic wait_running();
    int waited = 0;
    while (!(ev2_ready === 1'b1 && ev3_ready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) handshake_faults++;
    ready_waits = waited;
  endtask

  task automatic power_down();
    int waited = 0;
    pmc_p23_off_req = 1'b1;
    while (pmc_p23_off_ack !== 1'b1 && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) handshake_faults++;
    pmc_p23_pwr_ok = 1'b0;
    repeat (2) @(negedge clk);
    cut_supply();
  endtask

  task automatic power_up();
    restore_supply();
    repeat (10) @(negedge clk);
    pmc_p23_pwr_ok = 1'b1;
    repeat (10) @(negedge clk);
    pmc_p23_off_req = 1'b0;
  endtask

  function automatic void end_phase();
    if (phase >= 0) phase_end[phase] = $realtime;
    phase = -1;
  endfunction

  function automatic void begin_phase(int index);
    end_phase();
    phase = index;
    phase_start[index] = $realtime;
  endfunction

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  logic [LONGEST-1:0] pattern [CHAINS];
  logic [LONGEST-1:0] before_load [CHAINS];
  logic [LONGEST-1:0] state [CHAINS];
  int                 strobes = 0;
  int                 flops_checked = 0;
  int                 unknown_captured = 0;

  // Bit of a chain at a position, from its flop's QN and the report's mark
  function automatic logic chain_bit(logic [LONGEST-1:0] flops [CHAINS], int chain, int position);
    return ~flops[chain][position] ^ MARKS[chain][position];
  endfunction

  task automatic pulse();
    clk = 1'b1;
    hclk = 1'b1;
    #(SHIFT_PERIOD / 2);
    clk = 1'b0;
    hclk = 1'b0;
  endtask

  // Bit k of the unload, or of the load's shift-out, is the flop k places
  // from the end of the chain
  task automatic strobe(logic [LONGEST-1:0] flops [CHAINS], int shift, string note);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (shift < LENGTH[chain]) begin
        logic expected;
        expected = chain_bit(flops, chain, LENGTH[chain] - 1 - shift);
        strobes++;
        if (scan_out[chain] !== expected) begin
          fail(chain, scan_out[chain], $sformatf("scan_en high, %s bit %0d, expected %b", note, shift, expected));
        end
      end
    end
  endtask

  task automatic scan_test();
    // Clocks stop low at 100 MHz timing
    @(negedge clk);
    free_clocks = 1'b0;
    clk = 1'b0;
    hclk = 1'b0;
    #SHIFT_PERIOD;

    foreach (pattern[chain]) begin
      for (int position = 0; position < LONGEST; position++) pattern[chain][position] = $urandom_range(1);
    end

    // Load, strobing the old contents as they leave
    begin_phase(SCAN_LOAD);
    read_chains(before_load);
    scan_en = 1'b1;
    #STROBE_DELAY;
    for (int shift = 0; shift < LONGEST; shift++) begin
      strobe(before_load, shift, "load shift-out");
      foreach (pattern[chain]) scan_in[chain] = pattern[chain][LONGEST - 1 - shift];
      #(SHIFT_PERIOD - STROBE_DELAY);
      pulse();
    end
    read_chains(state);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        flops_checked++;
        if (chain_bit(state, chain, position) !== pattern[chain][position]) begin
          fail(chain, scan_out[chain], $sformatf("scan_en high, flop %0d of the chain not loaded", position));
        end
      end
    end

    // Capture by one edge of each clock
    #2.0;
    begin_phase(SCAN_CAPTURE);
    scan_en = 1'b0;
    #3.0;
    pulse();
    #1.0;
    read_chains(state);
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if ($isunknown(state[chain][position])) unknown_captured++;
      end
    end

    // Unload, the first bit strobed before the first shift edge
    #1.0;
    begin_phase(SCAN_UNLOAD);
    scan_en = 1'b1;
    scan_in = '0;
    #STROBE_DELAY;
    strobe(state, 0, "5 ns after scan_en rose, unload");
    #(SHIFT_PERIOD - STROBE_DELAY - 0.5);
    strobe(state, 0, "just before the first shift edge, unload");
    #0.5;
    for (int shift = 1; shift < LONGEST; shift++) begin
      pulse();
      strobe(state, shift, "unload");
      #(SHIFT_PERIOD / 2);
    end
    end_phase();
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  initial begin
    load_tables();
    load_events();

    // Two-port configuration: VDD_P23 off from boot
    boot(1'b0);
    begin_phase(P23_OFF_FROM_BOOT);
    fork
      send_events(0, 0, BURST);
      send_events(1, 0, BURST);
      bus_traffic(1);
    join
    repeat (20) @(negedge clk);

    // VDD_P23 on from boot, slices 2 and 3 woken, traffic on all ports
    boot(1'b1);
    begin_phase(PWR_ON_TRAFFIC);
    wait_running();
    fork
      send_events(0, 0, BURST);
      send_events(1, 0, BURST);
      send_events(2, 0, BURST);
      send_events(3, 0, BURST);
      bus_traffic(1);
    join

    // Off request under traffic, cut, power good, wake and traffic again
    begin_phase(OFF_AND_WAKE);
    fork
      send_events(0, BURST, BURST);
      send_events(1, BURST, BURST);
      send_events(2, BURST, BURST);
      send_events(3, BURST, BURST);
      begin
        repeat (30) @(negedge clk);
        power_down();
        fork
          bus_traffic(1);
          repeat (OFF_CYCLES) @(negedge clk);
        join
        power_up();
        wait_running();
      end
    join
    fork
      send_events(0, 2 * BURST, BURST);
      send_events(1, 2 * BURST, BURST);
      send_events(2, 2 * BURST, BURST);
      send_events(3, 2 * BURST, BURST);
      bus_traffic(1);
    join
    repeat (20) @(negedge clk);

    scan_test();
    report();
    $finish;
  end

  initial begin
    #TIME_LIMIT;
    $display("scan-out: time limit of %0.0f ns reached in phase %s", TIME_LIMIT, phase_name(phase));
    $display("RESULT FAIL time limit reached in phase %s", phase_name(phase));
    $finish;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  task automatic report();
    int    total = 0;
    int    low_samples = 0;
    string summary = "";

    for (int index = 0; index < PHASES; index++) begin
      string bits = "";
      for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
        if (failed_bits[index][bit_index]) bits = {bits, $sformatf(" %0d", bit_index)};
      end
      $display("scan-out: phase %-17s %9.1f to %9.1f ns, %6d scan_en-low samples, %6d failures%s",
               phase_name(index), phase_start[index], phase_end[index], samples[index], failures[index],
               failures[index] == 0 ? "" : {", bits", bits});
      if (failures[index] != 0) begin
        $display("scan-out:   first: %s", first_failure[index]);
        summary = {summary, summary == "" ? "" : ", ", $sformatf("%s %0d", phase_name(index), failures[index])};
      end
      total += failures[index];
      if (index < SCAN_LOAD || index == SCAN_CAPTURE) low_samples += samples[index];
    end
    $display("scan-out: events taken %0d/%0d/%0d/%0d, %0d never taken, %0d AHB accesses (%0d ERROR, %0d timed out), slices 2 and 3 ready %0d cycles after the last wake",
             sent[0], sent[1], sent[2], sent[3], never_taken, bus.accesses, bus.errors, bus.timeouts, ready_waits);

    // The checks mean little if the traffic or the sequence stalled
    if (total == 0 && (never_taken != 0 || handshake_faults != 0 || bus.timeouts != 0)) begin
      $display("RESULT FAIL no scan_out failure, but the run stalled: %0d events never taken, %0d handshake time-outs, %0d AHB time-outs",
               never_taken, handshake_faults, bus.timeouts);
    end else if (total == 0) begin
      $display("RESULT PASS scan_out 0 in %0d scan_en-low samples from the end of reset in phases p23_off_from_boot, pwr_on_traffic, off_and_wake and scan_capture; load, capture and unload of %0d chains at %0.0f ns, %0d flops loaded, %0d bits strobed as the flops held (%0d captured unknown), first unload bit at 5 ns after scan_en rose",
               low_samples, CHAINS, SHIFT_PERIOD, flops_checked, strobes, unknown_captured);
    end else begin
      $display("RESULT FAIL first failure: %s; failures a phase: %s", overall_first, summary);
      $error("scan_out check failed");
    end
  endtask

endmodule
