// The pole-state file holds the state of the lane's 48 / LANES poles in flops,
// read combinationally by the lane one cycle after a word's sampling edge and
// written back 57 cycles later. Contact changes and ring writes of G or FLAGS
// bump the pole's epoch, so that the write-back of a word already in flight
// is refused, and an in-flight count per pole flags words that read stale state.
module pole_state_file #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,

  input  logic        gate_reset_n,
  input  logic [31:0] g_open,

  input  logic        state_read_valid,
  input  logic [5:0]  state_read_index,
  output logic [38:0] state_read_data,

  input  logic        writeback_valid,
  input  logic [5:0]  writeback_index,
  input  logic [1:0]  writeback_epoch,
  input  logic [31:0] writeback_g,
  input  logic        writeback_extinct,
  input  logic        writeback_sign_valid,
  input  logic        writeback_last_sign,
  output logic        writeback_accept,
  output logic        hazard_pulse,

  input  logic [47:0] pole_close,
  input  logic [47:0] pole_separate,
  input  logic        param_set_valid,
  input  logic [5:0]  param_set_pole,
  input  logic        param_set_value,

  input  logic        cfg_start,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [63:0] cfg_write_data,
  output logic        cfg_done,
  output logic        cfg_bad,
  output logic [63:0] cfg_read_data
);

  localparam int PPL = 48 / LANES;
  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F800000;

  // A word counts from its read (edge n + 1) to its write-back (edge n + 58),
  // so a pole sent every cycle has 57 words in flight; 6 bits never saturate.
  localparam int COUNT_WIDTH = 6;

  // Entries
  logic [31:0]            conductance [PPL];
  logic                   closed [PPL];
  logic                   extinct [PPL];
  logic                   sign_valid [PPL];
  logic                   last_sign [PPL];
  logic                   param_set [PPL];
  logic [1:0]             epoch [PPL];
  logic [COUNT_WIDTH-1:0] in_flight [PPL];

  // Ring decode
  logic [5:0] ring_pole;
  logic [5:0] ring_entry;
  logic       ring_mapped;
  logic       ring_g_write;
  logic       ring_flags_write;

  assign ring_pole = cfg_address[6:1];
  assign ring_entry = ring_pole / 6'(LANES);
  assign ring_mapped = (cfg_address[15:7] == 9'h008) && (ring_pole < 6'd48) && ((ring_pole % 6'(LANES)) == 6'(LANE));
  assign ring_g_write = cfg_start && cfg_write && ring_mapped && !cfg_address[0];
  assign ring_flags_write = cfg_start && cfg_write && ring_mapped && cfg_address[0];

  // Per-entry requests at this edge
  logic [PPL-1:0] close_hit;
  logic [PPL-1:0] separate_hit;
  logic [PPL-1:0] ring_g_hit;
  logic [PPL-1:0] ring_flags_hit;
  logic [PPL-1:0] param_set_hit;
  logic [PPL-1:0] read_hit;
  logic [PPL-1:0] writeback_hit;
  logic [PPL-1:0] writeback_write;

  always_comb begin
    for (int entry = 0; entry < PPL; entry++) begin
      close_hit[entry] = pole_close[entry * LANES + LANE];
      separate_hit[entry] = pole_separate[entry * LANES + LANE];
      ring_g_hit[entry] = ring_g_write && (ring_entry == 6'(entry));
      ring_flags_hit[entry] = ring_flags_write && (ring_entry == 6'(entry));
      param_set_hit[entry] = param_set_valid && (param_set_pole == 6'(entry * LANES + LANE));
      read_hit[entry] = state_read_valid && (state_read_index == 6'(entry));
      writeback_hit[entry] = writeback_valid && (writeback_index == 6'(entry));
    end
  end

  // Write-back check
  logic writeback_refused;

  always_comb begin
    writeback_refused = 1'b1;
    for (int entry = 0; entry < PPL; entry++) begin
      if (writeback_index == 6'(entry)) begin
        writeback_refused = (epoch[entry] != writeback_epoch) || closed[entry] || close_hit[entry] || separate_hit[entry] || ring_g_hit[entry] || ring_flags_hit[entry];
      end
    end
  end

  assign writeback_accept = writeback_valid && !writeback_refused;

  always_comb begin
    for (int entry = 0; entry < PPL; entry++) begin
      writeback_write[entry] = writeback_hit[entry] && writeback_accept;
    end
  end

  // Entry loads
  logic [PPL-1:0] entry_load;
  logic [PPL-1:0] entry_clock;
  logic [PPL-1:0] count_load;
  logic [PPL-1:0] count_clock;

  always_comb begin
    for (int entry = 0; entry < PPL; entry++) begin
      entry_load[entry] = close_hit[entry] || separate_hit[entry] || ring_g_hit[entry] || ring_flags_hit[entry] || param_set_hit[entry] || writeback_write[entry];
      count_load[entry] = read_hit[entry] ^ writeback_hit[entry];
    end
  end

  // Entry state gates
  // Each gate here opens during reset too, so that its flops see the reset at
  // a clock edge even when the synchronized reset starts low and never falls,
  // as it does at power-up in simulation.
  // That reset comes from the synchronizer's last flop without the test bypass,
  // so that the reset pin itself reaches no logic.
  for (genvar entry = 0; entry < PPL; entry++) begin : entry_gates
    clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_load[entry] || !gate_reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[entry])
    );

    // A contact change wins over a ring write of G at the same edge
    always_ff @(posedge entry_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        conductance[entry] <= POSITIVE_INFINITY;
        extinct[entry] <= 1'b0;
        sign_valid[entry] <= 1'b0;
        last_sign[entry] <= 1'b0;
        param_set[entry] <= 1'b0;
        epoch[entry] <= 2'd0;
      end else begin
        if (close_hit[entry]) begin
          conductance[entry] <= POSITIVE_INFINITY;
          extinct[entry] <= 1'b0;
          sign_valid[entry] <= 1'b0;
        end else if (separate_hit[entry]) begin
          conductance[entry] <= g_open;
          extinct[entry] <= 1'b0;
          sign_valid[entry] <= 1'b0;
        end else if (ring_g_hit[entry]) begin
          conductance[entry] <= cfg_write_data[31:0];
        end else if (writeback_write[entry]) begin
          conductance[entry] <= writeback_g;
          extinct[entry] <= writeback_extinct;
          sign_valid[entry] <= writeback_sign_valid;
          last_sign[entry] <= writeback_last_sign;
        end

        if (ring_flags_hit[entry]) begin
          param_set[entry] <= cfg_write_data[4];
        end else if (param_set_hit[entry]) begin
          param_set[entry] <= param_set_value;
        end

        if (close_hit[entry] || separate_hit[entry] || ring_g_hit[entry] || ring_flags_hit[entry]) begin
          epoch[entry] <= epoch[entry] + 2'd1;
        end
      end
    end
  end

  // Contact flags
  // The poles of a breaker hold the same flag, and synthesis keeps one flop
  // for those in this file. Behind their entry gates they could not be merged,
  // so the flags stay on the free-running clock.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < PPL; entry++) begin
        closed[entry] <= 1'b1;
      end
    end else begin
      for (int entry = 0; entry < PPL; entry++) begin
        if (close_hit[entry]) begin
          closed[entry] <= 1'b1;
        end else if (separate_hit[entry]) begin
          closed[entry] <= 1'b0;
        end
      end
    end
  end

  // In-flight count gates
  for (genvar entry = 0; entry < PPL; entry++) begin : count_gates
    clock_gate u_gate (
      .clk        (clk),
      .enable     (count_load[entry] || !gate_reset_n),
      .test_enable(scan_en),
      .gated_clk  (count_clock[entry])
    );

    always_ff @(posedge count_clock[entry] or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[entry] <= '0;
      end else if (read_hit[entry]) begin
        in_flight[entry] <= in_flight[entry] + 1'b1;
      end else begin
        in_flight[entry] <= in_flight[entry] - 1'b1;
      end
    end
  end

  // State read
  logic read_busy;

  always_comb begin
    state_read_data = '0;
    read_busy = 1'b0;
    for (int entry = 0; entry < PPL; entry++) begin
      if (state_read_index == 6'(entry)) begin
        state_read_data = {conductance[entry], closed[entry], extinct[entry], sign_valid[entry], last_sign[entry], param_set[entry], epoch[entry]};
        read_busy = in_flight[entry] != '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hazard_pulse <= 1'b0;
    end else begin
      hazard_pulse <= state_read_valid && read_busy;
    end
  end

  // Ring access, done one cycle after start
  logic [31:0] ring_g;
  logic [4:0]  ring_flags;

  always_comb begin
    ring_g = '0;
    ring_flags = '0;
    for (int entry = 0; entry < PPL; entry++) begin
      if (ring_entry == 6'(entry)) begin
        ring_g = conductance[entry];
        ring_flags = {param_set[entry], last_sign[entry], sign_valid[entry], extinct[entry], closed[entry]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_done <= 1'b0;
      cfg_bad <= 1'b0;
    end else begin
      cfg_done <= cfg_start;
      cfg_bad <= cfg_start && !ring_mapped;
    end
  end

  // Ring read data gate
  logic read_data_clock;

  clock_gate u_gate_read_data (
    .clk        (clk),
    .enable     (cfg_start),
    .test_enable(scan_en),
    .gated_clk  (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (!ring_mapped) begin
      cfg_read_data <= '0;
    end else begin
      cfg_read_data <= cfg_address[0] ? {59'd0, ring_flags} : {32'd0, ring_g};
    end
  end

  // Only G carries 32 bits; the upper half of the bus is unused here
  logic unused_write_data;

  assign unused_write_data = ^cfg_write_data[63:32];

endmodule
