// Binary32 reciprocal by a 7-bit seed table and two Newton steps
// x' = x (2 - m x) in fixed point, eight stages, bit-exact to the model.
// Stage 1 unpacks and looks up the seed, stages 2 and 3 run the first Newton
// step, stages 4 to 7 the second, and stage 8 rounds and selects the special
// results. Each multiplier is split into partial products that the next stage
// adds. The error term 2 - p is formed from the complement of p, with the
// missing one folded into the following product as an extra addend.
module fp_recip (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] y
);

  // Unpack and seed
  logic [7:0] exponent;
  logic [7:0] seed;

  assign exponent = x[30:23];

  fp_recip_seed u_seed (
    .index(x[22:16]),
    .seed (seed)
  );

  // Stage 1: operand and seed
  logic [23:0] stage1_mantissa;
  logic [7:0]  stage1_seed;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_zero;
  logic        stage1_power_of_two;

  always_ff @(posedge clk) begin
    stage1_mantissa <= {1'b1, x[22:0]};
    stage1_seed <= seed;
    stage1_exponent <= exponent;
    stage1_sign <= x[31];
    stage1_nan <= (exponent == 8'hFF) && (x[22:0] != 23'd0);
    stage1_inf <= (exponent == 8'hFF) && (x[22:0] == 23'd0);
    stage1_zero <= exponent == 8'd0;
    stage1_power_of_two <= x[22:0] == 23'd0;
  end

  // Stage 2: p0 = m x0 (scale 2^-31)
  logic [31:0] stage2_product;
  logic [23:0] stage2_mantissa;
  logic [7:0]  stage2_seed;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_zero;
  logic        stage2_power_of_two;

  always_ff @(posedge clk) begin
    stage2_product <= stage1_mantissa * stage1_seed;
    stage2_mantissa <= stage1_mantissa;
    stage2_seed <= stage1_seed;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_zero <= stage1_zero;
    stage2_power_of_two <= stage1_power_of_two;
  end

  // x0 (2^32 - p0) = x0 ~p0 + x0, since p0 < 2^32
  logic [39:0] first_step;

  assign first_step = ({32'd0, stage2_seed} * {8'd0, ~stage2_product}) + {32'd0, stage2_seed};

  // Stage 3: x1 (scale 2^-18)
  logic [17:0] stage3_estimate;
  logic [23:0] stage3_mantissa;
  logic [7:0]  stage3_exponent;
  logic        stage3_sign;
  logic        stage3_nan;
  logic        stage3_inf;
  logic        stage3_zero;
  logic        stage3_power_of_two;

  always_ff @(posedge clk) begin
    stage3_estimate <= first_step[38:21];
    stage3_mantissa <= stage2_mantissa;
    stage3_exponent <= stage2_exponent;
    stage3_sign <= stage2_sign;
    stage3_nan <= stage2_nan;
    stage3_inf <= stage2_inf;
    stage3_zero <= stage2_zero;
    stage3_power_of_two <= stage2_power_of_two;
  end

  // The second step needs only d1 = e1 - 2^41 = 2^41 - p1, which the model
  // shows lies in [1, 2^27), so only the low 27 bits of p1 are formed.
  logic [32:0] product_high;
  logic [32:0] product_low;

  assign product_high = stage3_mantissa * stage3_estimate[17:9];
  assign product_low = stage3_mantissa * stage3_estimate[8:0];

  // Stage 4: partial products of p1 = m x1, low bits
  logic [17:0] stage4_product_high;
  logic [26:0] stage4_product_low;
  logic [17:0] stage4_estimate;
  logic [7:0]  stage4_exponent;
  logic        stage4_sign;
  logic        stage4_nan;
  logic        stage4_inf;
  logic        stage4_zero;
  logic        stage4_power_of_two;

  always_ff @(posedge clk) begin
    stage4_product_high <= product_high[17:0];
    stage4_product_low <= product_low[26:0];
    stage4_estimate <= stage3_estimate;
    stage4_exponent <= stage3_exponent;
    stage4_sign <= stage3_sign;
    stage4_nan <= stage3_nan;
    stage4_inf <= stage3_inf;
    stage4_zero <= stage3_zero;
    stage4_power_of_two <= stage3_power_of_two;
  end

  // Stage 5: d1 - 1 = ~p1 (mod 2^27)
  logic [26:0] stage5_error_less_one;
  logic [17:0] stage5_estimate;
  logic [7:0]  stage5_exponent;
  logic        stage5_sign;
  logic        stage5_nan;
  logic        stage5_inf;
  logic        stage5_zero;
  logic        stage5_power_of_two;

  always_ff @(posedge clk) begin
    stage5_error_less_one <= ~({stage4_product_high, 9'd0} + stage4_product_low);
    stage5_estimate <= stage4_estimate;
    stage5_exponent <= stage4_exponent;
    stage5_sign <= stage4_sign;
    stage5_nan <= stage4_nan;
    stage5_inf <= stage4_inf;
    stage5_zero <= stage4_zero;
    stage5_power_of_two <= stage4_power_of_two;
  end

  // Stage 6: partial products of x1 d1 = x1 (d1 - 1) + x1
  logic [32:0] stage6_product_low;
  logic [30:0] stage6_product_high;
  logic [17:0] stage6_estimate;
  logic [7:0]  stage6_exponent;
  logic        stage6_sign;
  logic        stage6_nan;
  logic        stage6_inf;
  logic        stage6_zero;
  logic        stage6_power_of_two;

  always_ff @(posedge clk) begin
    stage6_product_low <= ({15'd0, stage5_estimate} * {19'd0, stage5_error_less_one[13:0]}) + {15'd0, stage5_estimate};
    stage6_product_high <= stage5_estimate * stage5_error_less_one[26:14];
    stage6_estimate <= stage5_estimate;
    stage6_exponent <= stage5_exponent;
    stage6_sign <= stage5_sign;
    stage6_nan <= stage5_nan;
    stage6_inf <= stage5_inf;
    stage6_zero <= stage5_zero;
    stage6_power_of_two <= stage5_power_of_two;
  end

  // x2 = (x1 (2^41 + d1)) >> 29 = x1 2^12 + (x1 d1) >> 29 (scale 2^-30)
  logic [44:0] correction;
  logic [29:0] second_step;

  assign correction = {stage6_product_high, 14'd0} + {12'd0, stage6_product_low};
  assign second_step = {stage6_estimate, 12'd0} + {14'd0, correction[44:29]};

  // Stage 7: x2, which the model shows lies in [2^29, 2^30) for every fraction
  logic [29:0] stage7_estimate;
  logic [7:0]  stage7_exponent;
  logic        stage7_sign;
  logic        stage7_nan;
  logic        stage7_inf;
  logic        stage7_zero;
  logic        stage7_power_of_two;

  always_ff @(posedge clk) begin
    stage7_estimate <= second_step;
    stage7_exponent <= stage6_exponent;
    stage7_sign <= stage6_sign;
    stage7_nan <= stage6_nan;
    stage7_inf <= stage6_inf;
    stage7_zero <= stage6_zero;
    stage7_power_of_two <= stage6_power_of_two;
  end

  // Round at bit 6. The model's exhaustive check over all fractions shows that
  // x2 needs no normalization and the rounding never carries out of 24 bits,
  // so neither is built.
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [22:0] fraction_rounded;
  logic [8:0]  exponent_general;
  logic [8:0]  exponent_power_of_two;
  logic [31:0] result;

  assign guard = stage7_estimate[5];
  assign sticky = stage7_estimate[4:0] != 5'd0;
  assign round_up = guard && (sticky || stage7_estimate[6]);
  assign fraction_rounded = stage7_estimate[28:6] + {22'd0, round_up};
  assign exponent_general = 9'd253 - {1'b0, stage7_exponent};
  assign exponent_power_of_two = 9'd254 - {1'b0, stage7_exponent};

  // Special results
  always_comb begin
    if (stage7_nan) begin
      result = 32'h7FC00000;
    end else if (stage7_inf) begin
      result = {stage7_sign, 31'd0};
    end else if (stage7_zero) begin
      result = {stage7_sign, 8'hFF, 23'd0};
    end else if (stage7_power_of_two) begin
      result = (exponent_power_of_two[8] || exponent_power_of_two == 9'd0) ? {stage7_sign, 31'd0} : {stage7_sign, exponent_power_of_two[7:0], 23'd0};
    end else begin
      result = (exponent_general[8] || exponent_general == 9'd0) ? {stage7_sign, 31'd0} : {stage7_sign, exponent_general[7:0], fraction_rounded};
    end
  end

  // Stage 8: result
  logic [31:0] stage8_result;

  always_ff @(posedge clk) begin
    stage8_result <= result;
  end

  assign y = stage8_result;

endmodule
