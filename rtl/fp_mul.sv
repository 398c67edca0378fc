// Binary32 multiplier, round to nearest even, subnormals flushed, three stages.
// Stage 1 unpacks the operands and forms four 12 x 12 partial products of the
// significands, stage 2 adds them to the 48-bit product, and stage 3 normalizes,
// rounds and selects the special results. The operands come from a register
// outside, so only the result is registered at the output.
module fp_mul (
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
  assign mantissa_a = {1'b1, a[22:0]};
  assign mantissa_b = {1'b1, b[22:0]};

  // Stage 1: partial products and exponent sum
  logic [23:0] stage1_product_high_high;
  logic [23:0] stage1_product_high_low;
  logic [23:0] stage1_product_low_high;
  logic [23:0] stage1_product_low_low;
  logic [9:0]  stage1_exponent;
  logic        stage1_sign;
  logic        stage1_nan;
  logic        stage1_inf;
  logic        stage1_zero;

  always_ff @(posedge clk) begin
    stage1_product_high_high <= mantissa_a[23:12] * mantissa_b[23:12];
    stage1_product_high_low <= mantissa_a[23:12] * mantissa_b[11:0];
    stage1_product_low_high <= mantissa_a[11:0] * mantissa_b[23:12];
    stage1_product_low_low <= mantissa_a[11:0] * mantissa_b[11:0];
    stage1_exponent <= {2'b00, exponent_a} + {2'b00, exponent_b} - 10'd127;
    stage1_sign <= a[31] ^ b[31];
    stage1_nan <= nan_a || nan_b || (inf_a && zero_b) || (zero_a && inf_b);
    stage1_inf <= inf_a || inf_b;
    stage1_zero <= zero_a || zero_b;
  end

  // Stage 2: 48-bit product
  logic [47:0] stage2_product;
  logic [9:0]  stage2_exponent;
  logic        stage2_sign;
  logic        stage2_nan;
  logic        stage2_inf;
  logic        stage2_zero;

  always_ff @(posedge clk) begin
    stage2_product <= {stage1_product_high_high, 24'd0} + {12'd0, stage1_product_high_low, 12'd0} + {12'd0, stage1_product_low_high, 12'd0} + {24'd0, stage1_product_low_low};
    stage2_exponent <= stage1_exponent;
    stage2_sign <= stage1_sign;
    stage2_nan <= stage1_nan;
    stage2_inf <= stage1_inf;
    stage2_zero <= stage1_zero;
  end

  // Normalize and round
  logic        product_high;
  logic [23:0] mantissa_unrounded;
  logic        guard;
  logic        sticky;
  logic        round_up;
  logic [24:0] mantissa_rounded;
  logic [9:0]  exponent_rounded;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  assign product_high = stage2_product[47];
  assign mantissa_unrounded = product_high ? stage2_product[47:24] : stage2_product[46:23];
  assign guard = product_high ? stage2_product[23] : stage2_product[22];
  assign sticky = product_high ? (stage2_product[22:0] != 23'd0) : (stage2_product[21:0] != 22'd0);
  assign round_up = guard && (sticky || mantissa_unrounded[0]);
  assign mantissa_rounded = {1'b0, mantissa_unrounded} + {24'd0, round_up};
  assign exponent_rounded = stage2_exponent + {9'd0, product_high} + {9'd0, mantissa_rounded[24]};
  assign underflow = exponent_rounded[9] || (exponent_rounded == 10'd0);
  assign overflow = !exponent_rounded[9] && (exponent_rounded >= 10'd255);

  // Special results
  always_comb begin
    if (stage2_nan) begin
      result = 32'h7FC00000;
    end else if (stage2_inf || overflow) begin
      result = {stage2_sign, 8'hFF, 23'd0};
    end else if (stage2_zero || underflow) begin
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
