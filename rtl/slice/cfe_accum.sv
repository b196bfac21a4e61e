// ============================================================================
// cfe_accum.sv : flow differences, rate estimate and dithered averages
// ============================================================================
module cfe_accum (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   shift_gradient,
  input  logic [3:0]   shift_marked,
  input  logic [3:0]   shift_rate,

  // Event in S1
  input  logic [31:0]  s1_arrival,
  input  logic [31:0]  s1_owd,
  input  logic [13:0]  s1_length,
  input  logic         s1_marked,

  // Previous record in S3
  input  logic         s3_valid,
  input  logic         s3_history,
  input  logic [31:0]  s3_last_arrival,
  input  logic [31:0]  s3_last_owd,
  input  logic [15:0]  s3_gradient_avg,
  input  logic [15:0]  s3_marked_avg,
  input  logic [15:0]  s3_rate_avg,
  input  logic [14:0]  s3_notify_time,

  // Forwarding
  input  logic         s3_hit_ahead2,
  input  logic         s3_hit_ahead4,
  input  logic         s4_hit_ahead4,
  input  logic         s5_hit_ahead2,
  input  logic         s6_hit_ahead2,
  input  logic [15:0]  store_gradient_avg,
  input  logic [15:0]  store_marked_avg,
  input  logic [14:0]  store_notify_time,
  input  logic [14:0]  ahead2_notify_time,
  output logic [31:0]  ahead2_arrival,
  output logic [31:0]  ahead2_owd,
  output logic [31:0]  ahead4_arrival,
  output logic [31:0]  ahead4_owd,

  // Results
  output logic         s5_history,
  output logic         s5_gap_far,
  output logic [14:0]  s5_gap_units,
  output logic [14:0]  s5_time_units,
  output logic [14:0]  s5_notify_time,
  output logic [31:0]  s6_arrival,
  output logic [31:0]  s6_owd,
  output logic [31:0]  s6_gradient,
  output logic [15:0]  s6_gradient_avg,
  output logic [15:0]  s6_marked_avg,
  output logic [15:0]  s8_rate_avg
);

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic logic [15:0] dither_mask(input logic [3:0] shift);
    return ~(16'hFFFF << shift);
  endfunction

  function automatic logic [15:0] one_hot(input logic [3:0] shift);
    return 16'h0001 << shift;
  endfunction

  // Low 16 bits of an 18-bit step shifted right arithmetically, with the
  // shift given one-hot so that it costs one AND-OR level
  function automatic logic [15:0] scale_step(input logic [17:0] step, input logic [15:0] shift);
    logic [33:0] extended;
    logic [15:0] scaled;
    extended = {{16{step[17]}}, step};
    scaled   = 16'd0;
    for (int amount = 0; amount < 16; amount++) begin
      scaled = scaled | ({16{shift[amount]}} & extended[amount +: 16]);
    end
    return scaled;
  endfunction

  function automatic logic [8:0] rate_table(input logic [3:0] mantissa);
    case (mantissa)
      4'd0:    return 9'd256;
      4'd1:    return 9'd241;
      4'd2:    return 9'd228;
      4'd3:    return 9'd216;
      4'd4:    return 9'd205;
      4'd5:    return 9'd195;
      4'd6:    return 9'd186;
      4'd7:    return 9'd178;
      4'd8:    return 9'd171;
      4'd9:    return 9'd164;
      4'd10:   return 9'd158;
      4'd11:   return 9'd152;
      4'd12:   return 9'd146;
      4'd13:   return 9'd141;
      4'd14:   return 9'd137;
      default: return 9'd132;
    endcase
  endfunction

  function automatic logic [21:0] csa_sum(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [21:0] csa_carry(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // --------------------------------------------------------------------------
  // S2
  // --------------------------------------------------------------------------
  logic [31:0] s2_arrival;
  logic [31:0] s2_owd;
  logic [13:0] s2_length;
  logic        s2_marked;

  always_ff @(posedge clk) begin
    s2_arrival <= s1_arrival;
    s2_owd     <= s1_owd;
    s2_length  <= s1_length;
    s2_marked  <= s1_marked;
  end

  // --------------------------------------------------------------------------
  // S3 differences and dither words
  // --------------------------------------------------------------------------
  logic [31:0] s3_arrival;
  logic [31:0] s3_owd;
  logic [13:0] s3_length;
  logic        s3_marked;

  always_ff @(posedge clk) begin
    s3_arrival <= s2_arrival;
    s3_owd     <= s2_owd;
    s3_length  <= s2_length;
    s3_marked  <= s2_marked;
  end

  logic [31:0] gap;
  logic [31:0] owd_change;
  logic [31:0] gradient;
  logic        gradient_fits;
  logic [15:0] gradient_sample;

  assign gap           = s3_arrival - s3_last_arrival;
  assign owd_change    = s3_owd - s3_last_owd;
  assign gradient      = s3_history ? owd_change : 32'd0;
  assign gradient_fits = (&gradient[31:15]) | ~(|gradient[31:15]);

  always_comb begin
    if (gradient_fits) begin
      gradient_sample = gradient[15:0];
    end else if (gradient[31]) begin
      gradient_sample = 16'h8000;
    end else begin
      gradient_sample = 16'h7FFF;
    end
  end

  // The leading-one search starts here, where the gap subtract leaves time.
  // Bit i of the reach is set when any gap bit from i upward is set.
  logic [31:0] gap_reach_partial;

  always_comb begin
    gap_reach_partial = gap;
    for (int span = 1; span < 4; span = span * 2) begin
      gap_reach_partial = gap_reach_partial | (gap_reach_partial >> span);
    end
  end

  // Dither source
  logic [15:0] dither;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dither <= 16'hACE1;
    end else if (s3_valid) begin
      dither <= (dither >> 1) ^ (dither[0] ? 16'hB400 : 16'h0000);
    end
  end

  // --------------------------------------------------------------------------
  // S4 step one of the gradient and marked averages, rate factor
  // --------------------------------------------------------------------------
  logic [15:0] gradient_avg_new;
  logic [15:0] marked_avg_new;

  logic [31:0] s4_arrival;
  logic [31:0] s4_owd;
  logic [13:0] s4_length;
  logic        s4_marked;
  logic        s4_history;
  logic [31:0] s4_gradient;
  logic [15:0] s4_gradient_sample;
  logic [31:0] s4_gap;
  logic [31:0] s4_gap_reach_partial;
  logic [15:0] s4_gradient_avg;
  logic [15:0] s4_marked_avg;
  logic [15:0] s4_rate_avg;
  logic [14:0] s4_notify_time;
  logic [15:0] s4_gradient_dither;
  logic [15:0] s4_marked_dither;
  logic [15:0] s4_rate_dither;
  logic [3:0]  s4_shift_gradient;
  logic [3:0]  s4_shift_marked;
  logic [3:0]  s4_shift_rate;

  // An older event of the same flow two cycles ahead is in S5, so its new
  // averages are taken straight from the adders. One four cycles ahead is in
  // S7 and has filled its tracker entry.
  always_ff @(posedge clk) begin
    s4_arrival           <= s3_arrival;
    s4_owd               <= s3_owd;
    s4_length            <= s3_length;
    s4_marked            <= s3_marked;
    s4_history           <= s3_history;
    s4_gradient          <= gradient;
    s4_gradient_sample   <= gradient_sample;
    s4_gap               <= gap;
    s4_gap_reach_partial <= gap_reach_partial;
    s4_rate_avg          <= s3_rate_avg;
    s4_gradient_dither   <= dither & dither_mask(shift_gradient);
    s4_marked_dither     <= {dither[4:0], dither[15:5]} & dither_mask(shift_marked);
    s4_rate_dither       <= {dither[9:0], dither[15:10]} & dither_mask(shift_rate);
    s4_shift_gradient    <= shift_gradient;
    s4_shift_marked      <= shift_marked;
    s4_shift_rate        <= shift_rate;
    if (s3_hit_ahead2) begin
      s4_gradient_avg <= gradient_avg_new;
      s4_marked_avg   <= marked_avg_new;
    end else if (s3_hit_ahead4) begin
      s4_gradient_avg <= store_gradient_avg;
      s4_marked_avg   <= store_marked_avg;
    end else begin
      s4_gradient_avg <= s3_gradient_avg;
      s4_marked_avg   <= s3_marked_avg;
    end
    if (s3_hit_ahead4) begin
      s4_notify_time <= store_notify_time;
    end else begin
      s4_notify_time <= s3_notify_time;
    end
  end

  assign ahead2_arrival = s4_arrival;
  assign ahead2_owd     = s4_owd;

  logic [15:0] marked_sample;
  logic [17:0] gradient_step;
  logic [17:0] marked_step;

  assign marked_sample = s4_marked ? 16'hFFFF : 16'h0000;

  assign gradient_step = {{2{s4_gradient_sample[15]}}, s4_gradient_sample}
                       - {{2{s4_gradient_avg[15]}}, s4_gradient_avg}
                       + {2'b00, s4_gradient_dither};
  assign marked_step   = {2'b00, marked_sample}
                       - {2'b00, s4_marked_avg}
                       + {2'b00, s4_marked_dither};

  // Leading one of the gap, the four bits below it and TABLE[m]
  logic [31:0] gap_reach;
  logic [31:0] gap_lead;
  logic [35:0] gap_padded;
  logic [3:0]  gap_mantissa;
  logic [8:0]  rate_factor;

  always_comb begin
    gap_reach = s4_gap_reach_partial;
    for (int span = 4; span < 32; span = span * 2) begin
      gap_reach = gap_reach | (gap_reach >> span);
    end
  end

  assign gap_lead   = s4_gap & ~(gap_reach >> 1);
  assign gap_padded = {s4_gap, 4'b0000};

  always_comb begin
    gap_mantissa = 4'd0;
    for (int place = 0; place < 32; place++) begin
      gap_mantissa = gap_mantissa | ({4{gap_lead[place]}} & gap_padded[place +: 4]);
    end
  end

  assign rate_factor = rate_table(gap_mantissa);

  // --------------------------------------------------------------------------
  // S5 step two of the gradient and marked averages, rate product
  // --------------------------------------------------------------------------
  logic [15:0] rate_avg_new;

  logic [31:0] s5_arrival;
  logic [31:0] s5_owd;
  logic [31:0] s5_gradient;
  logic [15:0] s5_gradient_avg;
  logic [15:0] s5_marked_avg;
  logic [17:0] s5_gradient_step;
  logic [17:0] s5_marked_step;
  logic [15:0] s5_shift_gradient;
  logic [15:0] s5_shift_marked;
  logic [3:0]  s5_shift_rate;
  logic [13:0] s5_length;
  logic [8:0]  s5_rate_factor;
  logic [21:0] s5_gap_lead;
  logic        s5_gap_zero;
  logic [15:0] s5_rate_avg;
  logic [15:0] s5_rate_dither;
  logic [14:0] s5_notify_record;

  // A leading one above bit 21 leaves no quotient, so only 22 places are
  // kept. An older event four cycles ahead has its new rate average in S8.
  always_ff @(posedge clk) begin
    s5_arrival         <= s4_arrival;
    s5_owd             <= s4_owd;
    s5_history         <= s4_history;
    s5_gradient        <= s4_gradient;
    s5_gradient_avg    <= s4_gradient_avg;
    s5_marked_avg      <= s4_marked_avg;
    s5_gradient_step   <= gradient_step;
    s5_marked_step     <= marked_step;
    s5_shift_gradient  <= one_hot(s4_shift_gradient);
    s5_shift_marked    <= one_hot(s4_shift_marked);
    s5_shift_rate      <= s4_shift_rate;
    s5_length          <= s4_length;
    s5_rate_factor     <= rate_factor;
    s5_gap_lead        <= gap_lead[21:0];
    s5_gap_zero        <= ~(|s4_gap);
    s5_gap_far         <= |s4_gap[31:25];
    s5_gap_units       <= s4_gap[24:10];
    s5_rate_avg        <= s4_hit_ahead4 ? rate_avg_new : s4_rate_avg;
    s5_rate_dither     <= s4_rate_dither;
    s5_notify_record   <= s4_notify_time;
  end

  // The new average lies between the old one and the sample, so the low
  // 16 bits of the sum are exact
  assign gradient_avg_new = s5_gradient_avg + scale_step(s5_gradient_step, s5_shift_gradient);
  assign marked_avg_new   = s5_marked_avg + scale_step(s5_marked_step, s5_shift_marked);

  // Product length times factor, left in carry-save form
  logic [21:0] product_row [9];
  logic [21:0] level1_sum [3];
  logic [21:0] level1_carry [3];
  logic [21:0] level2_sum [2];
  logic [21:0] level2_carry [2];
  logic [21:0] level3_sum;
  logic [21:0] level3_carry;
  logic [21:0] product_sum;
  logic [21:0] product_carry;

  always_comb begin
    for (int row = 0; row < 9; row++) begin
      product_row[row] = s5_rate_factor[row] ? (22'(s5_length) << row) : 22'd0;
    end
    for (int group = 0; group < 3; group++) begin
      level1_sum[group]   = csa_sum(product_row[3 * group], product_row[3 * group + 1], product_row[3 * group + 2]);
      level1_carry[group] = csa_carry(product_row[3 * group], product_row[3 * group + 1], product_row[3 * group + 2]);
    end
  end

  assign level2_sum[0]   = csa_sum(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_carry[0] = csa_carry(level1_sum[0], level1_carry[0], level1_sum[1]);
  assign level2_sum[1]   = csa_sum(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level2_carry[1] = csa_carry(level1_carry[1], level1_sum[2], level1_carry[2]);
  assign level3_sum      = csa_sum(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign level3_carry    = csa_carry(level2_sum[0], level2_carry[0], level2_sum[1]);
  assign product_sum     = csa_sum(level3_sum, level3_carry, level2_carry[1]);
  assign product_carry   = csa_carry(level3_sum, level3_carry, level2_carry[1]);

  // Previous notification time, and the arrival in the same units
  assign s5_notify_time = s5_hit_ahead2 ? ahead2_notify_time : s5_notify_record;
  assign s5_time_units  = s5_arrival[24:10];

  // --------------------------------------------------------------------------
  // S6 rate sample
  // --------------------------------------------------------------------------
  logic [21:0] s6_product_sum;
  logic [21:0] s6_product_carry;
  logic [21:0] s6_gap_lead;
  logic        s6_gap_zero;
  logic        s6_history;
  logic [15:0] s6_rate_avg;
  logic [15:0] s6_rate_dither;
  logic [3:0]  s6_shift_rate;

  always_ff @(posedge clk) begin
    s6_arrival       <= s5_arrival;
    s6_owd           <= s5_owd;
    s6_history       <= s5_history;
    s6_gradient      <= s5_gradient;
    s6_gradient_avg  <= gradient_avg_new;
    s6_marked_avg    <= marked_avg_new;
    s6_product_sum   <= product_sum;
    s6_product_carry <= product_carry;
    s6_gap_lead      <= s5_gap_lead;
    s6_gap_zero      <= s5_gap_zero;
    s6_rate_avg      <= s5_rate_avg;
    s6_rate_dither   <= s5_rate_dither;
    s6_shift_rate    <= s5_shift_rate;
  end

  assign ahead4_arrival = s6_arrival;
  assign ahead4_owd     = s6_owd;

  // Product shifted right by the place of the leading one, then clamped
  logic [21:0] product;
  logic [21:0] quotient;
  logic [15:0] rate_sample;

  assign product = s6_product_sum + s6_product_carry;

  always_comb begin
    quotient = 22'd0;
    for (int place = 0; place < 22; place++) begin
      quotient = quotient | ({22{s6_gap_lead[place]}} & (product >> place));
    end
  end

  always_comb begin
    if (!s6_history) begin
      rate_sample = 16'd0;
    end else if (s6_gap_zero || (|quotient[21:16])) begin
      rate_sample = 16'hFFFF;
    end else begin
      rate_sample = quotient[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // S7 rate step one
  // --------------------------------------------------------------------------
  logic [15:0] s7_rate_sample;
  logic [15:0] s7_rate_avg;
  logic [15:0] s7_rate_dither;
  logic [3:0]  s7_shift_rate;

  // An older event of the same flow two cycles ahead is in S8
  always_ff @(posedge clk) begin
    s7_rate_sample <= rate_sample;
    s7_rate_avg    <= s6_hit_ahead2 ? rate_avg_new : s6_rate_avg;
    s7_rate_dither <= s6_rate_dither;
    s7_shift_rate  <= s6_shift_rate;
  end

  logic [17:0] rate_step;

  assign rate_step = {2'b00, s7_rate_sample}
                   - {2'b00, s7_rate_avg}
                   + {2'b00, s7_rate_dither};

  // --------------------------------------------------------------------------
  // S8 rate step two
  // --------------------------------------------------------------------------
  // The new rate average goes straight to the RAM write, the second record
  // beat and the younger events that forward it.
  logic [15:0] s8_rate_avg_old;
  logic [17:0] s8_rate_step;
  logic [15:0] s8_shift_rate;

  always_ff @(posedge clk) begin
    s8_rate_avg_old <= s7_rate_avg;
    s8_rate_step    <= rate_step;
    s8_shift_rate   <= one_hot(s7_shift_rate);
  end

  assign rate_avg_new = s8_rate_avg_old + scale_step(s8_rate_step, s8_shift_rate);
  assign s8_rate_avg  = rate_avg_new;

endmodule
