// Bench reference functions against the model's vectors, bit for bit
module reference_check_tb;
  import fp_reference_pkg::*;

  localparam int DEPTH = 8192;
  localparam int REPORT_LIMIT = 20;

  logic [99:0] add_vectors [DEPTH];
  logic [99:0] mul_vectors [DEPTH];
  logic [67:0] recip_vectors [DEPTH];
  logic [67:0] sqrt_vectors [DEPTH];
  logic [99:0] compare_vectors [DEPTH];
  logic [99:0] floor_vectors [DEPTH];
  logic [363:0] lane_vectors [DEPTH];

  int passed = 0;
  int failed = 0;

  function automatic void record(input string unit, input int index, input logic [127:0] operands,
                                 input logic [127:0] expected, input logic [127:0] actual);
    if (expected === actual) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT)
        $display("MISS %s vector %0d: operands %h expected %h reference %h", unit, index, operands, expected, actual);
    end
  endfunction

  task automatic load(input string directory);
    for (int index = 0; index < DEPTH; index++) begin
      add_vectors[index] = '0;
      mul_vectors[index] = '0;
      recip_vectors[index] = '0;
      sqrt_vectors[index] = '0;
      compare_vectors[index] = '0;
      floor_vectors[index] = '0;
      lane_vectors[index] = '0;
    end
    $readmemh({directory, "/fp_add.hex"}, add_vectors);
    $readmemh({directory, "/fp_mul.hex"}, mul_vectors);
    $readmemh({directory, "/fp_recip.hex"}, recip_vectors);
    $readmemh({directory, "/fp_sqrt.hex"}, sqrt_vectors);
    $readmemh({directory, "/fp_compare.hex"}, compare_vectors);
    $readmemh({directory, "/max_floor.hex"}, floor_vectors);
    $readmemh({directory, "/lane_word.hex"}, lane_vectors);
  endtask

  initial begin
    string directory;
    lane_result_t result;
    if (!$value$plusargs("vectors=%s", directory)) directory = "build/bench/reference/vectors";
    load(directory);

    // binary units
    for (int index = 0; index < DEPTH; index++) begin
      if (add_vectors[index][96])
        record("fp_add", index, {add_vectors[index][95:32]}, add_vectors[index][31:0],
               fp_add(add_vectors[index][95:64], add_vectors[index][63:32]));
      if (mul_vectors[index][96])
        record("fp_mul", index, {mul_vectors[index][95:32]}, mul_vectors[index][31:0],
               fp_mul(mul_vectors[index][95:64], mul_vectors[index][63:32]));
      if (compare_vectors[index][96])
        record("fp_compare", index, {compare_vectors[index][95:32]}, compare_vectors[index][31:0],
               32'(fp_lt(compare_vectors[index][95:64], compare_vectors[index][63:32])));
      if (recip_vectors[index][64])
        record("fp_recip", index, recip_vectors[index][63:32], recip_vectors[index][31:0],
               fp_recip(recip_vectors[index][63:32]));
      if (sqrt_vectors[index][64])
        record("fp_sqrt", index, sqrt_vectors[index][63:32], sqrt_vectors[index][31:0],
               fp_sqrt(sqrt_vectors[index][63:32]));
      if (floor_vectors[index][96])
        record("max_floor", index, floor_vectors[index][95:32], floor_vectors[index][31:0],
               max_floor(floor_vectors[index][95:64], floor_vectors[index][63:32]));
    end

    // lane words: {valid, V, R, g, params, g_min, open, i, u, g', mayr}
    for (int index = 0; index < DEPTH; index++) begin
      logic [363:0] vector;
      vector = lane_vectors[index];
      if (vector[360]) begin
        result = lane_word(vector[359:328], vector[327:296], vector[295:264], vector[263:136],
                           vector[135:104], vector[100]);
        record("lane_word", index, {vector[359:264]},
               {vector[99:68], vector[67:36], vector[35:4], 31'd0, vector[0]},
               {result.current, result.arc_voltage, result.g_next, 31'd0, result.mayr});
      end
    end

    if (passed == 0) $display("no vectors read from %s", directory);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
