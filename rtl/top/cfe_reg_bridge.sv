// ============================================================================
// cfe_reg_bridge.sv : register access crossing from hclk to clk
// ============================================================================
module cfe_reg_bridge (
  input  logic        hclk,
  input  logic        ahb_rst_n,
  input  logic        ahb_start,
  input  logic        ahb_write,
  input  logic [14:0] ahb_addr,
  input  logic [31:0] ahb_wdata,
  output logic        ahb_done,
  output logic        ahb_error,
  output logic [31:0] ahb_rdata,
  output logic        ahb_core_down,
  output logic        ahb_core_in_reset,

  input  logic        clk,
  input  logic        core_reset_pin_n,
  input  logic        core_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [14:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_busy,
  input  logic        bus_ack,
  input  logic        bus_error,
  input  logic [31:0] bus_rdata
);

  logic core_down_sync;
  logic core_run_sync;
  logic core_pin_sync;
  logic core_pin_sample;
  logic core_seen_down;
  logic ahb_half_run;
  logic req_toggle;
  logic waiting;
  logic ack_sync;
  logic ack_level;

  logic ahb_run_sync;
  logic core_side_down;
  logic core_half_run;
  logic req_sync;
  logic req_level;
  logic ack_toggle;
  logic in_flight;
  logic issue;

  // Request and answer words are held by their senders until the toggle that
  // announces them has been seen on the other side.
  assign bus_write = ahb_write;
  assign bus_addr  = ahb_addr;
  assign bus_wdata = ahb_wdata;
  assign ahb_error = bus_error;
  assign ahb_rdata = bus_rdata;

  // --------------------------------------------------------------------------
  // AHB half
  // --------------------------------------------------------------------------
  cfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_down_sync (
    .clk      (hclk),
    .rst_n    (ahb_rst_n),
    .data_in  (core_side_down),
    .data_out (core_down_sync)
  );

  cfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_run_sync (
    .clk      (hclk),
    .rst_n    (ahb_rst_n),
    .data_in  (core_half_run),
    .data_out (core_run_sync)
  );

  // After its own reset this half stays down until the core half has been
  // seen down too, so that both toggles restart from zero together.
  always_ff @(posedge hclk) begin
    if (!ahb_rst_n) begin
      core_seen_down <= 1'b0;
      ahb_half_run   <= 1'b0;
    end else begin
      if (!core_run_sync) begin
        core_seen_down <= 1'b1;
      end
      ahb_half_run <= core_seen_down && !core_down_sync;
    end
  end

  cfe_sync u_ack_sync (
    .clk      (hclk),
    .rst_n    (ahb_half_run),
    .data_in  (ack_toggle),
    .data_out (ack_sync)
  );

  // The extra ack stage keeps a toggle change behind the reset flag that the
  // core side raised before clearing its toggle.
  always_ff @(posedge hclk) begin
    if (!ahb_half_run) begin
      req_toggle <= 1'b0;
      waiting    <= 1'b0;
      ack_level  <= 1'b0;
    end else begin
      ack_level <= ack_sync;
      if (ahb_start) begin
        req_toggle <= !req_toggle;
        waiting    <= 1'b1;
      end else if (ahb_done) begin
        waiting <= 1'b0;
      end
    end
  end

  assign ahb_done      = waiting && (ack_level == req_toggle) && ahb_half_run;
  assign ahb_core_down = !ahb_half_run;

  // The core reset pin, seen directly, tells a core in reset from one whose
  // bridge half is still on its way up. It reads as running after an AHB
  // reset until the synchronizer has sampled it.
  cfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_pin_sync (
    .clk      (hclk),
    .rst_n    (ahb_rst_n),
    .data_in  (core_reset_pin_n),
    .data_out (core_pin_sync)
  );

  // A single sample of the pin clears the reset flag one edge earlier than
  // the synchronizer, so an access in the first cycle after the pin rises is
  // held for the bridge instead of answered with ERROR. The sample has a
  // whole cycle to settle, and either answer is correct for an access that
  // meets the pin edge itself.
  always_ff @(posedge hclk) begin
    core_pin_sample <= core_reset_pin_n;
  end

  assign ahb_core_in_reset = !core_pin_sync && !core_pin_sample;

  // --------------------------------------------------------------------------
  // Core half
  // --------------------------------------------------------------------------
  cfe_sync #(
    .RESET_VALUE (1'b1)
  ) u_ahb_run_sync (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .data_in  (ahb_half_run),
    .data_out (ahb_run_sync)
  );

  // A core reset is held on this side until the AHB half has been seen in
  // reset, so that a short core reset cannot leave the two toggles apart.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_side_down <= 1'b1;
    end else if (!ahb_run_sync) begin
      core_side_down <= 1'b0;
    end
  end

  // Follows core_side_down one cycle late, so the acknowledge toggle is
  // cleared only after the down flag has left for the AHB side.
  always_ff @(posedge clk) begin
    if (core_side_down) begin
      core_half_run <= 1'b0;
    end else begin
      core_half_run <= ahb_run_sync;
    end
  end

  cfe_sync u_req_sync (
    .clk      (clk),
    .rst_n    (core_half_run),
    .data_in  (req_toggle),
    .data_out (req_sync)
  );

  // An access still running in the fabric after a reset of this half ends
  // there and its acknowledge is ignored, because in_flight is clear.
  assign issue = (req_level != ack_toggle) && !in_flight && !bus_busy && ahb_run_sync;

  always_ff @(posedge clk) begin
    if (!core_half_run) begin
      req_level  <= 1'b0;
      ack_toggle <= 1'b0;
      in_flight  <= 1'b0;
      bus_req    <= 1'b0;
    end else begin
      req_level <= req_sync;
      bus_req   <= issue;
      if (issue) begin
        in_flight <= 1'b1;
      end else if (in_flight && bus_ack) begin
        in_flight  <= 1'b0;
        ack_toggle <= !ack_toggle;
      end
    end
  end

endmodule
