// HOMER-AME top: port registers, step strobe tree, lanes and control units
module homer_ame #(
  parameter int LANES = 1
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                sol_step,
  input  logic [LANES-1:0]    sol_in_valid,
  input  logic [LANES*32-1:0] sol_in_volt,
  input  logic [LANES*32-1:0] sol_in_res,
  input  logic [LANES*6-1:0]  sol_in_pole,
  output logic [LANES-1:0]    sol_out_valid,
  output logic [LANES*32-1:0] sol_out_cur,
  output logic [LANES*6-1:0]  sol_out_pole,

  input  logic [15:0]         amp_trip,
  input  logic [15:0]         amp_close,
  output logic                amp_pb_valid,
  output logic [63:0]         amp_pb_data,
  input  logic                amp_pb_ready,

  input  logic                ring_clk,
  input  logic                ring_rst_n,
  input  logic [7:0]          ring_din,
  input  logic                ring_frame_in,
  output logic [7:0]          ring_dout,
  output logic                ring_frame_out,

  input  logic                scan_en,
  input  logic                scan_mode,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out
);

  localparam int UNITS = 3 + 2 * LANES;
  localparam int UNIT_SEQUENCER = 0;
  localparam int UNIT_HISTORY = 1;
  localparam int UNIT_PLAYBACK = 2;
  localparam int UNIT_LANE = 3;
  localparam int UNIT_FILE = 3 + LANES;

  logic                core_rst_n;

  logic                gate_reset_n;

  logic                step_pin;
  logic                strobe_trunk;
  logic                strobe_sequencer;
  logic                strobe_playback;

  logic [LANES-1:0]    in_valid_pin;
  logic [LANES*32-1:0] in_voltage_pin;
  logic [LANES*32-1:0] in_resistance_pin;
  logic [LANES*6-1:0]  in_pole_pin;
  logic [LANES-1:0]    out_valid;
  logic [LANES*32-1:0] out_current;
  logic [LANES*6-1:0]  out_pole;

  logic [15:0]         trip_pin;
  logic [15:0]         close_pin;

  logic [31:0]         step_count;
  logic [8:0]          cycle_count;
  logic [47:0]         pole_close;
  logic [47:0]         pole_separate;
  logic                param_set_valid;
  logic [5:0]          param_set_pole;
  logic                param_set_value;
  logic [15:0]         contact_event_valid;
  logic [127:0]        contact_event_kinds;

  logic [LANES-1:0]    arc_event_valid;
  logic [LANES*6-1:0]  arc_event_pole;
  logic [LANES*3-1:0]  arc_event_kinds;
  logic [LANES-1:0]    sample_valid;
  logic [LANES*6-1:0]  sample_pole;
  logic [LANES-1:0]    sample_step_parity;
  logic [LANES*32-1:0] sample_voltage;
  logic [LANES*32-1:0] sample_current;

  logic [LANES-1:0]    bad_pole_pulse;
  logic [LANES-1:0]    hazard_pulse;
  logic                seq_done_pulse;
  logic                conflict_pulse;
  logic                contact_lost_pulse;
  logic                arc_lost_pulse;
  logic                pb_dropped_pulse;
  logic                pb_late_pulse;

  logic [31:0]         g_open;
  logic [31:0]         g_ext;
  logic [31:0]         g_min;

  logic [UNITS-1:0]    cfg_start;
  logic                cfg_write;
  logic [15:0]         cfg_address;
  logic [63:0]         cfg_write_data;
  logic [UNITS-1:0]    cfg_done;
  logic [UNITS-1:0]    cfg_bad;
  logic [UNITS*64-1:0] cfg_read_data;

  // Core reset
  reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (core_rst_n),
    .rst_n_clocked (gate_reset_n)
  );

  // Input port registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      step_pin <= 1'b0;
      in_valid_pin <= '0;
      trip_pin <= '0;
      close_pin <= '0;
    end else begin
      step_pin <= sol_step;
      in_valid_pin <= sol_in_valid;
      trip_pin <= amp_trip;
      close_pin <= amp_close;
    end
  end

  always_ff @(posedge clk) begin
    in_voltage_pin <= sol_in_volt;
    in_resistance_pin <= sol_in_res;
    in_pole_pin <= sol_in_pole;
  end

  // Step strobe tree
  // The strobe sampled at edge s reaches both units at edge s + 2, so they act
  // on it at edge s + 3. Each unit has its own leaf register.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strobe_trunk <= 1'b0;
      strobe_sequencer <= 1'b0;
      strobe_playback <= 1'b0;
    end else begin
      strobe_trunk <= step_pin;
      strobe_sequencer <= strobe_trunk;
      strobe_playback <= strobe_trunk;
    end
  end

  // Output port registers
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sol_out_valid <= '0;
    end else begin
      sol_out_valid <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    sol_out_cur <= out_current;
    sol_out_pole <= out_pole;
  end

  // Chains are stitched in the layout flow
  assign scan_out = 16'd0;

  // Lanes and their pole-state files
  for (genvar k = 0; k < LANES; k++) begin : lane
    logic        state_read_valid;
    logic [5:0]  state_read_index;
    logic [38:0] state_read_data;
    logic        writeback_valid;
    logic [5:0]  writeback_index;
    logic [1:0]  writeback_epoch;
    logic [31:0] writeback_g;
    logic        writeback_extinct;
    logic        writeback_sign_valid;
    logic        writeback_last_sign;
    logic        writeback_accept;

    arc_lane #(
      .LANE  (k),
      .LANES (LANES)
    ) u_arc_lane (
      .clk                  (clk),
      .rst_n                (core_rst_n),
      .scan_en              (scan_en),
      .step_count_parity    (step_count[0]),
      .in_valid             (in_valid_pin[k]),
      .in_voltage           (in_voltage_pin[k*32 +: 32]),
      .in_resistance        (in_resistance_pin[k*32 +: 32]),
      .in_pole              (in_pole_pin[k*6 +: 6]),
      .out_valid            (out_valid[k]),
      .out_current          (out_current[k*32 +: 32]),
      .out_pole             (out_pole[k*6 +: 6]),
      .g_ext                (g_ext),
      .g_min                (g_min),
      .state_read_valid     (state_read_valid),
      .state_read_index     (state_read_index),
      .state_read_data      (state_read_data),
      .writeback_valid      (writeback_valid),
      .writeback_index      (writeback_index),
      .writeback_epoch      (writeback_epoch),
      .writeback_g          (writeback_g),
      .writeback_extinct    (writeback_extinct),
      .writeback_sign_valid (writeback_sign_valid),
      .writeback_last_sign  (writeback_last_sign),
      .writeback_accept     (writeback_accept),
      .arc_event_valid      (arc_event_valid[k]),
      .arc_event_pole       (arc_event_pole[k*6 +: 6]),
      .arc_event_kinds      (arc_event_kinds[k*3 +: 3]),
      .sample_valid         (sample_valid[k]),
      .sample_pole          (sample_pole[k*6 +: 6]),
      .sample_step_parity   (sample_step_parity[k]),
      .sample_voltage       (sample_voltage[k*32 +: 32]),
      .sample_current       (sample_current[k*32 +: 32]),
      .bad_pole_pulse       (bad_pole_pulse[k]),
      .cfg_start            (cfg_start[UNIT_LANE + k]),
      .cfg_write            (cfg_write),
      .cfg_address          (cfg_address),
      .cfg_write_data       (cfg_write_data),
      .cfg_done             (cfg_done[UNIT_LANE + k]),
      .cfg_bad              (cfg_bad[UNIT_LANE + k]),
      .cfg_read_data        (cfg_read_data[(UNIT_LANE + k)*64 +: 64])
    );

    pole_state_file #(
      .LANE  (k),
      .LANES (LANES)
    ) u_pole_state_file (
      .clk                  (clk),
      .scan_en              (scan_en),
      .rst_n                (core_rst_n),
      .gate_reset_n         (gate_reset_n),
      .g_open               (g_open),
      .state_read_valid     (state_read_valid),
      .state_read_index     (state_read_index),
      .state_read_data      (state_read_data),
      .writeback_valid      (writeback_valid),
      .writeback_index      (writeback_index),
      .writeback_epoch      (writeback_epoch),
      .writeback_g          (writeback_g),
      .writeback_extinct    (writeback_extinct),
      .writeback_sign_valid (writeback_sign_valid),
      .writeback_last_sign  (writeback_last_sign),
      .writeback_accept     (writeback_accept),
      .hazard_pulse         (hazard_pulse[k]),
      .pole_close           (pole_close),
      .pole_separate        (pole_separate),
      .param_set_valid      (param_set_valid),
      .param_set_pole       (param_set_pole),
      .param_set_value      (param_set_value),
      .cfg_start            (cfg_start[UNIT_FILE + k]),
      .cfg_write            (cfg_write),
      .cfg_address          (cfg_address),
      .cfg_write_data       (cfg_write_data),
      .cfg_done             (cfg_done[UNIT_FILE + k]),
      .cfg_bad              (cfg_bad[UNIT_FILE + k]),
      .cfg_read_data        (cfg_read_data[(UNIT_FILE + k)*64 +: 64])
    );
  end

  fault_sequencer #(
    .LANES (LANES)
  ) u_fault_sequencer (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (core_rst_n),
    .gate_reset_n        (gate_reset_n),
    .step_strobe         (strobe_sequencer),
    .amp_trip_pin        (trip_pin),
    .amp_close_pin       (close_pin),
    .step_count          (step_count),
    .cycle_count         (cycle_count),
    .pole_close          (pole_close),
    .pole_separate       (pole_separate),
    .param_set_valid     (param_set_valid),
    .param_set_pole      (param_set_pole),
    .param_set_value     (param_set_value),
    .contact_event_valid (contact_event_valid),
    .contact_event_kinds (contact_event_kinds),
    .conflict_pulse      (conflict_pulse),
    .seq_done_pulse      (seq_done_pulse),
    .cfg_start           (cfg_start[UNIT_SEQUENCER]),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_write_data      (cfg_write_data),
    .cfg_done            (cfg_done[UNIT_SEQUENCER]),
    .cfg_bad             (cfg_bad[UNIT_SEQUENCER]),
    .cfg_read_data       (cfg_read_data[UNIT_SEQUENCER*64 +: 64])
  );

  history_recorder #(
    .LANES (LANES)
  ) u_history_recorder (
    .clk                 (clk),
    .scan_en             (scan_en),
    .rst_n               (core_rst_n),
    .gate_reset_n        (gate_reset_n),
    .timestamp           ({step_count, cycle_count}),
    .contact_event_valid (contact_event_valid),
    .contact_event_kinds (contact_event_kinds),
    .arc_event_valid     (arc_event_valid),
    .arc_event_pole      (arc_event_pole),
    .arc_event_kinds     (arc_event_kinds),
    .contact_lost_pulse  (contact_lost_pulse),
    .arc_lost_pulse      (arc_lost_pulse),
    .cfg_start           (cfg_start[UNIT_HISTORY]),
    .cfg_write           (cfg_write),
    .cfg_address         (cfg_address),
    .cfg_write_data      (cfg_write_data),
    .cfg_done            (cfg_done[UNIT_HISTORY]),
    .cfg_bad             (cfg_bad[UNIT_HISTORY]),
    .cfg_read_data       (cfg_read_data[UNIT_HISTORY*64 +: 64])
  );

  playback_streamer #(
    .LANES (LANES)
  ) u_playback_streamer (
    .clk                (clk),
    .scan_en            (scan_en),
    .rst_n              (core_rst_n),
    .gate_reset_n       (gate_reset_n),
    .step_strobe        (strobe_playback),
    .step_count         (step_count),
    .sample_valid       (sample_valid),
    .sample_pole        (sample_pole),
    .sample_step_parity (sample_step_parity),
    .sample_voltage     (sample_voltage),
    .sample_current     (sample_current),
    .amp_pb_valid       (amp_pb_valid),
    .amp_pb_data        (amp_pb_data),
    .amp_pb_ready       (amp_pb_ready),
    .pb_dropped_pulse   (pb_dropped_pulse),
    .pb_late_pulse      (pb_late_pulse),
    .cfg_start          (cfg_start[UNIT_PLAYBACK]),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_done           (cfg_done[UNIT_PLAYBACK]),
    .cfg_bad            (cfg_bad[UNIT_PLAYBACK]),
    .cfg_read_data      (cfg_read_data[UNIT_PLAYBACK*64 +: 64])
  );

  ring_slave #(
    .LANES (LANES)
  ) u_ring_slave (
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_din           (ring_din),
    .ring_frame_in      (ring_frame_in),
    .ring_dout          (ring_dout),
    .ring_frame_out     (ring_frame_out),
    .clk                (clk),
    .rst_n              (core_rst_n),
    .gate_reset_n       (gate_reset_n),
    .rst_n_pin          (rst_n),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .cfg_start          (cfg_start),
    .cfg_write          (cfg_write),
    .cfg_address        (cfg_address),
    .cfg_write_data     (cfg_write_data),
    .cfg_done           (cfg_done),
    .cfg_bad            (cfg_bad),
    .cfg_read_data      (cfg_read_data),
    .bad_pole_pulse     (bad_pole_pulse),
    .hazard_pulse       (hazard_pulse),
    .seq_done_pulse     (seq_done_pulse),
    .contact_lost_pulse (contact_lost_pulse),
    .arc_lost_pulse     (arc_lost_pulse),
    .pb_dropped_pulse   (pb_dropped_pulse),
    .pb_late_pulse      (pb_late_pulse),
    .conflict_pulse     (conflict_pulse),
    .g_open             (g_open),
    .g_ext              (g_ext),
    .g_min              (g_min)
  );

endmodule
