// ============================================================================
// report_activity.sv : activity window of the sustained workload
// ============================================================================
`timescale 1ns/1ps

module report_activity;

  string       dump_file;
  int          skip_cycles;
  int          window_cycles;
  int          accepted [4];
  longint      start_ps;

  // Events accepted per slice inside the window
  always @(posedge cfe_top_tb.clk) begin
    if (cfe_top_tb.measuring) begin
      for (int slice = 0; slice < 4; slice++) begin
        if (cfe_top_tb.ev_valid[slice] === 1'b1 && cfe_top_tb.ev_ready[slice] === 1'b1) begin
          accepted[slice]++;
        end
      end
    end
  end

  // The dump covers the top and each slice one level deep: nets only, so
  // the kit models' own variables stay out of the file.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", dump_file)) dump_file = "activity.vcd";
    if (!$value$plusargs("activity_skip=%d", skip_cycles)) skip_cycles = 200;
    if (!$value$plusargs("activity_cycles=%d", window_cycles)) window_cycles = 600;

    wait (cfe_top_tb.measuring === 1'b1);
    repeat (skip_cycles) @(posedge cfe_top_tb.clk);
    @(negedge cfe_top_tb.clk);
    $dumpfile(dump_file);
    $dumpvars(1, cfe_top_tb.dut);
    $dumpvars(1, cfe_top_tb.dut.u_slice0);
    $dumpvars(1, cfe_top_tb.dut.u_slice1);
    $dumpvars(1, cfe_top_tb.dut.u_slice2);
    $dumpvars(1, cfe_top_tb.dut.u_slice3);
    accepted = '{default: 0};
    start_ps = longint'($realtime * 1000.0);

    repeat (window_cycles) @(negedge cfe_top_tb.clk);
    $dumpflush;
    if (cfe_top_tb.measuring !== 1'b1) begin
      $display("ACTIVITY FAIL the sustained phase ended inside the window");
    end else begin
      $display("ACTIVITY PASS window %0d cycles from %0d ps to %0d ps, events accepted %0d %0d %0d %0d",
               window_cycles, start_ps, longint'($realtime * 1000.0),
               accepted[0], accepted[1], accepted[2], accepted[3]);
    end
    $finish;
  end

endmodule
