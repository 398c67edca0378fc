`timescale 1ns/1ps
// Scan shift through every chain of a stitched netlist, compared bit for bit
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int RING_CHAIN = 15;
  localparam real PERIOD = 40.0;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  wire         sol_out_valid;
  wire  [31:0] sol_out_cur;
  wire  [5:0]  sol_out_pole;
  wire         amp_pb_valid;
  wire  [63:0] amp_pb_data;
  wire  [7:0]  ring_dout;
  wire         ring_frame_out;

  homer_ame dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sol_step       (1'b0),
    .sol_in_valid   (1'b0),
    .sol_in_volt    (32'd0),
    .sol_in_res     (32'd0),
    .sol_in_pole    (6'd0),
    .sol_out_valid  (sol_out_valid),
    .sol_out_cur    (sol_out_cur),
    .sol_out_pole   (sol_out_pole),
    .amp_trip       (16'd0),
    .amp_close      (16'd0),
    .amp_pb_valid   (amp_pb_valid),
    .amp_pb_data    (amp_pb_data),
    .amp_pb_ready   (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_din       (8'd0),
    .ring_frame_in  (1'b0),
    .ring_dout      (ring_dout),
    .ring_frame_out (ring_frame_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  bit invert [CHAINS];
  logic [14:0] lfsr [CHAINS];
  logic history [CHAINS][$];
  int compared;
  int longest;
  int failures;
  int checked [CHAINS];
  int reported [CHAINS];

  // Pattern source
  // One maximal 15-bit sequence, started at a different point for each chain, so any 15 bits in a row are unique
  // and a chain that is shorter, longer or crossed with another never matches.
  function automatic logic next_bit(int chain);
    logic feedback;
    feedback = lfsr[chain][14] ^ lfsr[chain][13];
    lfsr[chain] = {lfsr[chain][13:0], feedback};
    return feedback;
  endfunction

  initial begin
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain])) begin
        $error("SCAN FAIL chain %0d: no length given", chain);
        $finish;
      end
      invert[chain] = $value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value) && value != 0;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      lfsr[chain] = 15'(chain * 2039 + 1);
      checked[chain] = 0;
      reported[chain] = 0;
    end

    // By default every chain is filled once and emptied once, so each flop passes a whole chain's worth of bits
    if (!$value$plusargs("scan_compared=%d", compared)) begin
      compared = longest;
    end

    // Shift mode, resets held off
    clk = 1'b0;
    ring_clk = 1'b0;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    #(PERIOD);

    // The core clock rises a quarter period before the ring clock. A flop on the other clock inside a chain then
    // passes its bit on in the same cycle, and the chain looks one flop short.
    for (int edge_count = 1; edge_count <= longest + compared; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = next_bit(chain);
        history[chain].push_back(scan_in[chain]);
      end
      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 4) clk = 1'b0;
      ring_clk = 1'b1;
      #(PERIOD / 4) ring_clk = 1'b0;
      #(PERIOD / 4);

      // After edge_count edges a chain of n flops shows the bit driven before edge edge_count - n + 1
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = edge_count - length[chain];
        if (index < 0 || index >= compared) continue;
        expected = history[chain][index] ^ invert[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          failures++;
          if (reported[chain] < 4) begin
            $display("SCAN FAIL chain %0d bit %0d after %0d shifts: scan_out %b, expected %b",
                     chain, index, edge_count, scan_out[chain], expected);
          end
          reported[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], checked[chain],
               reported[chain]);
    end
    $display("SCAN shifts %0d, chains %0d, wrong bits %0d", longest + compared, CHAINS, failures);
    if (failures == 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL %0d wrong bits", failures);
    end
    $finish;
  end

endmodule
