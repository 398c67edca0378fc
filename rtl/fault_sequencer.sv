// The fault sequencer keeps the step and cycle counters and a contact state
// machine per breaker, driven by relay input edges, by the event list and by
// strobe-counted timers. The event-list walker holds one entry at a time, acts
// on it once STEP_COUNT has reached its step and reads the next, so due entries
// act one every two cycles and the cycle between is free for ring accesses.
module fault_sequencer #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,

  input  logic         gate_reset_n,
  input  logic         step_strobe,
  input  logic [15:0]  amp_trip_pin,
  input  logic [15:0]  amp_close_pin,
  output logic [31:0]  step_count,
  output logic [8:0]   cycle_count,
  output logic [47:0]  pole_close,
  output logic [47:0]  pole_separate,
  output logic         param_set_valid,
  output logic [5:0]   param_set_pole,
  output logic         param_set_value,
  output logic [15:0]  contact_event_valid,
  output logic [127:0] contact_event_kinds,
  output logic         conflict_pulse,
  output logic         seq_done_pulse,
  input  logic         cfg_start,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_address,
  input  logic [63:0]  cfg_write_data,
  output logic         cfg_done,
  output logic         cfg_bad,
  output logic [63:0]  cfg_read_data
);

  localparam logic [1:0] BREAKER_CLOSED = 2'd0;
  localparam logic [1:0] BREAKER_OPENING = 2'd1;
  localparam logic [1:0] BREAKER_OPEN = 2'd2;
  localparam logic [1:0] BREAKER_CLOSING = 2'd3;

  localparam logic [3:0] ACTION_END = 4'd0;
  localparam logic [3:0] ACTION_TRIP = 4'd1;
  localparam logic [3:0] ACTION_CLOSE = 4'd2;
  localparam logic [3:0] ACTION_SET_0 = 4'd3;
  localparam logic [3:0] ACTION_SET_1 = 4'd4;

  typedef enum logic [2:0] {
    WALK_IDLE,
    WALK_FETCH,
    WALK_LAND,
    WALK_FRESH,
    WALK_HELD
  } walk_state_t;

  typedef enum logic [1:0] {
    CFG_IDLE,
    CFG_ACCESS,
    CFG_READ_WAIT,
    CFG_READ_LAND
  } cfg_state_t;

  // Step counter gate
  // Each gate of reset flops opens during reset too, so that its flops see the
  // reset at a clock edge even when the synchronized reset starts low and never
  // falls, as it does at power-up in simulation.
  // That reset comes from the synchronizer's last flop without the test bypass,
  // so that the reset pin itself reaches no logic.
  logic step_count_clock;

  clock_gate u_gate_step_count (
    .clk        (clk),
    .enable     (step_strobe || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (step_count_clock)
  );

  always_ff @(posedge step_count_clock or negedge rst_n) begin
    if (!rst_n) begin
      step_count <= '0;
    end else begin
      step_count <= step_count + 32'd1;
    end
  end

  // Cycle counter
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (step_strobe) begin
      cycle_count <= '0;
    end else if (cycle_count != 9'd511) begin
      cycle_count <= cycle_count + 9'd1;
    end
  end

  // Relay input edges
  logic [15:0] trip_previous;
  logic [15:0] close_previous;
  logic [15:0] trip_rise;
  logic [15:0] close_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trip_previous <= '0;
      close_previous <= '0;
    end else begin
      trip_previous <= amp_trip_pin;
      close_previous <= amp_close_pin;
    end
  end

  assign trip_rise = amp_trip_pin & ~trip_previous;
  assign close_rise = amp_close_pin & ~close_previous;

  // Commands of this cycle
  logic [15:0] list_trip;
  logic [15:0] list_close;
  logic [15:0] trip_command;
  logic [15:0] close_command;
  logic [15:0] close_dropped;

  assign trip_command = trip_rise | list_trip;
  assign close_command = close_rise | list_close;
  assign close_dropped = trip_command & close_command;

  // Configuration decode
  cfg_state_t  cfg_state;
  logic        register_region;
  logic        memory_region;
  logic        register_mapped;
  logic        register_access;
  logic        register_write;
  logic        control_write;
  logic        pointer_write;
  logic        conflict_clear;
  logic        open_delay_write;
  logic        close_delay_write;
  logic [31:0] register_read_value;

  assign register_region = cfg_address[15:8] == 8'h01;
  assign memory_region = cfg_address[15:8] == 8'h20;
  assign register_mapped = (cfg_address[7:2] == 6'd0) || (cfg_address[7:6] == 2'd0 && cfg_address[5:4] != 2'd0);
  assign register_access = cfg_state == CFG_ACCESS && register_region && register_mapped;
  assign register_write = register_access && cfg_write;
  assign control_write = register_write && cfg_address[7:0] == 8'h00;
  assign pointer_write = register_write && cfg_address[7:0] == 8'h01;
  assign conflict_clear = register_write && cfg_address[7:0] == 8'h03;
  assign open_delay_write = register_write && cfg_address[7:4] == 4'h1;
  assign close_delay_write = register_write && cfg_address[7:4] == 4'h2;

  // Breaker state machines
  logic [1:0]  breaker_state [16];
  logic [15:0] breaker_timer [16];
  logic [15:0] open_delay [16];
  logic [15:0] close_delay [16];
  logic [15:0] separation_pulse;
  logic [15:0] made_pulse;

  // The strobe acts first and the command then acts on the state the strobe
  // left, so a command at a strobe edge is counted from the next strobe.
  for (genvar breaker = 0; breaker < 16; breaker++) begin : contact
    logic [1:0]  strobe_state;
    logic [15:0] strobe_timer;
    logic        timer_zero;
    logic        separation_next;
    logic        made_next;
    logic [1:0]  state_next;
    logic [15:0] timer_next;
    logic        timer_load;
    logic        timer_clock;
    logic        open_delay_load;
    logic        open_delay_clock;
    logic        close_delay_load;
    logic        close_delay_clock;

    assign timer_zero = breaker_timer[breaker] == 16'd0;

    always_comb begin
      strobe_state = breaker_state[breaker];
      strobe_timer = breaker_timer[breaker];
      separation_next = 1'b0;
      made_next = 1'b0;
      if (step_strobe && breaker_state[breaker] == BREAKER_OPENING) begin
        if (timer_zero) begin
          strobe_state = BREAKER_OPEN;
          separation_next = 1'b1;
        end else begin
          strobe_timer = breaker_timer[breaker] - 16'd1;
        end
      end
      if (step_strobe && breaker_state[breaker] == BREAKER_CLOSING) begin
        if (timer_zero) begin
          strobe_state = BREAKER_CLOSED;
          made_next = 1'b1;
        end else begin
          strobe_timer = breaker_timer[breaker] - 16'd1;
        end
      end
    end

    always_comb begin
      state_next = strobe_state;
      timer_next = strobe_timer;
      if (trip_command[breaker]) begin
        if (strobe_state == BREAKER_CLOSED) begin
          state_next = BREAKER_OPENING;
          timer_next = open_delay[breaker];
        end
        if (strobe_state == BREAKER_CLOSING) begin
          state_next = BREAKER_OPEN;
          timer_next = 16'd0;
        end
      end else if (close_command[breaker] && strobe_state == BREAKER_OPEN) begin
        state_next = BREAKER_CLOSING;
        timer_next = close_delay[breaker];
      end
    end

    // The state and timer hold unless a strobe meets a running timer or a
    // command arrives, so that is their load condition.
    assign timer_load = (step_strobe && (breaker_state[breaker] == BREAKER_OPENING || breaker_state[breaker] == BREAKER_CLOSING)) || trip_command[breaker] || close_command[breaker];
    assign open_delay_load = open_delay_write && cfg_address[3:0] == 4'(breaker);
    assign close_delay_load = close_delay_write && cfg_address[3:0] == 4'(breaker);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        separation_pulse[breaker] <= 1'b0;
        made_pulse[breaker] <= 1'b0;
      end else begin
        separation_pulse[breaker] <= separation_next;
        made_pulse[breaker] <= made_next;
      end
    end

    // State and timer gate
    clock_gate u_gate_timer (
      .clk        (clk),
      .enable     (timer_load || !gate_reset_n),
      .test_enable(scan_en),
      .gated_clk  (timer_clock)
    );

    always_ff @(posedge timer_clock or negedge rst_n) begin
      if (!rst_n) begin
        breaker_state[breaker] <= BREAKER_CLOSED;
        breaker_timer[breaker] <= '0;
      end else begin
        breaker_state[breaker] <= state_next;
        breaker_timer[breaker] <= timer_next;
      end
    end

    // Opening delay gate
    clock_gate u_gate_open_delay (
      .clk        (clk),
      .enable     (open_delay_load || !gate_reset_n),
      .test_enable(scan_en),
      .gated_clk  (open_delay_clock)
    );

    always_ff @(posedge open_delay_clock or negedge rst_n) begin
      if (!rst_n) begin
        open_delay[breaker] <= '0;
      end else begin
        open_delay[breaker] <= cfg_write_data[15:0];
      end
    end

    // Closing delay gate
    clock_gate u_gate_close_delay (
      .clk        (clk),
      .enable     (close_delay_load || !gate_reset_n),
      .test_enable(scan_en),
      .gated_clk  (close_delay_clock)
    );

    always_ff @(posedge close_delay_clock or negedge rst_n) begin
      if (!rst_n) begin
        close_delay[breaker] <= '0;
      end else begin
        close_delay[breaker] <= cfg_write_data[15:0];
      end
    end

    assign pole_separate[3 * breaker + 2 -: 3] = {3{separation_pulse[breaker]}};
    assign pole_close[3 * breaker + 2 -: 3] = {3{made_pulse[breaker]}};
    assign contact_event_kinds[8 * breaker + 7 -: 8] = {1'b0, close_dropped[breaker], made_pulse[breaker], separation_pulse[breaker], list_close[breaker], close_rise[breaker], list_trip[breaker], trip_rise[breaker]};
    assign contact_event_valid[breaker] = trip_command[breaker] | close_command[breaker] | separation_pulse[breaker] | made_pulse[breaker];
  end

  // Event list walker
  walk_state_t walk_state;
  walk_state_t walk_state_next;
  logic        run;
  logic        run_next;
  logic [7:0]  sequence_pointer;
  logic [63:0] list_landing;
  logic [31:0] held_step;
  logic [3:0]  held_action;
  logic [5:0]  held_index;
  logic        held_due;
  logic [3:0]  entry_action;
  logic [5:0]  entry_index;
  logic        fresh_due;
  logic        walker_act;
  logic        walker_finish;
  logic        walker_read;
  logic [7:0]  walker_address;
  logic        breaker_action;
  logic        set_action;
  logic        action_skipped;

  // The entry after a fresh one is read in the same cycle, before we know
  // whether the fresh one is due, so the memory's enable and address come from
  // flops alone. If the fresh entry waits, that read is discarded and the next
  // entry is read again when it acts. A held entry acts on a registered
  // compare, one cycle after STEP_COUNT reaches its step.
  assign fresh_due = step_count >= list_landing[63:32];
  assign entry_action = (walk_state == WALK_FRESH) ? list_landing[11:8] : held_action;
  assign entry_index = (walk_state == WALK_FRESH) ? list_landing[5:0] : held_index;

  assign walker_act = (walk_state == WALK_FRESH && fresh_due) || (walk_state == WALK_HELD && held_due);
  assign walker_finish = walker_act && (entry_action == ACTION_END || sequence_pointer == 8'd255);
  assign walker_read = walk_state == WALK_FETCH || walk_state == WALK_FRESH || (walk_state == WALK_HELD && held_due);
  assign walker_address = (walk_state == WALK_FETCH) ? sequence_pointer : sequence_pointer + 8'd1;

  assign breaker_action = entry_action == ACTION_TRIP || entry_action == ACTION_CLOSE;
  assign set_action = entry_action == ACTION_SET_0 || entry_action == ACTION_SET_1;
  assign action_skipped = (breaker_action && entry_index > 6'd15) || (set_action && entry_index > 6'd47);

  // A write to CONTROL takes effect even in the cycle where the list ends
  always_comb begin
    run_next = run;
    if (walker_finish) begin
      run_next = 1'b0;
    end
    if (control_write) begin
      run_next = cfg_write_data[0];
    end
  end

  always_comb begin
    walk_state_next = walk_state;
    if (!run_next) begin
      walk_state_next = WALK_IDLE;
    end else if (!run || walker_finish || pointer_write) begin
      walk_state_next = WALK_FETCH;
    end else begin
      case (walk_state)
        WALK_FETCH: walk_state_next = WALK_LAND;
        WALK_LAND: walk_state_next = WALK_FRESH;
        WALK_FRESH: walk_state_next = walker_act ? WALK_LAND : WALK_HELD;
        WALK_HELD: walk_state_next = walker_act ? WALK_LAND : WALK_HELD;
        default: walk_state_next = WALK_FETCH;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_state <= WALK_IDLE;
      run <= 1'b0;
      held_due <= 1'b0;
      list_trip <= '0;
      list_close <= '0;
      param_set_valid <= 1'b0;
      seq_done_pulse <= 1'b0;
    end else begin
      walk_state <= walk_state_next;
      run <= run_next;
      held_due <= walk_state == WALK_HELD && step_count >= held_step;
      for (int breaker = 0; breaker < 16; breaker++) begin
        list_trip[breaker] <= walker_act && entry_action == ACTION_TRIP && entry_index == 6'(breaker);
        list_close[breaker] <= walker_act && entry_action == ACTION_CLOSE && entry_index == 6'(breaker);
      end
      param_set_valid <= walker_act && set_action && !action_skipped;
      seq_done_pulse <= walker_finish;
    end
  end

  // Sequence pointer gate
  logic pointer_clock;

  clock_gate u_gate_pointer (
    .clk        (clk),
    .enable     (pointer_write || walker_act || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (pointer_clock)
  );

  always_ff @(posedge pointer_clock or negedge rst_n) begin
    if (!rst_n) begin
      sequence_pointer <= '0;
    end else if (pointer_write) begin
      sequence_pointer <= cfg_write_data[7:0];
    end else begin
      sequence_pointer <= sequence_pointer + 8'd1;
    end
  end

  // Held entry gate
  logic held_clock;

  clock_gate u_gate_held (
    .clk        (clk),
    .enable     (walk_state == WALK_FRESH),
    .test_enable(scan_en),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_step <= list_landing[63:32];
    held_action <= list_landing[11:8];
    held_index <= list_landing[5:0];
  end

  always_ff @(posedge clk) begin
    param_set_pole <= entry_index;
    param_set_value <= entry_action == ACTION_SET_1;
  end

  // Conflicts: dropped closes and skipped entries
  logic [16:0] conflict_events;
  logic [15:0] conflict_count;

  assign conflict_events = {walker_act && action_skipped, close_dropped};

  event_counter #(
    .EVENTS (17)
  ) u_conflict_counter (
    .clk    (clk),
    .rst_n  (rst_n),
    .events (conflict_events),
    .clear  (conflict_clear),
    .count  (conflict_count)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      conflict_pulse <= 1'b0;
    end else begin
      conflict_pulse <= |conflict_events;
    end
  end

  // Event list memory, the walker first
  logic        memory_grant;
  logic        list_enable;
  logic        list_write;
  logic [7:0]  list_address;
  logic [63:0] list_read_data;

  assign memory_grant = cfg_state == CFG_ACCESS && memory_region && !walker_read;
  assign list_enable = walker_read || memory_grant;
  assign list_write = memory_grant && cfg_write;
  assign list_address = walker_read ? walker_address : cfg_address[7:0];

  sram_256x64 u_event_list (
    .clk        (clk),
    .enable     (list_enable),
    .write      (list_write),
    .address    (list_address),
    .write_data (cfg_write_data),
    .read_data  (list_read_data)
  );

  always_ff @(posedge clk) begin
    list_landing <= list_read_data;
  end

  // Configuration access
  always_comb begin
    register_read_value = '0;
    case (cfg_address[7:4])
      4'h0: begin
        case (cfg_address[1:0])
          2'd0: register_read_value = {31'd0, run};
          2'd1: register_read_value = {24'd0, sequence_pointer};
          2'd2: register_read_value = step_count;
          default: register_read_value = {16'd0, conflict_count};
        endcase
      end
      4'h1: register_read_value = {16'd0, open_delay[cfg_address[3:0]]};
      4'h2: register_read_value = {16'd0, close_delay[cfg_address[3:0]]};
      default: register_read_value = {breaker_timer[cfg_address[3:0]], 14'd0, breaker_state[cfg_address[3:0]]};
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

  // Ring read data gate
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
      cfg_read_data <= list_landing;
    end
  end

endmodule
