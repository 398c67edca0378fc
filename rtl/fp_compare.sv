// Binary32 ordered less-than, with -0 equal to +0, subnormals read as zero and
// false for any NaN operand.
module fp_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        lt
);

  logic        zero_a;
  logic        zero_b;
  logic        nan_a;
  logic        nan_b;
  logic        negative_a;
  logic        negative_b;
  logic [30:0] magnitude_a;
  logic [30:0] magnitude_b;
  logic        magnitude_less;
  logic        magnitude_greater;

  assign zero_a = a[30:23] == 8'd0;
  assign zero_b = b[30:23] == 8'd0;
  assign nan_a = (a[30:23] == 8'hFF) && (a[22:0] != 23'd0);
  assign nan_b = (b[30:23] == 8'hFF) && (b[22:0] != 23'd0);
  assign negative_a = a[31] && !zero_a;
  assign negative_b = b[31] && !zero_b;
  assign magnitude_a = zero_a ? 31'd0 : a[30:0];
  assign magnitude_b = zero_b ? 31'd0 : b[30:0];
  assign magnitude_less = magnitude_a < magnitude_b;
  assign magnitude_greater = magnitude_a > magnitude_b;

  always_comb begin
    if (nan_a || nan_b) begin
      lt = 1'b0;
    end else if (negative_a != negative_b) begin
      lt = negative_a;
    end else if (negative_a) begin
      lt = magnitude_greater;
    end else begin
      lt = magnitude_less;
    end
  end

endmodule
