// The playback streamer collects every word's {u, i} sample into the buffer of
// the word's step parity and sends the selected poles of a finished step on the
// amplifier stream. Lane samples wait in small FIFOs and a merge writes one per
// cycle. A step's buffer is handed to the streamer 72 cycles after the strobe
// that ends the step, and the streamer reads it in ascending pole order through
// a short prefetch queue behind the output registers.
module playback_streamer #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                rst_n,

  input  logic                gate_reset_n,
  input  logic                step_strobe,
  input  logic [31:0]         step_count,
  input  logic [LANES-1:0]    sample_valid,
  input  logic [LANES*6-1:0]  sample_pole,
  input  logic [LANES-1:0]    sample_step_parity,
  input  logic [LANES*32-1:0] sample_voltage,
  input  logic [LANES*32-1:0] sample_current,
  output logic                amp_pb_valid,
  output logic [63:0]         amp_pb_data,
  input  logic                amp_pb_ready,
  output logic                pb_dropped_pulse,
  output logic                pb_late_pulse,
  input  logic                cfg_start,
  input  logic                cfg_write,
  input  logic [15:0]         cfg_address,
  input  logic [63:0]         cfg_write_data,
  output logic                cfg_done,
  output logic                cfg_bad,
  output logic [63:0]         cfg_read_data
);

  localparam int SAMPLE_WIDTH = 71;
  localparam int PREFETCH_DEPTH = 5;
  localparam logic [63:0] EMPTY_SAMPLE = {32'h7FC00000, 32'h7FC00000};

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_ACCESS,
    CFG_READ_WAIT,
    CFG_READ_LAND
  } cfg_state_t;

  // Lane sample input registers and FIFOs
  logic [LANES-1:0]        input_valid;
  logic [SAMPLE_WIDTH-1:0] input_sample [LANES];
  logic [LANES-1:0]        fifo_push;
  logic [LANES-1:0]        fifo_overflow;
  logic [LANES-1:0]        fifo_pop;
  logic [LANES-1:0]        fifo_empty;
  logic [LANES-1:0]        fifo_full;
  logic [SAMPLE_WIDTH-1:0] fifo_head [LANES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= sample_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : sample_lane
    always_ff @(posedge clk) begin
      input_sample[lane] <= {sample_step_parity[lane], sample_pole[6 * lane + 5 -: 6], sample_voltage[32 * lane + 31 -: 32], sample_current[32 * lane + 31 -: 32]};
    end

    assign fifo_push[lane] = input_valid[lane] && !fifo_full[lane];
    assign fifo_overflow[lane] = input_valid[lane] && fifo_full[lane];

    flop_fifo #(
      .WIDTH       (SAMPLE_WIDTH),
      .DEPTH       (16),
      .INDEX_WIDTH (4)
    ) u_sample_fifo (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .push      (fifo_push[lane]),
      .push_data (input_sample[lane]),
      .pop       (fifo_pop[lane]),
      .head_data (fifo_head[lane]),
      .empty     (fifo_empty[lane]),
      .full      (fifo_full[lane])
    );
  end

  // Merge, lanes taking turns
  logic [LANE_BITS-1:0]    last_lane;
  logic [LANE_BITS-1:0]    chosen_lane;
  logic                    chosen_found;
  logic [SAMPLE_WIDTH-1:0] chosen_sample;

  always_comb begin
    chosen_lane = last_lane;
    chosen_found = 1'b0;
    fifo_pop = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!chosen_found && lane > int'(last_lane) && !fifo_empty[lane]) begin
        chosen_found = 1'b1;
        chosen_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!chosen_found && lane <= int'(last_lane) && !fifo_empty[lane]) begin
        chosen_found = 1'b1;
        chosen_lane = LANE_BITS'(lane);
      end
    end
    // Select by compare, so that no index passes the end of the lane arrays at any LANES
    chosen_sample = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(chosen_lane) == lane) begin
        fifo_pop[lane] = chosen_found;
        chosen_sample = fifo_head[lane];
      end
    end
  end

  logic        merge_valid;
  logic        merge_parity;
  logic [5:0]  merge_pole;
  logic [63:0] merge_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= LANE_BITS'(LANES - 1);
      merge_valid <= 1'b0;
    end else begin
      if (chosen_found) begin
        last_lane <= chosen_lane;
      end
      merge_valid <= chosen_found;
    end
  end

  always_ff @(posedge clk) begin
    merge_parity <= chosen_sample[70];
    merge_pole <= chosen_sample[69:64];
    merge_data <= chosen_sample[63:0];
  end

  // Buffer ownership. Step N writes buffer N mod 2 from its start. At the
  // strobe that ends it, a countdown starts, and 72 cycles later the buffer is
  // handed to the streamer, which reads it until its last sample is taken at
  // the port. While a buffer is being read, a merge write to it is dropped as
  // late. A step is dropped at its first strobe when its buffer is then being
  // read, and at its handover when the streamer is still sending. Either way it
  // is never handed over, and its buffer's valid bits are cleared at the next
  // strobe that finds the buffer free. Every sample of a step dropped at its
  // first strobe is late, also those that arrive after the read has finished.
  logic        busy;
  logic        reading_buffer;
  logic [47:0] valid_even;
  logic [47:0] valid_odd;
  logic [1:0]  step_dropped;
  logic [1:0]  strobe_dropped;
  logic        handover_armed;
  logic [6:0]  handover_countdown;
  logic        handover_parity;
  logic        handover_due;
  logic        handover_drop;
  logic        handover_go;
  logic        new_parity;
  logic        strobe_drop;
  logic        strobe_clear;
  logic        merge_late;
  logic        merge_store;
  logic [47:0] merge_pole_bit;
  logic [47:0] pb_select;
  logic        stream_finished;

  assign new_parity = ~step_count[0];
  assign strobe_drop = step_strobe && busy && reading_buffer == new_parity;
  assign strobe_clear = step_strobe && !strobe_drop;

  assign handover_due = handover_armed && handover_countdown == 7'd0;
  assign handover_drop = handover_due && !step_dropped[handover_parity] && busy;
  assign handover_go = handover_due && !step_dropped[handover_parity] && !busy;

  assign merge_late = merge_valid && ((busy && reading_buffer == merge_parity) || strobe_dropped[merge_parity]);
  assign merge_store = merge_valid && !merge_late;
  assign merge_pole_bit = 48'd1 << merge_pole;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_armed <= 1'b0;
      handover_countdown <= '0;
      handover_parity <= 1'b0;
    end else if (step_strobe) begin
      handover_armed <= 1'b1;
      handover_countdown <= 7'd71;
      handover_parity <= step_count[0];
    end else if (handover_due) begin
      handover_armed <= 1'b0;
    end else if (handover_armed) begin
      handover_countdown <= handover_countdown - 7'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      reading_buffer <= 1'b0;
      step_dropped <= '0;
      strobe_dropped <= '0;
      valid_even <= '0;
      valid_odd <= '0;
    end else begin
      if (handover_go) begin
        busy <= pb_select != '0;
        reading_buffer <= handover_parity;
      end else if (stream_finished) begin
        busy <= 1'b0;
      end
      if (handover_drop) begin
        step_dropped[handover_parity] <= 1'b1;
      end
      if (step_strobe) begin
        step_dropped[new_parity] <= strobe_drop;
        strobe_dropped[new_parity] <= strobe_drop;
      end
      if (strobe_clear && !new_parity) begin
        valid_even <= '0;
      end else if (merge_store && !merge_parity) begin
        valid_even <= valid_even | merge_pole_bit;
      end
      if (strobe_clear && new_parity) begin
        valid_odd <= '0;
      end else if (merge_store && merge_parity) begin
        valid_odd <= valid_odd | merge_pole_bit;
      end
    end
  end

  // Read issue, lowest remaining pole first
  logic [47:0] remaining;
  logic [47:0] issue_bit;
  logic [5:0]  issue_pole;
  logic        issue_has_sample;
  logic        issue;
  logic [2:0]  outstanding;
  logic        request_valid;
  logic        request_empty;
  logic [5:0]  request_pole;
  logic        data_valid;
  logic        data_empty;
  logic        landed_valid;
  logic        landed_empty;

  assign issue_bit = remaining & (~remaining + 48'd1);
  assign issue_has_sample = (issue_bit & (reading_buffer ? valid_odd : valid_even)) != '0;
  assign issue = busy && remaining != '0 && outstanding < 3'(PREFETCH_DEPTH);

  always_comb begin
    issue_pole = '0;
    for (int pole = 0; pole < 48; pole++) begin
      issue_pole = issue_pole | ({6{issue_bit[pole]}} & 6'(pole));
    end
  end

  // Output registers, loaded when empty or taken. The next sample is chosen
  // from flops ahead of time, so amp_pb_ready, which arrives late from the
  // pin, drives only the load select, the prefetch pop and the counts.
  logic        output_load;
  logic        prefetch_pop;
  logic        prefetch_empty;
  logic        prefetch_full;
  logic [63:0] prefetch_head;
  logic [63:0] landed_sample;

  assign output_load = !amp_pb_valid || amp_pb_ready;
  assign prefetch_pop = output_load && !prefetch_empty;
  assign stream_finished = busy && remaining == '0 && outstanding == '0 && output_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
      request_valid <= 1'b0;
      data_valid <= 1'b0;
      landed_valid <= 1'b0;
      amp_pb_valid <= 1'b0;
    end else begin
      if (issue && !prefetch_pop) begin
        outstanding <= outstanding + 3'd1;
      end else if (prefetch_pop && !issue) begin
        outstanding <= outstanding - 3'd1;
      end
      request_valid <= issue;
      data_valid <= request_valid;
      landed_valid <= data_valid;
      if (output_load) begin
        amp_pb_valid <= !prefetch_empty;
      end
    end
  end

  // Remaining poles
  // Gates in front of registers with a reset also open while the reset is low.
  // A reset that is low from power-up has no falling edge in simulation, so
  // these registers take their reset value only at a clock edge.
  // That reset comes from the synchronizer's last flop without the test bypass,
  // so that the reset pin itself reaches no logic.
  logic remaining_clock;

  clock_gate u_gate_remaining (
    .clk        (clk),
    .enable     (handover_go || issue || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (remaining_clock)
  );

  always_ff @(posedge remaining_clock or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (handover_go) begin
      remaining <= pb_select;
    end else begin
      remaining <= remaining & ~issue_bit;
    end
  end

  always_ff @(posedge clk) begin
    request_pole <= issue_pole;
    request_empty <= !issue_has_sample;
    data_empty <= request_empty;
    landed_empty <= data_empty;
    if (output_load) begin
      amp_pb_data <= prefetch_head;
    end
  end

  flop_fifo #(
    .WIDTH       (64),
    .DEPTH       (PREFETCH_DEPTH),
    .INDEX_WIDTH (3)
  ) u_prefetch (
    .clk       (clk),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .push      (landed_valid),
    .push_data (landed_sample),
    .pop       (prefetch_pop),
    .head_data (prefetch_head),
    .empty     (prefetch_empty),
    .full      (prefetch_full)
  );

  // The outstanding count keeps the prefetch queue from overflowing
  always_comb begin
    if (rst_n && landed_valid && !prefetch_pop) begin
      prefetch_room : assert final (!prefetch_full);
    end
  end

  // Configuration decode
  cfg_state_t cfg_state;
  logic       register_region;
  logic       memory_region;
  logic       register_access;
  logic       register_write;
  logic [1:0] merge_write;
  logic [1:0] stream_read;
  logic [1:0] buffer_grant;
  logic       memory_grant;

  assign register_region = cfg_address[15:8] == 8'h03;
  assign memory_region = cfg_address[15:9] == 7'b0100000;
  assign register_access = cfg_state == CFG_ACCESS && register_region && cfg_address[7:0] <= 8'h03;
  assign register_write = register_access && cfg_write;

  assign merge_write[0] = merge_store && !merge_parity;
  assign merge_write[1] = merge_store && merge_parity;
  assign stream_read[0] = request_valid && !request_empty && !reading_buffer;
  assign stream_read[1] = request_valid && !request_empty && reading_buffer;
  assign buffer_grant[0] = cfg_state == CFG_ACCESS && memory_region && !cfg_address[8] && !merge_write[0] && !stream_read[0];
  assign buffer_grant[1] = cfg_state == CFG_ACCESS && memory_region && cfg_address[8] && !merge_write[1] && !stream_read[1];
  assign memory_grant = buffer_grant != '0;

  // Pole selection
  logic select_low_clock;
  logic select_high_clock;

  clock_gate u_gate_select_low (
    .clk        (clk),
    .enable     ((register_write && cfg_address[7:0] == 8'h00) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (select_low_clock)
  );

  clock_gate u_gate_select_high (
    .clk        (clk),
    .enable     ((register_write && cfg_address[7:0] == 8'h01) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (select_high_clock)
  );

  always_ff @(posedge select_low_clock or negedge rst_n) begin
    if (!rst_n) begin
      pb_select[31:0] <= '0;
    end else begin
      pb_select[31:0] <= cfg_write_data[31:0];
    end
  end

  always_ff @(posedge select_high_clock or negedge rst_n) begin
    if (!rst_n) begin
      pb_select[47:32] <= '0;
    end else begin
      pb_select[47:32] <= cfg_write_data[15:0];
    end
  end

  // Playback buffers and their landing registers
  logic [1:0]  buffer_enable;
  logic [1:0]  buffer_write;
  logic [7:0]  buffer_address [2];
  logic [63:0] buffer_write_data [2];
  logic [63:0] buffer_read_data [2];
  logic [63:0] buffer_landing [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : playback
    assign buffer_enable[buffer] = merge_write[buffer] || stream_read[buffer] || buffer_grant[buffer];
    assign buffer_write[buffer] = merge_write[buffer] || (buffer_grant[buffer] && cfg_write);
    assign buffer_write_data[buffer] = merge_write[buffer] ? merge_data : cfg_write_data;

    always_comb begin
      buffer_address[buffer] = cfg_address[7:0];
      if (merge_write[buffer]) begin
        buffer_address[buffer] = {2'd0, merge_pole};
      end else if (stream_read[buffer]) begin
        buffer_address[buffer] = {2'd0, request_pole};
      end
    end

    always_ff @(posedge clk) begin
      buffer_landing[buffer] <= buffer_read_data[buffer];
    end
  end

  sram_256x64 u_playback_0 (
    .clk        (clk),
    .enable     (buffer_enable[0]),
    .write      (buffer_write[0]),
    .address    (buffer_address[0]),
    .write_data (buffer_write_data[0]),
    .read_data  (buffer_read_data[0])
  );

  sram_256x64 u_playback_1 (
    .clk        (clk),
    .enable     (buffer_enable[1]),
    .write      (buffer_write[1]),
    .address    (buffer_address[1]),
    .write_data (buffer_write_data[1]),
    .read_data  (buffer_read_data[1])
  );

  assign landed_sample = landed_empty ? EMPTY_SAMPLE : buffer_landing[reading_buffer];

  // Dropped steps and late samples
  logic [15:0] dropped_count;
  logic [15:0] late_count;

  event_counter #(
    .EVENTS (2)
  ) u_dropped_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .events ({handover_drop, strobe_drop}),
    .clear  (register_write && cfg_address[7:0] == 8'h02),
    .count  (dropped_count)
  );

  event_counter #(
    .EVENTS (LANES + 1)
  ) u_late_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .events ({merge_late, fifo_overflow}),
    .clear  (register_write && cfg_address[7:0] == 8'h03),
    .count  (late_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pb_dropped_pulse <= 1'b0;
      pb_late_pulse <= 1'b0;
    end else begin
      pb_dropped_pulse <= handover_drop || strobe_drop;
      pb_late_pulse <= merge_late || fifo_overflow != '0;
    end
  end

  // Configuration access
  logic [31:0] register_read_value;

  always_comb begin
    case (cfg_address[1:0])
      2'd0: register_read_value = pb_select[31:0];
      2'd1: register_read_value = {16'd0, pb_select[47:32]};
      2'd2: register_read_value = {16'd0, dropped_count};
      default: register_read_value = {16'd0, late_count};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_done <= 1'b0;
      cfg_bad <= 1'b0;
    end else begin
      cfg_done <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_start) begin
            cfg_state <= CFG_ACCESS;
          end
        end
        CFG_ACCESS: begin
          if (memory_region) begin
            if (memory_grant) begin
              cfg_state <= cfg_write ? CFG_IDLE : CFG_READ_WAIT;
              cfg_done <= cfg_write;
              cfg_bad <= 1'b0;
            end
          end else begin
            cfg_state <= CFG_IDLE;
            cfg_done <= 1'b1;
            cfg_bad <= !register_access;
          end
        end
        CFG_READ_WAIT: begin
          cfg_state <= CFG_READ_LAND;
        end
        default: begin
          cfg_state <= CFG_IDLE;
          cfg_done <= 1'b1;
        end
      endcase
    end
  end

  // Read data
  logic read_data_clock;

  clock_gate u_gate_read_data (
    .clk        (clk),
    .enable     (register_access || cfg_state == CFG_READ_LAND),
    .test_enable(scan_en),
    .gated_clk  (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (register_access) begin
      cfg_read_data <= {32'd0, register_read_value};
    end else begin
      cfg_read_data <= buffer_landing[cfg_address[8]];
    end
  end

endmodule
