// ============================================================================
// fakeram7_2048x39.sv : simulation model of the 2048x39 SRAM macro
// ============================================================================
// A write replaces the word. Read data is defined only in the cycle after a
// read; in every other cycle the output carries random data, so that a design
// that samples it at the wrong time fails in two-state simulators too.
module fakeram7_2048x39 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [10:0]  addr_in,
  input  logic [38:0]  wd_in,
  output logic [38:0]  rd_out
);

  localparam int WIDTH = 39;
  localparam int DEPTH = 2048;

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH+31:0] pool;
  logic [WIDTH-1:0]  garbage;

  always_ff @(posedge clk) begin
    for (int word = 0; word < WIDTH / 32 + 1; word++) begin
      pool[word * 32 +: 32] <= $urandom;
    end
  end

  assign garbage = pool[WIDTH-1:0];

  logic             read_valid;
  logic [WIDTH-1:0] read_word;

  always_ff @(posedge clk) begin
    read_valid <= ce_in && !we_in;
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      read_word <= mem[addr_in];
    end
  end

  assign rd_out = read_valid ? read_word : garbage;

endmodule
