`timescale 1ns/1ps
// Bench reference of the binary32 arithmetic and of one lane word
package fp_reference_pkg;

  localparam logic [31:0] QNAN = 32'h7FC00000;
  localparam logic [31:0] POS_INF = 32'h7F800000;

  // Fields and classes

  function automatic logic is_nan(input logic [31:0] x);
    /*verilator no_inline_task*/
    return x[30:23] == 8'hFF && x[22:0] != 0;
  endfunction

  function automatic logic is_inf(input logic [31:0] x);
    /*verilator no_inline_task*/
    return x[30:23] == 8'hFF && x[22:0] == 0;
  endfunction

  function automatic logic is_zero(input logic [31:0] x);
    /*verilator no_inline_task*/
    return x[30:23] == 8'h00;
  endfunction

  function automatic logic [31:0] signed_zero(input logic sign);
    /*verilator no_inline_task*/
    return {sign, 31'd0};
  endfunction

  function automatic logic [31:0] signed_inf(input logic sign);
    /*verilator no_inline_task*/
    return {sign, 8'hFF, 23'd0};
  endfunction

  // Round sign * magnitude * 2^scale to 24 bits, nearest even, then flush or overflow
  function automatic logic [31:0] round_pack(input logic sign, input logic [127:0] magnitude, input int scale);
    /*verilator no_inline_task*/
    int top;
    int shift;
    int biased;
    logic [127:0] kept;
    logic [127:0] rest;
    logic [127:0] half;
    if (magnitude == 0) return signed_zero(sign);
    top = 127;
    while (!magnitude[top]) top--;
    shift = top - 23;
    if (shift > 0) begin
      kept = magnitude >> shift;
      rest = magnitude & ((128'd1 << shift) - 128'd1);
      half = 128'd1 << (shift - 1);
      if (rest > half || (rest == half && kept[0])) kept = kept + 128'd1;
      if (kept[24]) begin
        kept = kept >> 1;
        shift = shift + 1;
      end
    end else begin
      kept = magnitude << (-shift);
    end
    biased = scale + shift + 23 + 127;
    if (biased <= 0) return signed_zero(sign);
    if (biased >= 255) return signed_inf(sign);
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [23:0] significand(input logic [31:0] x);
    /*verilator no_inline_task*/
    if (is_zero(x)) return 24'd0;
    return {1'b1, x[22:0]};
  endfunction

  // Add and multiply

  function automatic logic [31:0] fp_add(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    int exponent_a;
    int exponent_b;
    int difference;
    logic [127:0] larger;
    logic [127:0] smaller;
    logic sign_big;
    logic sign_small;
    logic [127:0] total;
    logic total_sign;
    int scale;
    if (is_nan(a) || is_nan(b)) return QNAN;
    if (is_inf(a) && is_inf(b)) return (a[31] == b[31]) ? a : QNAN;
    if (is_inf(a)) return a;
    if (is_inf(b)) return b;
    if (is_zero(a) && is_zero(b)) return signed_zero(a[31] & b[31]);
    if (is_zero(a)) return b;
    if (is_zero(b)) return a;

    // align on a grid 60 bits below the larger operand; farther bits only stick
    exponent_a = int'(a[30:23]);
    exponent_b = int'(b[30:23]);
    if (exponent_a >= exponent_b) begin
      larger = 128'(significand(a)) << 60;
      smaller = 128'(significand(b)) << 60;
      sign_big = a[31];
      sign_small = b[31];
      difference = exponent_a - exponent_b;
      scale = exponent_a - 150 - 60;
    end else begin
      larger = 128'(significand(b)) << 60;
      smaller = 128'(significand(a)) << 60;
      sign_big = b[31];
      sign_small = a[31];
      difference = exponent_b - exponent_a;
      scale = exponent_b - 150 - 60;
    end
    if (difference > 62) begin
      smaller = 128'd1;
    end else if (difference > 0) begin
      if ((smaller & ((128'd1 << difference) - 128'd1)) != 0) smaller = (smaller >> difference) | 128'd1;
      else smaller = smaller >> difference;
    end
    if (sign_big == sign_small) begin
      total = larger + smaller;
      total_sign = sign_big;
    end else if (larger > smaller) begin
      total = larger - smaller;
      total_sign = sign_big;
    end else if (smaller > larger) begin
      total = smaller - larger;
      total_sign = sign_small;
    end else begin
      return 32'h00000000;
    end
    return round_pack(total_sign, total, scale);
  endfunction

  function automatic logic [31:0] fp_mul(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    logic sign;
    logic [127:0] product;
    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b)) return QNAN;
    if ((is_inf(a) && is_zero(b)) || (is_zero(a) && is_inf(b))) return QNAN;
    if (is_inf(a) || is_inf(b)) return signed_inf(sign);
    if (is_zero(a) || is_zero(b)) return signed_zero(sign);
    product = 128'(significand(a)) * 128'(significand(b));
    return round_pack(sign, product, int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  // Compare

  function automatic logic fp_lt(input logic [31:0] a, input logic [31:0] b);
    /*verilator no_inline_task*/
    longint key_a;
    longint key_b;
    if (is_nan(a) || is_nan(b)) return 1'b0;
    key_a = is_zero(a) ? 0 : longint'(a[30:0]);
    key_b = is_zero(b) ? 0 : longint'(b[30:0]);
    if (a[31]) key_a = -key_a;
    if (b[31]) key_b = -key_b;
    return key_a < key_b;
  endfunction

  function automatic logic [31:0] max_floor(input logic [31:0] g, input logic [31:0] g_min);
    /*verilator no_inline_task*/
    if (is_nan(g) || fp_lt(g, g_min)) return g_min;
    return g;
  endfunction

  // Seed tables

  function automatic int seed_recip(input int index);
    /*verilator no_inline_task*/
    int divisor;
    divisor = 257 + 2 * index;
    return (2 * 65536 + divisor) / (2 * divisor);
  endfunction

  function automatic int seed_rsqrt(input int index);
    /*verilator no_inline_task*/
    int odd;
    int j;
    real midpoint;
    odd = index >> 6;
    j = index & 63;
    midpoint = (1.0 + (real'(j) + 0.5) / 64.0) * (odd != 0 ? 2.0 : 1.0);
    return int'($floor(256.0 / $sqrt(midpoint) + 0.5));
  endfunction

  // Reciprocal

  function automatic logic [31:0] fp_recip(input logic [31:0] x);
    /*verilator no_inline_task*/
    logic sign;
    int exponent;
    int result_exponent;
    logic [22:0] fraction;
    logic [127:0] mantissa;
    logic [127:0] x0;
    logic [127:0] x1;
    logic [127:0] x2;
    logic [127:0] product;
    logic [127:0] error;
    logic [127:0] rounded;
    logic guard;
    logic sticky;
    sign = x[31];
    exponent = int'(x[30:23]);
    fraction = x[22:0];
    if (exponent == 255) return (fraction != 0) ? QNAN : signed_zero(sign);
    if (exponent == 0) return signed_inf(sign);
    if (fraction == 0) begin
      result_exponent = 254 - exponent;
      if (result_exponent <= 0) return signed_zero(sign);
      return {sign, result_exponent[7:0], 23'd0};
    end

    // two Newton steps in fixed point
    mantissa = 128'({1'b1, fraction});
    x0 = 128'(seed_recip(int'(fraction[22:16])));
    product = mantissa * x0;
    error = (128'd1 << 32) - product;
    x1 = (x0 * error) >> 21;
    product = mantissa * x1;
    error = (128'd1 << 42) - product;
    x2 = (x1 * error) >> 29;

    // normalize and round at bit 6
    result_exponent = 253 - exponent;
    while (x2 < (128'd1 << 29) && x2 != 0) begin
      x2 = x2 << 1;
      result_exponent = result_exponent - 1;
    end
    rounded = x2 >> 6;
    guard = x2[5];
    sticky = x2[4:0] != 0;
    if (guard && (sticky || rounded[0])) rounded = rounded + 128'd1;
    if (rounded == (128'd1 << 24)) begin
      rounded = 128'd1 << 23;
      result_exponent = result_exponent + 1;
    end
    if (result_exponent <= 0) return signed_zero(sign);
    return {sign, result_exponent[7:0], rounded[22:0]};
  endfunction

  // Square root

  function automatic logic [31:0] fp_sqrt(input logic [31:0] x);
    /*verilator no_inline_task*/
    int exponent;
    int result_exponent;
    logic odd;
    logic [22:0] fraction;
    logic [127:0] operand;
    logic [127:0] r0;
    logic [127:0] r1;
    logic [127:0] r2;
    logic [127:0] square;
    logic [127:0] product;
    logic [127:0] error;
    logic [127:0] root;
    logic [127:0] rounded;
    logic guard;
    logic sticky;
    exponent = int'(x[30:23]);
    fraction = x[22:0];
    if (is_nan(x)) return QNAN;
    if (x[31] && exponent == 0) return 32'h80000000;
    if (x[31]) return QNAN;
    if (exponent == 0) return 32'h00000000;
    if (exponent == 255) return POS_INF;

    odd = (exponent % 2) == 0;
    operand = odd ? (128'({1'b1, fraction}) << 1) : 128'({1'b1, fraction});
    result_exponent = odd ? (exponent + 126) / 2 : (exponent + 127) / 2;

    // two Newton steps on 1/sqrt(M)
    r0 = 128'(seed_rsqrt(int'({odd, fraction[22:17]})));
    square = r0 * r0;
    product = operand * square;
    error = (128'd3 << 39) - product;
    r1 = (r0 * error) >> 30;
    square = (r1 * r1) >> 6;
    product = (operand * square) >> 13;
    error = (128'd3 << 40) - product;
    r2 = (r1 * error) >> 29;
    root = operand * r2;

    // normalize and round at bit 30
    if (root < (128'd1 << 53)) begin
      root = root << 1;
      result_exponent = result_exponent - 1;
    end
    rounded = root >> 30;
    guard = root[29];
    sticky = root[28:0] != 0;
    if (guard && (sticky || rounded[0])) rounded = rounded + 128'd1;
    if (rounded == (128'd1 << 24)) begin
      rounded = 128'd1 << 23;
      result_exponent = result_exponent + 1;
    end
    return {1'b0, result_exponent[7:0], rounded[22:0]};
  endfunction

  // One lane word

  typedef struct packed {
    logic [31:0] current;
    logic [31:0] arc_voltage;
    logic [31:0] arc_resistance;
    logic [31:0] g_next;
    logic        mayr;
  } lane_result_t;

  function automatic lane_result_t lane_word(input logic [31:0] thevenin_voltage, input logic [31:0] thevenin_resistance,
                                             input logic [31:0] g, input logic [127:0] parameters,
                                             input logic [31:0] g_min, input logic contacts_open);
    /*verilator no_inline_task*/
    lane_result_t result;
    logic [31:0] i_th;
    logic [31:0] a;
    logic [31:0] p_inv;
    logic [31:0] u_inv;
    logic [31:0] magnitude;
    logic [31:0] conductance;
    logic [31:0] conductance_squared;
    logic [31:0] term;
    logic [31:0] g1;
    i_th = parameters[127:96];
    a = parameters[95:64];
    p_inv = parameters[63:32];
    u_inv = parameters[31:0];
    result.arc_resistance = fp_recip(g);
    result.current = fp_mul(thevenin_voltage, fp_recip(fp_add(thevenin_resistance, result.arc_resistance)));
    result.arc_voltage = fp_mul(result.current, result.arc_resistance);
    magnitude = {1'b0, result.current[30:0]};
    result.mayr = fp_lt(magnitude, i_th);
    if (!contacts_open) begin
      result.g_next = g;
    end else if (result.mayr) begin
      conductance = fp_mul(fp_mul(result.current, result.current), p_inv);
      term = fp_mul(a, fp_add(g, conductance ^ 32'h80000000));
      g1 = fp_add(conductance, term);
      result.g_next = max_floor(g1, g_min);
    end else begin
      conductance = fp_mul(magnitude, u_inv);
      conductance_squared = fp_mul(conductance, conductance);
      term = fp_mul(fp_mul(a, a), fp_add(fp_mul(g, g), conductance_squared ^ 32'h80000000));
      g1 = fp_sqrt(fp_add(conductance_squared, term));
      result.g_next = max_floor(g1, g_min);
    end
    return result;
  endfunction

endpackage
