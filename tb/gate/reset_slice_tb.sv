// ============================================================================
// reset_slice_tb.sv : slice netlist from X through reset
// ============================================================================
`timescale 1ns/1ps

module reset_slice_tb;

  localparam realtime PERIOD       = 0.84;
  localparam int      RESET_CYCLES = 8;
  localparam int      CYCLES       = 300;
  localparam int      EVENTS       = 8;
  localparam int      CONTROLS     = 6;

  logic         clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         ev_valid = 1'b0;
  logic [127:0] ev_data = '0;
  logic         fb_ready = 1'b1;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;

  wire          ev_ready;
  wire          fb_valid;
  wire          fb_last;
  wire  [127:0] fb_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          idle;
  wire          init_done;
  wire  [3:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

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
    .scan_en   (1'b0),
    .scan_in   (4'h0),
    .scan_out  (scan_out)
  );

  // --------------------------------------------------------------------------
  // Unknown control outputs
  // --------------------------------------------------------------------------
  wire   [CONTROLS-1:0] control = {ev_ready, fb_valid, fb_last, reg_ack, idle, init_done};
  string                names [CONTROLS] = '{"init_done", "idle", "reg_ack", "fb_last", "fb_valid", "ev_ready"};

  bit checking = 1'b0;
  int unknown [CONTROLS];
  int data_unknown = 0;
  int scan_unknown = 0;
  int samples = 0;
  int init_cycle = -1;
  int cycle = 0;
  int records = 0;
  int acks = 0;

  // Outputs are sampled from the first edge with reset low on
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) begin
            $display("reset: %s unknown at %0.3f ns", names[index], $realtime);
          end
          unknown[index]++;
        end
      end
      if ($isunknown({fb_data, reg_rdata})) begin
        if (data_unknown == 0) begin
          $display("reset: data outputs unknown at %0.3f ns: fb_data %h reg_rdata %h",
                   $realtime, fb_data, reg_rdata);
        end
        data_unknown++;
      end
      if ($isunknown(scan_out)) scan_unknown++;
      if (init_cycle < 0 && init_done === 1'b1) init_cycle = cycle;
      if (fb_valid === 1'b1 && fb_last === 1'b1) records++;
      if (reg_ack === 1'b1) acks++;
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------
  logic [127:0] events [403];

  task automatic register_read(logic [7:0] index);
    @(negedge clk);
    reg_req  = 1'b1;
    reg_addr = index;
    @(negedge clk);
    reg_req  = 1'b0;
  endtask

  initial begin
    $readmemh("tests/cases/slice_events.hex", events);

    rst_n = 1'b0;
    @(posedge clk);
    checking = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        // One access during the walk and one after it
        repeat (20) @(negedge clk);
        register_read(8'h03);
        wait (init_done === 1'b1);
        register_read(8'h04);
        for (int index = 0; index < EVENTS; index++) begin
          @(negedge clk);
          ev_valid = 1'b1;
          ev_data  = events[index];
          @(posedge clk);
          while (ev_ready !== 1'b1) @(posedge clk);
        end
        @(negedge clk);
        ev_valid = 1'b0;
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
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown[index] != 0) begin
        failures++;
        faults = {faults, $sformatf(" %s (%0d)", names[index], unknown[index])};
      end
    end
    if (failures == 0) begin
      $display("RESULT PASS no control output unknown in %0d samples from the first reset edge (%0d reset cycles, %0d after), init_done after %0d cycles, %0d register answers, %0d records; fb_data or reg_rdata unknown in %0d samples, scan_out in %0d",
               samples, RESET_CYCLES, CYCLES, init_cycle, acks, records, data_unknown, scan_unknown);
    end else begin
      $display("RESULT FAIL control outputs unknown in %0d samples:%s", samples, faults);
      $error("control output unknown after reset");
    end
  endtask

endmodule
