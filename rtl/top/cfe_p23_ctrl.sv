// ============================================================================
// cfe_p23_ctrl.sv : power sequencer for slices 2 and 3
// ============================================================================
module cfe_p23_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       pmc_off_req,
  input  logic       pmc_pwr_ok,
  output logic       pmc_off_ack,

  input  logic [1:0] slice_idle,
  input  logic [1:0] slice_init_done,
  input  logic       queues_empty,
  input  logic       access_busy,

  output logic       isolate,
  output logic       slice_reset,
  output logic       clock_enable,
  output logic       event_hold,
  output logic       run,
  output logic [5:0] power_status
);

  typedef enum logic [2:0] {
    OFF,
    WAKE,
    RUN,
    DRAIN,
    SHUTDOWN
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic       off_req;
  logic       pwr_ok;
  logic [1:0] idle_q;
  logic [1:0] init_done_q;
  logic       drained;

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  cfe_sync u_off_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pmc_off_req),
    .data_out (off_req)
  );

  cfe_sync u_pwr_ok_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (pmc_pwr_ok),
    .data_out (pwr_ok)
  );

  // Clamped slice status, registered on the top side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q      <= '0;
      init_done_q <= '0;
    end else begin
      idle_q      <= slice_idle;
      init_done_q <= slice_init_done;
    end
  end

  assign drained = (idle_q == 2'b11) && queues_empty && !access_busy;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  // Step numbers below are cycles from the start of a state. In WAKE the
  // slice reset falls after step 7 (eight clocked cycles) and isolation after
  // step 11. SHUTDOWN is the close of DRAIN, entered with isolation set. The
  // slice reset rises after its step 0, the clocks stop after step 5 so the
  // slices see a few reset edges, and the acknowledge rises after step 7.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= OFF;
      step         <= '0;
      isolate      <= 1'b1;
      slice_reset  <= 1'b1;
      clock_enable <= 1'b0;
      event_hold   <= 1'b1;
      run          <= 1'b0;
      pmc_off_ack  <= 1'b1;
    end else begin
      if (step != 4'hF) begin
        step <= step + 4'd1;
      end
      case (state)
        OFF: begin
          if (!off_req && pwr_ok) begin
            state        <= WAKE;
            step         <= '0;
            clock_enable <= 1'b1;
            pmc_off_ack  <= 1'b0;
          end
        end
        WAKE: begin
          if (step == 4'd7) begin
            slice_reset <= 1'b0;
          end
          if (step == 4'd11) begin
            isolate <= 1'b0;
          end
          // init_done reads 0 through the clamps until isolation is released
          if (init_done_q == 2'b11) begin
            state      <= RUN;
            event_hold <= 1'b0;
            run        <= 1'b1;
          end
        end
        RUN: begin
          if (off_req) begin
            state      <= DRAIN;
            step       <= '0;
            event_hold <= 1'b1;
            run        <= 1'b0;
          end
        end
        DRAIN: begin
          if (step >= 4'd4 && drained) begin
            state   <= SHUTDOWN;
            step    <= '0;
            isolate <= 1'b1;
          end
        end
        SHUTDOWN: begin
          if (step == 4'd0) begin
            slice_reset <= 1'b1;
          end
          if (step == 4'd5) begin
            clock_enable <= 1'b0;
          end
          if (step == 4'd7) begin
            state       <= OFF;
            pmc_off_ack <= 1'b1;
          end
        end
        default: begin
          state <= OFF;
        end
      endcase
    end
  end

  assign power_status = {clock_enable, slice_reset, event_hold, isolate, pmc_off_ack, off_req};

endmodule
