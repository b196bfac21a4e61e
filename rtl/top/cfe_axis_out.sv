// ============================================================================
// cfe_axis_out.sv : AXI4-Stream output register with skid buffer
// ============================================================================
module cfe_axis_out #(
  parameter logic [511:0] FIXED       = '0,
  parameter logic [511:0] FIXED_VALUE = '0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         beat_valid,
  input  logic         beat_last,
  input  logic [511:0] beat_data,
  output logic         beat_ready,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  output logic         packet_sent
);

  logic skid_valid;
  logic skid_last;
  logic keep_upper;
  logic beat_taken;
  logic output_load;

  // m_axis_tready reaches only the output register and the skid flag. The
  // builder sees the registered beat_ready, which a full skid lowers.
  assign beat_ready  = !skid_valid;
  assign beat_taken  = beat_valid && beat_ready;
  assign output_load = !m_axis_tvalid || m_axis_tready;

  // --------------------------------------------------------------------------
  // Skid and output flags
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (output_load) begin
      skid_valid <= 1'b0;
    end else if (beat_taken) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (output_load) begin
      m_axis_tvalid <= skid_valid || beat_taken;
    end
  end

  // The upper tkeep bits have their own register, so that m_axis_tlast
  // drives its port alone.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_last <= beat_last;
    end
    if (output_load) begin
      m_axis_tlast <= skid_valid ? skid_last : beat_last;
      keep_upper   <= skid_valid ? !skid_last : !beat_last;
    end
  end

  // --------------------------------------------------------------------------
  // Data bits
  // --------------------------------------------------------------------------
  for (genvar index = 0; index < 512; index++) begin : gen_bit
    if (FIXED[index]) begin : gen_fixed
      assign m_axis_tdata[index] = FIXED_VALUE[index];
    end else begin : gen_held
      logic skid_bit;
      logic output_bit;

      always_ff @(posedge clk) begin
        if (!skid_valid) begin
          skid_bit <= beat_data[index];
        end
        if (output_load) begin
          output_bit <= skid_valid ? skid_bit : beat_data[index];
        end
      end

      assign m_axis_tdata[index] = output_bit;
    end
  end

  // Second beat carries bytes 64 to 109
  assign m_axis_tkeep = {{18{keep_upper}}, {46{1'b1}}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_sent <= 1'b0;
    end else begin
      packet_sent <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
