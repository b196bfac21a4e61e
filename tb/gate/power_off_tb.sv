// ============================================================================
// power_off_tb.sv : VDD_P23 off and on with slice netlists
// ============================================================================
`timescale 1ns/1ps

module power_off_tb;

  localparam realtime CLK_PERIOD   = 0.84;
  localparam realtime HCLK_PERIOD  = 1.333;
  localparam int      RESET_CYCLES = 8;
  localparam int      EVENTS       = 100;
  localparam int      MAX_PACKETS  = 256;
  localparam int      WAIT_LIMIT   = 20000;
  localparam int      OFF_CYCLES   = 200;
  localparam int      EVENT_GAP    = 10;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         ev0_valid = 1'b0;
  logic         ev1_valid = 1'b0;
  logic         ev2_valid = 1'b0;
  logic         ev3_valid = 1'b0;
  logic [127:0] ev0_data = '0;
  logic [127:0] ev1_data = '0;
  logic [127:0] ev2_data = '0;
  logic [127:0] ev3_data = '0;
  wire          ev0_ready;
  wire          ev1_ready;
  wire          ev2_ready;
  wire          ev3_ready;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire  [511:0] m_axis_tdata;
  wire  [63:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  logic         hclk = 1'b0;
  logic         hresetn = 1'bx;
  wire          hsel;
  wire  [31:0]  haddr;
  wire  [1:0]   htrans;
  wire          hwrite;
  wire  [2:0]   hsize;
  wire  [2:0]   hburst;
  wire  [3:0]   hprot;
  wire  [31:0]  hwdata;
  wire          hready;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  logic         pmc_p23_off_req = 1'b1;
  logic         pmc_p23_pwr_ok = 1'b0;
  wire          pmc_p23_off_ack;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  wire  [20:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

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

  // --------------------------------------------------------------------------
  // VDD_P23
  // --------------------------------------------------------------------------
  // While the supply is off every output of slices 2 and 3 is forced unknown,
  // their SRAM words are made unknown at the cut and their flops on every
  // clock, so that nothing they held survives.
  logic vdd_p23_on = 1'b1;
  int   off_windows = 0;
  int   off_cycles = 0;

  task automatic cut_supply(bit power_up = 1'b0);
    if (!power_up && pmc_p23_off_ack !== 1'b1) fail("supply cut while pmc_p23_off_ack is low");
    vdd_p23_on = 1'b0;
    supply_lost();
    off_windows++;
  endtask

  task automatic restore_supply();
    vdd_p23_on = 1'b1;
    supply_back();
  endtask

  always @(posedge clk) begin
    if (!vdd_p23_on) scramble_switched();
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("power: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  localparam int OUTPUT_BITS = 4 + 1 + 512 + 64 + 1 + 1 + 32 + 1 + 1 + 21;
  localparam int SCAN_BITS   = 21;
  localparam int CONTROLS    = 10;

  bit                      checking = 1'b0;
  bit                      watching = 1'b0;
  bit [ALWAYS_ON_BITS-1:0] was_known = '0;
  bit [ALWAYS_ON_BITS-1:0] ever_known = '0;
  bit [OUTPUT_BITS-1:0]    outputs_were_known = '0;
  bit [SCAN_BITS-1:0]      scan_lost_bits = '0;
  int                      lost_off = 0;
  int                      lost_on = 0;
  int                      outputs_lost = 0;
  int                      scan_lost_on = 0;
  int                      controls_unknown = 0;
  int                      clamps_unknown = 0;
  int                      scan_clamps_unknown_on = 0;
  int                      clamps_open_off = 0;
  int                      slice_known_off = 0;
  int                      ack_low_while_off = 0;
  int                      ready_while_off = 0;
  int                      cycle = 0;
  int                      watched_cycles = 0;

  wire [OUTPUT_BITS-1:0] top_outputs = {ev0_ready, ev1_ready, ev2_ready, ev3_ready, m_axis_tvalid,
                                        m_axis_tdata, m_axis_tkeep, m_axis_tlast, hreadyout, hrdata,
                                        hresp, pmc_p23_off_ack, scan_out};
  wire [CONTROLS-1:0]    controls = {ev0_ready, ev1_ready, ev2_ready, ev3_ready, m_axis_tvalid,
                                     m_axis_tlast, hreadyout, hresp, pmc_p23_off_ack, 1'b0};

  function automatic string output_name(int bit_index);
    if (bit_index < 21)  return $sformatf("scan_out[%0d]", bit_index);
    if (bit_index == 21) return "pmc_p23_off_ack";
    if (bit_index == 22) return "hresp";
    if (bit_index < 55)  return $sformatf("hrdata[%0d]", bit_index - 23);
    if (bit_index == 55) return "hreadyout";
    if (bit_index == 56) return "m_axis_tlast";
    if (bit_index < 121) return $sformatf("m_axis_tkeep[%0d]", bit_index - 57);
    if (bit_index < 633) return $sformatf("m_axis_tdata[%0d]", bit_index - 121);
    if (bit_index == 633) return "m_axis_tvalid";
    return $sformatf("ev%0d_ready", 637 - bit_index);
  endfunction

  // Outputs and the always-on side of the clamps are checked from the end of
  // reset. The always-on state is watched from the end of the first traffic,
  // once the datapath registers that no reset clears have been loaded. A bit
  // that is known must not turn unknown again. Scan outputs count as faults
  // only with VDD_P23 off, because they serve shift alone.
  always @(negedge clk) begin
    if (checking) begin
      bit   [OUTPUT_BITS-1:0] out_high;
      bit   [OUTPUT_BITS-1:0] out_low;
      bit   [OUTPUT_BITS-1:0] out_known;
      bit   [OUTPUT_BITS-1:0] out_lost;
      logic [CLAMPS-1:0]      clamped;
      bit   [CLAMPS-1:0]      clamp_high;
      bit   [CLAMPS-1:0]      clamp_low;
      bit   [CLAMPS-1:0]      clamp_unknown;
      logic [CLAMPS-1:0]      raw;
      bit   [CLAMPS-1:0]      clamp_open;
      bit   [CLAMPS-1:0]      raw_known;

      cycle++;
      if (!vdd_p23_on) off_cycles++;

      out_high  = top_outputs;
      out_low   = ~top_outputs;
      out_known = out_high | out_low;
      out_lost  = outputs_were_known & ~out_known;
      if (vdd_p23_on && |out_lost[SCAN_BITS-1:0]) begin
        scan_lost_bits |= out_lost[SCAN_BITS-1:0];
        scan_lost_on++;
        out_lost[SCAN_BITS-1:0] = '0;
      end
      if (|out_lost) begin
        for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
          if (out_lost[bit_index] && outputs_lost < 10) begin
            $display("power: top output %s unknown at %0.3f ns, VDD_P23 %s",
                     output_name(bit_index), $realtime, vdd_p23_on ? "on" : "off");
          end
        end
        outputs_lost++;
      end
      outputs_were_known = out_known;

      if ($isunknown(controls)) begin
        if (controls_unknown == 0) $display("power: control output unknown at %0.3f ns: %b", $realtime, controls);
        controls_unknown++;
      end

      clamped       = clamp_outputs();
      clamp_high    = clamped;
      clamp_low     = ~clamped;
      clamp_unknown = ~(clamp_high | clamp_low);
      if (vdd_p23_on && |(clamp_unknown & SCAN_CLAMPS)) begin
        scan_clamps_unknown_on++;
        clamp_unknown &= ~SCAN_CLAMPS;
      end
      if (|clamp_unknown) begin
        for (int bit_index = 0; bit_index < CLAMPS; bit_index++) begin
          if (clamp_unknown[bit_index] && clamps_unknown < 10) begin
            $display("power: clamp output %s unknown at %0.3f ns, VDD_P23 %s",
                     clamp_name(bit_index), $realtime, vdd_p23_on ? "on" : "off");
          end
        end
        clamps_unknown++;
      end

      // With VDD_P23 off every clamp must hold 0 while its slice output,
      // which the bench forces, stays unknown
      if (!vdd_p23_on) begin
        raw = clamp_inputs();
        for (int bit_index = 0; bit_index < CLAMPS; bit_index++) begin
          clamp_open[bit_index] = clamped[bit_index] !== 1'b0;
          raw_known[bit_index]  = !$isunknown(raw[bit_index]);
        end
        if (|clamp_open) begin
          for (int bit_index = 0; bit_index < CLAMPS; bit_index++) begin
            if (clamp_open[bit_index] && clamps_open_off < 10) begin
              $display("power: clamp %s gives %b at %0.3f ns with VDD_P23 off, slice output %b",
                       clamp_name(bit_index), clamped[bit_index], $realtime, raw[bit_index]);
            end
          end
          clamps_open_off++;
        end
        if (|raw_known) begin
          if (slice_known_off == 0) begin
            $display("power: %0d slice outputs known at %0.3f ns with VDD_P23 off", $countones(raw_known), $realtime);
          end
          slice_known_off++;
        end
      end

      if (!vdd_p23_on && pmc_p23_off_ack !== 1'b1) ack_low_while_off++;
      if (!vdd_p23_on && (ev2_ready !== 1'b0 || ev3_ready !== 1'b0)) ready_while_off++;
    end

    if (watching) begin
      logic [ALWAYS_ON_BITS-1:0] state;
      bit   [ALWAYS_ON_BITS-1:0] high;
      bit   [ALWAYS_ON_BITS-1:0] low;
      bit   [ALWAYS_ON_BITS-1:0] known;
      bit   [ALWAYS_ON_BITS-1:0] lost;

      watched_cycles++;
      state = always_on_state();
      high  = state;
      low   = ~state;
      known = high | low;
      lost  = was_known & ~known;
      if (|lost) begin
        for (int bit_index = 0; bit_index < ALWAYS_ON_BITS; bit_index++) begin
          if (lost[bit_index]) begin
            if (lost_off + lost_on < 10) begin
              $display("power: always-on %s unknown at %0.3f ns, VDD_P23 %s",
                       always_on_name(bit_index), $realtime, vdd_p23_on ? "on" : "off");
            end
            if (vdd_p23_on) lost_on++;
            else lost_off++;
          end
        end
      end
      was_known = known;
      ever_known |= known;
    end

    // Unknowns spread far once they leak, and the run then crawls
    if (controls_unknown + clamps_unknown + outputs_lost > 100 || lost_off + lost_on > 1000) begin
      $display("power: stopping early at %0.3f ns", $realtime);
      report();
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------
  // One array a kind, each slice's file loaded at its own offset
  localparam int BEATS = 2 * MAX_PACKETS;

  logic [127:0] events [4 * EVENTS];
  logic [511:0] expected [4 * BEATS];
  int           expected_packets [4];

  task automatic load_vectors();
    string name;
    foreach (expected[beat]) expected[beat] = 'x;
    for (int slice = 0; slice < 4; slice++) begin
      name = $sformatf("tests/cases/top_events_%0d.hex", slice);
      $readmemh(name, events, slice * EVENTS, slice * EVENTS + EVENTS - 1);
      name = $sformatf("tests/cases/top_packets_%0d.hex", slice);
      $readmemh(name, expected, slice * BEATS, slice * BEATS + BEATS - 1);
      expected_packets[slice] = 0;
      while (expected_packets[slice] < MAX_PACKETS
             && !$isunknown(expected[slice * BEATS + 2 * expected_packets[slice] + 1])) begin
        expected_packets[slice]++;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Event ports
  // --------------------------------------------------------------------------
  int sent [4];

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

  // Valid and data change on the falling edge; the transfer takes place at
  // the next rising edge when ready is high there. Events of a slice are ten
  // cycles apart, as the vectors were made for, so that four slices together
  // stay within the builder's rate and no record is dropped.
  task automatic send_events(int slice, int first, int count);
    for (int index = first; index < first + count; index++) begin
      int waited = 0;
      @(negedge clk);
      drive_event(slice, 1'b1, events[slice * EVENTS + index]);
      while (ready_of(slice) !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          fail($sformatf("slice %0d never took event %0d", slice, index));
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
  // Notification packets
  // --------------------------------------------------------------------------
  bit           monitoring = 1'b0;
  bit           second_beat = 1'b0;
  logic [511:0] first_beat;
  int           received [4];
  int           wrong_packets = 0;
  int           quiet = 0;

  always @(negedge clk) begin
    if (monitoring && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      quiet = 0;
      if (!second_beat) begin
        first_beat = m_axis_tdata;
        if (m_axis_tkeep !== '1 || m_axis_tlast !== 1'b0) fail("first beat with wrong tkeep or tlast");
        second_beat = 1'b1;
      end else begin
        int slice;
        int index;
        slice = m_axis_tdata[95:94];
        index = received[slice] % (expected_packets[slice] == 0 ? 1 : expected_packets[slice]);
        if (m_axis_tkeep !== 64'h0000_3FFF_FFFF_FFFF || m_axis_tlast !== 1'b1) begin
          fail("second beat with wrong tkeep or tlast");
        end
        if (first_beat !== expected[slice * BEATS + 2 * index]
            || m_axis_tdata !== expected[slice * BEATS + 2 * index + 1]) begin
          if (wrong_packets < 5) begin
            $display("power: slice %0d packet %0d differs from the model", slice, received[slice]);
            $display("power:   beat 0 %h\npower:   model  %h", first_beat, expected[slice * BEATS + 2 * index]);
            $display("power:   beat 1 %h\npower:   model  %h", m_axis_tdata, expected[slice * BEATS + 2 * index + 1]);
          end
          wrong_packets++;
        end
        received[slice]++;
        second_beat = 1'b0;
      end
    end else begin
      quiet++;
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int          wake_cycles [2];
  int          drain_cycles = 0;
  int          wakes = 0;
  int          switched_errors = 0;
  int          switched_reads = 0;
  int          running_errors = 0;
  logic [31:0] read_data;
  logic        read_error;

  task automatic wait_quiet(int cycles);
    int waited = 0;
    while (quiet < cycles && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Slices 2 and 3 answer ERROR while off, slices 0 and 1 answer normally
  task automatic poll_registers(int switched, int running);
    bus.read_word(32'h0000_1010 + 32'h400 * switched, read_data, read_error);
    switched_reads++;
    if (read_error === 1'b1) switched_errors++;
    bus.read_word(32'h0000_1010 + 32'h400 * running, read_data, read_error);
    if (read_error !== 1'b0) running_errors++;
  endtask

  task automatic wake_up();
    int waited = 0;
    restore_supply();
    repeat (10) @(negedge clk);
    pmc_p23_pwr_ok = 1'b1;
    repeat (10) @(negedge clk);
    pmc_p23_off_req = 1'b0;
    while (!(ev2_ready === 1'b1 && ev3_ready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    wake_cycles[wakes] = waited;
    wakes++;
    if (waited >= WAIT_LIMIT) fail("slices 2 and 3 never became ready after wake");
  endtask

  task automatic wait_packets(int slice, int count);
    int waited = 0;
    while (received[slice] < count && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
  endtask

  initial begin
    load_tables();
    load_vectors();
    if ($test$plusargs("break_isolation")) begin
      $display("power: isolation clamps forced open");
      break_isolation();
    end

    // Chip reset with VDD_P23 off
    cut_supply(1'b1);
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    checking = 1'b1;
    monitoring = 1'b1;
    repeat (4) @(negedge clk);

    bus.write_word(32'h0000_0008, 32'h5E00_0001);
    bus.write_word(32'h0000_000C, 32'h0000_0200);
    bus.write_word(32'h0000_0010, 32'hFD00_0000);
    bus.write_word(32'h0000_0014, 32'h0000_0000);
    bus.write_word(32'h0000_0018, 32'h0000_0000);
    bus.write_word(32'h0000_001C, 32'h0000_0001);

    // Slices 2 and 3 are offered their first event while still off, so it
    // is taken in the first cycle of evN_ready
    fork
      send_events(2, 0, EVENTS);
      send_events(3, 0, EVENTS);
    join_none
    fork
      send_events(0, 0, 40);
      send_events(1, 0, 40);
      poll_registers(2, 0);
    join
    wait_quiet(50);
    watching = 1'b1;
    repeat (OFF_CYCLES) @(negedge clk);

    // First wake, with traffic on all four slices
    wake_up();
    fork
      send_events(0, 40, 30);
      send_events(1, 40, 30);
    join
    wait_packets(2, expected_packets[2]);
    wait_packets(3, expected_packets[3]);
    wait_quiet(50);

    // Off sequence and a second cut
    begin
      int waited = 0;
      pmc_p23_off_req = 1'b1;
      while (pmc_p23_off_ack !== 1'b1 && waited < WAIT_LIMIT) begin
        @(negedge clk);
        waited++;
      end
      drain_cycles = waited;
      if (waited >= WAIT_LIMIT) fail("pmc_p23_off_ack never rose");
    end
    pmc_p23_pwr_ok = 1'b0;
    repeat (2) @(negedge clk);
    cut_supply();
    fork
      send_events(2, 0, EVENTS);
      send_events(3, 0, EVENTS);
    join_none
    fork
      send_events(0, 70, 30);
      send_events(1, 70, 30);
      poll_registers(3, 1);
    join
    wait_quiet(50);
    repeat (OFF_CYCLES) @(negedge clk);

    // Second wake
    wake_up();
    wait_packets(2, 2 * expected_packets[2]);
    wait_packets(3, 2 * expected_packets[3]);
    wait_quiet(50);

    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  task automatic report();
    int    never_known = 0;
    string packets = "";
    string scan_note = "";
    int    want [4];

    want[0] = expected_packets[0];
    want[1] = expected_packets[1];
    want[2] = 2 * expected_packets[2];
    want[3] = 2 * expected_packets[3];
    for (int slice = 0; slice < 4; slice++) begin
      packets = {packets, slice == 0 ? "" : " ", $sformatf("%0d/%0d", received[slice], want[slice])};
      if (received[slice] != want[slice]) fail($sformatf("slice %0d sent %0d packets, the model %0d",
                                                         slice, received[slice], want[slice]));
      if (sent[slice] != (slice < 2 ? EVENTS : 2 * EVENTS)) fail($sformatf("slice %0d took %0d events",
                                                                           slice, sent[slice]));
    end
    for (int bit_index = 0; bit_index < ALWAYS_ON_BITS; bit_index++) begin
      if (!ever_known[bit_index]) never_known++;
    end

    if (lost_off + lost_on != 0) fail($sformatf("%0d always-on bits turned unknown (%0d with VDD_P23 off)",
                                                lost_off + lost_on, lost_off));
    if (clamps_unknown != 0) fail($sformatf("clamp outputs unknown in %0d cycles", clamps_unknown));
    if (CLAMPS_MISSING != 0) fail($sformatf("%0d of %0d clamps missing from the top, first %s",
                                            CLAMPS_MISSING, CLAMPS_PLANNED, FIRST_MISSING_CLAMPS));
    if (clamps_open_off != 0) fail($sformatf("clamp outputs not 0 in %0d cycles with VDD_P23 off", clamps_open_off));
    if (slice_known_off != 0) fail($sformatf("slice outputs known in %0d cycles with VDD_P23 off", slice_known_off));
    if (outputs_lost != 0) fail($sformatf("top outputs turned unknown in %0d cycles", outputs_lost));
    if (controls_unknown != 0) fail($sformatf("control outputs unknown in %0d cycles", controls_unknown));
    if (ack_low_while_off != 0) fail($sformatf("pmc_p23_off_ack low in %0d cycles with VDD_P23 off",
                                               ack_low_while_off));
    if (ready_while_off != 0) fail($sformatf("ev2_ready or ev3_ready not low in %0d cycles with VDD_P23 off",
                                             ready_while_off));
    if (wrong_packets != 0) fail($sformatf("%0d packets differ from the model", wrong_packets));
    if (switched_errors != switched_reads) fail("a register read of a switched-off slice did not end with ERROR");
    if (running_errors != 0 || bus.timeouts != 0) fail("a register read of a running slice failed");

    for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
      if (scan_lost_bits[bit_index]) scan_note = {scan_note, $sformatf(" %0d", bit_index)};
    end
    if (scan_note != "") begin
      scan_note = $sformatf("; with VDD_P23 on, scan_out bits%s turned unknown in %0d cycles", scan_note,
                            scan_lost_on);
    end

    if (failures == 0) begin
      $display("RESULT PASS %0d cycles, VDD_P23 off %0d times for %0d cycles; none of %0d always-on bits (%0d in flops, %0d in RTL queue arrays) turned unknown in %0d watched cycles, no clamp output (%0d) or top output unknown, every clamp 0 on an unknown slice output in every off cycle; %0d switched flops unknown every off cycle and %0d SRAMs at each cut; packets a slice %s match the model (slices 2 and 3 after each wake, ready %0d and %0d cycles after the request fell); drain %0d cycles; %0d always-on bits never loaded%s",
               cycle, off_windows, off_cycles, ALWAYS_ON_BITS, ALWAYS_ON_FLOPS, ALWAYS_ON_BITS - ALWAYS_ON_FLOPS,
               watched_cycles, CLAMPS,
               SWITCHED_FLOPS, SWITCHED_SRAMS, packets, wake_cycles[0], wake_cycles[1], drain_cycles,
               never_known, scan_note);
    end else begin
      $display("RESULT FAIL %0d faults: always-on bits turned unknown %0d times with VDD_P23 off and %0d on, clamp outputs unknown %0d cycles, %0d of %0d clamps missing, clamps not 0 in %0d off cycles, top outputs unknown %0d cycles, packets %s, %0d differ from the model%s",
               failures, lost_off, lost_on, clamps_unknown, CLAMPS_MISSING, CLAMPS_PLANNED, clamps_open_off,
               outputs_lost + controls_unknown, packets, wrong_packets, scan_note);
      $error("power-off simulation failed");
    end
  endtask

endmodule
