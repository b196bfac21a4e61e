// ============================================================================
// cfe_slice_tb.sv : self-checking testbench of one CFE slice
// ============================================================================
`timescale 1ns/1ps

module cfe_slice_tb;
  import cfe_tb_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ev_valid;
  logic         ev_ready;
  logic [127:0] ev_data;
  logic         fb_valid;
  logic         fb_last;
  logic [127:0] fb_data;
  logic         fb_ready;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         idle;
  logic         init_done;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  cfe_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ev_valid  (ev_valid),
    .ev_ready  (ev_ready),
    .ev_data   (ev_data),
    .fb_valid  (fb_valid),
    .fb_last   (fb_last),
    .fb_data   (fb_data),
    .fb_ready  (fb_ready),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .idle      (idle),
    .init_done (init_done),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [7:0] REG_CONTROL        = 8'h00;
  localparam logic [7:0] REG_SHIFTS         = 8'h01;
  localparam logic [7:0] REG_MIN_INTERVAL   = 8'h02;
  localparam logic [7:0] REG_STATUS         = 8'h03;
  localparam logic [7:0] REG_EVENT_COUNT    = 8'h04;
  localparam logic [7:0] REG_RECORD_COUNT   = 8'h05;
  localparam logic [7:0] REG_DROP_COUNT     = 8'h06;
  localparam logic [7:0] REG_SUPPRESS_COUNT = 8'h07;

  localparam int     HISTORY       = 16384;
  localparam int     LINK_BEATS    = 4;
  localparam int     INIT_CYCLES   = 256;
  localparam int     INIT_SLACK    = 10;
  localparam int     LATENCY_LIMIT = 12;
  localparam longint WATCHDOG      = 60000;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string           test_name;
  int              seed;
  real             period_ns;
  longint          cycle;
  slice_checker    model;
  slice_settings_t settings;
  logic [31:0]     control_value;
  logic [31:0]     shifts_value;
  logic [31:0]     min_interval_value;

  // Cycle history
  bit              ready_history [HISTORY];
  bit              idle_history [HISTORY];
  bit              idle_must_be_low [HISTORY];
  bit              request_history [HISTORY];
  bit              write_history [HISTORY];
  bit              reset_history [HISTORY];

  // Reset and initialization
  bit              reset_acted;
  bit              reset_previous;
  bit              init_previous;
  longint          release_cycle;
  bit              ready_seen;
  longint          first_ready_cycle;
  bit              accept_seen;
  longint          first_accept_cycle;

  // Event source
  typedef struct {
    logic [127:0] word;
    int           spacing;
    longint       start_cycle;
  } source_item_t;

  source_item_t    source_queue [$];
  source_item_t    source_current;
  bit              source_busy;
  bit              source_taken;
  longint          last_accept_cycle;
  longint          accept_total;
  int              id_by_psn [int];

  // Record link and the room of the top
  typedef enum int {READY_ALWAYS, READY_RANDOM} ready_mode_t;

  ready_mode_t     ready_mode;
  int              ready_percent;
  int              stall_burst_percent;
  int              stall_burst_max;
  int              stall_burst_left;
  longint          stall_from;
  longint          stall_until;
  bit              blip [longint];
  int              drain_percent;
  int              link_occupancy;
  bit              ready_ever_low;
  bit              beat_odd;
  logic [127:0]    beat_first;
  longint          beat_first_cycle;
  int              records_seen;
  longint          max_latency;
  longint          latency_by_id [int];

  // Vector comparison
  logic [255:0]    vector_records [2048];
  int              vector_count;
  int              vector_index;
  bit              vector_active;

  // Register answers
  logic [31:0]     ack_data;
  longint          ack_cycle;

  // Per-flow stimulus
  logic [31:0]     flow_arrival [512];
  logic [31:0]     flow_owd [512];
  logic [23:0]     next_psn;

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    real high_ns;
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.840;
    end
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // ==========================================================================
  // Monitor
  // ==========================================================================

  function automatic int slot(longint at);
    return int'(at % HISTORY);
  endfunction

  function automatic void record_seen(logic [255:0] record, longint first_cycle, longint last_cycle);
    records_seen++;
    if (vector_active) begin
      if (vector_index >= vector_count) begin
        fail($sformatf("record %0d at cycle %0d beyond the %0d expected records: %h",
                       vector_index, last_cycle, vector_count, record));
      end else if (record !== vector_records[vector_index]) begin
        fail($sformatf("record %0d at cycle %0d: expected %h, seen %h",
                       vector_index, last_cycle, vector_records[vector_index], record));
      end
      vector_index++;
    end
    model.observe(record, first_cycle, last_cycle, records_seen);

    while (model.matched.size() > 0) begin
      match_t entry;
      longint latency;
      entry   = model.matched.pop_front();
      latency = entry.last_cycle - entry.accept_cycle;
      latency_by_id[entry.id] = latency;
      if (!ready_ever_low) begin
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("event at cycle %0d (flow %0d): latency %0d cycles with fb_ready high",
                         entry.accept_cycle, entry.flow, latency));
        end
      end
      if (entry.last_cycle - entry.accept_cycle < HISTORY - 16) begin
        for (longint at = entry.accept_cycle + 3; at < entry.last_cycle; at++) begin
          if (idle_history[slot(at)]) begin
            fail($sformatf("idle high at cycle %0d while the record of the event at cycle %0d is in flight",
                           at, entry.accept_cycle));
            break;
          end
        end
      end
    end
  endfunction

  function automatic void monitor_cycle();
    longint now;
    bit     expect_ack;
    bit     pop;
    now = cycle;

    ready_history[slot(now)]   = fb_ready;
    idle_history[slot(now)]    = idle;
    request_history[slot(now)] = reg_req && rst_n;
    write_history[slot(now)]   = reg_write;
    reset_history[slot(now)]   = rst_n;
    if (!fb_ready && now > 0) begin
      ready_ever_low = 1'b1;
    end

    // Nothing is judged before the first clock edge in reset, because
    // gate-level runs start from random flop values
    if (!reset_acted) begin
      if (!rst_n) begin
        reset_acted = 1'b1;
      end
      reset_previous = rst_n;
      init_previous  = (init_done === 1'b1);
      return;
    end

    // Every output is 0 from the first edge in reset, and the outputs that
    // nothing drives yet stay 0 for the four cycles before isolation can lift.
    // scan_out follows the chains that layout stitches, so it is not judged.
    if (!reset_acted) begin
      // nothing is judged before reset has acted
    end else if (!reset_previous) begin
      if ({ev_ready, fb_valid, fb_last, fb_data, reg_ack, reg_rdata, idle, init_done} !== '0) begin
        fail($sformatf("cycle %0d: output not 0 in reset (ev_ready %b fb_valid %b fb_last %b fb_data %h reg_ack %b reg_rdata %h idle %b init_done %b)",
                       now, ev_ready, fb_valid, fb_last, fb_data, reg_ack, reg_rdata, idle, init_done));
      end
    end else begin
      if ($isunknown({ev_ready, fb_valid, reg_ack, idle, init_done})) begin
        fail($sformatf("cycle %0d: control output unknown", now));
      end
      if (now < release_cycle + 4 && {ev_ready, fb_valid, fb_last, fb_data, init_done} !== '0) begin
        fail($sformatf("cycle %0d: output not 0 %0d cycles after reset", now, now - release_cycle));
      end
    end
    if (rst_n && !reset_previous) begin
      release_cycle = now;
      ready_seen    = 1'b0;
      accept_seen   = 1'b0;
    end

    // Initialization
    if (reset_acted && ev_ready === 1'b1 && init_done !== 1'b1) begin
      fail($sformatf("cycle %0d: ev_ready high before init_done", now));
    end
    if (reset_acted && init_done === 1'b1 && !init_previous && reset_previous) begin
      if (now < release_cycle + INIT_CYCLES || now > release_cycle + INIT_CYCLES + INIT_SLACK) begin
        fail($sformatf("init_done rose %0d cycles after reset, expected %0d to %0d",
                       now - release_cycle, INIT_CYCLES, INIT_CYCLES + INIT_SLACK));
      end
    end
    if (reset_acted && init_done !== 1'b1 && init_previous && reset_previous) begin
      fail($sformatf("cycle %0d: init_done fell without reset", now));
    end
    if (ev_ready === 1'b1 && !ready_seen) begin
      ready_seen        = 1'b1;
      first_ready_cycle = now;
    end

    // Idle
    if (idle_must_be_low[slot(now)] && idle === 1'b1) begin
      fail($sformatf("cycle %0d: idle high two cycles after an event was taken", now));
    end
    idle_must_be_low[slot(now)] = 1'b0;

    // Event transfer
    if (ev_valid && ev_ready === 1'b1 && rst_n) begin
      int id;
      id = model.accept(ev_data, now, settings);
      id_by_psn[int'(ev_data[39:16])] = id;
      source_taken      = 1'b1;
      last_accept_cycle = now;
      accept_total++;
      for (int ahead = 3; ahead <= 5; ahead++) begin
        idle_must_be_low[slot(now + ahead)] = 1'b1;
      end
      if (!accept_seen) begin
        accept_seen        = 1'b1;
        first_accept_cycle = now;
      end
    end

    // Register answers
    expect_ack = (now >= 2) && request_history[slot(now - 2)] && reset_history[slot(now - 1)] && reset_previous;
    if (reset_acted && reset_previous && reg_ack !== expect_ack) begin
      fail($sformatf("cycle %0d: reg_ack %b, expected %b (an answer comes exactly two cycles after a request)",
                     now, reg_ack, expect_ack));
    end
    if (reg_ack === 1'b1) begin
      ack_data  = reg_rdata;
      ack_cycle = now;
      if (write_history[slot(now - 2)] && reg_rdata !== 32'd0) begin
        fail($sformatf("cycle %0d: write answered with reg_rdata %h", now, reg_rdata));
      end
    end

    // Room of the top: one beat leaves per cycle when the drain allows it
    pop = (link_occupancy > 0) && random_chance(drain_percent);
    if (pop) begin
      link_occupancy--;
    end

    // Record link
    if (fb_valid === 1'b1) begin
      if (now < 2 || !ready_history[slot(now - 2)]) begin
        fail($sformatf("cycle %0d: beat without fb_ready two cycles earlier", now));
      end
      if (fb_last !== beat_odd) begin
        fail($sformatf("cycle %0d: fb_last %b on beat %0d of a record", now, fb_last, beat_odd));
      end
      link_occupancy++;
      if (link_occupancy > LINK_BEATS) begin
        fail($sformatf("cycle %0d: room of the top overflowed (%0d beats)", now, link_occupancy));
      end
      if (!beat_odd) begin
        beat_first       = fb_data;
        beat_first_cycle = now;
        beat_odd         = 1'b1;
      end else begin
        beat_odd = 1'b0;
        if (!ready_ever_low && now != beat_first_cycle + 1) begin
          fail($sformatf("cycle %0d: second beat %0d cycles after the first with fb_ready high",
                         now, now - beat_first_cycle));
        end
        record_seen({fb_data, beat_first}, beat_first_cycle, now);
      end
    end

    // Reset loses whatever is in flight
    if (!rst_n) begin
      if (reset_previous) begin
        model.reset();
        settings           = SLICE_SETTINGS_RESET;
        control_value      = 32'h1;
        shifts_value       = 32'h040404;
        min_interval_value = 32'h0;
        for (int index = 0; index < HISTORY; index++) begin
          idle_must_be_low[index] = 1'b0;
        end
      end
      beat_odd = 1'b0;
    end

    reset_previous = rst_n;
    init_previous  = (init_done === 1'b1);
    if (!rst_n) begin
      reset_acted = 1'b1;
    end

    if (now > WATCHDOG) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, now));
      finish_run();
    end
    if (error_count > error_limit) begin
      finish_run();
    end
  endfunction

  always @(posedge clk) begin
    monitor_cycle();
    cycle++;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  // Event source
  always @(negedge clk) begin
    if (source_taken) begin
      source_busy  = 1'b0;
      source_taken = 1'b0;
    end
    if (!source_busy && source_queue.size() > 0 && cycle >= source_queue[0].start_cycle
        && cycle >= last_accept_cycle + source_queue[0].spacing) begin
      source_current = source_queue.pop_front();
      source_busy    = 1'b1;
    end
    if (source_busy) begin
      ev_valid = 1'b1;
      ev_data  = source_current.word;
    end else begin
      ev_valid = 1'b0;
      ev_data  = random128();
    end
  end

  // fb_ready stands for the top's room of three beats
  always @(negedge clk) begin
    bit allowed;
    allowed = 1'b1;
    if (ready_mode == READY_RANDOM) begin
      if (stall_burst_left > 0) begin
        stall_burst_left--;
        allowed = 1'b0;
      end else if (random_chance(stall_burst_percent)) begin
        stall_burst_left = random_range(1, stall_burst_max);
        allowed = 1'b0;
      end else begin
        allowed = random_chance(ready_percent);
      end
    end
    if (cycle >= stall_from && cycle < stall_until) begin
      allowed = 1'b0;
    end
    if (blip.exists(cycle)) begin
      allowed = 1'b0;
    end
    fb_ready = allowed && (LINK_BEATS - link_occupancy >= 3);
  end

  // ==========================================================================
  // Run control
  // ==========================================================================

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", error_count);
    end
    $finish;
  endfunction

  task automatic step(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Tasks start and end just after a falling edge, so that what they drive
  // belongs to the cycle in progress.
  task automatic reset_slice(int cycles);
    rst_n = 1'b0;
    step(cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_init();
    longint start;
    start = cycle;
    while (init_done !== 1'b1) begin
      step();
      if (cycle > start + INIT_CYCLES + 4 * INIT_SLACK) begin
        fail("init_done never rose");
        finish_run();
      end
    end
  endtask

  task automatic start_slice();
    reset_slice(4);
    wait_init();
    step(2);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  task automatic register_access(bit write, logic [7:0] index, logic [31:0] data, output logic [31:0] read_data);
    longint request_cycle;
    request_cycle = cycle;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = index;
    reg_wdata = data;
    step();
    reg_req   = 1'b0;
    reg_write = random32() % 2;
    reg_addr  = random32();
    reg_wdata = random32();
    step(2);
    read_data = ack_data;
    if (ack_cycle != request_cycle + 2) begin
      fail($sformatf("register %0s %h at cycle %0d: no answer two cycles later", write ? "write" : "read",
                     index, request_cycle));
    end
    if (write) begin
      case (index)
        REG_CONTROL:      control_value      = data & 32'h0000_0001;
        REG_SHIFTS:       shifts_value       = data & 32'h000F_0F0F;
        REG_MIN_INTERVAL: min_interval_value = data & 32'h0000_3FFF;
        default: ;
      endcase
      settings = settings_from_registers(control_value, shifts_value, min_interval_value);
    end
  endtask

  task automatic register_write(logic [7:0] index, logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, index, data, ignored);
  endtask

  task automatic register_read(logic [7:0] index, output logic [31:0] data);
    register_access(1'b0, index, 32'd0, data);
  endtask

  task automatic register_expect(logic [7:0] index, logic [31:0] expected, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;
    register_read(index, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("register %h at cycle %0d: read %h, expected %h (mask %h)", index, cycle, data,
                     expected, mask));
    end
  endtask

  task automatic configure(logic [31:0] control, logic [31:0] shifts, logic [31:0] min_interval);
    register_write(REG_CONTROL, control);
    register_write(REG_SHIFTS, shifts);
    register_write(REG_MIN_INTERVAL, min_interval);
  endtask

  // Settings named in a vector file's title line
  task automatic configure_from_header(string file_name);
    int          file;
    string       line;
    logic [31:0] control;
    logic [31:0] shifts;
    logic [31:0] min_interval;
    int          found;

    found = 0;
    file  = $fopen(file_name, "r");
    if (file != 0) begin
      void'($fgets(line, file));
      $fclose(file);
      for (int index = 0; index + 7 <= line.len(); index++) begin
        if (found == 0 && line.substr(index, index + 6) == "CONTROL") begin
          found = $sscanf(line.substr(index, line.len() - 1), "CONTROL 0x%h, SHIFTS 0x%h, MIN_INTERVAL 0x%h",
                          control, shifts, min_interval);
        end
      end
    end
    if (found != 3) begin
      fail($sformatf("%s: no settings in the title line", file_name));
    end else begin
      configure(control, shifts, min_interval);
    end
  endtask

  // Counters against the model, which has resolved every event by now
  task automatic check_counters();
    register_expect(REG_EVENT_COUNT, model.events);
    register_expect(REG_RECORD_COUNT, model.records);
    register_expect(REG_DROP_COUNT, model.drops);
    register_expect(REG_SUPPRESS_COUNT, model.suppressed);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic void send(logic [127:0] word, int spacing = 1, longint start_cycle = 0);
    source_item_t item;
    item.word        = word;
    item.spacing     = spacing;
    item.start_cycle = start_cycle;
    source_queue.push_back(item);
  endfunction

  // Event of a flow whose arrival moves on by the given step; reserved bits
  // carry noise that the slice must ignore
  function automatic logic [127:0] flow_event(int flow, int unsigned arrival_step);
    logic [127:0] word;
    int           owd_change;
    flow_arrival[flow] = flow_arrival[flow] + arrival_step;
    case (random_range(0, 9))
      0:       owd_change = int'(random_range(0, 200000)) - 100000;
      1:       owd_change = 0;
      default: owd_change = int'(random_range(0, 4000)) - 2000;
    endcase
    flow_owd[flow] = flow_owd[flow] + owd_change;
    word = make_event(9'(flow), next_psn, 14'(random32()), 2'(random32()), flow_arrival[flow],
                      flow_arrival[flow] - flow_owd[flow]);
    word[15:9]  = 7'(random32());
    word[63:56] = 8'(random32());
    next_psn++;
    return word;
  endfunction

  function automatic void reset_flows();
    for (int flow = 0; flow < 512; flow++) begin
      flow_arrival[flow] = random32();
      flow_owd[flow]     = random_range(1000, 50000);
    end
  endfunction

  task automatic wait_sent(int limit = 20000);
    longint start;
    start = cycle;
    while (source_queue.size() > 0 || source_busy) begin
      step();
      if (cycle > start + limit) begin
        fail("source stalled: events not taken");
        finish_run();
      end
    end
  endtask

  // Nothing in flight: idle has been high for four cycles after the last event
  task automatic wait_quiet(int limit = 4000);
    longint start;
    int     quiet;
    wait_sent();
    start = cycle;
    quiet = 0;
    while (quiet < 4) begin
      step();
      if (idle === 1'b1 && cycle > last_accept_cycle + 4) begin
        quiet++;
      end else begin
        quiet = 0;
      end
      if (cycle > start + limit) begin
        fail($sformatf("idle still low %0d cycles after the last event", cycle - start));
        break;
      end
    end
    model.flush();
  endtask

  function automatic int load_events(string file_name, ref logic [127:0] words [2048]);
    int count;
    for (int index = 0; index < 2048; index++) begin
      words[index] = '1;
    end
    $readmemh(file_name, words);
    count = 0;
    while (count < 2048 && words[count] !== '1) begin
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no events in %s", file_name));
    end
    return count;
  endfunction

  function automatic void load_records(string file_name);
    for (int index = 0; index < 2048; index++) begin
      vector_records[index] = '1;
    end
    $readmemh(file_name, vector_records);
    vector_count = 0;
    while (vector_count < 2048 && vector_records[vector_count] !== '1) begin
      vector_count++;
    end
    vector_index  = 0;
    vector_active = 1'b1;
  endfunction

  function automatic void check_vectors_done(string file_name);
    if (vector_index != vector_count) begin
      fail($sformatf("%s: %0d records seen, %0d expected", file_name, vector_index, vector_count));
    end
    vector_active = 1'b0;
  endfunction

  function automatic void expect_outcome(int psn, outcome_t expected, string what);
    outcome_t seen;
    if (!id_by_psn.exists(psn)) begin
      fail($sformatf("%s: event with PSN %0d never taken", what, psn));
      return;
    end
    seen = model.outcome_of(id_by_psn[psn]);
    if (seen != expected) begin
      fail($sformatf("%s: event with PSN %0d was %s, expected %s", what, psn, seen.name(), expected.name()));
    end
  endfunction

  function automatic void print_latency();
    if (!ready_ever_low) begin
      $display("FIGURE record_latency_cycles %0d", max_latency);
    end
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // workload: the source holds ev_valid high over slice_events.hex with
  // fb_ready high; every event writes state and every record is compared with
  // slice_records.hex. Measures the event interval and the record latency.
  task automatic test_workload();
    logic [127:0] words [2048];
    int           count;
    real          interval;

    count = load_events("tests/cases/slice_events.hex", words);
    load_records("tests/cases/slice_records.hex");
    start_slice();

    for (int index = 0; index < count; index++) begin
      send(words[index]);
    end
    wait_quiet();
    check_vectors_done("slice_records.hex");

    if (model.drops != 0 || model.suppressed != 0) begin
      fail($sformatf("workload: %0d drops and %0d suppressed events", model.drops, model.suppressed));
    end
    check_counters();

    interval = real'(last_accept_cycle - first_accept_cycle) / real'(count - 1);
    $display("FIGURE event_interval_cycles %0.3f", interval);
    if (interval > 2.0) begin
      fail($sformatf("workload: %0.3f cycles per event, the slice must take one every two", interval));
    end
    print_latency();
  endtask

  // phase: single events on either phase (latency 10 or 11), pairs of one
  // flow and of one bank 1 to 8 cycles apart, every four-event sequence of
  // two flows at spacings of 1 to 3 cycles, and the collision sequences and
  // counterexample of the read-modify-write model. Covers R9 and forwarding.
  task automatic test_phase();
    longint base;
    int     flow_a;
    int     flow_b;

    start_slice();
    reset_flows();
    configure(32'h1, 32'h0003_0201, 32'h0);

    // Single events on either port phase: 10 or 11 cycles
    for (int trial = 0; trial < 12; trial++) begin
      int psn;
      base = cycle + 8;
      base = base + (base % 2) + (trial % 2);
      psn  = int'(next_psn);
      send(flow_event(trial % 3, random_range(1, 3000)), 1, base);
      wait_quiet();
      if (id_by_psn.exists(psn) && latency_by_id.exists(id_by_psn[psn])) begin
        longint latency;
        latency = latency_by_id[id_by_psn[psn]];
        if (latency != 10 && latency != 11) begin
          fail($sformatf("single event at cycle %0d: latency %0d, expected 10 or 11", last_accept_cycle,
                         latency));
        end
      end else begin
        fail($sformatf("single event with PSN %0d sent no record", psn));
      end
    end

    // Pairs: same flow, same bank and row neighbour, other bank
    for (int distance = 1; distance <= 8; distance++) begin
      for (int phase = 0; phase < 2; phase++) begin
        for (int kind = 0; kind < 3; kind++) begin
          flow_a = int'(random_range(0, 127)) * 4;
          flow_b = (kind == 0) ? flow_a : (kind == 1) ? flow_a + 2 : flow_a + 1;
          base   = cycle + 6;
          base   = base + (base % 2) + phase;
          send(flow_event(flow_a, random_range(0, 200)), 1, base);
          send(flow_event(flow_b, random_range(0, 200)), distance);
          wait_quiet();
        end
      end
    end

    // Every sequence of four events over two flows of one bank
    for (int pattern = 0; pattern < 16; pattern++) begin
      for (int spacing = 0; spacing < 27; spacing++) begin
        int spacings [3];
        flow_a = int'(random_range(0, 254)) * 2;
        flow_b = (flow_a + 2) % 512;
        spacings[0] = 1 + spacing % 3;
        spacings[1] = 1 + (spacing / 3) % 3;
        spacings[2] = 1 + spacing / 9;
        for (int position = 0; position < 4; position++) begin
          send(flow_event(pattern[position] ? flow_b : flow_a, random_range(0, 100)),
               (position == 0) ? 6 : spacings[position - 1]);
        end
      end
    end
    wait_quiet();

    // Scenarios of the read-modify-write model, with the interval in force
    // and then with every event sending
    rmw_fresh_flow = 256;
    configure(32'h1, 32'h0003_0201, 32'h1);
    run_rmw_file("tests/cases/rmw_collisions.txt");
    run_rmw_file("tests/cases/rmw_counterexample_1.txt");
    configure(32'h1, 32'h0001_0203, 32'h0);
    run_rmw_file("tests/cases/rmw_collisions.txt");
    configure(32'h1, 32'h0003_0201, 32'h0);

    // Long runs of one flow, and of flows in turn
    for (int run = 0; run < 4; run++) begin
      flow_a = int'(random_range(0, 511));
      for (int index = 0; index < 24; index++) begin
        send(flow_event((flow_a + index % (run + 1) * 2) % 512, random_range(0, 50)),
             (run == 3) ? 3 : 1);
      end
      wait_quiet();
    end

    if (model.drops != 0) begin
      fail($sformatf("phase: %0d records dropped with fb_ready high", model.drops));
    end
    check_counters();
    print_latency();
  endtask

  // Port waveforms of the read-modify-write model's scenarios. A sequence is
  // a list of port cycles (cycle, valid, flow, or cycle and flow alone).
  // The scenarios hold an event presented in an odd cycle until the next
  // even one, so each event covers the cycles up to that transfer. Flows 0
  // and 2 map to a fresh pair of one bank, and every sequence runs at both
  // port phases, since the slice's own phase is not visible.
  int rmw_fresh_flow;

  task automatic run_rmw_sequence(int cycles [$], int flows [$], string name, bit counterexample);
    longint base;
    int     first_psn;
    int     events;
    longint last_transfer;

    for (int phase = 0; phase < 2; phase++) begin
      int pair;
      pair = rmw_fresh_flow;
      rmw_fresh_flow = (rmw_fresh_flow + 4) % 512;
      flow_arrival[pair]     = 32'h0100_0000 + 32'h0001_0000 * pair + 32'h40;
      flow_arrival[pair + 2] = 32'h0100_0000 + 32'h0001_0000 * pair + 32'h40;
      base      = cycle + 8;
      base      = base + (base % 2) + phase;
      first_psn = int'(next_psn);
      events    = 0;
      last_transfer = -1;
      for (int index = 0; index < cycles.size(); index++) begin
        if (flows[index] >= 0 && cycles[index] > last_transfer) begin
          send(flow_event(pair + flows[index], 10), 1, base + cycles[index]);
          last_transfer = cycles[index] + cycles[index] % 2;
          events++;
        end
      end
      wait_quiet();
      if (counterexample && events >= 2) begin
        expect_outcome(first_psn, OUTCOME_SENT, {name, ": first event"});
        expect_outcome(first_psn + 1, OUTCOME_SUPPRESSED, {name, ": second event inside the interval"});
      end
    end
  endtask

  task automatic run_rmw_file(string file_name);
    int    file;
    string line;
    string name;
    int    cycles [$];
    int    flows [$];
    bit    counterexample;
    int    sequences;

    file = $fopen(file_name, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", file_name));
      return;
    end
    name           = file_name;
    counterexample = 1'b1;
    sequences      = 0;
    while ($fgets(line, file) > 0) begin
      int    at;
      int    valid;
      int    flow;
      string flow_text;
      string word;
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") begin
        continue;
      end
      void'($sscanf(line, "%s", word));
      if (word == "sequence") begin
        void'($sscanf(line, "sequence %s", name));
        counterexample = 1'b0;
        cycles.delete();
        flows.delete();
      end else if (word == "end") begin
        run_rmw_sequence(cycles, flows, name, counterexample);
        sequences++;
        cycles.delete();
        flows.delete();
      end else if ($sscanf(line, "%d %d %s", at, valid, flow_text) == 3) begin
        cycles.push_back(at);
        flows.push_back((valid != 0 && flow_text != "-") ? flow_text.atoi() : -1);
      end else if ($sscanf(line, "%d %d", at, flow) == 2) begin
        cycles.push_back(at);
        flows.push_back(flow);
      end
    end
    $fclose(file);
    if (cycles.size() > 0) begin
      run_rmw_sequence(cycles, flows, name, counterexample);
      sequences++;
    end
    if (sequences == 0) begin
      fail($sformatf("no sequence in %s", file_name));
    end
  endtask

  // link_blip: fb_ready low for one cycle at every position around a lone
  // record and within a stream of back-to-back records; nothing may be lost
  // or split. Covers R7.
  task automatic test_link_blip();
    longint base;

    start_slice();
    reset_flows();
    configure(32'h1, 32'h0004_0404, 32'h0);

    for (int offset = 0; offset < 16; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        base = cycle + 6;
        base = base + (base % 2) + phase;
        blip[base + offset] = 1'b1;
        send(flow_event(offset % 5, random_range(1, 5000)), 1, base);
        wait_quiet();
      end
    end

    // Streams with spare link time, a blip every few cycles. At one event
    // per two cycles the link has no spare time and every blip adds to the
    // backlog, so such streams get a single blip each.
    for (int spacing = 5; spacing <= 7; spacing += 2) begin
      base = cycle + 4;
      for (int index = 0; index < 20; index++) begin
        blip[base + 11 + index * spacing] = 1'b1;
      end
      for (int index = 0; index < 40; index++) begin
        send(flow_event(index % 7, random_range(0, 400)), 3, base);
      end
      wait_quiet();
    end

    // Back-to-back records with one or two low cycles at each position
    for (int width = 1; width <= 2; width++) begin
      for (int offset = 0; offset < 4; offset++) begin
        base = cycle + 4;
        for (int low = 0; low < width; low++) begin
          blip[base + 24 + offset + low] = 1'b1;
        end
        for (int index = 0; index < 24; index++) begin
          send(flow_event(index % 3, random_range(0, 400)), 1, base);
        end
        wait_quiet();
      end
    end

    if (model.drops != 0) begin
      fail($sformatf("link_blip: %0d records dropped by short stalls", model.drops));
    end
    check_counters();
  endtask

  // link_stall: the link is stalled until the queue is full, a passing event
  // of flow F is dropped, and a later event of F inside the interval must
  // still pass because the drop left the notification time alone. The stall
  // ends at offsets around the drop decision. Then long stalls under
  // continuous traffic, with DROP_COUNT checked. Covers R8.
  task automatic test_link_stall();
    logic [31:0] first_arrival;

    start_slice();
    reset_flows();
    configure(32'h1, 32'h0004_0404, 32'h4);

    for (int release_offset = 0; release_offset <= 16; release_offset++) begin
      int flow;
      int psn_pass;
      int psn_late;
      flow = 16 + release_offset * 8;

      // First event of F sets its notification time
      first_arrival      = 32'h0010_0000 * (release_offset + 1) + 32'h100;
      flow_arrival[flow] = first_arrival;
      send(flow_event(flow, 0));
      wait_quiet();

      // Fill the queue behind a stalled link
      stall_from  = cycle + 1;
      stall_until = cycle + 100000;
      step(3);
      for (int filler = 1; filler <= 4; filler++) begin
        send(flow_event(flow + filler, random_range(1, 100)));
      end
      psn_pass = int'(next_psn);
      send(flow_event(flow, 5000));
      wait_sent();
      stall_until = last_accept_cycle + release_offset;
      wait_quiet();

      // Inside the interval of the dropped event, outside that of the first
      psn_late = int'(next_psn);
      send(flow_event(flow, 100));
      wait_quiet();
      if (release_offset >= LATENCY_LIMIT) begin
        expect_outcome(psn_pass, OUTCOME_DROPPED, "passing event behind a full queue");
        expect_outcome(psn_late, OUTCOME_SENT, "event after a dropped record");
      end
    end
    check_counters();

    // Continuous traffic over few flows with long stalls
    configure(32'h1, 32'h0002_0103, 32'h1);
    for (int round = 0; round < 3; round++) begin
      longint base;
      base        = cycle + 4;
      stall_from  = base + 20 + round * 7;
      stall_until = stall_from + 40 + round * 25;
      for (int index = 0; index < 120; index++) begin
        send(flow_event(index % (3 + round * 3), random_range(40, 700)), 1, base);
      end
      wait_quiet();
    end
    if (model.drops == 0) begin
      fail("link_stall: long stalls dropped nothing");
    end
    check_counters();
  endtask

  // config: the events of slice_events.hex with CONTROL 0x1, SHIFTS 0x0F0C02
  // and MIN_INTERVAL 2 against slice_records_cfg.hex and the counts of
  // slice_counts_cfg.hex, then FEEDBACK_ENABLE off and other shift settings
  // against the model.
  task automatic test_config();
    logic [127:0] words [2048];
    logic [31:0]  counts [4];
    int           count;

    count = load_events("tests/cases/slice_events.hex", words);
    counts[0] = '1;
    counts[1] = '1;
    counts[2] = '1;
    counts[3] = '1;
    $readmemh("tests/cases/slice_counts_cfg.hex", counts);
    load_records("tests/cases/slice_records_cfg.hex");
    start_slice();
    configure(32'h1, 32'h000F_0C02, 32'h2);
    register_expect(REG_CONTROL, 32'h1);
    register_expect(REG_SHIFTS, 32'h000F_0C02);
    register_expect(REG_MIN_INTERVAL, 32'h2);

    for (int index = 0; index < count; index++) begin
      send(words[index]);
    end
    wait_quiet();
    check_vectors_done("slice_records_cfg.hex");
    register_expect(REG_EVENT_COUNT, counts[0]);
    register_expect(REG_RECORD_COUNT, counts[1]);
    register_expect(REG_SUPPRESS_COUNT, counts[2]);
    register_expect(REG_DROP_COUNT, 32'd0);
    check_counters();

    // Feedback off: every event is suppressed, state still moves
    reset_flows();
    register_write(REG_CONTROL, 32'h0);
    for (int index = 0; index < 40; index++) begin
      send(flow_event(index % 4, random_range(0, 3000)));
    end
    wait_quiet();
    register_write(REG_CONTROL, 32'h1);
    for (int index = 0; index < 40; index++) begin
      send(flow_event(index % 4, random_range(0, 3000)));
    end
    wait_quiet();

    // Extreme shifts and intervals
    configure(32'h1, 32'h0000_0000, 32'h0);
    for (int index = 0; index < 30; index++) begin
      send(flow_event(index % 3, random_range(0, 3000)));
    end
    wait_quiet();
    configure(32'h1, 32'h000F_0F0F, 32'h3FFF);
    for (int index = 0; index < 30; index++) begin
      send(flow_event(index % 3, random_range(0, 3000)));
    end
    wait_quiet();
    check_counters();
    print_latency();
  endtask

  // idle_wrap: slice_idle_wrap.hex with the settings of its title line
  // against its records, then with the largest MIN_INTERVAL (0x3FFF) flows
  // idle past the 15-bit notification time (2^25 ns and more), and events at
  // the edges of the interval. Covers R15.
  task automatic test_idle_wrap();
    logic [127:0] words [2048];
    int           count;
    int           psn;
    int           flow;
    logic [31:0]  interval_ns;

    count = load_events("tests/cases/slice_idle_wrap.hex", words);
    load_records("tests/cases/slice_records_idle_wrap.hex");
    start_slice();
    configure_from_header("tests/cases/slice_idle_wrap.hex");
    for (int index = 0; index < count; index++) begin
      send(words[index]);
    end
    wait_quiet();
    check_vectors_done("slice_records_idle_wrap.hex");

    reset_flows();
    configure(32'h1, 32'h0004_0404, 32'h3FFF);
    interval_ns = 32'h3FFF * 1024;
    for (int trial = 0; trial < 6; trial++) begin
      flow = 100 + trial;
      flow_arrival[flow] = 32'h0000_0400 + trial * 32'h0123_4000;
      send(flow_event(flow, 0));

      // Idle past the field's range: the time test wraps, the gap test holds
      psn = int'(next_psn);
      send(flow_event(flow, 32'h0200_0000 + trial * 1024));
      wait_quiet();
      expect_outcome(psn, OUTCOME_SENT, "flow idle past the notification time range");

      // Inside the interval
      psn = int'(next_psn);
      send(flow_event(flow, 100));
      wait_quiet();
      expect_outcome(psn, OUTCOME_SUPPRESSED, "event 100 ns after a record");

      // Gap one below, at and one above the interval
      send(flow_event(flow, interval_ns - 1 - trial));
      send(flow_event(flow, interval_ns));
      send(flow_event(flow, interval_ns + 1));
      send(flow_event(flow, 32'hFFFF_0000));
      wait_quiet();
    end
    check_counters();
    print_latency();
  endtask

  // reset: rst_n alone in mid-traffic (a long pulse, a one-cycle pulse, and
  // one during initialization), requests ignored in reset, a register access
  // in the first cycle after reset and an event taken in the first cycle
  // ev_ready rises.
  task automatic test_reset();
    logic [31:0] data;

    start_slice();
    reset_flows();
    configure(32'h1, 32'h000A_0B0C, 32'h0);

    for (int round = 0; round < 3; round++) begin
      for (int index = 0; index < 160; index++) begin
        send(flow_event(index % 6, random_range(0, 900)));
      end
      step(90 + round * 13);

      // Reset in mid-traffic, with a request in its first cycle
      rst_n     = 1'b0;
      reg_req   = 1'b1;
      reg_write = 1'b1;
      reg_addr  = REG_SHIFTS;
      reg_wdata = 32'h0001_0101;
      step();
      reg_req = 1'b0;
      step((round == 1) ? 0 : 5);

      // Last round: a second reset in the middle of initialization
      if (round == 2) begin
        rst_n = 1'b1;
        step(100);
        rst_n = 1'b0;
        step(3);
      end

      // Access in the first cycle after reset
      rst_n = 1'b1;
      register_access(1'b0, REG_SHIFTS, 32'd0, data);
      if (data !== 32'h0004_0404) begin
        fail($sformatf("SHIFTS read in the first cycle after reset: %h, expected 040404", data));
      end
      register_expect(REG_EVENT_COUNT, 32'd0);
      register_write(REG_SHIFTS, 32'h000A_0B0C);

      // The source still holds an event, taken when ev_ready rises
      wait_init();
      step(2);
      if (!accept_seen || first_accept_cycle != first_ready_cycle) begin
        fail($sformatf("event not taken in the first cycle ev_ready rose (cycle %0d)", first_ready_cycle));
      end
      wait_quiet();
      check_counters();
    end
  endtask

  // registers: reset values, every bit of the rw registers, read-only
  // registers ignoring writes, unmapped indices reading 0, accesses during
  // initialization, answers exactly two cycles after the request, STATUS
  // with and without events in flight, and the counters over known events.
  task automatic test_registers();
    logic [31:0] patterns [4];
    int          psn;

    // During initialization
    reset_slice(4);
    step(20);
    register_expect(REG_CONTROL, 32'h1);
    register_expect(REG_SHIFTS, 32'h0004_0404);
    register_expect(REG_MIN_INTERVAL, 32'h0);
    register_expect(REG_STATUS, 32'h2);
    for (int index = 4; index < 8; index++) begin
      register_expect(8'(index), 32'h0);
    end
    wait_init();
    step(2);
    register_expect(REG_STATUS, 32'h3);

    // rw registers bit by bit
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'hA5A5_A5A5;
    patterns[2] = 32'h5A5A_5A5A;
    patterns[3] = 32'h0000_0000;
    for (int index = 0; index < 4; index++) begin
      register_write(REG_CONTROL, patterns[index]);
      register_expect(REG_CONTROL, patterns[index] & 32'h0000_0001);
      register_write(REG_SHIFTS, patterns[index]);
      register_expect(REG_SHIFTS, patterns[index] & 32'h000F_0F0F);
      register_write(REG_MIN_INTERVAL, patterns[index]);
      register_expect(REG_MIN_INTERVAL, patterns[index] & 32'h0000_3FFF);
    end
    for (int position = 0; position < 32; position++) begin
      register_write(REG_SHIFTS, 32'h1 << position);
      register_expect(REG_SHIFTS, (32'h1 << position) & 32'h000F_0F0F);
      register_write(REG_MIN_INTERVAL, 32'h1 << position);
      register_expect(REG_MIN_INTERVAL, (32'h1 << position) & 32'h0000_3FFF);
    end

    // Read-only registers and unmapped indices
    for (int index = 3; index < 256; index++) begin
      register_write(8'(index), 32'hFFFF_FFFF);
    end
    register_expect(REG_STATUS, 32'h3);
    for (int index = 4; index < 256; index++) begin
      register_expect(8'(index), 32'h0);
    end
    register_expect(REG_CONTROL, 32'h0);
    register_expect(REG_SHIFTS, 32'h0);
    register_expect(REG_MIN_INTERVAL, 32'h0);

    // Counters over known events: with CONTROL 0 all are suppressed
    reset_flows();
    configure(32'h0, 32'h0004_0404, 32'h0);
    for (int index = 0; index < 6; index++) begin
      send(flow_event(3, 500));
    end
    wait_quiet();
    register_expect(REG_EVENT_COUNT, 32'd6);
    register_expect(REG_SUPPRESS_COUNT, 32'd6);
    register_expect(REG_RECORD_COUNT, 32'd0);
    configure(32'h1, 32'h0004_0404, 32'h2);
    flow_arrival[3] = 32'h0123_4000;
    psn = int'(next_psn);
    send(flow_event(3, 500));
    send(flow_event(3, 500));
    send(flow_event(3, 3000));
    send(flow_event(9, 10));
    wait_quiet();
    expect_outcome(psn, OUTCOME_SENT, "first event after feedback was enabled");
    expect_outcome(psn + 1, OUTCOME_SUPPRESSED, "event 500 ns later");
    expect_outcome(psn + 2, OUTCOME_SENT, "event 3500 ns later");
    expect_outcome(psn + 3, OUTCOME_SENT, "first event of a flow");
    register_expect(REG_EVENT_COUNT, 32'd10);
    register_expect(REG_RECORD_COUNT, 32'd3);
    register_expect(REG_SUPPRESS_COUNT, 32'd7);
    register_expect(REG_DROP_COUNT, 32'd0);
    check_counters();

    // STATUS.EMPTY low while events are in flight, high once they are out
    // although the read itself is an access in progress
    for (int index = 0; index < 20; index++) begin
      send(flow_event(index % 5, 20));
    end
    step(8);
    register_expect(REG_STATUS, 32'h1);
    wait_quiet();
    register_expect(REG_STATUS, 32'h3);
    check_counters();
  endtask

  // random: random events over pools of flows, random spacing, random
  // fb_ready and drain, random settings per segment, counters read while
  // traffic runs; records and drops checked by the model with lazy drops.
  task automatic test_random();
    start_slice();
    reset_flows();
    ready_mode = READY_RANDOM;

    for (int segment = 0; segment < 8; segment++) begin
      int pool [16];
      int pool_size;
      int events;

      configure(random_chance(85) ? 32'h1 : 32'h0,
                {12'd0, 4'(random32()), 4'd0, 4'(random32()), 4'd0, 4'(random32())},
                random_chance(30) ? 32'h0 : random_range(1, 6));
      ready_percent       = random_range(40, 100);
      stall_burst_percent = random_range(0, 4);
      stall_burst_max     = random_range(4, 40);
      drain_percent       = random_range(50, 100);

      pool_size = random_range(1, 16);
      for (int index = 0; index < pool_size; index++) begin
        case (random_range(0, 3))
          0:       pool[index] = index * 2;
          1:       pool[index] = index;
          default: pool[index] = random_range(0, 511);
        endcase
      end

      events = random_range(80, 180);
      for (int index = 0; index < events; index++) begin
        int spacing;
        case (random_range(0, 19))
          0:       spacing = random_range(8, 30);
          1, 2, 3: spacing = random_range(2, 6);
          default: spacing = 1;
        endcase
        send(flow_event(pool[random_range(0, pool_size - 1)],
                        random_chance(5) ? 0 : random_range(0, random_chance(20) ? 40000 : 3000)),
             spacing);
      end

      // Counters while traffic runs
      while (source_queue.size() > 0) begin
        logic [31:0] data;
        longint      read_cycle;
        longint      taken_before;
        read_cycle   = cycle;
        taken_before = accept_total;
        register_read(REG_EVENT_COUNT, data);
        if (longint'(data) > accept_total || longint'(data) + 8 < taken_before) begin
          fail($sformatf("EVENT_COUNT %0d read at cycle %0d, %0d to %0d events taken", data, read_cycle,
                         taken_before, accept_total));
        end
        step(random_range(0, 20));
      end

      ready_mode = READY_ALWAYS;
      wait_quiet();
      check_counters();
      ready_mode = READY_RANDOM;
    end
    ready_mode = READY_ALWAYS;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Every bench variable starts from a known value
    cycle               = 0;
    rst_n               = 1'b0;
    ev_valid            = 1'b0;
    ev_data             = '0;
    fb_ready            = 1'b0;
    reg_req             = 1'b0;
    reg_write           = 1'b0;
    reg_addr            = '0;
    reg_wdata           = '0;
    scan_en             = 1'b0;
    scan_in             = '0;
    reset_acted         = 1'b0;
    reset_previous      = 1'b1;
    init_previous       = 1'b0;
    release_cycle       = 0;
    ready_seen          = 1'b0;
    first_ready_cycle   = 0;
    accept_seen         = 1'b0;
    first_accept_cycle  = 0;
    source_busy         = 1'b0;
    source_taken        = 1'b0;
    last_accept_cycle   = -100;
    accept_total        = 0;
    ready_mode          = READY_ALWAYS;
    ready_percent       = 100;
    stall_burst_percent = 0;
    stall_burst_max     = 1;
    stall_burst_left    = 0;
    stall_from          = 0;
    stall_until         = 0;
    drain_percent       = 100;
    link_occupancy      = 0;
    ready_ever_low      = 1'b0;
    beat_odd            = 1'b0;
    beat_first          = '0;
    beat_first_cycle    = 0;
    records_seen        = 0;
    rmw_fresh_flow      = 256;
    max_latency         = 0;
    vector_count        = 0;
    vector_index        = 0;
    vector_active       = 1'b0;
    ack_data            = '0;
    ack_cycle           = -1;
    next_psn            = 24'h000100;
    settings            = SLICE_SETTINGS_RESET;
    control_value       = 32'h1;
    shifts_value        = 32'h040404;
    min_interval_value  = 32'h0;
    for (int index = 0; index < HISTORY; index++) begin
      ready_history[index]    = 1'b0;
      idle_history[index]     = 1'b0;
      idle_must_be_low[index] = 1'b0;
      request_history[index]  = 1'b0;
      write_history[index]    = 1'b0;
      reset_history[index]    = 1'b0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 20;
    end
    random_seed(seed);
    reset_flows();
    model = new("slice", 2'd0, 1'b1);

    // fb_ready starts high so that runs without stalls keep it high throughout
    fb_ready = 1'b1;
    step();

    case (test_name)
      "workload":  test_workload();
      "phase":     test_phase();
      "link_blip": test_link_blip();
      "link_stall": test_link_stall();
      "config":    test_config();
      "idle_wrap": test_idle_wrap();
      "reset":     test_reset();
      "registers": test_registers();
      "random":    test_random();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    step(4);
    model.flush();
    $display("test %s: %0d events, %0d records, %0d drops, %0d suppressed, %0d cycles", test_name,
             accept_total, records_seen, model.drops, model.suppressed, cycle);
    finish_run();
  end

endmodule
