// Unit check of the fp units against the model's vectors, bit for bit.
// The vectors are written at run time by model/vectors.py into a build folder
// given as +vectors=DIR. Every unit takes one vector per cycle, and each result
// is compared when its latency has passed.
module fpu_check_tb;

  localparam int DEPTH = 8192;
  localparam int ADD_LATENCY = 3;
  localparam int MUL_LATENCY = 3;
  localparam int RECIP_LATENCY = 8;
  localparam int SQRT_LATENCY = 16;
  localparam int REPORT_LIMIT = 20;

  logic clk = 1'b0;

  always #5 clk = !clk;

  // Units under test
  logic [31:0] add_a = '0;
  logic [31:0] add_b = '0;
  logic [31:0] add_y;
  logic [31:0] mul_a = '0;
  logic [31:0] mul_b = '0;
  logic [31:0] mul_y;
  logic [31:0] recip_x = '0;
  logic [31:0] recip_y;
  logic [31:0] sqrt_x = '0;
  logic [31:0] sqrt_y;
  logic [31:0] compare_a = '0;
  logic [31:0] compare_b = '0;
  logic        compare_lt;

  fp_add u_add (
    .clk(clk),
    .a  (add_a),
    .b  (add_b),
    .y  (add_y)
  );

  fp_mul u_mul (
    .clk(clk),
    .a  (mul_a),
    .b  (mul_b),
    .y  (mul_y)
  );

  fp_recip u_recip (
    .clk(clk),
    .x  (recip_x),
    .y  (recip_y)
  );

  fp_sqrt u_sqrt (
    .clk(clk),
    .x  (sqrt_x),
    .y  (sqrt_y)
  );

  fp_compare u_compare (
    .a (compare_a),
    .b (compare_b),
    .lt(compare_lt)
  );

  // Vectors: {valid, a, b, expected} and {valid, x, expected}
  logic [99:0] add_vectors [DEPTH];
  logic [99:0] mul_vectors [DEPTH];
  logic [67:0] recip_vectors [DEPTH];
  logic [67:0] sqrt_vectors [DEPTH];
  logic [99:0] compare_vectors [DEPTH];
  int add_count;
  int mul_count;
  int recip_count;
  int sqrt_count;
  int compare_count;
  int passed = 0;
  int failed = 0;
  string directory;

  function automatic int count_binary(input logic [99:0] vectors [DEPTH]);
    int count = 0;
    while (count < DEPTH && vectors[count][96] === 1'b1) begin
      count++;
    end
    return count;
  endfunction

  function automatic int count_unary(input logic [67:0] vectors [DEPTH]);
    int count = 0;
    while (count < DEPTH && vectors[count][64] === 1'b1) begin
      count++;
    end
    return count;
  endfunction

  function automatic void check(input string unit, input int index, input logic [31:0] a, input logic [31:0] b, input logic [31:0] expected, input logic [31:0] actual);
    if (actual === expected) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("MISMATCH %s vector %0d: a %08h b %08h expected %08h got %08h", unit, index, a, b, expected, actual);
      end
    end
  endfunction

  initial begin
    int cycles;
    int index;

    // Load
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = "build/fpu/vectors";
    end
    for (int i = 0; i < DEPTH; i++) begin
      add_vectors[i] = '0;
      mul_vectors[i] = '0;
      recip_vectors[i] = '0;
      sqrt_vectors[i] = '0;
      compare_vectors[i] = '0;
    end
    $readmemh({directory, "/fp_add.hex"}, add_vectors);
    $readmemh({directory, "/fp_mul.hex"}, mul_vectors);
    $readmemh({directory, "/fp_recip.hex"}, recip_vectors);
    $readmemh({directory, "/fp_sqrt.hex"}, sqrt_vectors);
    $readmemh({directory, "/fp_compare.hex"}, compare_vectors);
    add_count = count_binary(add_vectors);
    mul_count = count_binary(mul_vectors);
    recip_count = count_unary(recip_vectors);
    sqrt_count = count_unary(sqrt_vectors);
    compare_count = count_binary(compare_vectors);
    $display("vectors: fp_add %0d, fp_mul %0d, fp_recip %0d, fp_sqrt %0d, fp_compare %0d", add_count, mul_count, recip_count, sqrt_count, compare_count);

    cycles = add_count;
    if (mul_count > cycles) cycles = mul_count;
    if (recip_count > cycles) cycles = recip_count;
    if (sqrt_count > cycles) cycles = sqrt_count;
    if (compare_count > cycles) cycles = compare_count;
    cycles = cycles + SQRT_LATENCY + 1;

    // Vector c is driven after falling edge c and its result read after falling edge c + latency
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      index = cycle - ADD_LATENCY;
      if (index >= 0 && index < add_count) check("fp_add", index, add_vectors[index][95:64], add_vectors[index][63:32], add_vectors[index][31:0], add_y);
      index = cycle - MUL_LATENCY;
      if (index >= 0 && index < mul_count) check("fp_mul", index, mul_vectors[index][95:64], mul_vectors[index][63:32], mul_vectors[index][31:0], mul_y);
      index = cycle - RECIP_LATENCY;
      if (index >= 0 && index < recip_count) check("fp_recip", index, recip_vectors[index][63:32], 32'd0, recip_vectors[index][31:0], recip_y);
      index = cycle - SQRT_LATENCY;
      if (index >= 0 && index < sqrt_count) check("fp_sqrt", index, sqrt_vectors[index][63:32], 32'd0, sqrt_vectors[index][31:0], sqrt_y);

      add_a = cycle < add_count ? add_vectors[cycle][95:64] : 32'd0;
      add_b = cycle < add_count ? add_vectors[cycle][63:32] : 32'd0;
      mul_a = cycle < mul_count ? mul_vectors[cycle][95:64] : 32'd0;
      mul_b = cycle < mul_count ? mul_vectors[cycle][63:32] : 32'd0;
      recip_x = cycle < recip_count ? recip_vectors[cycle][63:32] : 32'd0;
      sqrt_x = cycle < sqrt_count ? sqrt_vectors[cycle][63:32] : 32'd0;
      compare_a = cycle < compare_count ? compare_vectors[cycle][95:64] : 32'd0;
      compare_b = cycle < compare_count ? compare_vectors[cycle][63:32] : 32'd0;

      #1;
      if (cycle < compare_count) check("fp_compare", cycle, compare_a, compare_b, compare_vectors[cycle][31:0], {31'd0, compare_lt});
    end

    // A unit without vectors fails the check
    if (add_count == 0 || mul_count == 0 || recip_count == 0 || sqrt_count == 0 || compare_count == 0) begin
      $display("MISSING vectors in %s", directory);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp unit check failed");
    end
    $finish;
  end

endmodule
