// ============================================================================
// cfe_counter.sv : 32-bit event counter with registered byte carries
// ============================================================================
module cfe_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        increment,
  output logic [31:0] count
);

  logic [3:0][7:0] bytes;
  logic [2:0]      full;
  logic [3:0]      carry;

  // full[k] marks byte k at 0xFF. It is set a cycle ahead, so a carry never
  // runs through more than one byte of adder.
  assign carry[0] = increment;
  assign carry[1] = increment && full[0];
  assign carry[2] = increment && full[0] && full[1];
  assign carry[3] = increment && full[0] && full[1] && full[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bytes <= '0;
      full  <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (carry[k]) begin
          bytes[k] <= bytes[k] + 8'd1;
        end
      end
      for (int k = 0; k < 3; k++) begin
        if (carry[k]) begin
          full[k] <= (bytes[k] == 8'hFE);
        end
      end
    end
  end

  assign count = bytes;

endmodule
