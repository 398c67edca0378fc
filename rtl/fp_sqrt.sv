// Binary32 square root by a 7-bit reciprocal square-root seed, two Newton
// steps r' = r (3 - M r^2) / 2 in fixed point and a final product M r2,
// sixteen stages, bit-exact to the model. Every multiplier is split into
// partial products in one stage and summed in the next. The second step
// works on the small error term d1 = 2^40 - p1 alone, formed from the
// complement of p1 with the missing one folded into the next product. Stages
// 14 to 16 normalize, round and select the special results.
module fp_sqrt (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] y
);

  // Unpack and seed
  logic [7:0] exponent;
  logic       odd;
  logic [7:0] seed;
  logic [8:0] exponent_sum;

  assign exponent = x[30:23];
  assign odd = !exponent[0];
  assign exponent_sum = {1'b0, exponent} + (odd ? 9'd126 : 9'd127);

  fp_sqrt_seed u_seed (
    .index({odd, x[22:17]}),
    .seed (seed)
  );

  // Stage 1: operand, seed and q0 = r0 r0 (scale 2^-16)
  logic [22:0] stage1_fraction;
  logic        stage1_odd;
  logic [7:0]  stage1_seed;
  logic [15:0] stage1_seed_square;
  logic [7:0]  stage1_exponent;
  logic        stage1_nan;
  logic        stage1_negative_zero;
  logic        stage1_zero;
  logic        stage1_inf;

  always_ff @(posedge clk) begin
    stage1_fraction <= x[22:0];
    stage1_odd <= odd;
    stage1_seed <= seed;
    stage1_seed_square <= seed * seed;
    stage1_exponent <= exponent_sum[8:1];
    stage1_nan <= ((exponent == 8'hFF) && (x[22:0] != 23'd0)) || (x[31] && (exponent != 8'd0));
    stage1_negative_zero <= x[31] && (exponent == 8'd0);
    stage1_zero <= exponent == 8'd0;
    stage1_inf <= exponent == 8'hFF;
  end

  // M = m or 2m (scale 2^-23, 25 bits)
  logic [24:0] stage1_operand;

  assign stage1_operand = stage1_odd ? {1'b1, stage1_fraction, 1'b0} : {1'b0, 1'b1, stage1_fraction};

  // Stage 2: partial products of p0 = M q0
  logic [32:0] stage2_product_high;
  logic [32:0] stage2_product_low;
  logic [22:0] stage2_fraction;
  logic        stage2_odd;
  logic [7:0]  stage2_seed;
  logic [7:0]  stage2_exponent;
  logic        stage2_nan;
  logic        stage2_negative_zero;
  logic        stage2_zero;
  logic        stage2_inf;

  always_ff @(posedge clk) begin
    stage2_product_high <= stage1_operand * stage1_seed_square[15:8];
    stage2_product_low <= stage1_operand * stage1_seed_square[7:0];
    stage2_fraction <= stage1_fraction;
    stage2_odd <= stage1_odd;
    stage2_seed <= stage1_seed;
    stage2_exponent <= stage1_exponent;
    stage2_nan <= stage1_nan;
    stage2_negative_zero <= stage1_negative_zero;
    stage2_zero <= stage1_zero;
    stage2_inf <= stage1_inf;
  end

  // Stage 3: e0 = 3 * 2^39 - p0 (scale 2^-39, 41 bits)
  logic [40:0] stage3_error;
  logic [22:0] stage3_fraction;
  logic        stage3_odd;
  logic [7:0]  stage3_seed;
  logic [7:0]  stage3_exponent;
  logic        stage3_nan;
  logic        stage3_negative_zero;
  logic        stage3_zero;
  logic        stage3_inf;

  always_ff @(posedge clk) begin
    stage3_error <= 41'h180_0000_0000 - {stage2_product_high, 8'd0} - {8'd0, stage2_product_low};
    stage3_fraction <= stage2_fraction;
    stage3_odd <= stage2_odd;
    stage3_seed <= stage2_seed;
    stage3_exponent <= stage2_exponent;
    stage3_nan <= stage2_nan;
    stage3_negative_zero <= stage2_negative_zero;
    stage3_zero <= stage2_zero;
    stage3_inf <= stage2_inf;
  end

  // Stage 4: partial products of r0 e0
  logic [44:0] stage4_product_high;
  logic [44:0] stage4_product_low;
  logic [22:0] stage4_fraction;
  logic        stage4_odd;
  logic [7:0]  stage4_exponent;
  logic        stage4_nan;
  logic        stage4_negative_zero;
  logic        stage4_zero;
  logic        stage4_inf;

  always_ff @(posedge clk) begin
    stage4_product_high <= stage3_error * stage3_seed[7:4];
    stage4_product_low <= stage3_error * stage3_seed[3:0];
    stage4_fraction <= stage3_fraction;
    stage4_odd <= stage3_odd;
    stage4_exponent <= stage3_exponent;
    stage4_nan <= stage3_nan;
    stage4_negative_zero <= stage3_negative_zero;
    stage4_zero <= stage3_zero;
    stage4_inf <= stage3_inf;
  end

  // r1 = (r0 e0) >> 30 (scale 2^-18), below 2^18
  logic [48:0] first_step;

  assign first_step = {stage4_product_high, 4'd0} + {4'd0, stage4_product_low};

  // Stage 5: r1
  logic [17:0] stage5_estimate;
  logic [22:0] stage5_fraction;
  logic        stage5_odd;
  logic [7:0]  stage5_exponent;
  logic        stage5_nan;
  logic        stage5_negative_zero;
  logic        stage5_zero;
  logic        stage5_inf;

  always_ff @(posedge clk) begin
    stage5_estimate <= first_step[47:30];
    stage5_fraction <= stage4_fraction;
    stage5_odd <= stage4_odd;
    stage5_exponent <= stage4_exponent;
    stage5_nan <= stage4_nan;
    stage5_negative_zero <= stage4_negative_zero;
    stage5_zero <= stage4_zero;
    stage5_inf <= stage4_inf;
  end

  // Stage 6: partial products of r1 r1, in 9-bit halves
  logic [17:0] stage6_square_high;
  logic [17:0] stage6_square_cross;
  logic [17:0] stage6_square_low;
  logic [17:0] stage6_estimate;
  logic [22:0] stage6_fraction;
  logic        stage6_odd;
  logic [7:0]  stage6_exponent;
  logic        stage6_nan;
  logic        stage6_negative_zero;
  logic        stage6_zero;
  logic        stage6_inf;

  always_ff @(posedge clk) begin
    stage6_square_high <= stage5_estimate[17:9] * stage5_estimate[17:9];
    stage6_square_cross <= stage5_estimate[17:9] * stage5_estimate[8:0];
    stage6_square_low <= stage5_estimate[8:0] * stage5_estimate[8:0];
    stage6_estimate <= stage5_estimate;
    stage6_fraction <= stage5_fraction;
    stage6_odd <= stage5_odd;
    stage6_exponent <= stage5_exponent;
    stage6_nan <= stage5_nan;
    stage6_negative_zero <= stage5_negative_zero;
    stage6_zero <= stage5_zero;
    stage6_inf <= stage5_inf;
  end

  // q1 = (r1 r1) >> 6 (scale 2^-30)
  logic [35:0] estimate_square;

  assign estimate_square = {stage6_square_high, 18'd0} + {8'd0, stage6_square_cross, 10'd0} + {18'd0, stage6_square_low};

  // Stage 7: q1
  logic [29:0] stage7_estimate_square;
  logic [17:0] stage7_estimate;
  logic [22:0] stage7_fraction;
  logic        stage7_odd;
  logic [7:0]  stage7_exponent;
  logic        stage7_nan;
  logic        stage7_negative_zero;
  logic        stage7_zero;
  logic        stage7_inf;

  always_ff @(posedge clk) begin
    stage7_estimate_square <= estimate_square[35:6];
    stage7_estimate <= stage6_estimate;
    stage7_fraction <= stage6_fraction;
    stage7_odd <= stage6_odd;
    stage7_exponent <= stage6_exponent;
    stage7_nan <= stage6_nan;
    stage7_negative_zero <= stage6_negative_zero;
    stage7_zero <= stage6_zero;
    stage7_inf <= stage6_inf;
  end

  logic [24:0] stage7_operand;

  assign stage7_operand = stage7_odd ? {1'b1, stage7_fraction, 1'b0} : {1'b0, 1'b1, stage7_fraction};

  // The second step needs only d1 = e1 - 2^41 = 2^40 - p1, which the model
  // shows lies in [1, 2^28), so only the low 41 bits of M q1 are formed.
  logic [34:0] operand_product_high;
  logic [34:0] operand_product_middle;

  assign operand_product_high = stage7_operand * stage7_estimate_square[29:20];
  assign operand_product_middle = stage7_operand * stage7_estimate_square[19:10];

  // Stage 8: partial products of M q1, in 10-bit slices of q1, low bits
  logic [20:0] stage8_product_high;
  logic [30:0] stage8_product_middle;
  logic [34:0] stage8_product_low;
  logic [17:0] stage8_estimate;
  logic [22:0] stage8_fraction;
  logic        stage8_odd;
  logic [7:0]  stage8_exponent;
  logic        stage8_nan;
  logic        stage8_negative_zero;
  logic        stage8_zero;
  logic        stage8_inf;

  always_ff @(posedge clk) begin
    stage8_product_high <= operand_product_high[20:0];
    stage8_product_middle <= operand_product_middle[30:0];
    stage8_product_low <= stage7_operand * stage7_estimate_square[9:0];
    stage8_estimate <= stage7_estimate;
    stage8_fraction <= stage7_fraction;
    stage8_odd <= stage7_odd;
    stage8_exponent <= stage7_exponent;
    stage8_nan <= stage7_nan;
    stage8_negative_zero <= stage7_negative_zero;
    stage8_zero <= stage7_zero;
    stage8_inf <= stage7_inf;
  end

  // p1 = (M q1) >> 13 (scale 2^-40), low 28 bits
  logic [40:0] operand_product;

  assign operand_product = {stage8_product_high, 20'd0} + {stage8_product_middle, 10'd0} + {6'd0, stage8_product_low};

  // Stage 9: d1 - 1 = ~p1 (mod 2^28)
  logic [27:0] stage9_error_less_one;
  logic [17:0] stage9_estimate;
  logic [22:0] stage9_fraction;
  logic        stage9_odd;
  logic [7:0]  stage9_exponent;
  logic        stage9_nan;
  logic        stage9_negative_zero;
  logic        stage9_zero;
  logic        stage9_inf;

  always_ff @(posedge clk) begin
    stage9_error_less_one <= ~operand_product[40:13];
    stage9_estimate <= stage8_estimate;
    stage9_fraction <= stage8_fraction;
    stage9_odd <= stage8_odd;
    stage9_exponent <= stage8_exponent;
    stage9_nan <= stage8_nan;
    stage9_negative_zero <= stage8_negative_zero;
    stage9_zero <= stage8_zero;
    stage9_inf <= stage8_inf;
  end

  // Stage 10: partial products of r1 d1 = r1 (d1 - 1) + r1, in 14-bit slices
  logic [32:0] stage10_product_low;
  logic [31:0] stage10_product_high;
  logic [17:0] stage10_estimate;
  logic [22:0] stage10_fraction;
  logic        stage10_odd;
  logic [7:0]  stage10_exponent;
  logic        stage10_nan;
  logic        stage10_negative_zero;
  logic        stage10_zero;
  logic        stage10_inf;

  always_ff @(posedge clk) begin
    stage10_product_low <= ({15'd0, stage9_estimate} * {19'd0, stage9_error_less_one[13:0]}) + {15'd0, stage9_estimate};
    stage10_product_high <= stage9_estimate * stage9_error_less_one[27:14];
    stage10_estimate <= stage9_estimate;
    stage10_fraction <= stage9_fraction;
    stage10_odd <= stage9_odd;
    stage10_exponent <= stage9_exponent;
    stage10_nan <= stage9_nan;
    stage10_negative_zero <= stage9_negative_zero;
    stage10_zero <= stage9_zero;
    stage10_inf <= stage9_inf;
  end

  // r2 = (r1 (2^41 + d1)) >> 29 = r1 2^12 + (r1 d1) >> 29 (scale 2^-30)
  logic [45:0] correction;
  logic [29:0] second_step;

  assign correction = {stage10_product_high, 14'd0} + {13'd0, stage10_product_low};
  assign second_step = {stage10_estimate, 12'd0} + {13'd0, correction[45:29]};

  // Stage 11: r2
  logic [29:0] stage11_estimate;
  logic [22:0] stage11_fraction;
  logic        stage11_odd;
  logic [7:0]  stage11_exponent;
  logic        stage11_nan;
  logic        stage11_negative_zero;
  logic        stage11_zero;
  logic        stage11_inf;

  always_ff @(posedge clk) begin
    stage11_estimate <= second_step;
    stage11_fraction <= stage10_fraction;
    stage11_odd <= stage10_odd;
    stage11_exponent <= stage10_exponent;
    stage11_nan <= stage10_nan;
    stage11_negative_zero <= stage10_negative_zero;
    stage11_zero <= stage10_zero;
    stage11_inf <= stage10_inf;
  end

  logic [24:0] stage11_operand;

  assign stage11_operand = stage11_odd ? {1'b1, stage11_fraction, 1'b0} : {1'b0, 1'b1, stage11_fraction};

  // Stage 12: partial products of y = M r2, in 10-bit slices of r2
  logic [34:0] stage12_product_high;
  logic [34:0] stage12_product_middle;
  logic [34:0] stage12_product_low;
  logic [7:0]  stage12_exponent;
  logic        stage12_nan;
  logic        stage12_negative_zero;
  logic        stage12_zero;
  logic        stage12_inf;

  always_ff @(posedge clk) begin
    stage12_product_high <= stage11_operand * stage11_estimate[29:20];
    stage12_product_middle <= stage11_operand * stage11_estimate[19:10];
    stage12_product_low <= stage11_operand * stage11_estimate[9:0];
    stage12_exponent <= stage11_exponent;
    stage12_nan <= stage11_nan;
    stage12_negative_zero <= stage11_negative_zero;
    stage12_zero <= stage11_zero;
    stage12_inf <= stage11_inf;
  end

  // Stage 13: y (scale 2^-53), below 2^54
  logic [53:0] stage13_root;
  logic [7:0]  stage13_exponent;
  logic        stage13_nan;
  logic        stage13_negative_zero;
  logic        stage13_zero;
  logic        stage13_inf;

  always_ff @(posedge clk) begin
    stage13_root <= {stage12_product_high[33:0], 20'd0} + {9'd0, stage12_product_middle, 10'd0} + {19'd0, stage12_product_low};
    stage13_exponent <= stage12_exponent;
    stage13_nan <= stage12_nan;
    stage13_negative_zero <= stage12_negative_zero;
    stage13_zero <= stage12_zero;
    stage13_inf <= stage12_inf;
  end

  // Normalize so the leading one is bit 53
  logic        root_low;
  logic [53:0] root_normalized;

  assign root_low = !stage13_root[53];
  assign root_normalized = root_low ? {stage13_root[52:0], 1'b0} : stage13_root;

  // Stage 14: unrounded mantissa, guard and sticky
  logic [23:0] stage14_mantissa;
  logic        stage14_guard;
  logic        stage14_sticky;
  logic [7:0]  stage14_exponent;
  logic        stage14_nan;
  logic        stage14_negative_zero;
  logic        stage14_zero;
  logic        stage14_inf;

  always_ff @(posedge clk) begin
    stage14_mantissa <= root_normalized[53:30];
    stage14_guard <= root_normalized[29];
    stage14_sticky <= root_normalized[28:0] != 29'd0;
    stage14_exponent <= stage13_exponent - {7'd0, root_low};
    stage14_nan <= stage13_nan;
    stage14_negative_zero <= stage13_negative_zero;
    stage14_zero <= stage13_zero;
    stage14_inf <= stage13_inf;
  end

  // Round, a carry out giving mantissa 2^23 and exponent + 1
  logic        round_up;
  logic [24:0] mantissa_rounded;

  assign round_up = stage14_guard && (stage14_sticky || stage14_mantissa[0]);
  assign mantissa_rounded = {1'b0, stage14_mantissa} + {24'd0, round_up};

  // Stage 15: rounded result
  logic [22:0] stage15_fraction;
  logic [7:0]  stage15_exponent;
  logic        stage15_nan;
  logic        stage15_negative_zero;
  logic        stage15_zero;
  logic        stage15_inf;

  always_ff @(posedge clk) begin
    stage15_fraction <= mantissa_rounded[22:0];
    stage15_exponent <= stage14_exponent + {7'd0, mantissa_rounded[24]};
    stage15_nan <= stage14_nan;
    stage15_negative_zero <= stage14_negative_zero;
    stage15_zero <= stage14_zero;
    stage15_inf <= stage14_inf;
  end

  // Special results
  logic [31:0] result;

  always_comb begin
    if (stage15_nan) begin
      result = 32'h7FC00000;
    end else if (stage15_negative_zero) begin
      result = 32'h80000000;
    end else if (stage15_zero) begin
      result = 32'h00000000;
    end else if (stage15_inf) begin
      result = 32'h7F800000;
    end else begin
      result = {1'b0, stage15_exponent, stage15_fraction};
    end
  end

  // Stage 16: result
  logic [31:0] stage16_result;

  always_ff @(posedge clk) begin
    stage16_result <= result;
  end

  assign y = stage16_result;

endmodule
