`timescale 1ns/1ps
// Control outputs after both resets at their minimum length, from an unknown start
module reset_x_tb;

  localparam real CLK_PERIOD = 6.45;
  localparam real RING_PERIOD = 40.0;
  localparam real RING_OFFSET = 7.3;
  localparam real RESET_LENGTH = 320.0;
  localparam logic [31:0] VOLTAGE = 32'h3f800000;
  localparam logic [31:0] RESISTANCE = 32'h40000000;

  logic        clk;
  logic        rst_n;
  logic        sol_step;
  logic        sol_in_valid;
  logic [31:0] sol_in_volt;
  logic [31:0] sol_in_res;
  logic [5:0]  sol_in_pole;
  wire         sol_out_valid;
  wire  [31:0] sol_out_cur;
  wire  [5:0]  sol_out_pole;
  logic [15:0] amp_trip;
  logic [15:0] amp_close;
  wire         amp_pb_valid;
  wire  [63:0] amp_pb_data;
  logic        amp_pb_ready;
  logic        ring_clk;
  logic        ring_rst_n;
  logic [7:0]  ring_din;
  logic        ring_frame_in;
  wire  [7:0]  ring_dout;
  wire         ring_frame_out;
  logic        scan_en;
  logic        scan_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  homer_ame dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sol_step       (sol_step),
    .sol_in_valid   (sol_in_valid),
    .sol_in_volt    (sol_in_volt),
    .sol_in_res     (sol_in_res),
    .sol_in_pole    (sol_in_pole),
    .sol_out_valid  (sol_out_valid),
    .sol_out_cur    (sol_out_cur),
    .sol_out_pole   (sol_out_pole),
    .amp_trip       (amp_trip),
    .amp_close      (amp_close),
    .amp_pb_valid   (amp_pb_valid),
    .amp_pb_data    (amp_pb_data),
    .amp_pb_ready   (amp_pb_ready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_din       (ring_din),
    .ring_frame_in  (ring_frame_in),
    .ring_dout      (ring_dout),
    .ring_frame_out (ring_frame_out),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int cycles;
  int unknown;
  int checks;
  int valid_words;
  int frame_bytes;
  int samples;
  bit released;
  bit [15:0] scan_out_unknown;
  logic [15:0] ready_pattern;

  // Clocks run from the start, asynchronous to each other
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Control outputs
  // Valids and the frame marker qualify the other outputs, and ring_dout passes every byte outside a frame, so none
  // may be unknown once the resets have ended.
  task automatic check(string name, bit is_unknown, string value);
    checks++;
    if (is_unknown) begin
      unknown++;
      if (unknown <= 10) begin
        $display("RESET FAIL %s is %s at %0.2f ns, %0.2f ns after release", name, value, $realtime,
                 $realtime - RESET_LENGTH);
      end
    end
  endtask

  // Core outputs are read a quarter period after the falling edge, where the inputs that the stimulus changed at
  // that edge are settled too, so a playback sample counts as taken exactly when the next rising edge takes it.
  always begin
    @(negedge clk);
    #(CLK_PERIOD / 4);
    if (released) begin
      check("sol_out_valid", $isunknown(sol_out_valid), $sformatf("%b", sol_out_valid));
      check("amp_pb_valid", $isunknown(amp_pb_valid), $sformatf("%b", amp_pb_valid));
      for (int chain = 0; chain < 16; chain++) begin
        scan_out_unknown[chain] |= $isunknown(scan_out[chain]);
      end
      if (sol_out_valid === 1'b1) begin
        valid_words++;
      end
      if (amp_pb_valid === 1'b1 && amp_pb_ready === 1'b1) begin
        samples++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (released) begin
      check("ring_frame_out", $isunknown(ring_frame_out), $sformatf("%b", ring_frame_out));
      check("ring_dout", $isunknown(ring_dout), $sformatf("%b", ring_dout));
      if (ring_frame_out === 1'b1) begin
        frame_bytes++;
        $display("RESET ring byte %02h", ring_dout);
      end
    end
  end

  // Core stimulus, applied at the falling edge
  task automatic core_cycles(int count);
    repeat (count) begin
      @(negedge clk);
      ready_pattern = {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
    end
  endtask

  task automatic solver_step();
    sol_step = 1'b1;
    core_cycles(1);
    sol_step = 1'b0;
    core_cycles(4);
    for (int pole = 0; pole < 48; pole++) begin
      sol_in_valid = 1'b1;
      sol_in_pole = 6'(pole);
      core_cycles(1);
    end
    sol_in_valid = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("reset_cycles=%d", cycles)) begin
      cycles = 800;
    end
    unknown = 0;
    checks = 0;
    valid_words = 0;
    frame_bytes = 0;
    samples = 0;
    released = 1'b0;
    scan_out_unknown = '0;
    ready_pattern = 16'hace1;

    // Functional mode, both resets asserted, every input known
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    sol_step = 1'b0;
    sol_in_valid = 1'b0;
    sol_in_volt = VOLTAGE;
    sol_in_res = RESISTANCE;
    sol_in_pole = '0;
    amp_trip = '0;
    amp_close = '0;
    amp_pb_ready = 1'b0;
    ring_din = 8'h5a;
    ring_frame_in = 1'b0;

    #(RESET_LENGTH);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;

    // Closed poles only: the parameter memories hold no known words, and an open pole would read them.
    // amp_pb_ready stays low until after the first playback handover, so a playback valid that no reset clears
    // stays unknown. The ring selects poles 0 to 7 for playback before that handover, then reads ID and STATUS, whose
    // sticky bits hold an unknown from release on if a reset is missing.
    fork
      begin
        core_cycles(5);
        solver_step();
        core_cycles(150);
        solver_step();
        core_cycles(40);
        while (1) begin
          amp_pb_ready = ready_pattern[0];
          core_cycles(1);
        end
      end
      begin
        repeat (10) @(negedge ring_clk);
        send_frame('{8'h00, 8'h01, 8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'hff, 8'h00});
        repeat (8) @(negedge ring_clk);
        send_frame('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
        repeat (4) @(negedge ring_clk);
        send_frame('{8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
        repeat (8) @(negedge ring_clk);
        send_frame('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
        repeat (4) @(negedge ring_clk);
        send_frame('{8'h00, 8'h02, 8'h00, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
        repeat (8) @(negedge ring_clk);
        send_frame('{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
        repeat (4) @(negedge ring_clk);
        send_frame('{8'h03, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
        forever begin
          @(negedge ring_clk);
          ring_din = ring_din + 8'd37;
        end
      end
      begin
        repeat (cycles) @(negedge clk);
      end
    join_any
    disable fork;

    $display("RESET checked %0d values over %0d core cycles after release: %0d unknown", checks, cycles, unknown);
    $display("RESET solver words out %0d, playback samples taken %0d, ring frame bytes out %0d", valid_words, samples,
             frame_bytes);
    $display("RESET scan_out bits unknown at some point (not a control output): %b", scan_out_unknown);
    if (unknown != 0) begin
      $error("RESET FAIL %0d unknown control output values", unknown);
    end else if (valid_words != 96) begin
      $error("RESET FAIL %0d current words where 96 were sent", valid_words);
    end else if (samples == 0) begin
      $error("RESET FAIL no playback sample taken");
    end else if (frame_bytes != 63) begin
      $error("RESET FAIL %0d ring frame bytes out where 63 were sent", frame_bytes);
    end else begin
      $display("RESET PASS");
    end
    $finish;
  end

  task automatic send_frame(logic [7:0] frame [9]);
    for (int index = 0; index < 9; index++) begin
      ring_frame_in = 1'b1;
      ring_din = frame[index];
      @(negedge ring_clk);
    end
    ring_frame_in = 1'b0;
    ring_din = 8'h5a;
  endtask

endmodule
