// The history recorder writes contact and arc events into two 256-entry rings
// that the host reads over the configuration ring. Contact events wait in one
// pending entry per breaker and kind group and leave one per cycle, lowest
// breaker first. Arc events wait in a queue per lane, which drain one entry per
// cycle with the lanes taking turns.
module history_recorder #(
  parameter int LANES = 2
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,

  input  logic               gate_reset_n,
  input  logic [40:0]        timestamp,
  input  logic [15:0]        contact_event_valid,
  input  logic [127:0]       contact_event_kinds,
  input  logic [LANES-1:0]   arc_event_valid,
  input  logic [LANES*6-1:0] arc_event_pole,
  input  logic [LANES*3-1:0] arc_event_kinds,
  output logic               contact_lost_pulse,
  output logic               arc_lost_pulse,
  input  logic               cfg_start,
  input  logic               cfg_write,
  input  logic [15:0]        cfg_address,
  input  logic [63:0]        cfg_write_data,
  output logic               cfg_done,
  output logic               cfg_bad,
  output logic [63:0]        cfg_read_data
);

  localparam int PENDING = 48;
  localparam int ARC_WIDTH = 19;

  localparam int LANE_BITS = (LANES > 2) ? 2 : 1;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_ACCESS,
    CFG_READ_WAIT,
    CFG_READ_LAND
  } cfg_state_t;

  // Input registers
  logic [15:0]        contact_input_valid;
  logic [127:0]       contact_input_kinds;
  logic [40:0]        input_stamp;
  logic [LANES-1:0]   arc_input_valid;
  logic [LANES*6-1:0] arc_input_pole;
  logic [LANES*3-1:0] arc_input_kinds;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contact_input_valid <= '0;
      arc_input_valid <= '0;
    end else begin
      contact_input_valid <= contact_event_valid;
      arc_input_valid <= arc_event_valid;
    end
  end

  always_ff @(posedge clk) begin
    contact_input_kinds <= contact_event_kinds;
    input_stamp <= timestamp;
    arc_input_pole <= arc_event_pole;
    arc_input_kinds <= arc_event_kinds;
  end

  // Pending contact entries, index 3b + group (commands, separation, contacts made)
  logic [PENDING-1:0] pending_valid;
  logic [PENDING-1:0] group_event;
  logic [PENDING-1:0] pending_load;
  logic [PENDING-1:0] pending_drop;
  logic [PENDING-1:0] pending_select;
  logic [40:0]        pending_stamp [PENDING];
  logic [7:0]         command_kinds [16];
  logic [PENDING-1:0] pending_clock;

  for (genvar breaker = 0; breaker < 16; breaker++) begin : breaker_groups
    logic [7:0] kinds;

    assign kinds = contact_input_kinds[8 * breaker + 7 -: 8];
    assign group_event[3 * breaker] = contact_input_valid[breaker] && (kinds & 8'h4F) != 8'd0;
    assign group_event[3 * breaker + 1] = contact_input_valid[breaker] && kinds[4];
    assign group_event[3 * breaker + 2] = contact_input_valid[breaker] && kinds[5];

    always_ff @(posedge pending_clock[3 * breaker]) begin
      command_kinds[breaker] <= kinds & 8'h4F;
    end
  end

  // An entry selected for the ring in this cycle is written, so a new event
  // for it in the same cycle is taken rather than dropped.
  assign pending_select = pending_valid & (~pending_valid + 48'd1);
  assign pending_load = group_event & (~pending_valid | pending_select);
  assign pending_drop = group_event & pending_valid & ~pending_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= (pending_valid & ~pending_select) | pending_load;
    end
  end

  // Pending entry clock gates
  for (genvar index = 0; index < PENDING; index++) begin : pending_gates
    clock_gate u_gate (
      .clk         (clk),
      .enable      (pending_load[index]),
      .test_enable (scan_en),
      .gated_clk   (pending_clock[index])
    );

    always_ff @(posedge pending_clock[index]) begin
      pending_stamp[index] <= input_stamp;
    end
  end

  // Selected entry, one-hot multiplexer
  logic [40:0] selected_stamp;
  logic [5:0]  selected_breaker;
  logic [7:0]  selected_kinds;

  always_comb begin
    selected_stamp = '0;
    selected_breaker = '0;
    selected_kinds = '0;
    for (int index = 0; index < PENDING; index++) begin
      selected_stamp = selected_stamp | ({41{pending_select[index]}} & pending_stamp[index]);
      selected_breaker = selected_breaker | ({6{pending_select[index]}} & 6'(index / 3));
    end
    for (int breaker = 0; breaker < 16; breaker++) begin
      selected_kinds = selected_kinds | ({8{pending_select[3 * breaker]}} & command_kinds[breaker]);
      selected_kinds = selected_kinds | ({8{pending_select[3 * breaker + 1]}} & 8'h10);
      selected_kinds = selected_kinds | ({8{pending_select[3 * breaker + 2]}} & 8'h20);
    end
  end

  // Contact ring write stage
  logic        contact_write_valid;
  logic [63:0] contact_write_entry;
  logic [7:0]  contact_write_pointer;
  logic [7:0]  contact_read_pointer;
  logic        contact_full;
  logic        contact_store;
  logic        contact_ring_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contact_write_valid <= 1'b0;
    end else begin
      contact_write_valid <= |pending_valid;
    end
  end

  always_ff @(posedge clk) begin
    contact_write_entry <= {selected_stamp, selected_breaker, 9'd0, selected_kinds};
  end

  assign contact_full = contact_write_pointer + 8'd1 == contact_read_pointer;
  assign contact_store = contact_write_valid && !contact_full;
  assign contact_ring_drop = contact_write_valid && contact_full;

  // Arc event queues. An entry keeps only bit 0 of its step. It waits at most
  // 32 * LANES cycles and strobes are at least 128 cycles apart, so its step is
  // the current one or the one before, told apart by that bit.
  logic [LANES-1:0]     queue_push;
  logic [LANES-1:0]     queue_drop;
  logic [LANES-1:0]     queue_pop;
  logic [LANES-1:0]     queue_empty;
  logic [LANES-1:0]     queue_full;
  logic [ARC_WIDTH-1:0] queue_head [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : arc_queue
    assign queue_push[lane] = arc_input_valid[lane] && !queue_full[lane];
    assign queue_drop[lane] = arc_input_valid[lane] && queue_full[lane];

    flop_fifo #(
      .WIDTH       (ARC_WIDTH),
      .DEPTH       (32),
      .INDEX_WIDTH (5)
    ) u_queue (
      .clk       (clk),
      .scan_en   (scan_en),
      .rst_n     (rst_n),
      .push      (queue_push[lane]),
      .push_data ({input_stamp[9:0], arc_input_pole[6 * lane + 5 -: 6], arc_input_kinds[3 * lane + 2 -: 3]}),
      .pop       (queue_pop[lane]),
      .head_data (queue_head[lane]),
      .empty     (queue_empty[lane]),
      .full      (queue_full[lane])
    );
  end

  // Lanes take turns, starting after the lane served last
  logic [LANE_BITS-1:0] last_lane;
  logic [LANE_BITS-1:0] chosen_lane;
  logic                 chosen_found;
  logic [ARC_WIDTH-1:0] chosen_head;

  always_comb begin
    chosen_lane = last_lane;
    chosen_found = 1'b0;
    queue_pop = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!chosen_found && lane > int'(last_lane) && !queue_empty[lane]) begin
        chosen_found = 1'b1;
        chosen_lane = LANE_BITS'(lane);
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (!chosen_found && lane <= int'(last_lane) && !queue_empty[lane]) begin
        chosen_found = 1'b1;
        chosen_lane = LANE_BITS'(lane);
      end
    end
    // Select by compare, so that no index passes the end of the lane arrays at any LANES
    chosen_head = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (int'(chosen_lane) == lane) begin
        queue_pop[lane] = chosen_found;
        chosen_head = queue_head[lane];
      end
    end
  end

  logic        arc_write_valid;
  logic [63:0] arc_write_entry;
  logic [7:0]  arc_write_pointer;
  logic [7:0]  arc_read_pointer;
  logic        arc_full;
  logic        arc_store;
  logic        arc_ring_drop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_lane <= LANE_BITS'(LANES - 1);
      arc_write_valid <= 1'b0;
    end else begin
      if (chosen_found) begin
        last_lane <= chosen_lane;
      end
      arc_write_valid <= chosen_found;
    end
  end

  logic [31:0] current_step;
  logic [31:0] previous_step;
  logic [31:0] chosen_step;

  assign current_step = input_stamp[40:9];
  assign previous_step = current_step - 32'd1;
  assign chosen_step = (chosen_head[18] == current_step[0]) ? current_step : previous_step;

  always_ff @(posedge clk) begin
    arc_write_entry <= {chosen_step, chosen_head[17:3], 9'd0, 5'd0, chosen_head[2:0]};
  end

  assign arc_full = arc_write_pointer + 8'd1 == arc_read_pointer;
  assign arc_store = arc_write_valid && !arc_full;
  assign arc_ring_drop = arc_write_valid && arc_full;

  // Configuration decode
  cfg_state_t cfg_state;
  logic       register_region;
  logic       memory_region;
  logic       register_access;
  logic       register_write;
  logic       contact_grant;
  logic       arc_grant;
  logic       memory_grant;

  assign register_region = cfg_address[15:8] == 8'h02;
  assign memory_region = cfg_address[15:9] == 7'b0011000;
  assign register_access = cfg_state == CFG_ACCESS && register_region && cfg_address[7:0] <= 8'h05;
  assign register_write = register_access && cfg_write;
  assign contact_grant = cfg_state == CFG_ACCESS && memory_region && !cfg_address[8] && !contact_store;
  assign arc_grant = cfg_state == CFG_ACCESS && memory_region && cfg_address[8] && !arc_store;
  assign memory_grant = contact_grant || arc_grant;

  // Pointer clock gates
  // These gates also open during reset, so that the pointers see the reset at a
  // clock edge even when the synchronized reset starts low and never falls, as
  // it does at power-up in simulation.
  // That reset comes from the synchronizer's last flop without the test bypass,
  // so that the reset pin itself reaches no logic.
  logic contact_write_clock;
  logic contact_read_clock;
  logic arc_write_clock;
  logic arc_read_clock;

  clock_gate u_gate_contact_write_pointer (
    .clk         (clk),
    .enable      (contact_store || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (contact_write_clock)
  );

  clock_gate u_gate_contact_read_pointer (
    .clk         (clk),
    .enable      (register_write && cfg_address[7:0] == 8'h01 || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (contact_read_clock)
  );

  clock_gate u_gate_arc_write_pointer (
    .clk         (clk),
    .enable      (arc_store || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (arc_write_clock)
  );

  clock_gate u_gate_arc_read_pointer (
    .clk         (clk),
    .enable      (register_write && cfg_address[7:0] == 8'h03 || !gate_reset_n),
    .test_enable (scan_en),
    .gated_clk   (arc_read_clock)
  );

  // Pointers
  always_ff @(posedge contact_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      contact_write_pointer <= '0;
    end else begin
      contact_write_pointer <= contact_write_pointer + 8'd1;
    end
  end

  always_ff @(posedge contact_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      contact_read_pointer <= '0;
    end else begin
      contact_read_pointer <= cfg_write_data[7:0];
    end
  end

  always_ff @(posedge arc_write_clock or negedge rst_n) begin
    if (!rst_n) begin
      arc_write_pointer <= '0;
    end else begin
      arc_write_pointer <= arc_write_pointer + 8'd1;
    end
  end

  always_ff @(posedge arc_read_clock or negedge rst_n) begin
    if (!rst_n) begin
      arc_read_pointer <= '0;
    end else begin
      arc_read_pointer <= cfg_write_data[7:0];
    end
  end

  // Lost counts
  logic [15:0] contact_lost_count;
  logic [15:0] arc_lost_count;

  event_counter #(
    .EVENTS (PENDING + 1)
  ) u_contact_lost_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .events ({contact_ring_drop, pending_drop}),
    .clear  (register_write && cfg_address[7:0] == 8'h04),
    .count  (contact_lost_count)
  );

  event_counter #(
    .EVENTS (LANES + 1)
  ) u_arc_lost_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .events ({arc_ring_drop, queue_drop}),
    .clear  (register_write && cfg_address[7:0] == 8'h05),
    .count  (arc_lost_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      contact_lost_pulse <= 1'b0;
      arc_lost_pulse <= 1'b0;
    end else begin
      contact_lost_pulse <= contact_ring_drop || pending_drop != '0;
      arc_lost_pulse <= arc_ring_drop || queue_drop != '0;
    end
  end

  // History memories, the recorder first
  logic [63:0] contact_read_data;
  logic [63:0] arc_read_data;
  logic [63:0] contact_landing;
  logic [63:0] arc_landing;

  sram_256x64 u_history_contact (
    .clk        (clk),
    .enable     (contact_store || contact_grant),
    .write      (contact_store || cfg_write),
    .address    (contact_store ? contact_write_pointer : cfg_address[7:0]),
    .write_data (contact_store ? contact_write_entry : cfg_write_data),
    .read_data  (contact_read_data)
  );

  sram_256x64 u_history_arc (
    .clk        (clk),
    .enable     (arc_store || arc_grant),
    .write      (arc_store || cfg_write),
    .address    (arc_store ? arc_write_pointer : cfg_address[7:0]),
    .write_data (arc_store ? arc_write_entry : cfg_write_data),
    .read_data  (arc_read_data)
  );

  always_ff @(posedge clk) begin
    contact_landing <= contact_read_data;
    arc_landing <= arc_read_data;
  end

  // Configuration access
  logic [31:0] register_read_value;

  always_comb begin
    case (cfg_address[2:0])
      3'd0: register_read_value = {24'd0, contact_write_pointer};
      3'd1: register_read_value = {24'd0, contact_read_pointer};
      3'd2: register_read_value = {24'd0, arc_write_pointer};
      3'd3: register_read_value = {24'd0, arc_read_pointer};
      3'd4: register_read_value = {16'd0, contact_lost_count};
      default: register_read_value = {16'd0, arc_lost_count};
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

  // Read data clock gate
  logic read_data_clock;

  clock_gate u_gate_read_data (
    .clk         (clk),
    .enable      (register_access || cfg_state == CFG_READ_LAND),
    .test_enable (scan_en),
    .gated_clk   (read_data_clock)
  );

  always_ff @(posedge read_data_clock) begin
    if (register_access) begin
      cfg_read_data <= {32'd0, register_read_value};
    end else begin
      cfg_read_data <= cfg_address[8] ? arc_landing : contact_landing;
    end
  end

endmodule
