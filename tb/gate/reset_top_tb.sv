// ============================================================================
// reset_top_tb.sv : top with slice netlists from X through reset
// ============================================================================
`timescale 1ns/1ps

module reset_top_tb;

  localparam realtime CLK_PERIOD   = 0.84;
  localparam realtime HCLK_PERIOD  = 1.333;
  localparam int      RESET_CYCLES = 8;
  localparam int      CYCLES       = 300;
  localparam int      CONTROLS     = 10;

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
  logic         pmc_p23_off_req = 1'b0;
  logic         pmc_p23_pwr_ok = 1'b1;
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

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  wire   [CONTROLS-1:0] control = {ev0_ready, ev1_ready, ev2_ready, ev3_ready, m_axis_tvalid,
                                   m_axis_tlast, hreadyout, hresp, pmc_p23_off_ack, 1'b0};
  string                names [CONTROLS] = '{"", "pmc_p23_off_ack", "hresp", "hreadyout",
                                             "m_axis_tlast", "m_axis_tvalid", "ev3_ready",
                                             "ev2_ready", "ev1_ready", "ev0_ready"};

  // The interface specification gives the reset values of these, so they
  // must be known from the first edge with reset low
  localparam bit [CONTROLS-1:0] KNOWN_IN_RESET = 10'b11_1110_1111;

  bit checking = 1'b0;
  bit in_reset = 1'b1;
  int unknown [CONTROLS];
  int unknown_in_reset [CONTROLS];
  int samples = 0;
  int reset_samples = 0;
  int cycle = 0;
  int ack_fall = -1;
  int ready_rise = -1;

  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if (in_reset) reset_samples++;
      for (int index = 1; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] + unknown_in_reset[index] == 0) begin
            $display("reset: %s unknown at %0.3f ns", names[index], $realtime);
          end
          if (in_reset && !KNOWN_IN_RESET[index]) unknown_in_reset[index]++;
          else unknown[index]++;
        end
      end
      if (ack_fall < 0 && rst_n === 1'b1 && pmc_p23_off_ack === 1'b0) ack_fall = cycle;
      if (ready_rise < 0 && ev2_ready === 1'b1 && ev3_ready === 1'b1) ready_rise = cycle;
    end
  end

  // Unknown outputs of the AHB slave are also sampled on its own clock
  always @(negedge hclk) begin
    if (checking && $isunknown({hreadyout, hresp})) begin
      if (unknown[0] == 0) $display("reset: AHB status unknown at %0.3f ns", $realtime);
      unknown[0]++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [31:0] identity;
  logic [31:0] power_status;
  logic [31:0] slice_status;
  logic        identity_error;
  logic        power_error;
  logic        slice_error;

  initial begin
    // Both resets assert asynchronously, once the clocks' processes wait
    #0.1;
    rst_n = 1'b0;
    hresetn = 1'b0;
    @(posedge clk);
    @(posedge hclk);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    in_reset = 1'b0;

    fork
      begin
        repeat (20) @(negedge clk);
        bus.read_word(32'h0000_0000, identity, identity_error);
        bus.read_word(32'h0000_0040, power_status, power_error);
        bus.read_word(32'h0000_100C, slice_status, slice_error);
      end
    join_none

    repeat (CYCLES) begin
      @(negedge clk);
      cycle++;
    end
    disable fork;

    report();
    $finish;
  end

  task automatic report();
    int    failures = 0;
    string faults = "";
    string in_reset_note = "";
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        faults = {faults, $sformatf(" %s (%0d)", index == 0 ? "hreadyout/hresp on hclk" : names[index],
                                    unknown[index])};
      end
      if (unknown_in_reset[index] != 0) begin
        in_reset_note = {in_reset_note, $sformatf(", %s unknown in %0d of %0d reset samples",
                                                  names[index], unknown_in_reset[index], reset_samples)};
      end
    end
    if (bus.timeouts != 0) begin
      failures++;
      faults = {faults, $sformatf(" %0d AHB accesses never ended", bus.timeouts)};
    end
    if (failures == 0) begin
      $display("RESULT PASS no control output unknown in %0d samples from the first reset edges (%0d reset cycles, %0d after)%s, ID %h, POWER_STATUS %h, slice 0 STATUS %h, off_ack low after %0d cycles, ev2_ready and ev3_ready high after %0d",
               samples, RESET_CYCLES, CYCLES, in_reset_note, identity, power_status, slice_status,
               ack_fall, ready_rise);
    end else begin
      $display("RESULT FAIL control outputs unknown in %0d samples:%s%s", samples, faults, in_reset_note);
      $error("control output unknown after reset");
    end
  endtask

endmodule
