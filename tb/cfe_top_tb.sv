// ============================================================================
// cfe_top_tb.sv : self-checking testbench of the CFE top level
// ============================================================================
`timescale 1ns/1ps

module cfe_top_tb;
  import cfe_tb_pkg::*;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ev_valid [4];
  logic         ev_ready [4];
  logic [127:0] ev_data [4];
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic [31:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         pmc_p23_off_req;
  logic         pmc_p23_pwr_ok;
  logic         pmc_p23_off_ack;
  logic         scan_en;
  logic [20:0]  scan_in;
  logic [20:0]  scan_out;

  // One slave on the bus, so its own ready closes the loop
  assign hready = hreadyout;

  cfe_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .ev0_valid       (ev_valid[0]),
    .ev0_ready       (ev_ready[0]),
    .ev0_data        (ev_data[0]),
    .ev1_valid       (ev_valid[1]),
    .ev1_ready       (ev_ready[1]),
    .ev1_data        (ev_data[1]),
    .ev2_valid       (ev_valid[2]),
    .ev2_ready       (ev_ready[2]),
    .ev2_data        (ev_data[2]),
    .ev3_valid       (ev_valid[3]),
    .ev3_ready       (ev_ready[3]),
    .ev3_data        (ev_data[3]),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .hclk            (hclk),
    .hresetn         (hresetn),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hburst          (hburst),
    .hprot           (hprot),
    .hwdata          (hwdata),
    .hready          (hready),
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

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [31:0] ADDR_ID              = 32'h0_0000;
  localparam logic [31:0] ADDR_SRC_MAC_LOW     = 32'h0_0008;
  localparam logic [31:0] ADDR_SRC_MAC_HIGH    = 32'h0_000C;
  localparam logic [31:0] ADDR_SRC_IP_0        = 32'h0_0010;
  localparam logic [31:0] ADDR_SRC_IP_1        = 32'h0_0014;
  localparam logic [31:0] ADDR_SRC_IP_2        = 32'h0_0018;
  localparam logic [31:0] ADDR_SRC_IP_3        = 32'h0_001C;
  localparam logic [31:0] ADDR_UDP_SOURCE_PORT = 32'h0_0020;
  localparam logic [31:0] ADDR_NOTIFY_COUNT    = 32'h0_0030;
  localparam logic [31:0] ADDR_NO_PATH_COUNT   = 32'h0_0034;
  localparam logic [31:0] ADDR_POWER_STATUS    = 32'h0_0040;
  localparam logic [31:0] ADDR_SLICE           = 32'h0_1000;
  localparam logic [31:0] ADDR_PATH            = 32'h1_0000;
  localparam logic [31:0] ADDR_PEER_IP         = 32'h1_4000;
  localparam logic [31:0] ADDR_PEER_MAC        = 32'h1_5000;

  localparam logic [31:0] ID_VALUE             = 32'h4346_4501;
  localparam logic [5:0]  POWER_RUN            = 6'h20;
  localparam logic [5:0]  POWER_OFF            = 6'h1F;

  localparam logic [7:0]  REG_CONTROL          = 8'h00;
  localparam logic [7:0]  REG_SHIFTS           = 8'h01;
  localparam logic [7:0]  REG_MIN_INTERVAL     = 8'h02;
  localparam logic [7:0]  REG_STATUS           = 8'h03;
  localparam logic [7:0]  REG_EVENT_COUNT      = 8'h04;
  localparam logic [7:0]  REG_RECORD_COUNT     = 8'h05;
  localparam logic [7:0]  REG_DROP_COUNT       = 8'h06;
  localparam logic [7:0]  REG_SUPPRESS_COUNT   = 8'h07;

  localparam logic [63:0] KEEP_LAST            = 64'h0000_3FFF_FFFF_FFFF;
  localparam int          AHB_TIMEOUT          = 3000;
  localparam int          READY_WINDOW         = 400;
  localparam int          READY_AFTER_RESET    = 260;
  localparam int          LONG_GAP_FLOW        = 40;
  localparam int          STUCK_LIMIT          = 400;
  localparam longint      WATCHDOG             = 400000;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string           test_name;
  int              seed;
  bit              trace;
  real             period_ns;
  longint          cycle;
  longint          hcycle;

  // Models
  slice_checker    model [4];
  slice_settings_t slice_settings [4];
  logic [31:0]     slice_control [4];
  logic [31:0]     slice_shifts [4];
  logic [31:0]     slice_min_interval [4];
  int unsigned     packets_total;
  int unsigned     packets_since_reset;
  int unsigned     hidden_total;
  int unsigned     hidden_since_reset;

  // Tables and top registers as the specification has them
  logic [38:0]     path_rows [2048];
  bit              path_known [2048];
  logic [127:0]    ip_rows [256];
  bit              ip_known [256];
  logic [63:0]     mac_rows [256];
  bit              mac_known [256];
  logic [31:0]     path_stage;
  bit              path_stage_known;
  logic [95:0]     ip_stage;
  bit [2:0]        ip_stage_known;
  logic [31:0]     mac_stage;
  bit              mac_stage_known;
  top_settings_t   top_settings;

  // Core reset and power
  bit              core_reset_acted;
  int              release_edges;
  bit              release_pending [2];
  bit              core_reset_previous;
  int              core_reset_cycles;
  bit              ack_previous;
  longint          ack_fall_cycle;
  longint          request_cycle;
  longint          run_cycle;
  bit              wake_ready_seen [4];
  longint          wake_ready_cycle [4];
  bit              wake_accept_seen [4];
  longint          wake_accept_cycle [4];
  bit              supply_cut;
  int              clamp_cut_checks;
  bit              power_busy;
  int              request_count;

  // Event sources
  typedef struct {
    logic [127:0] word;
    int           spacing;
    longint       start_cycle;
  } source_item_t;

  source_item_t    source_queue [4][$];
  source_item_t    source_current [4];
  bit              source_busy [4];
  bit              source_taken [4];
  longint          last_accept_cycle [4];
  int              last_accept_id [4];
  longint          accept_total [4];
  longint          accept_since_reset [4];
  bit              measuring;
  longint          measure_first [4];
  longint          measure_last [4];
  longint          measure_count [4];

  // Notification stream
  typedef enum int {READY_ALWAYS, READY_RANDOM} ready_mode_t;

  ready_mode_t     ready_mode;
  int              ready_percent;
  int              stall_percent;
  int              stall_max;
  int              stall_left;
  bit              beat_odd;
  logic [511:0]    beat_first;
  longint          packet_first_cycle;
  longint          last_packet_cycle;
  bit              offer_pending;
  logic [511:0]    offer_data;
  logic [63:0]     offer_keep;
  logic            offer_last;
  logic [1023:0]   packet_store [int];
  int              packet_tag;
  bit              stuck_reported [4];
  longint          last_stall_cycle;

  // Vector comparison
  logic [511:0]    vector_lines [4][512];
  int              vector_count [4];
  int              vector_index [4];
  bit              vector_active;

  // AHB
  bit              ahb_start_now;
  bit              ahb_data_phase;
  bit              ahb_busy;
  bit              ahb_phase;
  bit              ahb_error_first;

  // Polling of slice 3
  bit              poll_stop;
  bit              poll_done;
  int              poll_errors;
  int              poll_okays;

  // File buffers
  logic [127:0]    event_buffer [128];
  logic [511:0]    line_buffer [512];

  // Per-flow stimulus
  logic [31:0]     flow_arrival [4][512];
  logic [31:0]     flow_owd [4][512];
  logic [23:0]     next_psn [4];

  // ==========================================================================
  // Clocks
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

  // hclk runs at 1.333 ns from an offset that keeps its edges off clk's
  initial begin
    hclk = 1'b0;
    #0.291;
    forever begin
      #0.667 hclk = 1'b1;
      #0.666 hclk = 1'b0;
    end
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

  task automatic hstep(int cycles = 1);
    repeat (cycles) @(negedge hclk);
  endtask

  // ==========================================================================
  // Register map of the specification
  // ==========================================================================

  function automatic int slice_of(logic [31:0] address);
    return int'(address[11:10]);
  endfunction

  // Value that a read must return: known is 0 for counters and status,
  // which the tests check on their own
  function automatic void expected_read(logic [31:0] address, output logic [31:0] value,
                                        output logic [31:0] mask, output bit known);
    logic [16:0] offset;
    int          row;
    int          word;
    offset = address[16:0];
    value  = 32'd0;
    mask   = 32'hFFFF_FFFF;
    known  = 1'b1;
    if (offset < 17'h0_0100) begin
      case (offset)
        17'h000: value = ID_VALUE;
        17'h008: value = top_settings.source_mac[31:0];
        17'h00C: value = {16'd0, top_settings.source_mac[47:32]};
        17'h010: value = top_settings.source_ip[127:96];
        17'h014: value = top_settings.source_ip[95:64];
        17'h018: value = top_settings.source_ip[63:32];
        17'h01C: value = top_settings.source_ip[31:0];
        17'h020: value = {16'd0, top_settings.udp_source_port};
        17'h030, 17'h034, 17'h040: known = 1'b0;
        default: value = 32'd0;
      endcase
    end else if (offset >= 17'h0_1000 && offset < 17'h0_2000) begin
      case (offset[9:2])
        REG_CONTROL:      value = slice_control[slice_of(address)];
        REG_SHIFTS:       value = slice_shifts[slice_of(address)];
        REG_MIN_INTERVAL: value = slice_min_interval[slice_of(address)];
        REG_STATUS, REG_EVENT_COUNT, REG_RECORD_COUNT, REG_DROP_COUNT, REG_SUPPRESS_COUNT: known = 1'b0;
        default:          value = 32'd0;
      endcase
    end else if (offset >= 17'h1_0000 && offset < 17'h1_4000) begin
      row   = int'(offset[13:3]);
      known = path_known[row];
      value = offset[2] ? {25'd0, path_rows[row][38:32]} : path_rows[row][31:0];
    end else if (offset >= 17'h1_4000 && offset < 17'h1_5000) begin
      row   = int'(offset[11:4]);
      word  = int'(offset[3:2]);
      known = ip_known[row];
      value = ip_rows[row][32 * word +: 32];
    end else if (offset >= 17'h1_5000 && offset < 17'h1_5800) begin
      row   = int'(offset[10:3]);
      known = mac_known[row];
      value = offset[2] ? mac_rows[row][63:32] : mac_rows[row][31:0];
    end else begin
      known = 1'b0;
    end
  endfunction

  function automatic bit address_mapped(logic [31:0] address);
    logic [16:0] offset;
    offset = address[16:0];
    return (offset < 17'h0_0100) || (offset >= 17'h0_1000 && offset < 17'h0_2000)
        || (offset >= 17'h1_0000 && offset < 17'h1_5800);
  endfunction

  function automatic void refresh_visibility(int row);
    model[row / 512].invisible[row % 512] = !(path_known[row] && path_rows[row][38]);
  endfunction

  // A write that ended OKAY, applied as the specification says
  function automatic void apply_write(logic [31:0] address, logic [31:0] data);
    logic [16:0] offset;
    int          row;
    int          word;
    int          slice;
    offset = address[16:0];
    if (offset < 17'h0_0100) begin
      case (offset)
        17'h008: top_settings.source_mac[31:0]     = data;
        17'h00C: top_settings.source_mac[47:32]    = data[15:0];
        17'h010: top_settings.source_ip[127:96]    = data;
        17'h014: top_settings.source_ip[95:64]     = data;
        17'h018: top_settings.source_ip[63:32]     = data;
        17'h01C: top_settings.source_ip[31:0]      = data;
        17'h020: top_settings.udp_source_port      = data[15:0];
        default: ;
      endcase
    end else if (offset >= 17'h0_1000 && offset < 17'h0_2000) begin
      slice = slice_of(address);
      case (offset[9:2])
        REG_CONTROL:      slice_control[slice]      = data & 32'h0000_0001;
        REG_SHIFTS:       slice_shifts[slice]       = data & 32'h000F_0F0F;
        REG_MIN_INTERVAL: slice_min_interval[slice] = data & 32'h0000_3FFF;
        default: ;
      endcase
      slice_settings[slice] = settings_from_registers(slice_control[slice], slice_shifts[slice],
                                                      slice_min_interval[slice]);
    end else if (offset >= 17'h1_0000 && offset < 17'h1_4000) begin
      row = int'(offset[13:3]);
      if (!offset[2]) begin
        path_stage       = data;
        path_stage_known = 1'b1;
      end else begin
        path_rows[row]  = {data[6:0], path_stage};
        path_known[row] = path_stage_known;
        refresh_visibility(row);
      end
    end else if (offset >= 17'h1_4000 && offset < 17'h1_5000) begin
      row  = int'(offset[11:4]);
      word = int'(offset[3:2]);
      if (word < 3) begin
        ip_stage[32 * word +: 32] = data;
        ip_stage_known[word]      = 1'b1;
      end else begin
        ip_rows[row]  = {data, ip_stage};
        ip_known[row] = &ip_stage_known;
      end
    end else if (offset >= 17'h1_5000 && offset < 17'h1_5800) begin
      row = int'(offset[10:3]);
      if (!offset[2]) begin
        mac_stage       = data;
        mac_stage_known = 1'b1;
      end else begin
        mac_rows[row]  = {data, mac_stage};
        mac_known[row] = mac_stage_known;
      end
    end
  endfunction

  function automatic void reset_slice_settings(int slice);
    slice_control[slice]      = 32'h1;
    slice_shifts[slice]       = 32'h0004_0404;
    slice_min_interval[slice] = 32'h0;
    slice_settings[slice]     = SLICE_SETTINGS_RESET;
  endfunction

  function automatic void reset_top_settings();
    top_settings.source_mac      = '0;
    top_settings.source_ip       = '0;
    top_settings.udp_source_port = 16'hC000;
  endfunction

  // ==========================================================================
  // AHB master
  // ==========================================================================

  // Every transfer goes through one server process, so that the protocol
  // exists once. A caller already on a falling edge of hclk sets
  // ahb_start_now to have its address phase in this very cycle.
  typedef enum int {CHECK_NONE, CHECK_MAP, CHECK_VALUE} check_t;

  typedef struct {
    bit          write;
    logic [31:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    bit          now;
    check_t      check;
    logic [31:0] expected;
    logic [31:0] mask;
    bit          expect_error;
  } ahb_request_t;

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    longint      address_cycle;
  } ahb_answer_t;

  ahb_request_t    ahb_requests [$];
  ahb_answer_t     ahb_answers [int];
  int              ahb_issued;
  int              ahb_completed;
  event            ahb_kick;
  event            ahb_done;

  function automatic void ahb_idle_noise();
    hsel   = random32() % 2;
    htrans = 2'b00;
    haddr  = random32();
    hwrite = random32() % 2;
    hsize  = random32() % 8;
    hburst = random32() % 8;
    hprot  = random32() % 16;
  endfunction

  function automatic void ahb_judge(ahb_request_t request, ahb_answer_t answer);
    logic [31:0] value;
    logic [31:0] mask;
    bit          known;
    if (answer.aborted) begin
      return;
    end
    if (request.check != CHECK_NONE && answer.error != request.expect_error) begin
      fail($sformatf("AHB %0s %h at %h, cycle %0d: %0s, expected %0s", request.write ? "write" : "read",
                     request.data, request.address, answer.address_cycle, answer.error ? "ERROR" : "OKAY",
                     request.expect_error ? "ERROR" : "OKAY"));
    end
    if (request.write || answer.error || request.check == CHECK_NONE) begin
      return;
    end
    if (request.check == CHECK_MAP) begin
      expected_read(request.address, value, mask, known);
    end else begin
      value = request.expected;
      mask  = request.mask;
      known = 1'b1;
    end
    if (known && (answer.data & mask) !== (value & mask)) begin
      fail($sformatf("AHB read of %h at cycle %0d: %h, expected %h (mask %h)", request.address,
                     answer.address_cycle, answer.data, value, mask));
    end
  endfunction

  // One transfer at a time, with nothing else in the pipeline; aborted when
  // hresetn falls meanwhile
  initial begin : ahb_server
    ahb_request_t request;
    ahb_answer_t  answer;
    int           waits;
    realtime      edge_time;
    ahb_issued    = 0;
    ahb_completed = 0;
    edge_time     = -1.0;
    forever begin
      while (ahb_issued == ahb_completed || ahb_busy) begin
        @(ahb_kick);
      end
      request = ahb_requests.pop_front();

      // A request made on the falling edge that ended the last transfer
      // starts at once
      if (!request.now && $realtime != edge_time) begin
        hstep();
      end
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = request.address;
      hwrite = request.write;
      hsize  = request.size;
      hburst = 3'b000;
      hprot  = 4'b0011;
      answer.address_cycle = cycle;
      answer.error         = 1'b0;
      answer.data          = 32'd0;
      answer.aborted       = 1'b0;
      waits                = 0;
      do begin
        @(posedge hclk);
        answer.aborted = !hresetn;
        waits++;
        if (waits > AHB_TIMEOUT) begin
          fail($sformatf("AHB address phase at %h: hready low for %0d hclk cycles", request.address, waits));
          finish_run();
        end
      end while (!answer.aborted && hready !== 1'b1);
      ahb_data_phase = !answer.aborted;
      @(negedge hclk);
      ahb_idle_noise();
      hwdata = request.data;
      waits  = 0;
      while (!answer.aborted) begin
        @(posedge hclk);
        if (!hresetn) begin
          answer.aborted = 1'b1;
        end else if (hreadyout === 1'b1) begin
          answer.data  = hrdata;
          answer.error = (hresp === 1'b1);
          break;
        end else begin
          waits++;
          if (waits > AHB_TIMEOUT) begin
            fail($sformatf("AHB %0s at %h: no answer after %0d hclk cycles", request.write ? "write" : "read",
                           request.address, waits));
            finish_run();
          end
        end
      end
      answer.waits   = waits;
      ahb_data_phase = 1'b0;
      @(negedge hclk);
      hwdata = random32();
      if (!answer.aborted && !answer.error && request.write && request.size == 3'd2
          && request.address[1:0] == 2'b00) begin
        apply_write(request.address, request.data);
      end
      ahb_judge(request, answer);
      ahb_answers[ahb_completed] = answer;
      ahb_completed++;
      edge_time = $realtime;
      ->ahb_done;
    end
  end

  task automatic ahb_request(bit write, logic [31:0] address, logic [31:0] data, logic [2:0] size, check_t check,
                             logic [31:0] expected, logic [31:0] mask, bit expect_error, output ahb_answer_t answer);
    ahb_request_t request;
    int           ticket;
    request.write        = write;
    request.address      = address;
    request.data         = data;
    request.size         = size;
    request.now          = ahb_start_now;
    request.check        = check;
    request.expected     = expected;
    request.mask         = mask;
    request.expect_error = expect_error;
    ahb_start_now        = 1'b0;
    ticket               = ahb_issued;
    ahb_requests.push_back(request);
    ahb_issued++;
    ->ahb_kick;
    while (ahb_completed <= ticket) begin
      @(ahb_done);
    end
    answer = ahb_answers[ticket];
    ahb_answers.delete(ticket);
  endtask

  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] data, logic [2:0] size,
                              output ahb_answer_t answer);
    ahb_request(write, address, data, size, CHECK_NONE, 32'd0, 32'd0, 1'b0, answer);
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data, bit expect_error = 1'b0);
    ahb_answer_t answer;
    ahb_request(1'b1, address, data, 3'd2, CHECK_VALUE, 32'd0, 32'd0, expect_error, answer);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data, input bit expect_error = 1'b0);
    ahb_answer_t answer;
    ahb_request(1'b0, address, 32'd0, 3'd2, CHECK_VALUE, 32'd0, 32'd0, expect_error, answer);
    data = answer.data;
  endtask

  // Read checked against the map, or against a given value under a mask
  task automatic ahb_expect(logic [31:0] address, logic [31:0] expected = 32'd0, logic [31:0] mask = 32'd0);
    ahb_answer_t answer;
    ahb_request(1'b0, address, 32'd0, 3'd2, (mask == 32'd0) ? CHECK_MAP : CHECK_VALUE, expected, mask, 1'b0,
                answer);
  endtask

  // Direct use of the bus, for sequences the server does not make
  task automatic ahb_take_bus();
    while (ahb_issued != ahb_completed || ahb_busy) begin
      hstep();
    end
    ahb_busy = 1'b1;
  endtask

  function automatic void ahb_give_bus();
    ahb_busy = 1'b0;
    ->ahb_kick;
  endfunction

  function automatic logic [31:0] slice_address(int slice, logic [7:0] index);
    return ADDR_SLICE + 32'h400 * slice + {22'd0, index, 2'b00};
  endfunction

  // ==========================================================================
  // Tables and settings
  // ==========================================================================

  task automatic write_path(int row, logic [38:0] value);
    ahb_write(ADDR_PATH + row * 8, value[31:0]);
    ahb_write(ADDR_PATH + row * 8 + 4, {25'd0, value[38:32]});
  endtask

  task automatic write_peer(int row, logic [127:0] ip, logic [63:0] mac);
    for (int word = 0; word < 4; word++) begin
      ahb_write(ADDR_PEER_IP + row * 16 + word * 4, ip[32 * word +: 32]);
    end
    ahb_write(ADDR_PEER_MAC + row * 8, mac[31:0]);
    ahb_write(ADDR_PEER_MAC + row * 8 + 4, mac[63:32]);
  endtask

  task automatic write_top_settings(logic [47:0] mac, logic [127:0] ip, logic [15:0] port);
    ahb_write(ADDR_SRC_MAC_HIGH, {16'd0, mac[47:32]});
    ahb_write(ADDR_SRC_MAC_LOW, mac[31:0]);
    ahb_write(ADDR_SRC_IP_0, ip[127:96]);
    ahb_write(ADDR_SRC_IP_1, ip[95:64]);
    ahb_write(ADDR_SRC_IP_2, ip[63:32]);
    ahb_write(ADDR_SRC_IP_3, ip[31:0]);
    ahb_write(ADDR_UDP_SOURCE_PORT, {16'd0, port});
  endtask

  task automatic write_slice(int slice, logic [7:0] index, logic [31:0] data);
    ahb_write(slice_address(slice, index), data);
  endtask

  // Paths for flows 0 to count-1 of every slice, peers 0 to 7; flows at or
  // above valid_below get a path without the valid bit
  task automatic program_tables(int count, int valid_below);
    for (int peer = 0; peer < 8; peer++) begin
      write_peer(peer, {16'hFD00, 16'(peer), random32(), random32(), random32()},
                 {16'(random32()), 8'h02, 8'(peer), random32()});
    end
    for (int slice = 0; slice < 4; slice++) begin
      for (int flow = 0; flow < count; flow++) begin
        write_path(slice * 512 + flow, {flow < valid_below, 6'(random32()), 8'(random_range(0, 7)),
                                        24'(random32())});
      end
    end
    write_top_settings(48'h0200_5E00_0001 + random_range(0, 255),
                       {32'hFD00_0000, random32(), random32(), random32()}, 16'(random32()));
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  function automatic void packet_seen(logic [1023:0] packet, longint first_cycle, longint last_cycle);
    logic [255:0] record;
    int           slice;
    for (int index = 0; index < 32; index++) begin
      record[8 * index +: 8] = packet[8 * (74 + index) +: 8];
    end
    slice = int'(record[15:14]);
    if (trace) begin
      $display("cycle %0d: packet of slice %0d flow %0d PSN %h", last_cycle, slice, record[8:0], record[39:16]);
    end
    packets_total++;
    packets_since_reset++;
    last_packet_cycle = last_cycle;

    if (vector_active) begin
      if (vector_index[slice] >= vector_count[slice]) begin
        fail($sformatf("slice %0d packet %0d at cycle %0d beyond the %0d expected", slice, vector_index[slice],
                       last_cycle, vector_count[slice]));
      end else if (packet !== {vector_lines[slice][2 * vector_index[slice] + 1],
                               vector_lines[slice][2 * vector_index[slice]]}) begin
        fail($sformatf("slice %0d packet %0d at cycle %0d: expected %h %h, seen %h %h", slice,
                       vector_index[slice], last_cycle, vector_lines[slice][2 * vector_index[slice] + 1],
                       vector_lines[slice][2 * vector_index[slice]], packet[1023:512], packet[511:0]));
      end
      vector_index[slice]++;
    end

    packet_tag++;
    packet_store[packet_tag] = packet;
    model[slice].observe(record, first_cycle, last_cycle, packet_tag);
    check_matched(slice);
  endfunction

  // Whole packets of the records that the model has matched
  function automatic void check_matched(int slice);
    while (model[slice].matched.size() > 0) begin
      match_t        entry;
      logic [38:0]   path;
      logic [7:0]    peer;
      logic [1023:0] expected;
      int            row;
      entry = model[slice].matched.pop_front();
      row   = slice * 512 + int'(entry.flow);
      path  = path_rows[row];
      peer  = path[31:24];
      if (!path_known[row] || !ip_known[peer] || !mac_known[peer]) begin
        fail($sformatf("slice %0d flow %0d: packet sent for a path or peer never written", slice, entry.flow));
      end else begin
        expected = packet_beats(packet_bytes(entry.record, path, ip_rows[peer], mac_rows[peer], top_settings));
        if (packet_store[entry.tag] !== expected) begin
          fail($sformatf("slice %0d flow %0d packet at cycle %0d: expected %h %h, seen %h %h", slice,
                         entry.flow, entry.last_cycle, expected[1023:512], expected[511:0],
                         packet_store[entry.tag][1023:512], packet_store[entry.tag][511:0]));
        end
      end
      packet_store.delete(entry.tag);
    end
  endfunction

  function automatic void archive_model(int slice);
    model[slice].flush();
    hidden_total       += model[slice].hidden;
    hidden_since_reset += model[slice].hidden;
    model[slice].clear();
    reset_slice_settings(slice);
    accept_since_reset[slice] = 0;
  endfunction

  function automatic void core_monitor();
    longint now;
    now = cycle;

    // Core reset
    if (!rst_n) begin
      if (core_reset_previous) begin
        for (int slice = 0; slice < 4; slice++) begin
          model[slice].process(1'b0);
          check_matched(slice);
          hidden_total += model[slice].hidden;
          model[slice].reset();
          reset_slice_settings(slice);
          accept_since_reset[slice] = 0;
        end
        packets_since_reset = 0;
        hidden_since_reset  = 0;
        core_reset_cycles   = 0;
      end
      core_reset_cycles++;
      if (core_reset_acted) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (ev_ready[slice] === 1'b1) begin
            fail($sformatf("cycle %0d: ev%0d_ready high in core reset", now, slice));
          end
        end
        if (core_reset_cycles > 1 && m_axis_tvalid !== 1'b0) begin
          fail($sformatf("cycle %0d: m_axis_tvalid %b in core reset", now, m_axis_tvalid));
        end
      end
      beat_odd      = 1'b0;
      offer_pending = 1'b0;
    end else if (core_reset_acted && $isunknown({ev_ready[0], ev_ready[1], ev_ready[2], ev_ready[3],
                                                 m_axis_tvalid, pmc_p23_off_ack})) begin
      fail($sformatf("cycle %0d: control output unknown", now));
    end

    // Ready of slices 0 and 1 after the core reset. The count starts at the
    // first edge that samples rst_n high and is fixed by the design, so it is
    // checked exactly.
    if (!rst_n) begin
      release_edges      = 0;
      release_pending[0] = 1'b1;
      release_pending[1] = 1'b1;
    end else begin
      release_edges++;
      for (int slice = 0; slice < 2; slice++) begin
        if (release_pending[slice] && (ev_ready[slice] === 1'b1 || release_edges > READY_AFTER_RESET + 1)) begin
          release_pending[slice] = 1'b0;
          if (release_edges != READY_AFTER_RESET + 1) begin
            fail($sformatf("cycle %0d: ev%0d_ready %0s %0d clock edges after rst_n rose, expected after %0d",
                           now, slice, (ev_ready[slice] === 1'b1) ? "high" : "still low", release_edges - 1,
                           READY_AFTER_RESET));
          end
        end
      end
    end

    // Power handshake
    if (core_reset_acted) begin
      if (pmc_p23_off_ack === 1'b1 && (ev_ready[2] === 1'b1 || ev_ready[3] === 1'b1)) begin
        fail($sformatf("cycle %0d: ev2_ready or ev3_ready high with pmc_p23_off_ack high", now));
      end
      if (supply_cut && pmc_p23_off_ack !== 1'b1) begin
        fail($sformatf("cycle %0d: pmc_p23_off_ack fell with VDD_P23 off", now));
      end
      if (pmc_p23_off_ack === 1'b0 && ack_previous) begin
        ack_fall_cycle = now;
        run_cycle      = -1;
        for (int slice = 2; slice < 4; slice++) begin
          wake_ready_seen[slice]  = 1'b0;
          wake_accept_seen[slice] = 1'b0;
        end
      end
      ack_previous = (pmc_p23_off_ack === 1'b1);
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (ev_ready[slice] === 1'b1 && rst_n && !wake_ready_seen[slice]) begin
        wake_ready_seen[slice]  = 1'b1;
        wake_ready_cycle[slice] = now;
      end
    end
    if (run_cycle < 0 && wake_ready_seen[2] && wake_ready_seen[3]) begin
      run_cycle  = now;
      power_busy = 1'b0;
    end

    // Events
    for (int slice = 0; slice < 4; slice++) begin
      if (ev_valid[slice] && ev_ready[slice] === 1'b1 && rst_n) begin
        last_accept_id[slice]    = model[slice].accept(ev_data[slice], now, slice_settings[slice]);
        if (trace) begin
          $display("cycle %0d: slice %0d took event %0d flow %0d PSN %h", now, slice, last_accept_id[slice],
                   ev_data[slice][8:0], ev_data[slice][39:16]);
        end
        last_accept_cycle[slice] = now;
        source_taken[slice]      = 1'b1;
        accept_total[slice]++;
        accept_since_reset[slice]++;
        if (!wake_accept_seen[slice]) begin
          wake_accept_seen[slice]  = 1'b1;
          wake_accept_cycle[slice] = now;
        end
        if (measuring) begin
          if (measure_count[slice] == 0) begin
            measure_first[slice] = now;
          end
          measure_last[slice] = now;
          measure_count[slice]++;
        end
      end
    end

    // A record that never comes although the stream is open: the link or
    // the top's queue is stuck
    if (!m_axis_tready) begin
      last_stall_cycle = now;
    end
    for (int slice = 0; slice < 4; slice++) begin
      if (!stuck_reported[slice] && model[slice].overdue(now, last_stall_cycle, STUCK_LIMIT)) begin
        stuck_reported[slice] = 1'b1;
        fail($sformatf("cycle %0d: slice %0d has sent no record for the event taken at cycle %0d", now, slice,
                       model[slice].oldest_cycle()));
      end
    end

    // Notification stream: an offered beat stays until it is taken
    if (rst_n && core_reset_acted) begin
      if (offer_pending && (m_axis_tvalid !== 1'b1 || m_axis_tdata !== offer_data || m_axis_tkeep !== offer_keep
                            || m_axis_tlast !== offer_last)) begin
        fail($sformatf("cycle %0d: beat changed or withdrawn before m_axis_tready", now));
      end
      offer_pending = (m_axis_tvalid === 1'b1) && !m_axis_tready;
      offer_data    = m_axis_tdata;
      offer_keep    = m_axis_tkeep;
      offer_last    = m_axis_tlast;
      if (m_axis_tvalid === 1'b1) begin
        last_packet_cycle = now;
      end
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        if (!beat_odd) begin
          if (m_axis_tkeep !== 64'hFFFF_FFFF_FFFF_FFFF || m_axis_tlast !== 1'b0) begin
            fail($sformatf("cycle %0d: first beat with tkeep %h tlast %b", now, m_axis_tkeep, m_axis_tlast));
          end
          beat_first         = m_axis_tdata;
          packet_first_cycle = now;
          beat_odd           = 1'b1;
        end else begin
          if (m_axis_tkeep !== KEEP_LAST || m_axis_tlast !== 1'b1) begin
            fail($sformatf("cycle %0d: second beat with tkeep %h tlast %b", now, m_axis_tkeep, m_axis_tlast));
          end
          beat_odd = 1'b0;
          packet_seen({m_axis_tdata, beat_first}, packet_first_cycle, now);
        end
      end
    end

    core_reset_previous = rst_n;
    if (!rst_n) begin
      core_reset_acted = 1'b1;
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
    core_monitor();
    clamp_monitor();
    cycle++;
  end

  // ==========================================================================
  // Isolation of slices 2 and 3
  // ==========================================================================
  // Isolation clamps every output of slices 2 and 3 to 0, and the
  // acknowledge is high only while both are isolated (Section 2.6). Of the
  // clamped outputs, only the slices' scan outputs reach the top's ports.
  function automatic void clamp_monitor();
    if (pmc_p23_off_ack !== 1'b1 || scan_en !== 1'b0) begin
      return;
    end
    if (supply_cut) begin
      clamp_cut_checks++;
    end
    if (scan_out[15:8] !== 8'h00) begin
      fail($sformatf("cycle %0d: scan_out[15:8] of slices 2 and 3 is %b with the acknowledge high%s", cycle,
                     scan_out[15:8], supply_cut ? " and VDD_P23 cut" : ""));
    end
  endfunction

  function automatic void check_clamps_seen(string test);
    if (clamp_cut_checks == 0) begin
      fail($sformatf("%s: the clamps of slices 2 and 3 were never checked with VDD_P23 cut", test));
    end
  endfunction

  // Bus rules: ERROR takes two cycles, no answer without a transfer, and
  // the bus is idle and OKAY in reset
  function automatic void ahb_monitor();
    if (hresetn !== 1'b1) begin
      if (hcycle > 0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail($sformatf("hclk cycle %0d: hreadyout %b hresp %b in AHB reset", hcycle, hreadyout, hresp));
      end
      ahb_phase       = 1'b0;
      ahb_error_first = 1'b0;
      return;
    end
    if (ahb_error_first) begin
      if (hresp !== 1'b1 || hreadyout !== 1'b1) begin
        fail($sformatf("hclk cycle %0d: ERROR not held for its second cycle (hreadyout %b hresp %b)", hcycle,
                       hreadyout, hresp));
      end
      ahb_error_first = 1'b0;
      ahb_phase       = 1'b0;
    end else if (ahb_phase) begin
      if (hresp === 1'b1) begin
        if (hreadyout !== 1'b0) begin
          fail($sformatf("hclk cycle %0d: one-cycle ERROR", hcycle));
          ahb_phase = 1'b0;
        end else begin
          ahb_error_first = 1'b1;
        end
      end else if (hreadyout === 1'b1) begin
        ahb_phase = 1'b0;
      end else if (hreadyout !== 1'b0) begin
        fail($sformatf("hclk cycle %0d: hreadyout unknown", hcycle));
      end
    end else if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("hclk cycle %0d: hreadyout %b hresp %b with no transfer", hcycle, hreadyout, hresp));
    end
    if (hsel === 1'b1 && htrans[1] === 1'b1 && hready === 1'b1) begin
      ahb_phase = 1'b1;
    end
  endfunction

  always @(posedge hclk) begin
    ahb_monitor();
    hcycle++;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  always @(negedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (source_taken[slice]) begin
        source_busy[slice]  = 1'b0;
        source_taken[slice] = 1'b0;
      end
      if (!source_busy[slice] && source_queue[slice].size() > 0
          && cycle >= source_queue[slice][0].start_cycle
          && cycle >= last_accept_cycle[slice] + source_queue[slice][0].spacing) begin
        source_current[slice] = source_queue[slice].pop_front();
        source_busy[slice]    = 1'b1;
      end
      if (source_busy[slice]) begin
        ev_valid[slice] = 1'b1;
        ev_data[slice]  = source_current[slice].word;
      end else begin
        ev_valid[slice] = 1'b0;
        ev_data[slice]  = random128();
      end
    end
  end

  always @(negedge clk) begin
    if (ready_mode == READY_ALWAYS) begin
      m_axis_tready = 1'b1;
    end else if (stall_left > 0) begin
      stall_left--;
      m_axis_tready = 1'b0;
    end else if (random_chance(stall_percent)) begin
      stall_left    = random_range(1, stall_max);
      m_axis_tready = 1'b0;
    end else begin
      m_axis_tready = random_chance(ready_percent);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic void send(int slice, logic [127:0] word, int spacing = 1, longint start_cycle = 0);
    source_item_t item;
    item.word        = word;
    item.spacing     = spacing;
    item.start_cycle = start_cycle;
    source_queue[slice].push_back(item);
  endfunction

  function automatic logic [127:0] flow_event(int slice, int flow, int unsigned arrival_step);
    logic [127:0] word;
    flow_arrival[slice][flow] = flow_arrival[slice][flow] + arrival_step;
    flow_owd[slice][flow]     = flow_owd[slice][flow] + int'(random_range(0, 4000)) - 2000;
    word = make_event(9'(flow), next_psn[slice], 14'(random32()), 2'(random32()), flow_arrival[slice][flow],
                      flow_arrival[slice][flow] - flow_owd[slice][flow]);
    word[15:9]  = 7'(random32());
    word[63:56] = 8'(random32());
    next_psn[slice]++;
    return word;
  endfunction

  function automatic void reset_flows();
    for (int slice = 0; slice < 4; slice++) begin
      for (int flow = 0; flow < 512; flow++) begin
        flow_arrival[slice][flow] = random32();
        flow_owd[slice][flow]     = random_range(1000, 50000);
      end
    end
  endfunction

  function automatic void stop_sources();
    for (int slice = 0; slice < 4; slice++) begin
      source_queue[slice].delete();
      source_busy[slice] = 1'b0;
    end
  endfunction

  function automatic bit sources_empty();
    for (int slice = 0; slice < 4; slice++) begin
      if (source_queue[slice].size() > 0 || source_busy[slice]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic longint last_accept_any();
    longint latest;
    latest = -1000;
    for (int slice = 0; slice < 4; slice++) begin
      if (last_accept_cycle[slice] > latest) begin
        latest = last_accept_cycle[slice];
      end
    end
    return latest;
  endfunction

  // Quiet: sources empty, and neither events nor beats for a while
  task automatic wait_quiet(int limit = 40000, bit drain_sources = 1'b1);
    longint start;
    start = cycle;
    while ((drain_sources && !sources_empty()) || cycle < last_accept_any() + 100
           || cycle < last_packet_cycle + 100) begin
      step();
      if (cycle > start + limit) begin
        fail("no quiet: events or packets never stopped");
        finish_run();
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      model[slice].flush();
      check_matched(slice);
    end
  endtask

  // Reset of both domains, tables left as they are
  task automatic chip_reset(bit request, bit supply);
    rst_n           = 1'b0;
    hresetn         = 1'b0;
    pmc_p23_off_req = request;
    pmc_p23_pwr_ok  = supply;
    step(6);
    hresetn = 1'b1;
    rst_n   = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      wake_ready_seen[slice]  = 1'b0;
      wake_accept_seen[slice] = 1'b0;
    end
  endtask

  task automatic wait_ready(int slice, int limit = READY_WINDOW);
    longint start;
    start = cycle;
    while (!wake_ready_seen[slice]) begin
      step();
      if (cycle > start + limit) begin
        fail($sformatf("ev%0d_ready not high %0d cycles after reset or wake", slice, limit));
        finish_run();
      end
    end
  endtask

  // Chip reset with VDD_P23 on: every slice usable about 280 cycles later
  task automatic start_top();
    chip_reset(1'b0, 1'b1);
    for (int slice = 0; slice < 4; slice++) begin
      wait_ready(slice);
    end
    step(2);
    ahb_expect(ADDR_POWER_STATUS, {26'd0, POWER_RUN}, 32'h3F);
  endtask

  task automatic check_slice_counters(int slice);
    ahb_expect(slice_address(slice, REG_EVENT_COUNT), model[slice].events, 32'hFFFF_FFFF);
    ahb_expect(slice_address(slice, REG_RECORD_COUNT), model[slice].records, 32'hFFFF_FFFF);
    ahb_expect(slice_address(slice, REG_DROP_COUNT), model[slice].drops, 32'hFFFF_FFFF);
    ahb_expect(slice_address(slice, REG_SUPPRESS_COUNT), model[slice].suppressed, 32'hFFFF_FFFF);
  endtask

  task automatic check_top_counters();
    logic [31:0] notify;
    logic [31:0] no_path;
    int unsigned hidden;
    hidden = 0;
    for (int slice = 0; slice < 4; slice++) begin
      hidden += model[slice].hidden;
    end
    ahb_read(ADDR_NOTIFY_COUNT, notify);
    ahb_read(ADDR_NO_PATH_COUNT, no_path);
    if (notify !== packets_total && notify !== packets_since_reset) begin
      fail($sformatf("NOTIFY_COUNT %0d, %0d packets seen (%0d since the core reset)", notify, packets_total,
                     packets_since_reset));
    end
    if (no_path !== hidden_total + hidden && no_path !== hidden_since_reset + hidden) begin
      fail($sformatf("NO_PATH_COUNT %0d, %0d records without a path (%0d since the core reset)", no_path,
                     hidden_total + hidden, hidden_since_reset + hidden));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // workload: all four slices hold ev_valid high at one event per two cycles,
  // every event writing state, with MIN_INTERVAL 1 and arrival times staggered
  // per flow so that about one event in sixteen sends a record. Table reads
  // run alongside. Every packet is checked; prints the worst slice's interval.
  // Ends with a gap of 2^25 ns plus 1,000 ns under MIN_INTERVAL 0x3FFF.
  task automatic test_workload();
    real worst;
    bit  reads_done;
    int  first_id [4];

    start_top();
    reset_flows();
    program_tables(32, 30);
    for (int slice = 0; slice < 4; slice++) begin
      write_slice(slice, REG_MIN_INTERVAL, 32'h1);
      for (int flow = 0; flow < 32; flow++) begin
        flow_arrival[slice][flow] = 32'h1000_0000 * slice + flow * 32;
      end
    end

    // Warm-up: the first event of each flow always sends
    for (int flow = 0; flow < 32; flow++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send(slice, flow_event(slice, flow, 0), 12);
      end
    end
    wait_quiet();

    // Sustained traffic with table and counter reads alongside
    measuring  = 1'b1;
    reads_done = 1'b0;
    for (int index = 0; index < 1000; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        send(slice, flow_event(slice, index % 32, 64));
      end
    end
    fork
      begin
        while (!sources_empty()) begin
          int slice;
          int flow;
          slice = random_range(0, 3);
          flow  = random_range(0, 31);
          ahb_expect(ADDR_PATH + (slice * 512 + flow) * 8 + 4 * random_range(0, 1));
          ahb_expect(ADDR_PEER_IP + random_range(0, 7) * 16 + 4 * random_range(0, 3));
          ahb_expect(ADDR_PEER_MAC + random_range(0, 7) * 8 + 4 * random_range(0, 1));
        end
        reads_done = 1'b1;
      end
    join_none
    wait_quiet();
    wait (reads_done);
    measuring = 1'b0;

    worst = 0.0;
    for (int slice = 0; slice < 4; slice++) begin
      real interval;
      interval = real'(measure_last[slice] - measure_first[slice]) / real'(measure_count[slice] - 1);
      if (interval > worst) begin
        worst = interval;
      end
      check_slice_counters(slice);
    end
    $display("FIGURE event_interval_cycles %0.3f", worst);
    if (worst > 2.0) begin
      fail($sformatf("workload: %0.3f cycles per event on the worst slice", worst));
    end
    check_top_counters();

    // Long gap on a fresh flow
    // A gap of 2^25 ns or more must pass the minimum-interval test, although
    // both 15-bit differences (gap and notification time, in 1,024 ns units)
    // wrap to almost nothing. The next event, 1,000 ns later, is suppressed.
    for (int slice = 0; slice < 4; slice++) begin
      write_slice(slice, REG_MIN_INTERVAL, 32'h3FFF);
      write_path(slice * 512 + LONG_GAP_FLOW, {1'b1, 6'(random32()), 8'(random_range(0, 7)), 24'(random32())});
      first_id[slice] = model[slice].next_id;
      send(slice, flow_event(slice, LONG_GAP_FLOW, 0), 12);
      send(slice, flow_event(slice, LONG_GAP_FLOW, 32'h0200_0000 + 1000), 12);
      send(slice, flow_event(slice, LONG_GAP_FLOW, 1000), 12);
    end
    wait_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      if (model[slice].outcome_of(first_id[slice]) != OUTCOME_SENT
          || model[slice].outcome_of(first_id[slice] + 1) != OUTCOME_SENT
          || model[slice].outcome_of(first_id[slice] + 2) != OUTCOME_SUPPRESSED) begin
        fail($sformatf("workload: slice %0d first event %0s, long gap %0s, then %0s", slice,
                       model[slice].outcome_of(first_id[slice]).name(),
                       model[slice].outcome_of(first_id[slice] + 1).name(),
                       model[slice].outcome_of(first_id[slice] + 2).name()));
      end
      check_slice_counters(slice);
    end
    check_top_counters();
  endtask

  // vectors: tables and top registers from the hex files through the AHB
  // window, top_events_N.hex spaced so that nothing drops, packets compared
  // exactly with top_packets_N.hex, NOTIFY_COUNT and NO_PATH_COUNT with
  // top_counts.hex. Covers R13 and the ICRC.
  task automatic test_vectors();
    logic [38:0]  paths [2048];
    logic [127:0] ips [256];
    logic [63:0]  macs [256];
    logic [127:0] events [4][128];
    logic [31:0]  counts [2];
    int           event_count [4];
    logic [31:0]  notify;
    logic [31:0]  no_path;

    for (int row = 0; row < 2048; row++) begin
      paths[row] = '1;
    end
    $readmemh("tests/cases/top_path.hex", paths);
    $readmemh("tests/cases/top_peer_ip.hex", ips);
    $readmemh("tests/cases/top_peer_mac.hex", macs);
    counts[0] = '1;
    counts[1] = '1;
    $readmemh("tests/cases/top_counts.hex", counts);
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 128; index++) begin
        event_buffer[index] = '1;
      end
      for (int index = 0; index < 512; index++) begin
        line_buffer[index] = '1;
      end
      $readmemh($sformatf("tests/cases/top_events_%0d.hex", slice), event_buffer);
      $readmemh($sformatf("tests/cases/top_packets_%0d.hex", slice), line_buffer);
      for (int index = 0; index < 128; index++) begin
        events[slice][index] = event_buffer[index];
      end
      for (int index = 0; index < 512; index++) begin
        vector_lines[slice][index] = line_buffer[index];
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      event_count[slice] = 0;
      while (event_count[slice] < 128 && events[slice][event_count[slice]] !== '1) begin
        event_count[slice]++;
      end
      vector_count[slice] = 0;
      while (vector_count[slice] < 256 && vector_lines[slice][2 * vector_count[slice]] !== '1) begin
        vector_count[slice]++;
      end
      vector_index[slice] = 0;
    end

    start_top();
    for (int row = 0; row < 2048; row++) begin
      write_path(row, paths[row]);
    end
    for (int row = 0; row < 256; row++) begin
      write_peer(row, ips[row], macs[row]);
    end
    write_top_settings(48'h0200_5E00_0001, 128'hFD00_0000_0000_0000_0000_0000_0000_0001, 16'hC000);
    ahb_expect(ADDR_SRC_MAC_HIGH, 32'h0000_0200, 32'hFFFF_FFFF);
    ahb_expect(ADDR_SRC_MAC_LOW, 32'h5E00_0001, 32'hFFFF_FFFF);
    ahb_expect(ADDR_UDP_SOURCE_PORT, 32'h0000_C000, 32'hFFFF_FFFF);

    vector_active = 1'b1;
    for (int index = 0; index < 128; index++) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (index < event_count[slice]) begin
          send(slice, events[slice][index], 10);
        end
      end
    end
    wait_quiet();
    vector_active = 1'b0;
    for (int slice = 0; slice < 4; slice++) begin
      if (vector_index[slice] != vector_count[slice]) begin
        fail($sformatf("top_packets_%0d.hex: %0d packets seen, %0d expected", slice, vector_index[slice],
                       vector_count[slice]));
      end
      if (model[slice].drops != 0) begin
        fail($sformatf("slice %0d dropped %0d records with events ten cycles apart", slice, model[slice].drops));
      end
      check_slice_counters(slice);
      // Drained: STATUS reads INIT_DONE and EMPTY
      ahb_expect(slice_address(slice, REG_STATUS), 32'h0000_0003, 32'hFFFF_FFFF);
    end
    ahb_read(ADDR_NOTIFY_COUNT, notify);
    ahb_read(ADDR_NO_PATH_COUNT, no_path);
    if (notify !== counts[0] || no_path !== counts[1]) begin
      fail($sformatf("NOTIFY_COUNT %0d and NO_PATH_COUNT %0d, top_counts.hex has %0d and %0d", notify, no_path,
                     counts[0], counts[1]));
    end
    check_top_counters();
  endtask

  // tables: every word of every row of the three tables written and read
  // back, bits above the row width reading 0, a read between the word writes
  // of a row returning the SRAM row, a last-word write taking the staging
  // register as it stands, and the staging registers kept per table. Covers R14.
  task automatic test_tables();
    logic [38:0] old_path;

    start_top();

    // Every row, then every word read back
    for (int row = 0; row < 2048; row++) begin
      ahb_write(ADDR_PATH + row * 8, random32());
      ahb_write(ADDR_PATH + row * 8 + 4, random32());
    end
    for (int row = 0; row < 256; row++) begin
      for (int word = 0; word < 4; word++) begin
        ahb_write(ADDR_PEER_IP + row * 16 + word * 4, random32());
      end
      ahb_write(ADDR_PEER_MAC + row * 8, random32());
      ahb_write(ADDR_PEER_MAC + row * 8 + 4, random32());
    end
    for (int row = 0; row < 2048; row++) begin
      ahb_expect(ADDR_PATH + row * 8);
      ahb_expect(ADDR_PATH + row * 8 + 4);
    end
    for (int row = 0; row < 256; row++) begin
      for (int word = 0; word < 4; word++) begin
        ahb_expect(ADDR_PEER_IP + row * 16 + word * 4);
      end
      ahb_expect(ADDR_PEER_MAC + row * 8);
      ahb_expect(ADDR_PEER_MAC + row * 8 + 4);
    end

    // A read between the word writes returns the SRAM row
    for (int trial = 0; trial < 16; trial++) begin
      int row;
      row      = random_range(0, 2047);
      old_path = path_rows[row];
      ahb_write(ADDR_PATH + row * 8, random32());
      ahb_expect(ADDR_PATH + row * 8, old_path[31:0], 32'hFFFF_FFFF);
      ahb_expect(ADDR_PATH + row * 8 + 4);
      ahb_write(ADDR_PATH + row * 8 + 4, random32());
      ahb_expect(ADDR_PATH + row * 8);
      ahb_expect(ADDR_PATH + row * 8 + 4);

      row = random_range(0, 255);
      ahb_write(ADDR_PEER_IP + row * 16, random32());
      ahb_write(ADDR_PEER_IP + row * 16 + 4, random32());
      for (int word = 0; word < 4; word++) begin
        ahb_expect(ADDR_PEER_IP + row * 16 + word * 4);
      end
      ahb_write(ADDR_PEER_IP + row * 16 + 8, random32());
      ahb_write(ADDR_PEER_IP + row * 16 + 12, random32());
      for (int word = 0; word < 4; word++) begin
        ahb_expect(ADDR_PEER_IP + row * 16 + word * 4);
      end

      row = random_range(0, 255);
      ahb_write(ADDR_PEER_MAC + row * 8, random32());
      ahb_expect(ADDR_PEER_MAC + row * 8);
      ahb_write(ADDR_PEER_MAC + row * 8 + 4, random32());
      ahb_expect(ADDR_PEER_MAC + row * 8);
      ahb_expect(ADDR_PEER_MAC + row * 8 + 4);
    end

    // A last-word write alone takes the staging register as it stands,
    // here the lower words staged for another row
    for (int trial = 0; trial < 8; trial++) begin
      int row_a;
      int row_b;
      row_a = random_range(0, 1023);
      row_b = random_range(1024, 2047);
      ahb_write(ADDR_PATH + row_a * 8, random32());
      ahb_write(ADDR_PATH + row_b * 8 + 4, random32());
      ahb_expect(ADDR_PATH + row_a * 8);
      ahb_expect(ADDR_PATH + row_b * 8);
      ahb_expect(ADDR_PATH + row_b * 8 + 4);
      ahb_write(ADDR_PEER_IP + row_a % 128 * 16 + 4 * random_range(0, 2), random32());
      ahb_write(ADDR_PEER_IP + (128 + row_a % 128) * 16 + 12, random32());
      ahb_expect(ADDR_PEER_IP + (128 + row_a % 128) * 16);
      ahb_expect(ADDR_PEER_IP + (128 + row_a % 128) * 16 + 4);
      ahb_expect(ADDR_PEER_IP + (128 + row_a % 128) * 16 + 8);
      ahb_write(ADDR_PEER_MAC + row_a % 128 * 8, random32());
      ahb_write(ADDR_PEER_MAC + (128 + row_a % 128) * 8 + 4, random32());
      ahb_expect(ADDR_PEER_MAC + (128 + row_a % 128) * 8);
    end

    // Staging registers interleaved across the tables
    for (int trial = 0; trial < 8; trial++) begin
      int row;
      row = random_range(0, 255);
      ahb_write(ADDR_PATH + row * 8, random32());
      ahb_write(ADDR_PEER_IP + row * 16, random32());
      ahb_write(ADDR_PEER_MAC + row * 8, random32());
      ahb_write(ADDR_PEER_IP + row * 16 + 4, random32());
      ahb_write(ADDR_PEER_IP + row * 16 + 8, random32());
      ahb_write(ADDR_PEER_MAC + row * 8 + 4, random32());
      ahb_write(ADDR_PATH + row * 8 + 4, random32());
      ahb_write(ADDR_PEER_IP + row * 16 + 12, random32());
      ahb_expect(ADDR_PATH + row * 8);
      ahb_expect(ADDR_PATH + row * 8 + 4);
      ahb_expect(ADDR_PEER_MAC + row * 8);
      ahb_expect(ADDR_PEER_MAC + row * 8 + 4);
      for (int word = 0; word < 4; word++) begin
        ahb_expect(ADDR_PEER_IP + row * 16 + word * 4);
      end
    end

    // Packets built from the rows written last
    reset_flows();
    write_top_settings(48'h0200_5E00_0042, {32'hFD00_0000, random32(), random32(), random32()}, 16'hC123);
    for (int slice = 0; slice < 4; slice++) begin
      for (int index = 0; index < 16; index++) begin
        send(slice, flow_event(slice, random_range(0, 511), 4000), 10);
      end
    end
    wait_quiet();
    check_top_counters();
  endtask

  // ahb_errors: other sizes, unaligned and unmapped addresses, the decode of
  // haddr[16:0] alone, unlisted top registers and slice indices reading 0,
  // read-only registers ignoring writes, IDLE and BUSY transfers, a transfer
  // after an ERROR with and without cancelling, back-to-back NONSEQ and SEQ
  // transfers, and hreadyout high in AHB reset. The monitor holds every
  // ERROR to two cycles.
  task automatic test_ahb_errors();
    logic [31:0] data;
    logic [31:0] unmapped [8];
    ahb_answer_t answer;

    // AHB reset alone at the start, long enough to be seen
    rst_n   = 1'b0;
    hresetn = 1'b0;
    pmc_p23_off_req = 1'b0;
    pmc_p23_pwr_ok  = 1'b1;
    step(4);
    rst_n = 1'b1;
    hstep(20);
    hresetn = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      wait_ready(slice);
    end

    // Top registers: reset values and every bit of the rw ones
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    for (int address = 8; address <= 32; address += 4) begin
      ahb_expect(address);
    end
    for (int address = 8; address <= 32; address += 4) begin
      ahb_write(address, 32'hFFFF_FFFF);
      ahb_expect(address);
      ahb_write(address, 32'hA5C3_5A3C);
      ahb_expect(address);
    end
    ahb_expect(ADDR_NOTIFY_COUNT, 32'd0, 32'hFFFF_FFFF);
    ahb_expect(ADDR_NO_PATH_COUNT, 32'd0, 32'hFFFF_FFFF);
    ahb_expect(ADDR_POWER_STATUS, {26'd0, POWER_RUN}, 32'h3F);

    // Read-only registers and unlisted addresses in the range
    ahb_write(ADDR_ID, 32'h0);
    ahb_write(ADDR_NOTIFY_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDR_NO_PATH_COUNT, 32'hFFFF_FFFF);
    ahb_write(ADDR_POWER_STATUS, 32'hFFFF_FFFF);
    ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    ahb_expect(ADDR_NOTIFY_COUNT, 32'd0, 32'hFFFF_FFFF);
    ahb_expect(ADDR_NO_PATH_COUNT, 32'd0, 32'hFFFF_FFFF);
    ahb_expect(ADDR_POWER_STATUS, {26'd0, POWER_RUN}, 32'h3F);
    for (int address = 4; address < 256; address += 4) begin
      if (address == 4 || (address >= 36 && address != 48 && address != 52 && address != 64)) begin
        ahb_write(address, 32'hFFFF_FFFF);
        ahb_expect(address, 32'd0, 32'hFFFF_FFFF);
      end
    end

    // Slice registers through the bridge
    for (int slice = 0; slice < 4; slice++) begin
      ahb_expect(slice_address(slice, REG_CONTROL));
      ahb_expect(slice_address(slice, REG_SHIFTS));
      ahb_expect(slice_address(slice, REG_MIN_INTERVAL));
      ahb_expect(slice_address(slice, REG_STATUS), 32'h1, 32'h1);
      for (int index = 4; index < 8; index++) begin
        ahb_expect(slice_address(slice, 8'(index)), 32'd0, 32'hFFFF_FFFF);
      end
      write_slice(slice, REG_SHIFTS, 32'hFFFF_FFFF);
      write_slice(slice, REG_MIN_INTERVAL, 32'h1234_5678 + slice);
      ahb_expect(slice_address(slice, REG_SHIFTS));
      ahb_expect(slice_address(slice, REG_MIN_INTERVAL));
      ahb_write(slice_address(slice, 8'h08 + 8'(slice)), 32'hFFFF_FFFF);
      ahb_expect(slice_address(slice, 8'h08 + 8'(slice)), 32'd0, 32'hFFFF_FFFF);
      ahb_expect(slice_address(slice, 8'hFF), 32'd0, 32'hFFFF_FFFF);
    end

    // Sizes other than a word, and unaligned words
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        ahb_request(1'b0, ADDR_ID, 32'd0, 3'(size), CHECK_VALUE, 32'd0, 32'd0, 1'b1, answer);
        ahb_request(1'b1, ADDR_SRC_IP_0, 32'h0BAD_0000 + size, 3'(size), CHECK_VALUE, 32'd0, 32'd0, 1'b1,
                    answer);
      end
    end
    ahb_expect(ADDR_SRC_IP_0);
    for (int offset = 1; offset < 4; offset++) begin
      ahb_read(ADDR_ID + offset, data, 1'b1);
      ahb_write(ADDR_SRC_IP_1 + offset, 32'h0BAD_0001, 1'b1);
      ahb_write(ADDR_PATH + 8 + offset, 32'h0BAD_0002, 1'b1);
    end
    ahb_expect(ADDR_SRC_IP_1);

    // Unmapped addresses
    unmapped[0] = 32'h0_0100;
    unmapped[1] = 32'h0_0FFC;
    unmapped[2] = 32'h0_2000;
    unmapped[3] = 32'h0_8004;
    unmapped[4] = 32'h0_FFFC;
    unmapped[5] = 32'h1_5800;
    unmapped[6] = 32'h1_A000;
    unmapped[7] = 32'h1_FFFC;
    for (int index = 0; index < 8; index++) begin
      ahb_read(unmapped[index], data, 1'b1);
      ahb_write(unmapped[index], 32'hFFFF_FFFF, 1'b1);
      ahb_read(unmapped[index] | 32'hFFFE_0000, data, 1'b1);
    end

    // Only haddr[16:0] is decoded
    ahb_expect(32'h8000_0000 | ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
    ahb_write(32'h0002_0000 | ADDR_SRC_IP_2, 32'h1357_9BDF);
    ahb_expect(ADDR_SRC_IP_2, 32'h1357_9BDF, 32'hFFFF_FFFF);

    // IDLE and BUSY transfers answer OKAY at once and change nothing
    ahb_take_bus();
    for (int trans = 0; trans < 2; trans++) begin
      hsel   = 1'b1;
      htrans = 2'(trans);
      haddr  = ADDR_SRC_IP_2;
      hwrite = 1'b1;
      hsize  = 3'd2;
      hwdata = 32'hDEAD_BEEF;
      hstep(4);
    end
    hsel   = 1'b0;
    htrans = 2'b10;
    hstep(4);
    ahb_idle_noise();
    hsel = 1'b0;
    hstep();
    ahb_give_bus();
    ahb_expect(ADDR_SRC_IP_2, 32'h1357_9BDF, 32'hFFFF_FFFF);

    // A transfer behind an ERROR, cancelled or kept
    for (int keep = 0; keep < 2; keep++) begin
      ahb_pipelined(unmapped[keep], ADDR_ID, keep == 0);
    end

    // Back-to-back transfers, the second NONSEQ or SEQ
    for (int trial = 0; trial < 8; trial++) begin
      ahb_pipelined(ADDR_SRC_IP_2, (trial % 2) ? slice_address(trial % 4, REG_SHIFTS) : ADDR_UDP_SOURCE_PORT,
                    1'b0, trial >= 4);
    end

    // AHB reset alone: hreadyout high and OKAY throughout, then served normally
    hresetn = 1'b0;
    hstep(6);
    hresetn       = 1'b1;
    ahb_start_now = 1'b1;
    ahb_expect(ADDR_SRC_IP_2, 32'h1357_9BDF, 32'hFFFF_FFFF);
  endtask

  // Two transfers in one pipeline: the second address phase (NONSEQ, or SEQ
  // as in a burst) runs during the first data phase. With cancel set the
  // second is dropped in the first ERROR cycle, as a master may do.
  task automatic ahb_pipelined(logic [31:0] first, logic [31:0] second, bit cancel, bit sequential = 1'b0);
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    bit          known;
    bit          first_error;
    bit          second_taken;
    int          waits;

    ahb_take_bus();
    hsel   = 1'b1;
    htrans = 2'b10;
    haddr  = first;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = 3'b000;
    do begin
      @(posedge hclk);
    end while (hready !== 1'b1);
    @(negedge hclk);
    haddr        = second;
    htrans       = sequential ? 2'b11 : 2'b10;
    second_taken = 1'b1;
    waits        = 0;
    forever begin
      @(posedge hclk);
      if (hreadyout === 1'b1) begin
        first_error = (hresp === 1'b1);
        data        = hrdata;
        break;
      end
      if (hresp === 1'b1 && cancel) begin
        @(negedge hclk);
        htrans       = 2'b00;
        second_taken = 1'b0;
      end
      waits++;
      if (waits > AHB_TIMEOUT) begin
        fail("pipelined AHB transfer never answered");
        finish_run();
      end
    end
    if (first_error != !address_mapped(first)) begin
      fail($sformatf("pipelined read of %h: %0s", first, first_error ? "ERROR" : "OKAY"));
    end
    expected_read(first, value, mask, known);
    if (!first_error && known && (data & mask) !== (value & mask)) begin
      fail($sformatf("pipelined read of %h: %h, expected %h", first, data, value));
    end
    @(negedge hclk);
    ahb_idle_noise();
    if (second_taken) begin
      waits = 0;
      forever begin
        @(posedge hclk);
        if (hreadyout === 1'b1) begin
          break;
        end
        waits++;
        if (waits > AHB_TIMEOUT) begin
          fail("second pipelined AHB transfer never answered");
          finish_run();
        end
      end
      expected_read(second, value, mask, known);
      if (hresp === 1'b1 || (known && (hrdata & mask) !== (value & mask))) begin
        fail($sformatf("pipelined read of %h behind %h: %0s %h, expected OKAY %h", second, first,
                       hresp ? "ERROR" : "OKAY", hrdata, value));
      end
      @(negedge hclk);
    end
    ahb_give_bus();
  endtask

  // Power sequence helpers
  task automatic request_off();
    if (pmc_p23_off_ack !== 1'b0) begin
      fail("power controller: request raised with the acknowledge high");
    end
    pmc_p23_off_req = 1'b1;
    request_cycle   = cycle;
    power_busy      = 1'b1;
    request_count++;
  endtask

  task automatic wait_ack(bit level, int limit = 4000);
    longint start;
    start = cycle;
    while (ack_previous != level) begin
      step();
      if (cycle > start + limit) begin
        fail($sformatf("pmc_p23_off_ack not %b %0d cycles after the request changed", level, limit));
        finish_run();
      end
    end
  endtask

  // Polling of slice 3 through every sequence. Accesses that start well after
  // the request and end before both slices run again must end with ERROR;
  // those that start well after the slices run again and end before the next
  // request must be OKAY. Every access must end.
  task automatic poll_slice3();
    logic [31:0] data;
    logic [31:0] previous;
    longint      epoch;
    poll_errors = 0;
    poll_okays  = 0;
    previous    = 0;
    epoch       = ack_fall_cycle;
    while (!poll_stop) begin
      ahb_answer_t answer;
      bit     error;
      bit     count;
      bit     busy_before;
      int     requests_before;
      longint started;
      bit     must_error;
      bit     must_okay;

      count           = random_chance(70);
      busy_before     = power_busy;
      requests_before = request_count;
      ahb_transfer(1'b0, slice_address(3, count ? REG_EVENT_COUNT : REG_STATUS), 32'd0, 3'd2, answer);
      started = answer.address_cycle;
      error   = answer.error;
      data    = answer.data;
      must_error = busy_before && power_busy && started > request_cycle + 16;
      if (answer.aborted) begin
        fail("slice 3 polling cut by an AHB reset");
      end
      must_okay  = !busy_before && !power_busy && requests_before == request_count && run_cycle >= 0
                && started > run_cycle + 16;
      if (pmc_p23_off_ack === 1'b1 && !error) begin
        fail($sformatf("slice 3 access at cycle %0d answered OKAY with the acknowledge high", started));
      end
      if (must_error && !error) begin
        fail($sformatf("slice 3 access at cycle %0d answered OKAY in DRAIN, OFF or WAKE", started));
      end
      if (must_okay && error) begin
        fail($sformatf("slice 3 access at cycle %0d answered ERROR while the slice runs", started));
      end
      if (error) begin
        poll_errors++;
      end else begin
        poll_okays++;
        if (ack_fall_cycle != epoch) begin
          epoch    = ack_fall_cycle;
          previous = 0;
        end
        if (!count && data[0] !== 1'b1) begin
          fail($sformatf("slice 3 STATUS %h read OKAY at cycle %0d", data, started));
        end
        if (count) begin
          if (data < previous || data > accept_since_reset[3]) begin
            fail($sformatf("slice 3 EVENT_COUNT %0d after %0d, %0d events taken", data, previous,
                           accept_since_reset[3]));
          end
          previous = data;
        end
      end
      hstep(random_range(0, 6));
    end
    poll_done = 1'b1;
  endtask

  // Traffic of one slice: a stream of records (every event eligible) or a
  // stream over four flows that MIN_INTERVAL 0x40 keeps almost silent
  task automatic queue_traffic(int slice, bit records, int count, int spacing = 1);
    for (int index = 0; index < count; index++) begin
      if (records) begin
        send(slice, flow_event(slice, random_range(0, 63), random_range(0, 3000)), spacing);
      end else begin
        send(slice, flow_event(slice, index % 4, 2), spacing);
      end
    end
  endtask

  // power: full off and on sequences with traffic on all slices, slice 3
  // polled throughout (R3), the sources of slices 2 and 3 holding ev_valid
  // across the hold (R2), the event taken in the last cycle before the hold
  // still sending its record, an event taken in the first cycle evN_ready
  // rises after wake (R1), and the acknowledge low before any slice 2 or 3
  // output is seen. The builder may take a record only every few cycles, so
  // the slice under test sends records sparsely: one event in four in the
  // first round, which also measures when the last event before the hold is
  // taken, and in the second round only the events taken around that cycle.
  // Three last sequences run with slices 2 and 3 idle: two find when the
  // hold begins, and in the third slice 2 takes one lone event in the last
  // cycle before the hold, whose record must still be sent.
  task automatic test_power();
    logic [31:0] data;
    int          full;
    int          quiet_slice;
    longint      first_accept;
    longint      request_at;
    longint      hold_offset;
    int          fresh_flow;
    longint      hold_delay;
    longint      lone_cycle;

    start_top();
    reset_flows();
    program_tables(128, 128);
    poll_stop = 1'b0;
    poll_done = 1'b0;
    fork
      poll_slice3();
    join_none
    hold_offset = -1;

    for (int round = 0; round < 2; round++) begin
      full        = 2 + round;
      quiet_slice = 3 - round;
      for (int slice = 0; slice < 4; slice++) begin
        write_slice(slice, REG_MIN_INTERVAL, 32'h40);
      end

      // Suppressed traffic on the other slices
      source_queue[full].delete();
      source_queue[quiet_slice].delete();
      for (int slice = 0; slice < 4; slice++) begin
        if (slice != full) begin
          queue_traffic(slice, 1'b0, (slice < 2) ? 4000 : 1500);
        end
      end

      // Slice under test: ev_valid held high, four suppressed flows, and a
      // fresh flow wherever a record must come out
      while (source_busy[full]) begin
        step();
      end
      send(full, flow_event(full, 0, 2));
      wait_sent_all_of(full);
      first_accept = last_accept_cycle[full];
      request_at   = first_accept + 400;
      fresh_flow   = 64;
      for (int index = 1; index < 1200; index++) begin
        longint predicted;
        bit     fresh;
        predicted = first_accept + 2 * index;
        if (hold_offset < 0) begin
          fresh = (index % 4 == 0);
        end else begin
          fresh = (predicted >= request_at + hold_offset - 2 && predicted <= request_at + hold_offset + 2);
        end
        if (fresh) begin
          send(full, flow_event(full, fresh_flow, 100));
          fresh_flow = (fresh_flow == 127) ? 64 : fresh_flow + 1;
        end else begin
          send(full, flow_event(full, index % 4, 2));
        end
      end
      while (cycle < request_at) begin
        step();
      end

      // Off: the hold keeps ev2_valid and ev3_valid waiting
      request_off();
      wait_ack(1'b1);
      if (source_queue[2].size() == 0 || source_queue[3].size() == 0) begin
        fail("power: sources of slices 2 and 3 ran dry before the hold");
      end
      step(100);
      archive_model(2);
      archive_model(3);

      // The record of the last event taken before the hold came out
      if (trace) begin
        $display("power: request at cycle %0d, last event of slice %0d at %0d was %s", request_at, full,
                 last_accept_cycle[full], model[full].outcome_of(last_accept_id[full]).name());
      end
      if (hold_offset < 0) begin
        hold_offset = last_accept_cycle[full] - request_at;
        for (int id = last_accept_id[full]; id > last_accept_id[full] - 8; id--) begin
          if (model[full].outcome_of(id) == OUTCOME_DROPPED) begin
            fail($sformatf("power: slice %0d dropped event %0d shortly before the hold", full, id));
          end
        end
      end else if (model[full].outcome_of(last_accept_id[full]) != OUTCOME_SENT) begin
        fail($sformatf("power: event taken by slice %0d in the last cycle before the hold (cycle %0d) was %s",
                       full, last_accept_cycle[full], model[full].outcome_of(last_accept_id[full]).name()));
      end
      ahb_expect(ADDR_POWER_STATUS, {26'd0, POWER_OFF}, 32'h3F);
      ahb_read(slice_address(2, REG_CONTROL), data, 1'b1);

      // Supply cut, slices 0 and 1 running on
      pmc_p23_pwr_ok = 1'b0;
      supply_cut     = 1'b1;
      step(300);
      supply_cut     = 1'b0;
      pmc_p23_pwr_ok = 1'b1;
      step(20);

      // Wake: the held events go in the first cycle ready rises
      pmc_p23_off_req = 1'b0;
      wait_ack(1'b0);
      wait_ready(2);
      wait_ready(3);
      step(4);
      for (int slice = 2; slice < 4; slice++) begin
        if (!wake_accept_seen[slice] || wake_accept_cycle[slice] != wake_ready_cycle[slice]) begin
          fail($sformatf("power: slice %0d took its held event at cycle %0d, ready rose at %0d", slice,
                         wake_accept_cycle[slice], wake_ready_cycle[slice]));
        end
      end
      ahb_expect(ADDR_POWER_STATUS, {26'd0, POWER_RUN}, 32'h3F);
      step(300);
    end

    for (int slice = 0; slice < 4; slice++) begin
      source_queue[slice].delete();
    end
    poll_stop = 1'b1;
    wait (poll_done);
    wait_quiet();

    // Lone event in the last cycle before the hold
    // With slices 2 and 3 idle for long, DRAIN has only the idle flags to
    // wait for, and they lag the event by up to three cycles. Ready comes on
    // alternate cycles, so two sequences without events, requested in either
    // phase of ev3_ready, find the first cycle of the hold from its last
    // high cycle, and the third places the event just before it.
    hold_delay = 0;
    lone_cycle = -1;
    for (int pass = 0; pass < 3; pass++) begin
      longint last_high;
      bit     want_high;
      step(8);
      want_high = (pass < 2) ? (pass == 0) : (hold_delay % 2 == 1);
      while (ev_ready[2] !== want_high) begin
        step();
      end
      request_at = cycle;
      if (pass == 2) begin
        lone_cycle = request_at + hold_delay - 1;
        send(2, flow_event(2, 100, 100), 1, lone_cycle);
      end
      request_off();
      last_high = request_at - 1;
      while (cycle < last_high + 4) begin
        if (ev_ready[3] === 1'b1) begin
          last_high = cycle;
        end
        step();
        if (cycle > request_at + 64) begin
          fail("power: ev3_ready still toggling 64 cycles after the request");
          finish_run();
        end
      end
      if (pass < 2 && last_high - request_at + 1 > hold_delay) begin
        hold_delay = last_high - request_at + 1;
      end
      wait_ack(1'b1);
      step(100);
      archive_model(2);
      archive_model(3);
      if (pass == 2) begin
        if (last_accept_cycle[2] != lone_cycle) begin
          fail($sformatf("power: lone event of slice 2 taken at cycle %0d, not at %0d just before the hold",
                         last_accept_cycle[2], lone_cycle));
        end else if (model[2].outcome_of(last_accept_id[2]) != OUTCOME_SENT) begin
          fail($sformatf("power: lone event of slice 2 taken in the last cycle before the hold (cycle %0d) was %s",
                         lone_cycle, model[2].outcome_of(last_accept_id[2]).name()));
        end
      end
      pmc_p23_off_req = 1'b0;
      wait_ack(1'b0);
      wait_ready(2);
      wait_ready(3);
    end
    wait_quiet();

    if (poll_errors == 0 || poll_okays == 0) begin
      fail($sformatf("power: polling saw %0d OKAY and %0d ERROR answers", poll_okays, poll_errors));
    end
    check_clamps_seen("power");
    for (int slice = 0; slice < 4; slice++) begin
      check_slice_counters(slice);
    end
    check_top_counters();
  endtask

  task automatic wait_sent_all_of(int slice, int limit = 2000);
    longint start;
    start = cycle;
    while (source_queue[slice].size() > 0 || source_busy[slice]) begin
      step();
      if (cycle > start + limit) begin
        fail($sformatf("slice %0d never took its event", slice));
        finish_run();
      end
    end
  endtask

  // power_reset: chip reset with pmc_p23_off_req high and pmc_p23_pwr_ok low
  // comes up in OFF with the acknowledge high and slices 0 and 1 working;
  // the supply returns, the request falls and slices 2 and 3 wake with their
  // held events taken in the first ready cycle. Covers R1.
  task automatic test_power_reset();
    logic [31:0] data;
    longint      wake_started;

    chip_reset(1'b1, 1'b0);
    supply_cut = 1'b1;
    wait_ready(0);
    wait_ready(1);
    step(20);
    if (pmc_p23_off_ack !== 1'b1) begin
      fail("power_reset: acknowledge low after a reset with the request high and VDD_P23 off");
    end
    ahb_expect(ADDR_POWER_STATUS, {26'd0, POWER_OFF}, 32'h3F);
    ahb_read(slice_address(2, REG_CONTROL), data, 1'b1);
    ahb_read(slice_address(3, REG_EVENT_COUNT), data, 1'b1);
    ahb_expect(slice_address(0, REG_CONTROL));
    ahb_expect(slice_address(1, REG_SHIFTS));

    reset_flows();
    program_tables(64, 64);
    for (int slice = 0; slice < 4; slice++) begin
      queue_traffic(slice, 1'b1, 120);
      for (int index = 0; index < 120; index++) begin
        source_queue[slice][index].spacing = 8;
      end
    end
    step(600);
    if (accept_total[2] != 0 || accept_total[3] != 0) begin
      fail("power_reset: slices 2 or 3 took events while off");
    end

    // Supply back, request still high: stays off
    supply_cut     = 1'b0;
    pmc_p23_pwr_ok = 1'b1;
    step(60);
    if (pmc_p23_off_ack !== 1'b1) begin
      fail("power_reset: woke with the request still high");
    end

    // Request falls: wake
    pmc_p23_off_req = 1'b0;
    wait_ack(1'b0);
    wait_ready(2);
    wait_ready(3);
    step(4);
    for (int slice = 2; slice < 4; slice++) begin
      if (!wake_accept_seen[slice] || wake_accept_cycle[slice] != wake_ready_cycle[slice]) begin
        fail($sformatf("power_reset: slice %0d took its held event at cycle %0d, ready rose at %0d", slice,
                       wake_accept_cycle[slice], wake_ready_cycle[slice]));
      end
    end
    ahb_expect(ADDR_POWER_STATUS, {26'd0, POWER_RUN}, 32'h3F);

    // A new off request raised in WAKE, as soon as the acknowledge falls, is
    // acted on only when the wake ends: the acknowledge may rise again only
    // after the walker has run and the slices have been drained and isolated
    request_off();
    wait_ack(1'b1);
    step(100);
    archive_model(2);
    archive_model(3);
    supply_cut = 1'b1;
    step(40);
    supply_cut      = 1'b0;
    pmc_p23_off_req = 1'b0;
    wake_started    = cycle;
    wait_ack(1'b0);
    if (cycle - wake_started > 8) begin
      fail($sformatf("power_reset: acknowledge fell %0d cycles after the request, not as the wake began",
                     cycle - wake_started));
    end
    wake_started = cycle;
    request_off();
    wait_ack(1'b1);
    if (cycle - wake_started < 256) begin
      fail($sformatf("power_reset: acknowledge rose %0d cycles into a wake, before the walker could finish",
                     cycle - wake_started));
    end
    step(100);
    archive_model(2);
    archive_model(3);
    pmc_p23_off_req = 1'b0;
    wait_ack(1'b0);
    wait_ready(2);
    wait_ready(3);

    wait_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      check_slice_counters(slice);
    end
    check_top_counters();
    check_clamps_seen("power_reset");
  endtask

  // core_reset: rst_n alone in mid-traffic with an AHB access waiting for
  // the core (ERROR), accesses during the reset ending with ERROR at once,
  // then an access in the first hclk cycle after rst_n rises, and traffic
  // again. The tables are kept and the top registers written again. Slices
  // 2 and 3 come back through WAKE, so the first access goes to slice 0 or 1.
  // Every path is valid because the model cannot see whether a record
  // without a path was dropped. Covers R4.
  task automatic test_core_reset();
    ahb_answer_t answer;
    bit          pending_done;
    bit          pending_error;

    start_top();
    reset_flows();
    program_tables(64, 64);
    for (int round = 0; round < 2; round++) begin
      for (int slice = 0; slice < 4; slice++) begin
        queue_traffic(slice, 1'b1, 300);
        for (int index = 0; index < 300; index++) begin
          source_queue[slice][index].spacing = 6;
        end
      end
      step(500);

      // An access to a slice waiting for the core when the reset comes
      pending_done = 1'b0;
      fork
        begin
          ahb_answer_t pending;
          ahb_transfer(1'b0, slice_address(round, REG_EVENT_COUNT), 32'd0, 3'd2, pending);
          pending_error = pending.error;
          pending_done  = 1'b1;
        end
      join_none
      wait (ahb_data_phase);
      #0.113;
      rst_n = 1'b0;
      stop_sources();
      wait (pending_done);
      if (!pending_error) begin
        fail("core_reset: access waiting for the core ended OKAY");
      end

      // In reset: ERROR at once, the bus otherwise idle
      hstep(6);
      for (int trial = 0; trial < 3; trial++) begin
        ahb_transfer(1'b0, (trial == 0) ? ADDR_ID : slice_address(trial, REG_CONTROL), 32'd0, 3'd2, answer);
        if (!answer.error || answer.waits != 1) begin
          fail($sformatf("core_reset: access in core reset answered %0s after %0d wait cycles",
                         answer.error ? "ERROR" : "OKAY", answer.waits));
        end
      end
      step(10 + round * 7);

      // First hclk cycle after rst_n rises
      @(negedge hclk);
      #0.2;
      rst_n = 1'b1;
      for (int slice = 0; slice < 4; slice++) begin
        wake_ready_seen[slice]  = 1'b0;
        wake_accept_seen[slice] = 1'b0;
      end
      @(negedge hclk);
      ahb_start_now = 1'b1;
      ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      ahb_expect(slice_address(1 - round, REG_SHIFTS));
      for (int slice = 0; slice < 4; slice++) begin
        wait_ready(slice);
      end

      // Traffic again after the top registers are written
      write_top_settings(top_settings.source_mac, top_settings.source_ip, top_settings.udp_source_port);
      for (int slice = 0; slice < 4; slice++) begin
        queue_traffic(slice, 1'b1, 100);
      end
      wait_quiet();
      for (int slice = 0; slice < 4; slice++) begin
        check_slice_counters(slice);
      end
      check_top_counters();
    end
  endtask

  // ahb_reset: hresetn alone in mid-traffic with a read and a write pending;
  // the core runs on and packets stay correct, a write driven during the
  // reset changes nothing, and the accesses from the first hclk cycle after
  // the reset return their own data, not the pending one's. Covers R4.
  task automatic test_ahb_reset();
    logic [31:0] data;
    logic [38:0] previous;

    start_top();
    reset_flows();
    program_tables(64, 64);
    write_path(2047, 39'h00_1234_5678);
    ahb_write(ADDR_SRC_IP_2, 32'h1111_1111);
    for (int slice = 0; slice < 4; slice++) begin
      queue_traffic(slice, 1'b1, 600);
      for (int index = 0; index < 600; index++) begin
        source_queue[slice][index].spacing = 5;
      end
    end

    for (int round = 0; round < 4; round++) begin
      bit pending_done;
      step(300);
      previous     = path_rows[2047];
      pending_done = 1'b0;
      fork
        begin
          ahb_answer_t pending;
          case (round)
            0:       ahb_transfer(1'b0, ADDR_ID, 32'd0, 3'd2, pending);
            1:       ahb_transfer(1'b0, slice_address(1, REG_SHIFTS), 32'd0, 3'd2, pending);
            2:       ahb_transfer(1'b1, ADDR_PATH + 2047 * 8 + 4, 32'h2222_0000 + round, 3'd2, pending);
            default: ahb_transfer(1'b0, ADDR_NO_PATH_COUNT, 32'd0, 3'd2, pending);
          endcase
          pending_done = 1'b1;
        end
      join_none
      wait (ahb_data_phase);
      repeat (round) @(posedge hclk);
      #0.05;
      hresetn = 1'b0;
      wait (pending_done);

      // A write driven on the bus in reset is not taken
      ahb_take_bus();
      hsel   = 1'b1;
      htrans = 2'b10;
      haddr  = ADDR_SRC_IP_2;
      hwrite = 1'b1;
      hsize  = 3'd2;
      hstep();
      hwdata = 32'hDEAD_BEEF;
      hstep(4);
      ahb_idle_noise();
      hsel = 1'b0;
      ahb_give_bus();

      // First cycle after the reset; a pending write may or may not have
      // reached the core
      hresetn       = 1'b1;
      ahb_start_now = 1'b1;
      if (round == 2) begin
        ahb_read(ADDR_PATH + 2047 * 8 + 4, data);
        if (data[6:0] !== previous[38:32] && data[6:0] !== 7'h02) begin
          fail($sformatf("ahb_reset: path row 2047 word 1 %h after a write cut by reset, expected %h or 02", data,
                         previous[38:32]));
        end
        path_known[2047] = 1'b0;
        refresh_visibility(2047);
      end else begin
        ahb_expect(ADDR_SRC_IP_2, 32'h1111_1111, 32'hFFFF_FFFF);
      end
      ahb_expect(ADDR_SRC_IP_2, 32'h1111_1111, 32'hFFFF_FFFF);
      ahb_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
      ahb_expect(slice_address(2, REG_CONTROL));
      ahb_expect(ADDR_UDP_SOURCE_PORT);
    end
    wait_quiet();
    for (int slice = 0; slice < 4; slice++) begin
      check_slice_counters(slice);
    end
    check_top_counters();
  endtask

  // backpressure: every slice sending many records while m_axis_tready is
  // random with stalls; packets checked, drops only with four records of
  // the slice still waiting, a beat held until it is taken.
  task automatic test_backpressure();
    start_top();
    reset_flows();
    program_tables(64, 64);
    for (int segment = 0; segment < 3; segment++) begin
      ready_mode    = READY_RANDOM;
      ready_percent = random_range(30, 95);
      stall_percent = random_range(0, 5);
      stall_max     = random_range(5, 60);
      for (int slice = 0; slice < 4; slice++) begin
        write_slice(slice, REG_MIN_INTERVAL, random_chance(50) ? 32'h0 : 32'h1);
        write_slice(slice, REG_SHIFTS, {12'd0, 4'(random32()), 4'd0, 4'(random32()), 4'd0, 4'(random32())});
        for (int index = 0; index < 300; index++) begin
          send(slice, flow_event(slice, random_range(0, 15), random_range(0, 2000)),
               random_chance(80) ? 1 : random_range(2, 12));
        end
      end
      wait_sent_all();
      ready_mode = READY_ALWAYS;
      wait_quiet();
      for (int slice = 0; slice < 4; slice++) begin
        check_slice_counters(slice);
      end
    end
    check_top_counters();
  endtask

  task automatic wait_sent_all(int limit = 40000);
    longint start;
    start = cycle;
    while (!sources_empty()) begin
      step();
      if (cycle > start + limit) begin
        fail("sources never emptied");
        finish_run();
      end
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Every bench variable starts from a known value
    cycle               = 0;
    hcycle              = 0;
    rst_n               = 1'b0;
    hresetn             = 1'b0;
    m_axis_tready       = 1'b1;
    hsel                = 1'b0;
    haddr               = '0;
    htrans              = 2'b00;
    hwrite              = 1'b0;
    hsize               = 3'd2;
    hburst              = '0;
    hprot               = '0;
    hwdata              = '0;
    pmc_p23_off_req     = 1'b0;
    pmc_p23_pwr_ok      = 1'b1;
    scan_en             = 1'b0;
    scan_in             = '0;
    packets_total       = 0;
    packets_since_reset = 0;
    hidden_total        = 0;
    hidden_since_reset  = 0;
    core_reset_acted    = 1'b0;
    release_edges       = 0;
    release_pending[0]  = 1'b0;
    release_pending[1]  = 1'b0;
    core_reset_previous = 1'b1;
    core_reset_cycles   = 0;
    ack_previous        = 1'b0;
    ack_fall_cycle      = -1;
    request_cycle       = -1;
    run_cycle           = -1;
    supply_cut          = 1'b0;
    clamp_cut_checks    = 0;
    power_busy          = 1'b0;
    request_count       = 0;
    ahb_start_now       = 1'b0;
    ahb_data_phase      = 1'b0;
    measuring           = 1'b0;
    ready_mode          = READY_ALWAYS;
    ready_percent       = 100;
    stall_percent       = 0;
    stall_max           = 1;
    stall_left          = 0;
    beat_odd            = 1'b0;
    beat_first          = '0;
    packet_first_cycle  = 0;
    last_packet_cycle   = -1000;
    offer_pending       = 1'b0;
    offer_data          = '0;
    offer_keep          = '0;
    offer_last          = 1'b0;
    packet_tag          = 0;
    last_stall_cycle    = 0;
    vector_active       = 1'b0;
    ahb_busy            = 1'b0;
    ahb_phase           = 1'b0;
    ahb_error_first     = 1'b0;
    poll_stop           = 1'b0;
    poll_done           = 1'b0;
    poll_errors         = 0;
    poll_okays          = 0;
    path_stage          = '0;
    path_stage_known    = 1'b0;
    ip_stage            = '0;
    ip_stage_known      = '0;
    mac_stage           = '0;
    mac_stage_known     = 1'b0;
    reset_top_settings();
    for (int row = 0; row < 2048; row++) begin
      path_rows[row]  = '0;
      path_known[row] = 1'b0;
    end
    for (int row = 0; row < 256; row++) begin
      ip_rows[row]   = '0;
      ip_known[row]  = 1'b0;
      mac_rows[row]  = '0;
      mac_known[row] = 1'b0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      ev_valid[slice]           = 1'b0;
      ev_data[slice]            = '0;
      source_busy[slice]        = 1'b0;
      source_taken[slice]       = 1'b0;
      last_accept_cycle[slice]  = -1000;
      last_accept_id[slice]     = -1;
      accept_total[slice]       = 0;
      accept_since_reset[slice] = 0;
      measure_first[slice]      = 0;
      measure_last[slice]       = 0;
      measure_count[slice]      = 0;
      wake_ready_seen[slice]    = 1'b0;
      wake_ready_cycle[slice]   = 0;
      wake_accept_seen[slice]   = 1'b0;
      wake_accept_cycle[slice]  = 0;
      vector_count[slice]       = 0;
      vector_index[slice]       = 0;
      stuck_reported[slice]     = 1'b0;
      next_psn[slice]           = 24'h001000 * (slice + 1);
      reset_slice_settings(slice);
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
    trace = $test$plusargs("trace");
    random_seed(seed);
    reset_flows();
    for (int slice = 0; slice < 4; slice++) begin
      model[slice] = new($sformatf("slice %0d", slice), 2'(slice), 1'b0);
      for (int flow = 0; flow < 512; flow++) begin
        model[slice].invisible[flow] = 1'b1;
      end
    end
    step();

    case (test_name)
      "workload":     test_workload();
      "vectors":      test_vectors();
      "tables":       test_tables();
      "ahb_errors":   test_ahb_errors();
      "power":        test_power();
      "power_reset":  test_power_reset();
      "core_reset":   test_core_reset();
      "ahb_reset":    test_ahb_reset();
      "backpressure": test_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    step(4);
    $display("test %s: %0d %0d %0d %0d events, %0d packets, %0d cycles", test_name, accept_total[0],
             accept_total[1], accept_total[2], accept_total[3], packets_total, cycle);
    finish_run();
  end

endmodule
