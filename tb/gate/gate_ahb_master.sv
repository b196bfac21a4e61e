// ============================================================================
// gate_ahb_master.sv : single-transfer AHB-Lite master for gate benches
// ============================================================================
`timescale 1ns/1ps

module gate_ahb_master #(
  parameter int TIMEOUT = 200
) (
  input  logic        hclk,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int accesses = 0;
  int errors = 0;
  int timeouts = 0;

  // Single slave, so the bus is ready when the slave is
  assign hready = (hreadyout !== 1'b0);

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hburst = '0;
    hprot  = 4'h3;
    hwdata = '0;
  end

  // Signals change on the falling edge and are read there, so the slave's
  // rising-edge registers never race the bench
  task automatic wait_ready(output bit timed_out);
    int cycles = 0;
    timed_out = 1'b0;
    while (hreadyout !== 1'b1) begin
      @(negedge hclk);
      cycles++;
      if (cycles > TIMEOUT) begin
        timed_out = 1'b1;
        return;
      end
    end
  endtask

  task automatic access(input bit write, input logic [31:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    bit timed_out;
    @(negedge hclk);
    wait_ready(timed_out);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = address;
    hwrite = write;
    hsize  = 3'd2;

    // Address phase ends at the next rising edge with the slave ready
    @(negedge hclk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = write ? data : '0;
    wait_ready(timed_out);
    accesses++;
    if (timed_out) begin
      timeouts++;
      read_data = 'x;
      error = 1'bx;
      return;
    end
    read_data = hrdata;
    error = hresp;
    if (hresp !== 1'b0) errors++;
    @(negedge hclk);
  endtask

  task automatic write_word(logic [31:0] address, logic [31:0] data);
    logic [31:0] ignored;
    logic        error;
    access(1'b1, address, data, ignored, error);
  endtask

  task automatic read_word(logic [31:0] address, output logic [31:0] data, output logic error);
    access(1'b0, address, '0, data, error);
  endtask

endmodule
