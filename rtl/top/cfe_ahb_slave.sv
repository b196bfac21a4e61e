// ============================================================================
// cfe_ahb_slave.sv : AHB-Lite slave for single word accesses
// ============================================================================
module cfe_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,

  input  logic        hsel,
  input  logic [16:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,

  output logic        access_start,
  output logic        access_write,
  output logic [14:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        core_down,
  input  logic        core_in_reset
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    REQUEST,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        bus_free;
  logic        transfer;
  logic        legal;
  logic        phase_write;
  logic [14:0] phase_addr;

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------
  assign bus_free = (state == IDLE) || (state == DONE) || (state == ERROR_LAST);
  assign transfer = bus_free && hsel && hready && (htrans == 2'b10 || htrans == 2'b11);
  assign legal    = (hsize == 3'd2) && (haddr[1:0] == 2'b00);

  always_ff @(posedge hclk) begin
    if (transfer) begin
      phase_write <= hwrite;
      phase_addr  <= haddr[16:2];
    end
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------
  // An access in core reset ends with ERROR at once. One that finds the
  // bridge down while the core runs waits in HOLD until the bridge is up, so
  // the first access after a reset is served normally.
  //
  // An access lost in the bridge while the core reset pin reads high met a
  // reset too short to see and is sent again. Every access of this block can
  // be repeated without effect.
  //
  // The slave takes hresetn itself as a synchronous reset. AHB releases it on
  // an hclk edge and a master may start a transfer in the very next cycle,
  // which the synchronized reset would still hold off. No transfer is on the
  // bus at the release edge, so the state is IDLE whichever way it resolves.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, DONE, ERROR_LAST: begin
          if (!transfer) begin
            state <= IDLE;
          end else if (!legal || core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (core_down) begin
            state <= HOLD;
          end else begin
            state <= REQUEST;
          end
        end
        HOLD: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
          end else if (!core_down) begin
            state <= REQUEST;
          end
        end
        REQUEST, WAIT: begin
          if (access_done) begin
            state <= access_error ? ERROR_FIRST : DONE;
          end else if (core_down) begin
            state <= core_in_reset ? ERROR_FIRST : HOLD;
          end else begin
            state <= WAIT;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_LAST;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The words seen by the core change only when a request leaves, and a
  // request leaves only with the bridge up. An address phase during an AHB
  // reset or behind a cut access cannot move them under the core.
  assign access_start = (state == REQUEST);

  always_ff @(posedge hclk) begin
    if (access_start) begin
      access_write <= phase_write;
      access_addr  <= phase_addr;
      access_wdata <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  always_ff @(posedge hclk) begin
    if (access_done) begin
      hrdata <= access_rdata;
    end
  end

  // hresetn also forces the response lines at once, before the first edge
  assign hreadyout = bus_free || !hresetn;
  assign hresp     = hresetn && ((state == ERROR_FIRST) || (state == ERROR_LAST));

endmodule
