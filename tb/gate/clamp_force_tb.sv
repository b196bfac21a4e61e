// ============================================================================
// clamp_force_tb.sv : isolation clamps of slices 2 and 3, forced
// ============================================================================
`timescale 1ns/1ps

module clamp_force_tb;

  localparam realtime CLK_PERIOD   = 0.84;
  localparam realtime HCLK_PERIOD  = 1.333;
  localparam int      RESET_CYCLES = 8;
  localparam int      WAIT_LIMIT   = 2000;
  localparam int      HOLD_CYCLES  = 3;
  localparam int      CLAMPED      = 170;
  localparam int      PATTERNS     = 4;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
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
  logic         hresetn = 1'b0;
  logic         hsel = 1'b0;
  logic [31:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = '0;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  logic         pmc_p23_off_req = 1'b0;
  logic         pmc_p23_pwr_ok = 1'b1;
  wire          pmc_p23_off_ack;
  logic         scan_en = 1'b0;
  logic [20:0]  scan_in = '0;
  wire  [20:0]  scan_out;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  cfe_top dut (.*);

  // --------------------------------------------------------------------------
  // Slice outputs
  // --------------------------------------------------------------------------
  // Bits in the top's clamp order: ev_ready, fb_valid, fb_last, fb_data,
  // reg_ack, reg_rdata, idle, init_done, scan_out. The forces read these
  // static copies, because a force may not hold an automatic variable.
  logic [CLAMPED-1:0] forced2;
  logic [CLAMPED-1:0] forced3;

  task automatic force_slices(logic [CLAMPED-1:0] value2, logic [CLAMPED-1:0] value3);
    forced2 = value2;
    forced3 = value3;
    force dut.u_slice2.ev_ready  = forced2[169];
    force dut.u_slice2.fb_valid  = forced2[168];
    force dut.u_slice2.fb_last   = forced2[167];
    force dut.u_slice2.fb_data   = forced2[166:39];
    force dut.u_slice2.reg_ack   = forced2[38];
    force dut.u_slice2.reg_rdata = forced2[37:6];
    force dut.u_slice2.idle      = forced2[5];
    force dut.u_slice2.init_done = forced2[4];
    force dut.u_slice2.scan_out  = forced2[3:0];
    force dut.u_slice3.ev_ready  = forced3[169];
    force dut.u_slice3.fb_valid  = forced3[168];
    force dut.u_slice3.fb_last   = forced3[167];
    force dut.u_slice3.fb_data   = forced3[166:39];
    force dut.u_slice3.reg_ack   = forced3[38];
    force dut.u_slice3.reg_rdata = forced3[37:6];
    force dut.u_slice3.idle      = forced3[5];
    force dut.u_slice3.init_done = forced3[4];
    force dut.u_slice3.scan_out  = forced3[3:0];
  endtask

  task automatic release_slices();
    release dut.u_slice2.ev_ready;
    release dut.u_slice2.fb_valid;
    release dut.u_slice2.fb_last;
    release dut.u_slice2.fb_data;
    release dut.u_slice2.reg_ack;
    release dut.u_slice2.reg_rdata;
    release dut.u_slice2.idle;
    release dut.u_slice2.init_done;
    release dut.u_slice2.scan_out;
    release dut.u_slice3.ev_ready;
    release dut.u_slice3.fb_valid;
    release dut.u_slice3.fb_last;
    release dut.u_slice3.fb_data;
    release dut.u_slice3.reg_ack;
    release dut.u_slice3.reg_rdata;
    release dut.u_slice3.idle;
    release dut.u_slice3.init_done;
    release dut.u_slice3.scan_out;
  endtask

  function automatic string output_name(int bit_index);
    if (bit_index < 4)    return $sformatf("scan_out[%0d]", bit_index);
    if (bit_index == 4)   return "init_done";
    if (bit_index == 5)   return "idle";
    if (bit_index < 38)   return $sformatf("reg_rdata[%0d]", bit_index - 6);
    if (bit_index == 38)  return "reg_ack";
    if (bit_index < 167)  return $sformatf("fb_data[%0d]", bit_index - 39);
    if (bit_index == 167) return "fb_last";
    if (bit_index == 168) return "fb_valid";
    return "ev_ready";
  endfunction

  // Slice 3 takes the inverse of slice 2, so that a swap shows
  function automatic logic [CLAMPED-1:0] pattern(int index, int slice);
    logic [CLAMPED-1:0] value;
    case (index)
      0:       value = '0;
      1:       value = '1;
      2:       value = {(CLAMPED / 2){2'b01}};
      default: value = {(CLAMPED / 2){2'b10}};
    endcase
    return slice == 2 ? value : ~value;
  endfunction

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  int    failures = 0;
  string first_failure = "";
  int    checks = 0;
  int    bits_checked = 0;
  bit    [CLAMPED-1:0] wrong [2:3] = '{default: '0};

  function automatic void fail(string message);
    failures++;
    if (failures == 1) first_failure = message;
    if (failures <= 20) $display("clamp: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // Every clamp output and the top outputs that carry them. A clamp passes
  // its input unless isolation is on and scan_en is low. The top ANDs each
  // scan output with scan_en, so scan_out[15:8] is 0 while scan_en is low.
  task automatic check_outputs(string phase, bit isolated, logic [CLAMPED-1:0] forced2,
                               logic [CLAMPED-1:0] forced3);
    logic [CLAMPED-1:0] want [2:3];
    logic [CLAMPED-1:0] seen [2:3];
    logic [7:0]         scan_want;
    logic [1:0]         ready_want;
    bit                 closed;

    closed     = isolated && scan_en !== 1'b1;
    want[2]    = closed ? '0 : forced2;
    want[3]    = closed ? '0 : forced3;
    seen[2]    = dut.clamped_outputs[2];
    seen[3]    = dut.clamped_outputs[3];
    scan_want  = scan_en === 1'b1 ? {want[3][3:0], want[2][3:0]} : 8'h00;
    ready_want = isolated ? 2'b00 : {want[3][169], want[2][169]};
    checks++;

    for (int bit_index = 8; bit_index < 16; bit_index++) begin
      if (scan_out[bit_index] !== scan_want[bit_index - 8]) begin
        fail($sformatf("scan_out[%0d] is %b instead of %b (%s)", bit_index, scan_out[bit_index],
                       scan_want[bit_index - 8], phase));
      end
    end
    if ({ev3_ready, ev2_ready} !== ready_want) begin
      fail($sformatf("ev3_ready, ev2_ready are %b instead of %b (%s)", {ev3_ready, ev2_ready}, ready_want,
                     phase));
    end

    for (int slice = 2; slice < 4; slice++) begin
      for (int bit_index = 0; bit_index < CLAMPED; bit_index++) begin
        bits_checked++;
        if (seen[slice][bit_index] !== want[slice][bit_index]) begin
          wrong[slice][bit_index] = 1'b1;
          fail($sformatf("gen_isolation[%0d].gen_clamp[%0d] (u_slice%0d.%s) gives %b instead of %b (%s)",
                         slice, bit_index, slice, output_name(bit_index), seen[slice][bit_index],
                         want[slice][bit_index], phase));
        end
      end
    end
  endtask

  // While the slices run, each pattern is forced after a falling edge and
  // released before the rising edge, so no register samples it
  task automatic check_running(string phase);
    for (int index = 0; index < PATTERNS; index++) begin
      @(negedge clk);
      force_slices(pattern(index, 2), pattern(index, 3));
      #(CLK_PERIOD / 8);
      check_outputs(phase, 1'b0, pattern(index, 2), pattern(index, 3));
      release_slices();
    end
  endtask

  // While isolated, each pattern and all-unknown are held over clock edges.
  // scan_en is then raised within one low phase of clk, so that the slice
  // clock gates never open, and the clamps must pass.
  task automatic check_isolated(string phase);
    logic [CLAMPED-1:0] value2;
    logic [CLAMPED-1:0] value3;
    for (int index = 0; index <= PATTERNS; index++) begin
      value2 = index < PATTERNS ? pattern(index, 2) : 'x;
      value3 = index < PATTERNS ? pattern(index, 3) : 'x;
      @(negedge clk);
      force_slices(value2, value3);
      repeat (HOLD_CYCLES) begin
        @(negedge clk);
        check_outputs(phase, 1'b1, value2, value3);
      end
      if (index < PATTERNS) begin
        scan_en = 1'b1;
        #(CLK_PERIOD / 8);
        check_outputs({phase, ", scan_en high"}, 1'b1, value2, value3);
        scan_en = 1'b0;
        #(CLK_PERIOD / 8);
        check_outputs(phase, 1'b1, value2, value3);
      end
      release_slices();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int wake_cycles = 0;
  int drain_cycles = 0;

  task automatic wait_running(output int waited);
    waited = 0;
    while (!(ev2_ready === 1'b1 && ev3_ready === 1'b1) && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail("slices 2 and 3 never became ready");
  endtask

  task automatic wait_ack(logic level, output int waited);
    waited = 0;
    while (pmc_p23_off_ack !== level && waited < WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= WAIT_LIMIT) fail($sformatf("pmc_p23_off_ack never went to %b", level));
  endtask

  initial begin
    int waited;

    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;

    wait_running(wake_cycles);
    check_running("running after reset");

    pmc_p23_off_req = 1'b1;
    wait_ack(1'b1, drain_cycles);
    check_isolated("isolated");

    pmc_p23_off_req = 1'b0;
    wait_ack(1'b0, waited);
    wait_running(waited);
    check_running("running after wake");

    report();
    $finish;
  end

  initial begin
    #(50 * WAIT_LIMIT * CLK_PERIOD);
    fail("run timed out");
    report();
    $finish;
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  task automatic report();
    if (failures == 0) begin
      $display("RESULT PASS %0d clamps of slices 2 and 3 checked at %0d instants (%0d bits), 0 while isolated, the forced value while running or in scan; scan_out[15:8] and ev2_ready, ev3_ready at the ports agree; ready %0d cycles after reset, acknowledge %0d cycles after the request",
               2 * CLAMPED, checks, bits_checked, wake_cycles, drain_cycles);
    end else begin
      $display("RESULT FAIL %0d faults in %0d instants, %0d of %0d clamps wrong, first %s", failures, checks,
               $countones(wrong[2]) + $countones(wrong[3]), 2 * CLAMPED, first_failure);
      $error("clamp force simulation failed");
    end
  endtask

endmodule
