// Binary32 adder, round to nearest even, subnormals flushed, three stages.
// Stage 1 orders the operands by magnitude and aligns the smaller significand
// to the larger one in a 27-bit window with guard, round and sticky bits,
// stage 2 adds or subtracts and counts leading zeros, and stage 3 normalizes,
// rounds and selects the special results. The operands come from a register
// outside, so only the result is registered at the output.
module fp_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // Unpack
  logic [7:0]  exponent_a;
  logic [7:0]  exponent_b;
  logic        zero_a;
  logic        zero_b;
  logic        inf_a;
  logic        inf_b;
  logic        nan_a;
  logic        nan_b;
  logic [23:0] mantissa_a;
  logic [23:0] mantissa_b;

  assign exponent_a = a[30:23];
  assign exponent_b = b[30:23];
  assign zero_a = exponent_a == 8'd0;
  assign zero_b = exponent_b == 8'd0;
  assign inf_a = (exponent_a == 8'hFF) && (a[22:0] == 23'd0);
  assign inf_b = (exponent_b == 8'hFF) && (b[22:0] == 23'd0);
  assign nan_a = (exponent_a == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (exponent_b == 8'hFF) && (b[22:0] != 23'd0);
  assign mantissa_a = zero_a ? 24'd0 : {1'b1, a[22:0]};
  assign mantissa_b = zero_b ? 24'd0 : {1'b1, b[22:0]};

  // Order by magnitude
  logic        swap;
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic [7:0]  difference;
  logic [4:0]  shift;
  logic [7:0]  big_exponent;
  logic [23:0] big_mantissa;
  logic [23:0] small_mantissa;
  logic        big_sign;
  logic [49:0] small_shifted;

  assign swap = a[30:0] < b[30:0];
  assign difference_ab = {1'b0, exponent_a} - {1'b0, exponent_b};
  assign difference_ba = {1'b0, exponent_b} - {1'b0, exponent_a};
  assign difference = swap ? difference_ba[7:0] : difference_ab[7:0];
  assign big_exponent = swap ? exponent_b : exponent_a;
  assign big_sign = swap ? b[31] : a[31];
  assign big_mantissa = swap ? mantissa_b : mantissa_a;
  assign small_mantissa = swap ? mantissa_a : mantissa_b;

  // A shift of 31 still leaves the leading one inside the window, so larger
  // differences are clipped to 31 and the sticky bit stays exact.
  assign shift = (difference > 8'd31) ? 5'd31 : difference[4:0];
  assign small_shifted = {small_mantissa, 26'd0} >> shift;

  // Stage 1: ordered and aligned operands
  logic [23:0] stage1_big_mantissa;
  logic [26:0] stage1_small_aligned;
  logic [7:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_subtract;
  logic        stage1_zero_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_inf_sign;

  always_ff @(posedge clk) begin
    stage1_big_mantissa <= big_mantissa;
    stage1_small_aligned <= {small_shifted[49:24], small_shifted[23:0] != 24'd0};
    stage1_exponent <= big_exponent;
    stage1_sign <= big_sign;
    stage1_subtract <= a[31] ^ b[31];
    stage1_zero_sign <= a[31] && b[31];
    stage1_nan <= nan_a || nan_b || (inf_a && inf_b && (a[31] != b[31]));
    stage1_inf <= inf_a || inf_b;
    stage1_inf_sign <= inf_a ? a[31] : b[31];
  end

  // Add or subtract
  logic [27:0] sum;
  logic [4:0]  leading_zeros;

  assign sum = stage1_subtract ? ({1'b0, stage1_big_mantissa, 3'd0} - {1'b0, stage1_small_aligned}) : ({1'b0, stage1_big_mantissa, 3'd0} + {1'b0, stage1_small_aligned});

  always_comb begin
    leading_zeros = 5'd27;
    for (int position = 0; position < 27; position++) begin
      if (sum[position]) begin
        leading_zeros = 5'(26 - position);
      end
    end
  end

  // Stage 2: sum and its leading zeros
  logic [27:0] stage2_sum;
  logic [4:0]  stage2_leading_zeros;
  logic [7:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_zero_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_inf_sign;

  always_ff @(posedge clk) begin
    stage2_sum <= sum;
    stage2_leading_zeros <= leading_zeros;
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_zero_sign <= stage1_zero_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_inf_sign <= stage1_inf_sign;
  end

  // Normalize
  logic        carry_out;
  logic        sum_zero;
  logic [26:0] sum_shifted;
  logic [23:0] mantissa_unrounded;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent_normalized;

  assign carry_out = stage2_sum[27];
  assign sum_zero = stage2_sum == 28'd0;
  assign sum_shifted = stage2_sum[26:0] << stage2_leading_zeros;
  assign mantissa_unrounded = carry_out ? stage2_sum[27:4] : sum_shifted[26:3];
  assign guard = carry_out ? stage2_sum[3] : sum_shifted[2];
  assign sticky = carry_out ? (stage2_sum[2:0] != 3'd0) : (sum_shifted[1:0] != 2'd0);
  assign exponent_normalized = carry_out ? ({2'b00, stage2_exponent} + 10'd1) : ({2'b00, stage2_exponent} - {5'd0, stage2_leading_zeros});

  // Round
  logic        round_up;
  logic [24:0] mantissa_rounded;
  logic [9:0]  exponent_rounded;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  assign round_up = guard && (sticky || mantissa_unrounded[0]);
  assign mantissa_rounded = {1'b0, mantissa_unrounded} + {24'd0, round_up};
  assign exponent_rounded = exponent_normalized + {9'd0, mantissa_rounded[24]};
  assign underflow = exponent_rounded[9] || (exponent_rounded == 10'd0);
  assign overflow = !exponent_rounded[9] && (exponent_rounded >= 10'd255);

  // Special results
  always_comb begin
    if (stage2_nan) begin
      result = 32'h7FC00000;
    end else if (stage2_inf) begin
      result = {stage2_inf_sign, 8'hFF, 23'd0};
    end else if (sum_zero) begin
      result = {stage2_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {stage2_sign, 8'hFF, 23'd0};
    end else if (underflow) begin
      result = {stage2_sign, 31'd0};
    end else begin
      result = {stage2_sign, exponent_rounded[7:0], mantissa_rounded[22:0]};
    end
  end

  // Stage 3: result
  logic [31:0] stage3_result;

  always_ff @(posedge clk) begin
    stage3_result <= result;
  end

  assign y = stage3_result;

endmodule
