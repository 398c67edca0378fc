`timescale 1ns/1ps
// Self-checking top-level bench of the arc-model engine
module homer_ame_tb;
  import fp_reference_pkg::*;
  import homer_ame_bench_pkg::*;

  // Design ports
  logic                clk;
  logic                rst_n;
  logic                sol_step;
  logic [LANES-1:0]    sol_in_valid;
  logic [32*LANES-1:0] sol_in_volt;
  logic [32*LANES-1:0] sol_in_res;
  logic [6*LANES-1:0]  sol_in_pole;
  wire  [LANES-1:0]    sol_out_valid;
  wire  [32*LANES-1:0] sol_out_cur;
  wire  [6*LANES-1:0]  sol_out_pole;
  logic [15:0]         amp_trip;
  logic [15:0]         amp_close;
  wire                 amp_pb_valid;
  wire  [63:0]         amp_pb_data;
  logic                amp_pb_ready;
  logic                ring_clk;
  logic                ring_rst_n;
  logic [7:0]          ring_din;
  logic                ring_frame_in;
  wire  [7:0]          ring_dout;
  wire                 ring_frame_out;
  logic                scan_en;
  logic                scan_mode;
  logic [15:0]         scan_in;
  wire  [15:0]         scan_out;

  homer_ame dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .sol_step      (sol_step),
    .sol_in_valid  (sol_in_valid),
    .sol_in_volt   (sol_in_volt),
    .sol_in_res    (sol_in_res),
    .sol_in_pole   (sol_in_pole),
    .sol_out_valid (sol_out_valid),
    .sol_out_cur   (sol_out_cur),
    .sol_out_pole  (sol_out_pole),
    .amp_trip      (amp_trip),
    .amp_close     (amp_close),
    .amp_pb_valid  (amp_pb_valid),
    .amp_pb_data   (amp_pb_data),
    .amp_pb_ready  (amp_pb_ready),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_din      (ring_din),
    .ring_frame_in (ring_frame_in),
    .ring_dout     (ring_dout),
    .ring_frame_out(ring_frame_out),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run control and reporting
  string test_name;
  int    pole_count;
  int    breaker_count;
  string run_name;
  int    seed;
  real   period_ns;
  real   ring_period_ns;
  real   ring_offset_ns;
  real   watchdog_ns;
  int    error_count;
  int    error_limit;
  int    currents_checked;
  int    contact_entries_checked;
  int    arc_entries_checked;
  int    ring_bytes_sent;
  bit    verbose;
  bit    started;
  bit    checks_on;
  bit    ring_checks_on;
  int    worst_latency;
  int    worst_step_cycles;
  bit    print_step_figure;
  int unsigned random_state;
  event  stop_run;

  // time base
  int       core_edge;
  int       tick;
  bit [3:0] reset_samples;
  event     core_tick_done;
  int       ring_edge;
  int       ring_tick;
  bit [3:0] ring_reset_samples;
  bit [7:0] core_reset_at_ring;
  int       core_edge_at_ring [256];
  event     ring_tick_done;
  realtime  core_reset_low_time;

  // stimulus schedule
  stimulus_word_t word_schedule [longint];
  bit             strobe_schedule [int];
  logic [31:0]    relay_schedule [int];
  bit             ready_schedule [int];
  int             ready_percent;
  logic [15:0]    relay_trip_level;
  logic [15:0]    relay_close_level;
  stimulus_word_t applied_word [LANES];
  bit             applied_strobe;
  logic [15:0]    applied_trip;
  logic [15:0]    applied_close;
  bit             applied_ready;

  // core model
  typedef struct {
    int act_edge;
    int breaker;
    bit trip;
    bit close;
  } command_t;

  typedef struct {
    int edge_number;
    int breaker;
    bit close;
  } pole_change_t;

  pole_state_t pole_state [POLES];
  int          pole_epoch [POLES];

  // Arrays of queues are avoided: in Verilator 5.046 a queue in an array loses its elements when a function
  // pushes to it through a variable index
  int          read_edges [$];
  int          read_poles [$];
  bit          read_ambiguous [$];
  bit          pole_frozen [POLES];
  logic [31:0] pole_alternative_g [POLES];
  word_t       output_words [$];
  word_t       writeback_queue [$];
  int          dual_outcome [longint];
  bit          model_in_reset;
  bit          strobe_since_reset;
  int          step_count;
  int          cycle_count;
  int          last_step;
  int          last_cycle;
  int          strobe_processing [$];
  int          breaker_state [BREAKERS];
  int          breaker_timer [BREAKERS];
  command_t    commands [$];
  pole_change_t pole_changes [$];
  logic [15:0] relay_trip_previous;
  logic [15:0] relay_close_previous;
  logic [7:0]  tick_kinds [BREAKERS];
  int          tick_chain [BREAKERS];
  int          tick_chain_position [BREAKERS];
  int          tick_cycle_low [BREAKERS];
  logic [31:0] model_g_open;
  logic [31:0] model_g_ext;
  logic [31:0] model_g_min;
  int          model_bad_pole_count;
  int          model_hazard_low;
  int          model_hazard_high;
  int          model_conflict_count;
  int          model_contact_lost;
  int          model_arc_lost;
  logic [7:0]  model_status;
  logic [7:0]  model_status_maybe;
  logic [15:0] model_open_delay [BREAKERS];
  logic [15:0] model_close_delay [BREAKERS];
  logic [47:0] model_pb_select;
  bit          model_run;
  int          model_seq_pointer;
  int          seq_next_edge;
  int          seq_chain;
  int          seq_chain_position;
  bit          seq_chain_break;
  int          seq_run_cycle_low;
  bit          seq_from_run;
  logic [63:0] param_a [LANES][256];
  logic [63:0] param_b [LANES][256];
  bit          param_a_known [LANES][256];
  bit          param_b_known [LANES][256];
  logic [63:0] event_list [256];
  bit          event_known [256];
  logic [63:0] memory_mirror [int];
  history_expect_t contact_expected [$];
  history_expect_t arc_expected [$];
  int          contact_occupancy;
  int          arc_occupancy;
  int          contact_wptr_model;
  int          arc_wptr_model;
  int          contact_rptr_model;
  int          arc_rptr_model;
  int          contact_pending_early [BREAKERS*3];
  int          contact_pending_late [BREAKERS*3];
  int          step_first_sample [int];
  int          step_last_output [int];
  int          step_word_count [int];

  // playback model
  typedef struct {
    int edge_number;
    int kind;
    int step;
  } playback_event_t;

  localparam int PLAYBACK_FIRST_STROBE = 0;
  localparam int PLAYBACK_HANDOVER = 1;

  class playback_hypothesis;
    logic [63:0] pending_sample [$];
    int          pending_step [$];
    int          dropped_count;
    bit          status_dropped;
    bit          dropped [int];
    bit          first_dropped [int];
    int          stream_step;
    int          stream_start;
    int          stream_end;

    function new();
      dropped_count = 0;
      status_dropped = 1'b0;
      stream_step = -1;
      stream_start = -1;
      stream_end = -1;
    endfunction

    function playback_hypothesis copy();
      playback_hypothesis other;
      other = new();
      other.pending_sample = pending_sample;
      other.pending_step = pending_step;
      other.dropped_count = dropped_count;
      other.status_dropped = status_dropped;
      other.dropped = dropped;
      other.first_dropped = first_dropped;
      other.stream_step = stream_step;
      other.stream_start = stream_start;
      other.stream_end = stream_end;
      return other;
    endfunction

    function void drop(input int step);
      dropped[step] = 1'b1;
      dropped_count++;
      status_dropped = 1'b1;
    endfunction

    // A buffer is read from its handover edge to the edge that takes its last sample
    function bit reading_in_cycle_ending(input int edge_number);
      if (stream_step < 0 || stream_start >= edge_number) return 1'b0;
      return stream_end < 0 || stream_end >= edge_number;
    endfunction

    function bit same_as(input playback_hypothesis other);
      if (dropped_count != other.dropped_count || stream_step != other.stream_step) return 1'b0;
      if (pending_sample.size() != other.pending_sample.size()) return 1'b0;
      foreach (pending_sample[index]) if (pending_sample[index] !== other.pending_sample[index]) return 1'b0;
      if (first_dropped.size() != other.first_dropped.size()) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  playback_hypothesis hypotheses [$];
  playback_event_t    playback_queue [$];
  logic [63:0]        pb_sample [longint];
  bit                 pb_written [longint];
  int                 pb_step_samples [int];
  bit                 pb_previous_valid;
  logic [63:0]        pb_previous_data;
  bit                 playback_lost;
  int                 playback_taken;
  logic [47:0]        pb_select_new;
  bit                 pb_select_pending;

  // core tick and outputs
  bit          playback_dropped_check_request;
  int          playback_dropped_check_value;
  string       playback_dropped_check_label;
  bit          playback_late_check_request;
  int          playback_late_check_value;
  string       playback_late_check_label;
  bit          playback_drained_request;
  bit          playback_all_dropped;
  bit          playback_none_dropped;
  bit          playback_any_pending;
  bit          playback_some_done;
  bit          playback_queue_empty;
  int          playback_first_pending;
  int          playback_max_dropped;

  // ring
  typedef struct {
    bit         frame;
    logic [7:0] data;
    logic [7:0] expected;
    logic [7:0] mask;
    int         tag;
  } ring_byte_t;

  ring_byte_t ring_queue [$];
  ring_byte_t ring_driven;
  bit         ring_driven_valid;
  logic [7:0] ring_observed [int];
  int         ring_observed_core_edge [int];
  int         ring_tag_next;
  bit         ring_lock;

  // A byte sampled at edge t is shown from edge t + 1. The bench measures the delay on idle bytes after reset,
  // reports any other value once, and then checks every byte against the measured delay.
  localparam int RING_DELAY = 2;
  ring_byte_t ring_history [4];
  bit         ring_history_taken [4];
  int         ring_history_edge [4];
  int         ring_delay;
  int         ring_delay_votes [4];
  int         ring_delay_samples;

  // Host state
  localparam int ACCESS_IDLE = 0;
  localparam int ACCESS_PENDING = 1;
  localparam int ACCESS_UNKNOWN = 2;
  localparam int FLAG_BAD_ADDRESS = 1;
  localparam int FLAG_PROMPT = 2;
  localparam int FLAG_NO_WAIT = 4;
  localparam int FLAG_MAY_BE_BAD = 8;
  localparam int FLAG_NO_RETRY = 16;
  localparam int FLAG_NO_MODEL = 32;
  localparam int FLAG_HOLD = 64;
  localparam int OUTCOME_DONE = 0;
  localparam int OUTCOME_REFUSED = 1;
  localparam int OUTCOME_NOT_STARTED = 2;
  localparam int OUTCOME_BAD_COMMAND = 3;
  int          host_access_state;
  bit          host_last_read_known;
  logic [31:0] host_last_read;
  bit          host_wdata_hi_known;
  logic [31:0] host_wdata_hi;
  int          host_accept_core_edge;
  realtime     host_accept_time;
  logic [15:0] host_pending_address;
  logic [31:0] host_pending_data;
  bit          host_pending_write;
  int          host_pending_flags;
  int          ring_reset_count;
  int host_frame_core_edge;

  // The ring host runs in one process; the run's tasks queue requests to it and wait.
  // This keeps the host's long tasks out of every call site.
  localparam int REQUEST_ACCESS = 0;
  localparam int REQUEST_COMPLETE = 1;
  localparam int REQUEST_SYNC = 2;
  localparam int REQUEST_FRAME = 3;

  typedef struct {
    int          kind;
    logic [7:0]  command;
    logic [15:0] address;
    logic [31:0] data;
    int          flags;
    string       label;
    logic [7:0]  hop;
  } host_request_t;

  host_request_t host_requests [$];
  int          host_issued;
  int          host_finished;
  logic [31:0] host_result_data;
  int          host_result_outcome;
  logic [7:0]  host_seen [9];
  event        host_request_event;
  event        host_finished_event;

  // what a ring write does to the model
  int seq_run_cycle_pending;

  // Playback requests are handed to the core tick, which owns the playback readings
  bit          playback_select_request;
  logic [47:0] playback_select_value;
  bit          playback_clear_status_request;
  bit          playback_clear_count_request;
  bit          playback_clear_late_request;
  int          late_base;

  // checks over the ring
  int late_count_seen;
  bit late_status_cleared;

  // helpers for the runs
  logic [31:0] stimulus_voltage [POLES];
  logic [31:0] stimulus_resistance [POLES];
  logic [31:0] parameter_i_th [POLES];
  logic [31:0] parameter_a [POLES];
  logic [31:0] parameter_p_inv [POLES];
  logic [31:0] parameter_u_inv [POLES];

  // extinct run
  bit forbid_playback_nan;

  // in-flight run
  int counter_step_history [1024];
  int counter_cycle_history [1024];

  typedef struct {
    int delta;
    int outcome_class;
  } trial_t;

  trial_t trials [$];

  // Each run is its own process, so that no one process holds every run's code
  event test_start;
  bit   test_done;
  bit   test_known;

  // ==========================================================================
  // Run control and reporting
  // ==========================================================================

  function automatic void fail(input string field, input string message);
    error_count++;
    if (error_count <= error_limit)
      $display("BENCH FAIL run=%s cycle=%0d time=%0.3fns field=%s: %s", run_name, tick, $realtime, field, message);
    if (error_count == error_limit) -> stop_run;
  endfunction

  function automatic void note(input string message);
    $display("note run=%s cycle=%0d: %s", run_name, tick, message);
  endfunction

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_next() % 32'(high - low + 1));
  endfunction

  function automatic real random_real();
    return real'(random_next()) / 4294967296.0;
  endfunction

  // ==========================================================================
  // Time base
  // ==========================================================================

  always @(posedge clk) begin
    core_edge = core_edge + 1;
    reset_samples = {reset_samples[2:0], rst_n};
  end

  always @(posedge ring_clk) begin
    ring_edge = ring_edge + 1;
    ring_reset_samples = {ring_reset_samples[2:0], ring_rst_n};
    core_reset_at_ring = {core_reset_at_ring[6:0], !rst_n};
    core_edge_at_ring[ring_edge % 256] = core_edge;
  end

  always @(negedge rst_n) core_reset_low_time = $realtime;

  task automatic core_clock();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = !clk;
    end
  endtask

  task automatic ring_clock();
    ring_clk = 1'b0;
    #(ring_offset_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = !ring_clk;
    end
  endtask

  task automatic wait_ticks(input int count);
    repeat (count) @(core_tick_done);
  endtask

  task automatic wait_until_tick(input int edge_number);
    while (tick < edge_number) @(core_tick_done);
  endtask

  task automatic wait_ring_ticks(input int count);
    repeat (count) @(ring_tick_done);
  endtask

  // ==========================================================================
  // Stimulus schedule, keyed by the clk edge that samples it
  // ==========================================================================

  function automatic void schedule_word(input int edge_number, input int lane, input int pole,
                                        input logic [31:0] voltage, input logic [31:0] resistance);
    stimulus_word_t word;
    longint key;
    key = longint'(edge_number) * 4 + lane;
    if (edge_number <= tick + 1) fail("bench", $sformatf("word for edge %0d scheduled too late", edge_number));
    if (word_schedule.exists(key)) fail("bench", $sformatf("two words for lane %0d at edge %0d", lane, edge_number));
    word.valid = 1'b1;
    word.voltage = voltage;
    word.resistance = resistance;
    word.pole = 6'(pole);
    word_schedule[key] = word;
  endfunction

  function automatic void schedule_strobe(input int edge_number);
    if (edge_number <= tick + 1) fail("bench", $sformatf("strobe for edge %0d scheduled too late", edge_number));
    strobe_schedule[edge_number] = 1'b1;
  endfunction

  // Relay levels from this edge on
  function automatic void schedule_relay(input int edge_number, input logic [15:0] trip, input logic [15:0] close);
    if (edge_number <= tick + 1) fail("bench", $sformatf("relay change for edge %0d scheduled too late", edge_number));
    relay_schedule[edge_number] = {close, trip};
  endfunction

  function automatic void drive_inputs(input int next_edge);
    stimulus_word_t word;
    longint key;
    for (int lane = 0; lane < LANES; lane++) begin
      key = longint'(next_edge) * 4 + lane;
      word = '{1'b0, random_next(), random_next(), 6'(random_next())};
      if (word_schedule.exists(key)) begin
        word = word_schedule[key];
        word_schedule.delete(key);
      end
      applied_word[lane] = word;
      sol_in_valid[lane] = word.valid;
      sol_in_volt[32*lane+:32] = word.voltage;
      sol_in_res[32*lane+:32] = word.resistance;
      sol_in_pole[6*lane+:6] = word.pole;
    end
    applied_strobe = strobe_schedule.exists(next_edge);
    if (applied_strobe) strobe_schedule.delete(next_edge);
    sol_step = applied_strobe;
    if (relay_schedule.exists(next_edge)) begin
      relay_trip_level = relay_schedule[next_edge][15:0];
      relay_close_level = relay_schedule[next_edge][31:16];
      relay_schedule.delete(next_edge);
    end
    applied_trip = relay_trip_level;
    applied_close = relay_close_level;
    amp_trip = relay_trip_level;
    amp_close = relay_close_level;
    if (ready_schedule.exists(next_edge)) begin
      applied_ready = ready_schedule[next_edge];
      ready_schedule.delete(next_edge);
    end else begin
      applied_ready = random_range(0, 99) < ready_percent;
    end
    amp_pb_ready = applied_ready;
  endfunction

  // ==========================================================================
  // Core model: pole states, words, breakers, sequencer, history, counters
  // ==========================================================================

  function automatic logic [15:0] saturate16(input int value);
    return (value > 65535) ? 16'hFFFF : 16'(value);
  endfunction

  function automatic void set_status(input int bit_index);
    model_status[bit_index] = 1'b1;
  endfunction

  function automatic void mark_reads_ambiguous(input int pole);
    foreach (read_poles[index]) if (read_poles[index] == pole) read_ambiguous[index] = 1'b1;
  endfunction

  function automatic void model_core_reset(input int edge_number);
    word_t kept [$];
    for (int pole = 0; pole < pole_count; pole++) begin
      pole_state[pole] = '{POS_INF, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0};
      pole_epoch[pole]++;
    end

    // words due at the reset edge or the next may still be shown; later ones never
    read_edges.delete();
    read_poles.delete();
    read_ambiguous.delete();
    kept.delete();
    foreach (output_words[index]) begin
      if (output_words[index].sample_edge + LATENCY <= edge_number + 1) begin
        kept.push_back(output_words[index]);
        kept[$].optional = 1'b1;
      end
    end
    output_words = kept;
    writeback_queue.delete();

    step_count = 0;
    cycle_count = 0;
    strobe_since_reset = 1'b0;
    strobe_processing.delete();
    for (int breaker = 0; breaker < breaker_count; breaker++) begin
      breaker_state[breaker] = BREAKER_CLOSED;
      breaker_timer[breaker] = 0;
      model_open_delay[breaker] = 16'd0;
      model_close_delay[breaker] = 16'd0;
      tick_kinds[breaker] = 8'd0;
    end
    for (int index = 0; index < breaker_count * 3; index++) begin
      contact_pending_early[index] = 0;
      contact_pending_late[index] = 0;
    end
    commands.delete();
    pole_changes.delete();
    relay_trip_previous = 16'd0;
    relay_close_previous = 16'd0;

    model_g_open = G_OPEN_RESET;
    model_g_ext = G_EXT_RESET;
    model_g_min = G_MIN_RESET;
    model_bad_pole_count = 0;
    model_hazard_low = 0;
    model_hazard_high = 0;
    model_conflict_count = 0;
    model_contact_lost = 0;
    model_arc_lost = 0;
    model_status = 8'd0;
    model_status_maybe = 8'd0;
    model_pb_select = 48'd0;
    model_run = 1'b0;
    model_seq_pointer = 0;

    contact_expected.delete();
    arc_expected.delete();
    contact_occupancy = 0;
    arc_occupancy = 0;
    contact_wptr_model = 0;
    arc_wptr_model = 0;
    contact_rptr_model = 0;
    arc_rptr_model = 0;
    host_wdata_hi_known = 1'b0;
    late_base = 0;
    late_status_cleared = 1'b0;
    playback_reset();
  endfunction

  // Parameter word of a pole's set, as the ring wrote it
  function automatic logic [127:0] parameter_word(input int lane, input bit set, input int pole, input bit needed);
    int entry;
    entry = 128 * int'(set) + pole / LANES;
    if (needed && !(param_a_known[lane][entry] && param_b_known[lane][entry]))
      fail("bench", $sformatf("open pole %0d uses parameter entry %0d of lane %0d, which was never written", pole, entry, lane));
    return {param_a[lane][entry], param_b[lane][entry]};
  endfunction

  // History events

  function automatic void contact_event(input int breaker, input logic [7:0] kinds, input int step, input int cycle_low,
                                        input int cycle_high, input int chain, input int chain_position);
    history_expect_t entry;
    int slot;
    int ahead;
    slot = breaker * 3 + contact_group(kinds);
    if (tick < contact_pending_early[slot]) begin
      model_contact_lost++;
      set_status(STATUS_CONTACT_LOST);
      return;
    end
    if (tick < contact_pending_late[slot])
      fail("bench", $sformatf("contact event of breaker %0d comes while its pending entry may or may not be written", breaker));
    ahead = 0;
    for (int other = 0; other < slot; other++) begin
      if (tick < contact_pending_early[other]) ahead++;
    end
    contact_pending_early[slot] = tick + 1 + ahead;
    contact_pending_late[slot] = tick + 40 + 2 * ahead;
    if (contact_occupancy == 255) begin
      model_contact_lost++;
      set_status(STATUS_CONTACT_LOST);
      return;
    end
    contact_occupancy++;
    contact_wptr_model = (contact_wptr_model + 1) % 256;
    entry.step = step;
    entry.cycle_low = cycle_low;
    entry.cycle_high = cycle_high;
    entry.index = breaker;
    entry.kinds = kinds;
    entry.chain = chain;
    entry.chain_position = chain_position;
    contact_expected.push_back(entry);
  endfunction

  function automatic void arc_event(input int pole, input logic [2:0] kinds, input int step, input int cycle);
    history_expect_t entry;
    entry.step = step;
    entry.cycle_low = cycle;
    entry.cycle_high = cycle;
    entry.index = pole;
    entry.kinds = {5'd0, kinds};
    entry.chain = -1;
    entry.chain_position = 0;
    arc_expected.push_back(entry);
    if (arc_occupancy == 255) begin
      model_arc_lost++;
      set_status(STATUS_ARC_LOST);
      return;
    end
    arc_occupancy++;
    arc_wptr_model = (arc_wptr_model + 1) % 256;
  endfunction

  // Counters, strobe and breakers

  function automatic void model_strobe(input int edge_number);
    for (int breaker = 0; breaker < breaker_count; breaker++) begin
      if (breaker_state[breaker] == BREAKER_OPENING || breaker_state[breaker] == BREAKER_CLOSING) begin
        if (breaker_timer[breaker] == 0) begin
          pole_changes.push_back('{edge_number + 1, breaker, breaker_state[breaker] == BREAKER_CLOSING});
          if (breaker_state[breaker] == BREAKER_OPENING) begin
            breaker_state[breaker] = BREAKER_OPEN;
            contact_event(breaker, 8'(1 << KIND_SEPARATION), step_count, 0, 0, -1, 0);
          end else begin
            breaker_state[breaker] = BREAKER_CLOSED;
            contact_event(breaker, 8'(1 << KIND_MADE), step_count, 0, 0, -1, 0);
          end
        end else begin
          breaker_timer[breaker]--;
        end
      end
    end
  endfunction

  function automatic void model_commands(input int edge_number);
    while (commands.size() > 0 && commands[0].act_edge <= edge_number) begin
      command_t command;
      command = commands.pop_front();
      if (command.trip) begin
        if (breaker_state[command.breaker] == BREAKER_CLOSED) begin
          breaker_state[command.breaker] = BREAKER_OPENING;
          breaker_timer[command.breaker] = int'(model_open_delay[command.breaker]);
        end else if (breaker_state[command.breaker] == BREAKER_CLOSING) begin
          breaker_state[command.breaker] = BREAKER_OPEN;
        end
      end else if (command.close) begin
        if (breaker_state[command.breaker] == BREAKER_OPEN) begin
          breaker_state[command.breaker] = BREAKER_CLOSING;
          breaker_timer[command.breaker] = int'(model_close_delay[command.breaker]);
        end
      end
    end
  endfunction

  function automatic void model_pole_changes(input int edge_number);
    while (pole_changes.size() > 0 && pole_changes[0].edge_number <= edge_number) begin
      pole_change_t change;
      change = pole_changes.pop_front();
      for (int pole = 3 * change.breaker; pole < 3 * change.breaker + 3; pole++) begin
        pole_state[pole].closed = change.close;
        pole_state[pole].g = change.close ? POS_INF : model_g_open;
        pole_state[pole].extinct = 1'b0;
        pole_state[pole].sign_valid = 1'b0;
        pole_epoch[pole]++;
        mark_reads_ambiguous(pole);
      end
    end
  endfunction

  function automatic void model_writebacks(input int edge_number);
    while (writeback_queue.size() > 0 && writeback_queue[0].sample_edge + WRITEBACK <= edge_number) begin
      word_t word;
      int pole;
      word = writeback_queue.pop_front();
      pole = word.pole;
      if (word.read_closed || word.epoch != pole_epoch[pole] || pole_frozen[pole]) continue;
      pole_state[pole].g = word.g_next;
      pole_state[pole].extinct = word.next_extinct;
      pole_state[pole].sign_valid = word.next_sign_valid;
      pole_state[pole].last_sign = word.next_last_sign;
      if (word.kinds != 0) arc_event(pole, word.kinds, last_step, last_cycle);
    end
  endfunction

  // Event-list walk at nominal times; the bench checks list timestamps within bounds
  function automatic void model_sequencer(input int edge_number);
    logic [63:0] entry;
    logic [31:0] entry_step;
    int action;
    int target;
    int index;
    if (!model_run || edge_number < seq_next_edge) return;
    index = model_seq_pointer;
    if (!event_known[index]) begin
      fail("bench", $sformatf("sequencer reads event-list entry %0d, which was never written", index));
      model_run = 1'b0;
      return;
    end
    entry = event_list[index];
    entry_step = entry[63:32];
    action = int'(entry[11:8]);
    target = int'(entry[5:0]);
    if (32'(step_count) < entry_step) begin
      seq_chain_break = 1'b1;
      seq_from_run = 1'b0;
      return;
    end
    if (seq_chain_break || edge_number != seq_next_edge) begin
      seq_chain++;
      seq_chain_position = 0;
    end
    seq_chain_break = 1'b0;
    case (action)
      0: begin
        model_run = 1'b0;
        set_status(STATUS_SEQ_DONE);
      end
      1, 2: begin
        if (target > 15) begin
          model_conflict_count++;
          model_status_maybe[STATUS_CONFLICT] = 1'b1;
          seq_chain_break = 1'b1;
        end else begin
          tick_kinds[target] = tick_kinds[target] | ((action == 1) ? 8'(1 << KIND_TRIP_LIST) : 8'(1 << KIND_CLOSE_LIST));
          tick_chain[target] = seq_chain;
          tick_chain_position[target] = seq_chain_position;
          tick_cycle_low[target] = seq_from_run ? seq_run_cycle_low : 0;
        end
      end
      3, 4: begin
        if (target > 47) begin
          model_conflict_count++;
          model_status_maybe[STATUS_CONFLICT] = 1'b1;
          seq_chain_break = 1'b1;
        end else begin
          pole_state[target].param_set = (action == 4);
        end
      end
      default: seq_chain_break = 1'b1;
    endcase
    seq_chain_position++;
    if (action != 0) begin
      model_seq_pointer = (index + 1) % 256;
      if (index == 255) begin
        model_run = 1'b0;
        set_status(STATUS_SEQ_DONE);
      end
    end
    seq_next_edge = edge_number + 2;
  endfunction

  function automatic void model_word(input int edge_number, input int lane, input stimulus_word_t stimulus);
    word_t word;
    pole_state_t state;
    lane_result_t result;
    lane_result_t alternative;
    logic [127:0] parameters;
    bit ambiguous;
    bit in_flight;
    int pole;
    longint key;
    word.sample_edge = edge_number;
    word.lane = lane;
    word.pole = int'(stimulus.pole);
    word.bad = 1'b0;
    word.optional = 1'b0;
    word.dual = 1'b0;
    word.voltage = stimulus.voltage;
    word.resistance = stimulus.resistance;
    word.current = QNAN;
    word.current_alternative = QNAN;
    word.arc_voltage = QNAN;
    word.g_next = 32'd0;
    word.read_closed = 1'b1;
    word.epoch = 0;
    word.next_extinct = 1'b0;
    word.next_sign_valid = 1'b0;
    word.next_last_sign = 1'b0;
    word.kinds = 3'd0;
    word.step = step_count;
    pole = int'(stimulus.pole);
    if (pole >= POLES || pole % LANES != lane) begin
      word.bad = 1'b1;
      model_bad_pole_count++;
      set_status(STATUS_BAD_POLE);
      output_words.push_back(word);
      return;
    end

    // hazard: an earlier word of this pole read but not yet written back
    while (read_edges.size() > 0 && read_edges[0] + WRITEBACK <= edge_number) begin
      void'(read_edges.pop_front());
      void'(read_poles.pop_front());
      void'(read_ambiguous.pop_front());
    end
    in_flight = 1'b0;
    ambiguous = 1'b0;
    foreach (read_poles[index]) begin
      if (read_poles[index] == pole) begin
        in_flight = 1'b1;
        ambiguous = ambiguous | read_ambiguous[index];
      end
    end
    if (in_flight) begin
      model_hazard_high++;
      if (ambiguous) begin
        model_status_maybe[STATUS_HAZARD] = 1'b1;
      end else begin
        model_hazard_low++;
        set_status(STATUS_HAZARD);
      end
    end
    state = pole_state[pole];
    read_edges.push_back(edge_number);
    read_poles.push_back(pole);
    read_ambiguous.push_back(state.closed);

    parameters = parameter_word(lane, state.param_set, pole, !state.closed);
    result = lane_word(stimulus.voltage, stimulus.resistance, state.g, parameters, model_g_min, !state.closed);
    word.current = result.current;
    word.arc_voltage = result.arc_voltage;
    word.g_next = result.g_next;
    word.read_closed = state.closed;
    word.epoch = pole_epoch[pole];
    if (pole_frozen[pole]) begin
      alternative = lane_word(stimulus.voltage, stimulus.resistance, pole_alternative_g[pole], parameters, model_g_min,
                              !state.closed);
      word.dual = 1'b1;
      word.current_alternative = alternative.current;
    end

    // flags and arc events of the write-back
    word.next_extinct = state.extinct;
    word.next_sign_valid = state.sign_valid;
    word.next_last_sign = state.last_sign;
    if (!state.closed) begin
      if (!is_zero(result.current) && !is_nan(result.current)) begin
        if (state.sign_valid && result.current[31] != state.last_sign) word.kinds[KIND_CURRENT_ZERO] = 1'b1;
        word.next_sign_valid = 1'b1;
        word.next_last_sign = result.current[31];
      end
      if (!state.extinct && fp_lt(result.g_next, model_g_ext)) begin
        word.kinds[KIND_EXTINCTION] = 1'b1;
        word.next_extinct = 1'b1;
      end else if (state.extinct && !fp_lt(result.g_next, model_g_ext)) begin
        word.kinds[KIND_REIGNITION] = 1'b1;
        word.next_extinct = 1'b0;
      end
      writeback_queue.push_back(word);
    end

    // playback sample of this word's step
    key = longint'(word.step) * 64 + pole;
    pb_sample[key] = {result.arc_voltage, result.current};
    pb_written[key] = 1'b1;
    if (!pb_step_samples.exists(word.step)) pb_step_samples[word.step] = 0;
    pb_step_samples[word.step]++;
    if (!step_first_sample.exists(word.step)) begin
      step_first_sample[word.step] = edge_number;
      step_word_count[word.step] = 0;
    end
    step_word_count[word.step]++;
    output_words.push_back(word);
  endfunction

  // Relay inputs and list actions seen in this cycle act at the next edge
  function automatic void model_relays(input int edge_number);
    logic [15:0] trip_rising;
    logic [15:0] close_rising;
    trip_rising = applied_trip & ~relay_trip_previous;
    close_rising = applied_close & ~relay_close_previous;
    relay_trip_previous = applied_trip;
    relay_close_previous = applied_close;
    for (int breaker = 0; breaker < breaker_count; breaker++) begin
      if (trip_rising[breaker]) tick_kinds[breaker] = tick_kinds[breaker] | 8'(1 << KIND_TRIP_RELAY);
      if (close_rising[breaker]) tick_kinds[breaker] = tick_kinds[breaker] | 8'(1 << KIND_CLOSE_RELAY);
    end
    for (int breaker = 0; breaker < breaker_count; breaker++) begin
      logic [7:0] kinds;
      bit trip;
      bit close;
      bit from_list;
      kinds = tick_kinds[breaker];
      if (kinds == 0) continue;
      tick_kinds[breaker] = 8'd0;
      trip = kinds[KIND_TRIP_RELAY] | kinds[KIND_TRIP_LIST];
      close = kinds[KIND_CLOSE_RELAY] | kinds[KIND_CLOSE_LIST];
      from_list = kinds[KIND_TRIP_LIST] | kinds[KIND_CLOSE_LIST];
      if (trip && close) begin
        kinds[KIND_CLOSE_DROPPED] = 1'b1;
        close = 1'b0;
        model_conflict_count++;
        set_status(STATUS_CONFLICT);
      end
      commands.push_back('{edge_number + 1, breaker, trip, close});
      if (from_list)
        contact_event(breaker, kinds, step_count, tick_cycle_low[breaker], cycle_count + 10, tick_chain[breaker],
                      tick_chain_position[breaker]);
      else if (!strobe_since_reset)
        contact_event(breaker, kinds, step_count, cycle_count - 2, cycle_count + 2, -1, 0);
      else
        contact_event(breaker, kinds, step_count, cycle_count, cycle_count, -1, 0);
    end
  endfunction

  function automatic void model_advance(input int edge_number);
    bit strobe_now;
    last_step = step_count;
    last_cycle = cycle_count;
    strobe_now = strobe_processing.size() > 0 && strobe_processing[0] == edge_number;
    if (strobe_now) begin
      void'(strobe_processing.pop_front());
      step_count++;
      cycle_count = 0;
      strobe_since_reset = 1'b1;
      model_strobe(edge_number);
    end else if (cycle_count < 511) begin
      cycle_count++;
    end
    counter_step_history[edge_number % 1024] = step_count;
    counter_cycle_history[edge_number % 1024] = cycle_count;
    model_commands(edge_number);
    model_pole_changes(edge_number);
    model_writebacks(edge_number);
    model_sequencer(edge_number);
    for (int lane = 0; lane < LANES; lane++) begin
      if (applied_word[lane].valid) model_word(edge_number, lane, applied_word[lane]);
    end
    model_relays(edge_number);
    if (applied_strobe) begin
      strobe_processing.push_back(edge_number + 3);
      playback_strobe(edge_number);
    end
    playback_events(edge_number);
  endfunction

  // ==========================================================================
  // Playback model. The drop rules are exact; a PB_SELECT write whose landing
  // cycle is unknown splits the model into one reading per possible value.
  // ==========================================================================

  function automatic void playback_reset();
    playback_hypothesis fresh;
    fresh = new();
    hypotheses.delete();
    hypotheses.push_back(fresh);
    playback_queue.delete();
    pb_select_pending = 1'b0;
    pb_step_samples.delete();
    pb_sample.delete();
    pb_written.delete();
  endfunction

  function automatic void playback_insert(input int edge_number, input int kind, input int step);
    playback_event_t item;
    int position;
    item = '{edge_number, kind, step};
    position = playback_queue.size();
    while (position > 0 && playback_queue[position-1].edge_number > edge_number) position--;
    playback_queue.insert(position, item);
  endfunction

  // A strobe sampled at edge s starts step N at s + 3 and hands step N - 1 over at s + 3 + 72
  function automatic void playback_strobe(input int edge_number);
    int next_step;
    next_step = step_count + strobe_processing.size();
    playback_insert(edge_number + 3, PLAYBACK_FIRST_STROBE, next_step);
    playback_insert(edge_number + 3 + HANDOVER_DELAY, PLAYBACK_HANDOVER, next_step - 1);
  endfunction

  function automatic void playback_start(input playback_hypothesis hypothesis, input int step, input logic [47:0] select,
                                         input int edge_number);
    longint key;
    for (int pole = 0; pole < pole_count; pole++) begin
      if (!select[pole]) continue;
      key = longint'(step) * 64 + pole;
      hypothesis.pending_sample.push_back(pb_written.exists(key) ? pb_sample[key] : {QNAN, QNAN});
      hypothesis.pending_step.push_back(step);
    end
    hypothesis.stream_step = step;
    hypothesis.stream_start = edge_number;
    hypothesis.stream_end = -1;
  endfunction

  function automatic void playback_prune();
    playback_hypothesis unique_list [$];
    bit duplicate;
    foreach (hypotheses[index]) begin
      duplicate = 1'b0;
      foreach (unique_list[other]) if (unique_list[other].same_as(hypotheses[index])) duplicate = 1'b1;
      if (!duplicate) unique_list.push_back(hypotheses[index]);
    end
    hypotheses = unique_list;
    if (hypotheses.size() > 16) begin
      fail("bench", "more than 16 readings of the playback selection remain open");
      playback_lost = 1'b1;
    end
  endfunction

  function automatic void playback_events(input int edge_number);
    playback_hypothesis next_list [$];
    playback_hypothesis other;
    logic [47:0] selects [$];
    while (playback_queue.size() > 0 && playback_queue[0].edge_number <= edge_number) begin
      playback_event_t item;
      item = playback_queue.pop_front();
      next_list.delete();
      selects.delete();
      selects.push_back(model_pb_select);
      if (pb_select_pending && pb_select_new != model_pb_select) selects.push_back(pb_select_new);
      foreach (hypotheses[index]) begin
        playback_hypothesis hypothesis;
        hypothesis = hypotheses[index];
        if (item.kind == PLAYBACK_FIRST_STROBE) begin
          if (hypothesis.reading_in_cycle_ending(edge_number) && hypothesis.stream_step % 2 == item.step % 2) begin
            hypothesis.drop(item.step);
            hypothesis.first_dropped[item.step] = 1'b1;
          end
          next_list.push_back(hypothesis);
        end else if (hypothesis.dropped.exists(item.step)) begin
          next_list.push_back(hypothesis);
        end else begin
          foreach (selects[choice]) begin
            other = (choice == 0) ? hypothesis : hypothesis.copy();
            if (selects[choice] == 48'd0) begin
            end else if (other.reading_in_cycle_ending(edge_number)) begin
              other.drop(item.step);
            end else begin
              playback_start(other, item.step, selects[choice], edge_number);
            end
            next_list.push_back(other);
          end
        end
      end
      hypotheses = next_list;
      playback_prune();
    end
  endfunction

  // A sample taken at this edge
  function automatic void playback_take(input int edge_number, input logic [63:0] sample);
    playback_hypothesis next_list [$];
    string expected;
    playback_taken++;
    expected = "";
    if (forbid_playback_nan && sample !== {QNAN, QNAN} && (is_nan(sample[63:32]) || is_nan(sample[31:0])))
      fail("amp_pb_data", $sformatf("sample %h taken at edge %0d holds a NaN", sample, edge_number));
    foreach (hypotheses[index]) begin
      playback_hypothesis hypothesis;
      hypothesis = hypotheses[index];
      if (hypothesis.pending_sample.size() == 0) begin
        expected = {expected, " none"};
        continue;
      end
      expected = {expected, $sformatf(" %h (step %0d, %0d left)", hypothesis.pending_sample[0], hypothesis.pending_step[0],
                                      hypothesis.pending_sample.size())};
      if (hypothesis.pending_sample[0] !== sample) continue;
      void'(hypothesis.pending_step.pop_front());
      void'(hypothesis.pending_sample.pop_front());
      if (hypothesis.pending_sample.size() == 0) hypothesis.stream_end = edge_number;
      next_list.push_back(hypothesis);
    end
    if (next_list.size() == 0) begin
      if (!playback_lost)
        fail("amp_pb_data", $sformatf("sample %h taken at edge %0d, expected%s", sample, edge_number, expected));
      playback_lost = 1'b1;
      return;
    end
    hypotheses = next_list;
    playback_prune();
  endfunction

  function automatic void playback_select_accepted(input logic [47:0] new_select);
    pb_select_new = new_select;
    pb_select_pending = 1'b1;
  endfunction

  function automatic void playback_select_done();
    model_pb_select = pb_select_new;
    pb_select_pending = 1'b0;
  endfunction

  // Every sample of a step dropped at its first strobe is late
  function automatic int playback_late(input playback_hypothesis hypothesis);
    int count;
    count = 0;
    foreach (hypothesis.first_dropped[step]) if (pb_step_samples.exists(step)) count += pb_step_samples[step];
    return count;
  endfunction

  // ==========================================================================
  // Core tick: judge the outputs after edge n, advance the model, drive edge n + 1
  // ==========================================================================

  function automatic int first_word_of_lane(input int lane);
    foreach (output_words[index]) if (output_words[index].lane == lane) return index;
    return -1;
  endfunction

  function automatic void check_solver_outputs(input int edge_number, input bit quiet);
    for (int lane = 0; lane < LANES; lane++) begin
      logic valid;
      logic [5:0] pole;
      logic [31:0] current;
      int first;
      valid = sol_out_valid[lane];
      pole = sol_out_pole[6*lane+:6];
      current = sol_out_cur[32*lane+:32];
      first = first_word_of_lane(lane);
      while (first >= 0 && output_words[first].optional && output_words[first].sample_edge + LATENCY < edge_number) begin
        output_words.delete(first);
        first = first_word_of_lane(lane);
      end
      if ($isunknown(valid)) begin
        fail($sformatf("sol_out_valid[%0d]", lane), "unknown after reset");
        continue;
      end
      if (quiet) begin
        if (valid) fail($sformatf("sol_out_valid[%0d]", lane), "high while the core is in reset");
        continue;
      end
      if (valid) begin
        word_t word;
        int latency;
        if (first < 0) begin
          fail($sformatf("sol_out_valid[%0d]", lane), $sformatf("current of pole %0d with no word in flight", pole));
          continue;
        end
        word = output_words[first];
        output_words.delete(first);
        latency = edge_number - word.sample_edge;
        if (!word.optional && latency > worst_latency) worst_latency = latency;
        if (latency != LATENCY && !word.optional)
          fail($sformatf("sol_out_valid[%0d]", lane), $sformatf("word of pole %0d sampled at edge %0d shown after %0d cycles, not %0d",
                                                           word.pole, word.sample_edge, latency, LATENCY));
        if (pole !== 6'(word.pole))
          fail($sformatf("sol_out_pole[%0d]", lane), $sformatf("pole %0d, expected %0d (word sampled at edge %0d)",
                                                          pole, word.pole, word.sample_edge));
        if (word.bad) begin
          if (current !== QNAN)
            fail($sformatf("sol_out_cur[%0d]", lane), $sformatf("%h for bad pole %0d, expected quiet NaN", current, word.pole));
        end else if (word.dual) begin
          if (current === word.current) dual_outcome[longint'(word.sample_edge) * 4 + lane] = 1;
          else if (current === word.current_alternative) dual_outcome[longint'(word.sample_edge) * 4 + lane] = 2;
          else begin
            dual_outcome[longint'(word.sample_edge) * 4 + lane] = 0;
            fail($sformatf("sol_out_cur[%0d]", lane), $sformatf("pole %0d sampled at edge %0d: %h, expected %h or %h",
                                                           word.pole, word.sample_edge, current, word.current,
                                                           word.current_alternative));
          end
        end else if (current !== word.current) begin
          fail($sformatf("sol_out_cur[%0d]", lane), $sformatf("pole %0d sampled at edge %0d (V %h, R %h): %h, expected %h",
                                                         word.pole, word.sample_edge, word.voltage, word.resistance,
                                                         current, word.current));
        end
        if (!word.bad) step_last_output[word.step] = edge_number;
        currents_checked++;
      end else if (first >= 0) begin
        if (!output_words[first].optional && output_words[first].sample_edge + LATENCY == edge_number)
          fail($sformatf("sol_out_valid[%0d]", lane), $sformatf("no current for pole %0d sampled at edge %0d",
                                                           output_words[first].pole, output_words[first].sample_edge));
        if (output_words[first].sample_edge + LATENCY_BOUND < edge_number) begin
          fail($sformatf("sol_out_valid[%0d]", lane), $sformatf("pole %0d sampled at edge %0d never came out",
                                                           output_words[first].pole, output_words[first].sample_edge));
          output_words.delete(first);
        end
      end
    end
  endfunction

  function automatic void check_playback_outputs(input int edge_number, input bit running, input bit quiet);
    logic valid;
    logic [63:0] data;
    bit any_pending;
    valid = amp_pb_valid;
    data = amp_pb_data;
    if ($isunknown(valid)) begin
      fail("amp_pb_valid", "unknown after reset");
      pb_previous_valid = 1'b0;
      return;
    end
    if (quiet) begin
      if (valid) fail("amp_pb_valid", "high while the core is in reset");
      pb_previous_valid = 1'b0;
      return;
    end
    if (!running) begin
      pb_previous_valid = 1'b0;
      return;
    end
    if (pb_previous_valid && applied_ready) begin
      playback_take(edge_number, pb_previous_data);
    end else if (pb_previous_valid) begin
      if (!valid) fail("amp_pb_valid", "offered sample withdrawn before it was taken");
      else if (data !== pb_previous_data)
        fail("amp_pb_data", $sformatf("offered sample changed from %h to %h before it was taken", pb_previous_data, data));
    end
    if (valid && !playback_lost) begin
      any_pending = 1'b0;
      foreach (hypotheses[index]) any_pending = any_pending | (hypotheses[index].pending_sample.size() > 0);
      if (!any_pending) begin
        fail("amp_pb_valid", $sformatf("sample %h offered with no step to send", data));
        playback_lost = 1'b1;
      end
    end
    pb_previous_valid = valid;
    pb_previous_data = data;
  endfunction

  // Plain summaries of the readings for the run's tasks
  function automatic void playback_summary();
    playback_all_dropped = 1'b1;
    playback_none_dropped = 1'b1;
    playback_any_pending = 1'b0;
    playback_some_done = 1'b0;
    playback_max_dropped = 0;
    playback_first_pending = 0;
    playback_queue_empty = playback_queue.size() == 0;
    foreach (hypotheses[index]) begin
      playback_all_dropped = playback_all_dropped & hypotheses[index].status_dropped;
      playback_none_dropped = playback_none_dropped & !hypotheses[index].status_dropped;
      playback_any_pending = playback_any_pending | (hypotheses[index].pending_sample.size() > 0);
      playback_some_done = playback_some_done | (hypotheses[index].pending_sample.size() == 0);
      if (hypotheses[index].dropped_count > playback_max_dropped) playback_max_dropped = hypotheses[index].dropped_count;
      if (index == 0) playback_first_pending = hypotheses[index].pending_sample.size();
    end
  endfunction

  function automatic void playback_requests();
    playback_hypothesis kept [$];
    string counts;
    if (playback_dropped_check_request) begin
      playback_dropped_check_request = 1'b0;
      kept.delete();
      counts = "";
      foreach (hypotheses[index]) begin
        counts = {counts, $sformatf(" %0d", hypotheses[index].dropped_count)};
        if (32'(saturate16(hypotheses[index].dropped_count)) == 32'(playback_dropped_check_value)) kept.push_back(hypotheses[index]);
      end
      if (kept.size() == 0 && !playback_lost)
        fail("PB_DROPPED", $sformatf("%s: %0d, expected one of%s", playback_dropped_check_label, playback_dropped_check_value, counts));
      else if (kept.size() > 0) hypotheses = kept;
    end
    if (playback_late_check_request) begin
      playback_late_check_request = 1'b0;
      kept.delete();
      counts = "";
      foreach (hypotheses[index]) begin
        counts = {counts, $sformatf(" %0d (steps dropped at their first strobe:", playback_late(hypotheses[index]) - late_base)};
        foreach (hypotheses[index].first_dropped[step])
          counts = {counts, $sformatf(" %0d with %0d samples", step, pb_step_samples.exists(step) ? pb_step_samples[step] : 0)};
        counts = {counts, ")"};
        if (saturate16(playback_late(hypotheses[index]) - late_base) == 16'(playback_late_check_value))
          kept.push_back(hypotheses[index]);
      end
      if (kept.size() == 0 && !playback_lost)
        fail("PB_LATE", $sformatf("%s: %0d, expected one of%s", playback_late_check_label, playback_late_check_value, counts));
      else if (kept.size() > 0) hypotheses = kept;
    end
    if (playback_clear_late_request) begin
      playback_clear_late_request = 1'b0;
      if (hypotheses.size() > 0) late_base = playback_late(hypotheses[0]);
    end
    if (playback_drained_request) begin
      playback_drained_request = 1'b0;
      kept.delete();
      foreach (hypotheses[index]) if (hypotheses[index].pending_sample.size() == 0) kept.push_back(hypotheses[index]);
      if (kept.size() > 0) hypotheses = kept;
    end
    if (playback_select_request) begin
      playback_select_request = 1'b0;
      playback_select_accepted(playback_select_value);
    end
    if (playback_clear_status_request) begin
      playback_clear_status_request = 1'b0;
      foreach (hypotheses[index]) hypotheses[index].status_dropped = 1'b0;
    end
    if (playback_clear_count_request) begin
      playback_clear_count_request = 1'b0;
      foreach (hypotheses[index]) hypotheses[index].dropped_count = 0;
    end
  endfunction

  function automatic void core_tick_body();
    bit in_reset;
    bit quiet;
    bit running;
    tick = core_edge;
    playback_requests();
    in_reset = !reset_samples[1];
    quiet = !reset_samples[1] && !reset_samples[2] && !reset_samples[3];
    running = reset_samples[1] && reset_samples[2];
    if (in_reset && !model_in_reset) begin
      model_core_reset(tick);
      model_in_reset = 1'b1;
      checks_on = 1'b1;
    end
    if (!in_reset) model_in_reset = 1'b0;
    if (checks_on) begin
      check_solver_outputs(tick, quiet);
      check_playback_outputs(tick, running, quiet);
    end
    if (running) model_advance(tick);
    drive_inputs(tick + 1);
    playback_summary();
  endfunction

  always @(negedge clk) begin
    if (started) begin
      core_tick_body();
      -> core_tick_done;
    end
  end

  // ==========================================================================
  // Ring: byte stream, pass-through check and the host
  // ==========================================================================

  function automatic void ring_tick_body();
    bit taken;
    bit in_reset;
    ring_byte_t shown;
    ring_tick = ring_edge;
    taken = ring_reset_samples[1] && ring_reset_samples[2];
    in_reset = !ring_reset_samples[1] && !ring_reset_samples[2];
    if (!ring_reset_samples[1]) ring_checks_on = 1'b1;

    // the byte driven at the last tick was sampled at this edge
    for (int index = 3; index > 0; index--) begin
      ring_history[index] = ring_history[index-1];
      ring_history_taken[index] = ring_history_taken[index-1];
      ring_history_edge[index] = ring_history_edge[index-1];
    end
    ring_history[0] = ring_driven;
    ring_history_taken[0] = taken && ring_driven_valid;
    ring_history_edge[0] = ring_tick;

    if (ring_delay == 0) begin
      if (ring_checks_on && ring_history_taken[3] && ring_history[3].tag < 0 && ring_history[2].tag < 0
          && ring_history[1].tag < 0 && ring_history[0].tag < 0) begin
        for (int delay = 1; delay <= 3; delay++) if (ring_dout === ring_history[delay-1].data) ring_delay_votes[delay]++;
        ring_delay_samples++;
        if (ring_delay_samples == 12) begin
          ring_delay = RING_DELAY;
          for (int delay = 3; delay >= 1; delay--) if (ring_delay_votes[delay] == 12) ring_delay = delay;
          if (ring_delay != RING_DELAY || ring_delay_votes[RING_DELAY] != 12)
            fail("ring_dout", $sformatf("a byte sampled at one edge is shown %0d edges later, not %0d (votes %0d %0d %0d)",
                                        ring_delay, RING_DELAY, ring_delay_votes[1], ring_delay_votes[2], ring_delay_votes[3]));
        end
      end
    end else begin
      shown = ring_history[ring_delay-1];
      if (ring_checks_on && in_reset) begin
        if (ring_frame_out !== 1'b0) fail("ring_frame_out", "high while the ring slave is in reset");
      end else if (ring_checks_on && ring_history_taken[ring_delay-1] && taken) begin
        if (ring_frame_out !== shown.frame)
          fail("ring_frame_out", $sformatf("%b %0d ring cycles after frame marker %b", ring_frame_out, ring_delay, shown.frame));
        if (((ring_dout ^ shown.expected) & shown.mask) != 0 || $isunknown(ring_dout & shown.mask))
          fail("ring_dout", $sformatf("%h %0d ring cycles after byte %h, expected %h (mask %h, frame tag %0d)", ring_dout,
                                      ring_delay, shown.data, shown.expected, shown.mask, shown.tag));
      end
      if (shown.tag >= 0) begin
        ring_observed[shown.tag] = ring_history_taken[ring_delay-1] ? ring_dout : 8'hXX;
        ring_observed_core_edge[shown.tag] = core_edge_at_ring[ring_history_edge[ring_delay-1] % 256];
      end
    end

    if (ring_queue.size() > 0) begin
      ring_driven = ring_queue.pop_front();
    end else begin
      ring_driven.frame = 1'b0;
      ring_driven.data = 8'(random_next());
      ring_driven.expected = ring_driven.data;
      ring_driven.mask = 8'hFF;
      ring_driven.tag = -1;
    end
    ring_driven_valid = 1'b1;
    ring_din = ring_driven.data;
    ring_frame_in = ring_driven.frame;
  endfunction

  always @(negedge ring_clk) begin
    if (started) begin
      ring_tick_body();
      -> ring_tick_done;
    end
  end

  // Send one frame and collect what the slave shows for each byte
  task automatic ring_frame(input logic [7:0] frame_bytes [9], input int length, output logic [7:0] seen [9]);
    int tags [9];
    bit target;
    while (ring_lock) @(ring_tick_done);
    ring_lock = 1'b1;
    target = frame_bytes[0] == 8'h00;
    for (int index = 0; index < length; index++) begin
      ring_byte_t item;
      item.frame = 1'b1;
      item.data = frame_bytes[index];
      item.expected = frame_bytes[index];
      item.mask = 8'hFF;
      item.tag = ring_tag_next;
      tags[index] = ring_tag_next;
      ring_tag_next++;
      ring_bytes_sent++;
      if (index == 0) item.expected = frame_bytes[0] - 8'd1;
      if (target && index >= 4 && index <= 7 && frame_bytes[1] != COMMAND_WRITE) item.mask = 8'h00;
      if (target && index == 8) item.mask = 8'h00;
      ring_queue.push_back(item);
    end
    begin
      ring_byte_t gap;
      gap.frame = 1'b0;
      gap.data = 8'(random_next());
      gap.expected = gap.data;
      gap.mask = 8'hFF;
      gap.tag = -1;
      ring_queue.push_back(gap);
    end
    while (!ring_observed.exists(tags[length-1])) @(ring_tick_done);
    for (int index = 0; index < 9; index++) seen[index] = 8'h00;
    for (int index = 0; index < length; index++) begin
      seen[index] = ring_observed[tags[index]];
      ring_observed.delete(tags[index]);
    end
    host_frame_core_edge = ring_observed_core_edge[tags[length-1]];
    ring_lock = 1'b0;
  endtask

  // Core reset as the ring side sees it at the edge that acts on B8: 1 in reset, 0 running, 2 either
  function automatic int core_reset_view();
    if (core_reset_at_ring[2:0] == 3'b111) return 1;
    if (core_reset_at_ring[6:0] == 0 && rst_n === 1'b1) return 0;
    return 2;
  endfunction

  function automatic void check_status_common(input logic [7:0] status, input logic [7:0] command, input int reset_view,
                                              input string label);
    if (status[RING_PRESENT] !== 1'b1) fail("ring_dout B8", $sformatf("%s: PRESENT clear in status %h", label, status));
    if (status[RING_BAD_COMMAND] !== (command > 8'h02))
      fail("ring_dout B8", $sformatf("%s: BAD_COMMAND %b for command %h", label, status[RING_BAD_COMMAND], command));
    if (reset_view == 1 && status[RING_CORE_RESET] !== 1'b1)
      fail("ring_dout B8", $sformatf("%s: CORE_RESET clear while the core is in reset", label));
    if (reset_view == 0 && status[RING_CORE_RESET] !== 1'b0)
      fail("ring_dout B8", $sformatf("%s: CORE_RESET set with the core running", label));
  endfunction

  // One status frame; returns the status byte and the data bytes
  task automatic ring_status(input string label, output logic [7:0] status, output logic [31:0] data);
    logic [7:0] frame_bytes [9];
    logic [7:0] seen [9];
    int reset_view;
    int resets_before;
    frame_bytes = '{8'h00, COMMAND_STATUS, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    resets_before = ring_reset_count;
    ring_frame(frame_bytes, 9, seen);
    reset_view = core_reset_view();
    status = seen[8];
    data = {seen[4], seen[5], seen[6], seen[7]};
    if (ring_reset_count != resets_before || !ring_rst_n) return;
    check_status_common(status, COMMAND_STATUS, reset_view, label);
    if (status[RING_ACCEPTED] !== 1'b0) fail("ring_dout B8", $sformatf("%s: ACCEPTED set on a status frame", label));
    if (status[RING_BUSY] !== 1'b0) fail("ring_dout B8", $sformatf("%s: BUSY set on a status frame", label));
  endtask

  // Read or write one word over the ring and follow it to its end
  task automatic host_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] write_data,
                             input int flags, input string label, output logic [31:0] read_data, output int outcome);
    logic [7:0] frame_bytes [9];
    logic [7:0] seen [9];
    logic [7:0] status;
    int reset_view;
    int attempts;
    bit accepted;
    string name;
    int resets_before;
    name = $sformatf("%s %s %h", label, command == COMMAND_WRITE ? "write" : "read", address);
    read_data = 32'h0;
    outcome = OUTCOME_NOT_STARTED;
    attempts = 0;
    resets_before = ring_reset_count;
    forever begin
      frame_bytes = '{8'h00, command, address[15:8], address[7:0], write_data[31:24], write_data[23:16],
                      write_data[15:8], write_data[7:0], 8'h00};
      ring_frame(frame_bytes, 9, seen);
      if (ring_reset_count != resets_before || !ring_rst_n) begin
        host_access_state = ACCESS_IDLE;
        outcome = OUTCOME_NOT_STARTED;
        return;
      end
      reset_view = core_reset_view();
      status = seen[8];
      check_status_common(status, command, reset_view, name);
      if (command > 8'h02) begin
        if (status[RING_ACCEPTED]) fail("ring_dout B8", $sformatf("%s: bad command accepted", name));
        outcome = OUTCOME_BAD_COMMAND;
        return;
      end
      if (command == COMMAND_READ && host_last_read_known && {seen[4], seen[5], seen[6], seen[7]} !== host_last_read)
        fail("ring_dout B4-B7", $sformatf("%s: read frame carries %h, last completed read was %h", name,
                                          {seen[4], seen[5], seen[6], seen[7]}, host_last_read));
      accepted = status[RING_ACCEPTED];
      if (reset_view == 1 && accepted) fail("ring_dout B8", $sformatf("%s: accepted while the core is in reset", name));
      if (reset_view == 0 && host_access_state == ACCESS_IDLE && (!accepted || status[RING_BUSY]))
        fail("ring_dout B8", $sformatf("%s: status %h, expected ACCEPTED with no access in progress", name, status));
      if (reset_view == 0 && host_access_state == ACCESS_PENDING && (accepted || !status[RING_BUSY]))
        fail("ring_dout B8", $sformatf("%s: status %h, expected BUSY with an access in progress", name, status));
      if (reset_view == 0 && host_access_state == ACCESS_UNKNOWN && (accepted == status[RING_BUSY]))
        fail("ring_dout B8", $sformatf("%s: status %h, expected exactly one of ACCEPTED and BUSY", name, status));
      if (accepted && status[RING_BUSY]) fail("ring_dout B8", $sformatf("%s: ACCEPTED and BUSY together", name));
      if (accepted && (status[RING_DONE] || status[RING_REFUSED] || status[RING_BAD_ADDRESS]))
        fail("ring_dout B8", $sformatf("%s: accepting frame shows status %h, with DONE, REFUSED or BAD_ADDRESS set", name, status));
      if (accepted) break;
      if (!status[RING_BUSY] || (flags & FLAG_NO_RETRY) != 0) begin
        outcome = OUTCOME_NOT_STARTED;
        return;
      end
      attempts++;
      if (attempts > 200) begin
        fail("ring_dout B8", $sformatf("%s: still BUSY after 200 frames", name));
        return;
      end
    end

    host_access_state = ACCESS_PENDING;
    host_accept_core_edge = host_frame_core_edge;
    host_accept_time = $realtime;
    host_pending_address = address;
    host_pending_data = write_data;
    host_pending_write = command == COMMAND_WRITE;
    host_pending_flags = flags;
    if (command == COMMAND_WRITE && (flags & FLAG_NO_MODEL) == 0) ring_write_accepted(address, write_data);
    if ((flags & FLAG_NO_WAIT) != 0) begin
      host_access_state = ACCESS_UNKNOWN;
      if (command == COMMAND_WRITE && (flags & FLAG_NO_MODEL) == 0) ring_write_done(address, write_data);
      outcome = OUTCOME_DONE;
      return;
    end
    if ((flags & FLAG_HOLD) != 0) begin
      outcome = OUTCOME_DONE;
      return;
    end
    host_complete(name, read_data, outcome);
  endtask

  // Status frames until the access in progress ends
  task automatic host_complete(input string name, output logic [31:0] read_data, output int outcome);
    logic [7:0] status;
    logic [31:0] data;
    int polls;
    int flags;
    int resets_before;
    flags = host_pending_flags;
    read_data = 32'h0;
    polls = 0;
    resets_before = ring_reset_count;
    forever begin
      ring_status(name, status, data);
      if (ring_reset_count != resets_before || !ring_rst_n) begin
        host_access_state = ACCESS_IDLE;
        outcome = OUTCOME_NOT_STARTED;
        return;
      end
      polls++;
      if (status[RING_REFUSED]) begin
        if (core_reset_low_time < host_accept_time - 3.0 * ring_period_ns && rst_n === 1'b1)
          fail("ring_dout B8", $sformatf("%s: REFUSED with no core reset since it started", name));
        outcome = OUTCOME_REFUSED;
        host_access_state = ACCESS_IDLE;
        return;
      end
      if (status[RING_DONE]) begin
        if (status[RING_BAD_ADDRESS] !== ((flags & FLAG_BAD_ADDRESS) != 0) && (flags & FLAG_MAY_BE_BAD) == 0)
          fail("ring_dout B8", $sformatf("%s: BAD_ADDRESS %b, expected %b", name, status[RING_BAD_ADDRESS],
                                         (flags & FLAG_BAD_ADDRESS) != 0));
        if (!host_pending_write) begin
          read_data = data;
          host_last_read = data;
          host_last_read_known = 1'b1;
          if (status[RING_BAD_ADDRESS] && data !== 32'h0)
            fail("ring_dout B4-B7", $sformatf("%s: unmapped read returned %h, not 0", name, data));
        end
        if (host_pending_write && (flags & FLAG_NO_MODEL) == 0 && !status[RING_BAD_ADDRESS])
          ring_write_done(host_pending_address, host_pending_data);
        outcome = OUTCOME_DONE;
        host_access_state = ACCESS_IDLE;
        return;
      end
      if (host_last_read_known && data !== host_last_read)
        fail("ring_dout B4-B7", $sformatf("%s: status frame carries %h before completion, last completed read was %h",
                                          name, data, host_last_read));
      if ((flags & FLAG_PROMPT) != 0 && polls == 1 && rst_n === 1'b1 && core_reset_low_time < host_accept_time)
        fail("ring_dout B8", $sformatf("%s: not DONE at the first status frame (status %h)", name, status));
      if (polls > 400) begin
        fail("ring_dout B8", $sformatf("%s: not DONE after 400 status frames", name));
        host_access_state = ACCESS_UNKNOWN;
        outcome = OUTCOME_NOT_STARTED;
        return;
      end
    end
  endtask

  // Wait for an access sent without waiting
  task automatic host_sync(input string label);
    logic [7:0] status;
    logic [31:0] data;
    int polls;
    if (host_access_state == ACCESS_IDLE) return;
    polls = 0;
    forever begin
      ring_status(label, status, data);
      if (status[RING_DONE] || status[RING_REFUSED]) break;
      polls++;
      if (polls > 400) begin
        fail("ring_dout B8", $sformatf("%s: not DONE after 400 status frames", label));
        break;
      end
    end
    if (status[RING_BAD_ADDRESS]) fail("ring_dout B8", $sformatf("%s: BAD_ADDRESS on a bulk write", label));
    host_access_state = ACCESS_IDLE;
  endtask

  task automatic host_call(input int kind, input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           input int flags, input string label, input logic [7:0] hop, output logic [31:0] read_data,
                           output int outcome);
    int ticket;
    ticket = host_issued;
    host_issued++;
    host_requests.push_back('{kind, command, address, data, flags, label, hop});
    -> host_request_event;
    while (host_finished <= ticket) @(host_finished_event);
    read_data = host_result_data;
    outcome = host_result_outcome;
  endtask

  task automatic host_process();
    host_request_t request;
    logic [7:0] frame_bytes [9];
    forever begin
      while (host_requests.size() == 0) @(host_request_event);
      request = host_requests.pop_front();
      host_result_data = 32'h0;
      host_result_outcome = OUTCOME_DONE;
      case (request.kind)
        REQUEST_ACCESS: host_access(request.command, request.address, request.data, request.flags, request.label,
                                    host_result_data, host_result_outcome);
        REQUEST_COMPLETE: host_complete(request.label, host_result_data, host_result_outcome);
        REQUEST_SYNC: host_sync(request.label);
        default: begin
          frame_bytes = '{request.hop, request.command, request.address[15:8], request.address[7:0], request.data[31:24],
                          request.data[23:16], request.data[15:8], request.data[7:0], 8'h00};
          ring_frame(frame_bytes, request.flags, host_seen);
        end
      endcase
      host_finished++;
      -> host_finished_event;
    end
  endtask

  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] write_data,
                             input int flags, input string label, output logic [31:0] read_data, output int outcome);
    host_call(REQUEST_ACCESS, command, address, write_data, flags, label, 8'h00, read_data, outcome);
  endtask

  task automatic ring_complete(input string name, output logic [31:0] read_data, output int outcome);
    host_call(REQUEST_COMPLETE, 8'h00, 16'h0, 32'h0, 0, name, 8'h00, read_data, outcome);
  endtask

  task automatic ring_sync(input string label);
    logic [31:0] ignored;
    int outcome;
    host_call(REQUEST_SYNC, 8'h00, 16'h0, 32'h0, 0, label, 8'h00, ignored, outcome);
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input int flags = FLAG_PROMPT,
                            input string label = "");
    logic [31:0] ignored;
    int outcome;
    ring_access(COMMAND_WRITE, address, data, flags, label, ignored, outcome);
    if (outcome != OUTCOME_DONE) fail("ring", $sformatf("%s write %h did not complete (outcome %0d)", label, address, outcome));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, input int flags = FLAG_PROMPT,
                           input string label = "");
    int outcome;
    ring_access(COMMAND_READ, address, 32'h0, flags, label, data, outcome);
    if (outcome != OUTCOME_DONE) fail("ring", $sformatf("%s read %h did not complete (outcome %0d)", label, address, outcome));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string label);
    logic [31:0] data;
    ring_read(address, data, FLAG_PROMPT, label);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("register %h", address), $sformatf("%s: read %h, expected %h (mask %h)", label, data, expected, mask));
  endtask

  task automatic memory_write(input logic [15:0] address, input logic [63:0] data, input int flags = 0,
                              input string label = "");
    if (!host_wdata_hi_known || host_wdata_hi !== data[63:32]) begin
      ring_write(ADDRESS_WDATA_HI, data[63:32], flags | FLAG_PROMPT, label);
    end
    ring_write(address, data[31:0], flags, label);
  endtask

  task automatic memory_read(input logic [15:0] address, output logic [63:0] data, input int flags = 0,
                             input string label = "");
    logic [31:0] low;
    logic [31:0] high;
    ring_read(address, low, flags, label);
    ring_read(ADDRESS_RDATA_HI, high, FLAG_PROMPT, label);
    data = {high, low};
  endtask

  // ==========================================================================
  // What a ring write does to the model
  // ==========================================================================

  function automatic void ring_write_accepted(input logic [15:0] address, input logic [31:0] data);
    if (address == ADDRESS_PB_SELECT_LOW) begin
      playback_select_request = 1'b1;
      playback_select_value = {model_pb_select[47:32], data};
    end
    if (address == ADDRESS_PB_SELECT_HIGH) begin
      playback_select_request = 1'b1;
      playback_select_value = {data[15:0], model_pb_select[31:0]};
    end
    if (address == ADDRESS_CONTROL) seq_run_cycle_pending = cycle_count;
  endfunction

  function automatic void ring_write_done(input logic [15:0] address, input logic [31:0] data);
    int lane;
    int entry;
    int pole;
    logic [63:0] wide;
    wide = {host_wdata_hi, data};
    if (address == ADDRESS_STATUS) begin
      model_status = model_status & ~data[7:0];
      model_status_maybe = model_status_maybe & ~data[7:0];
      if (data[STATUS_PB_DROPPED]) playback_clear_status_request = 1'b1;
      if (data[STATUS_PB_LATE]) late_status_cleared = 1'b1;
    end else if (address == ADDRESS_WDATA_HI) begin
      host_wdata_hi = data;
      host_wdata_hi_known = 1'b1;
    end else if (address == ADDRESS_G_OPEN) begin
      model_g_open = data;
    end else if (address == ADDRESS_G_EXT) begin
      model_g_ext = data;
    end else if (address == ADDRESS_G_MIN) begin
      model_g_min = data;
    end else if (address == ADDRESS_BAD_POLE_COUNT) begin
      model_bad_pole_count = 0;
    end else if (address == ADDRESS_HAZARD_COUNT) begin
      model_hazard_low = 0;
      model_hazard_high = 0;
    end else if (address == ADDRESS_CONTROL) begin
      if (data[0] && !model_run) begin
        model_run = 1'b1;
        seq_next_edge = tick + 1;
        seq_chain_break = 1'b1;
        seq_from_run = 1'b1;
        seq_run_cycle_low = seq_run_cycle_pending;
      end else if (!data[0]) begin
        model_run = 1'b0;
      end
    end else if (address == ADDRESS_SEQ_POINTER) begin
      model_seq_pointer = int'(data[7:0]);
    end else if (address == ADDRESS_CONFLICT_COUNT) begin
      model_conflict_count = 0;
    end else if (address >= ADDRESS_OPEN_DELAY && address < ADDRESS_OPEN_DELAY + 16) begin
      model_open_delay[address - ADDRESS_OPEN_DELAY] = data[15:0];
    end else if (address >= ADDRESS_CLOSE_DELAY && address < ADDRESS_CLOSE_DELAY + 16) begin
      model_close_delay[address - ADDRESS_CLOSE_DELAY] = data[15:0];
    end else if (address == ADDRESS_CONTACT_RPTR) begin
      contact_rptr_model = int'(data[7:0]);
      contact_occupancy = (contact_wptr_model - contact_rptr_model + 256) % 256;
    end else if (address == ADDRESS_ARC_RPTR) begin
      arc_rptr_model = int'(data[7:0]);
      arc_occupancy = (arc_wptr_model - arc_rptr_model + 256) % 256;
    end else if (address == ADDRESS_CONTACT_LOST) begin
      model_contact_lost = 0;
    end else if (address == ADDRESS_ARC_LOST) begin
      model_arc_lost = 0;
    end else if (address == ADDRESS_PB_SELECT_LOW || address == ADDRESS_PB_SELECT_HIGH) begin
      playback_select_done();
    end else if (address == ADDRESS_PB_DROPPED) begin
      playback_clear_count_request = 1'b1;
    end else if (address == ADDRESS_PB_LATE) begin
      playback_clear_late_request = 1'b1;
      late_status_cleared = 1'b1;
    end else if (address >= ADDRESS_POLE_G && address < ADDRESS_POLE_G + 2 * POLES) begin
      pole = int'(address - ADDRESS_POLE_G) / 2;
      if (address[0]) pole_state[pole].param_set = data[4];
      else pole_state[pole].g = data;
      pole_epoch[pole]++;
      mark_reads_ambiguous(pole);
    end else if (address >= ADDRESS_PARAMETERS && address < ADDRESS_PARAMETERS + 16'h0200 * LANES) begin
      lane = int'(address - ADDRESS_PARAMETERS) / 512;
      entry = int'(address[7:0]);
      if (!host_wdata_hi_known) fail("bench", "memory write with WDATA_HI unknown");
      if (address[8]) begin
        param_b[lane][entry] = wide;
        param_b_known[lane][entry] = 1'b1;
      end else begin
        param_a[lane][entry] = wide;
        param_a_known[lane][entry] = 1'b1;
      end
    end else if (address >= ADDRESS_EVENT_LIST && address < ADDRESS_EVENT_LIST + 256) begin
      event_list[address[7:0]] = wide;
      event_known[address[7:0]] = 1'b1;
    end
    if (address >= 16'h1000) memory_mirror[int'(address)] = wide;
  endfunction

  // ==========================================================================
  // Checks over the ring
  // ==========================================================================

  task automatic check_contact_history(input string label);
    logic [31:0] pointer;
    logic [63:0] entry;
    history_expect_t observed [$];
    int observed_cycle [$];
    bit matched [$];
    int count;
    ring_read(ADDRESS_CONTACT_WPTR, pointer, FLAG_PROMPT, label);
    if (pointer !== 32'(contact_wptr_model))
      fail("CONTACT_WPTR", $sformatf("%s: %0d, expected %0d", label, pointer, contact_wptr_model));
    count = (int'(pointer[7:0]) - contact_rptr_model + 256) % 256;
    for (int index = 0; index < count; index++) begin
      history_expect_t item;
      memory_read(ADDRESS_CONTACT_HISTORY + 16'((contact_rptr_model + index) % 256), entry, 0, label);
      item.step = int'(entry[63:32]);
      item.cycle_low = int'(entry[31:23]);
      item.cycle_high = item.cycle_low;
      item.index = int'(entry[22:17]);
      item.kinds = entry[7:0];
      if (entry[16:8] != 0) fail("contact history", $sformatf("%s: entry %0d has bits 16:8 set (%h)", label, index, entry));
      if (verbose) note($sformatf("%s: contact entry %0d breaker %0d kinds %b step %0d cycle %0d", label, index, item.index,
                                  item.kinds, item.step, item.cycle_low));
      observed.push_back(item);
      contact_entries_checked++;
    end
    foreach (contact_expected[index]) begin
      matched.push_back(1'b0);
      observed_cycle.push_back(-1);
    end
    foreach (observed[index]) begin
      int found;
      found = -1;
      foreach (contact_expected[candidate]) begin
        if (found < 0 && !matched[candidate] && contact_expected[candidate].index == observed[index].index
            && contact_group(contact_expected[candidate].kinds) == contact_group(observed[index].kinds))
          found = candidate;
      end
      if (found < 0) begin
        fail("contact history", $sformatf("%s: unexpected entry %0d: breaker %0d kinds %b step %0d cycle %0d", label, index,
                                          observed[index].index, observed[index].kinds, observed[index].step,
                                          observed[index].cycle_low));
        continue;
      end
      matched[found] = 1'b1;
      observed_cycle[found] = observed[index].cycle_low;
      if (observed[index].kinds !== contact_expected[found].kinds || observed[index].step != contact_expected[found].step
          || observed[index].cycle_low < contact_expected[found].cycle_low
          || observed[index].cycle_low > contact_expected[found].cycle_high)
        fail("contact history", $sformatf("%s: entry %0d breaker %0d: kinds %b step %0d cycle %0d, expected kinds %b step %0d cycle %0d..%0d",
                                          label, index, observed[index].index, observed[index].kinds, observed[index].step,
                                          observed[index].cycle_low, contact_expected[found].kinds, contact_expected[found].step,
                                          contact_expected[found].cycle_low, contact_expected[found].cycle_high));
    end
    foreach (contact_expected[index]) begin
      if (!matched[index])
        fail("contact history", $sformatf("%s: missing entry breaker %0d kinds %b step %0d cycle %0d", label,
                                          contact_expected[index].index, contact_expected[index].kinds,
                                          contact_expected[index].step, contact_expected[index].cycle_low));
    end

    // same group and timestamp: lowest breaker first
    foreach (observed[later]) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        if (contact_group(observed[earlier].kinds) == contact_group(observed[later].kinds)
            && observed[earlier].step == observed[later].step && observed[earlier].cycle_low == observed[later].cycle_low
            && observed[earlier].index > observed[later].index)
          fail("contact history", $sformatf("%s: breaker %0d written before breaker %0d for one timestamp", label,
                                            observed[earlier].index, observed[later].index));
      end
    end

    // list actions that were due together act two cycles apart
    foreach (contact_expected[first]) begin
      foreach (contact_expected[second]) begin
        if (contact_expected[first].chain >= 0 && contact_expected[first].chain == contact_expected[second].chain
            && second > first && matched[first] && matched[second]
            && contact_expected[first].step == contact_expected[second].step && observed_cycle[second] < 511
            && observed_cycle[second] - observed_cycle[first]
               != 2 * (contact_expected[second].chain_position - contact_expected[first].chain_position))
          fail("contact history", $sformatf("%s: list actions %0d apart in the list (breakers %0d and %0d) logged at cycles %0d and %0d",
                                            label, contact_expected[second].chain_position - contact_expected[first].chain_position,
                                            contact_expected[first].index, contact_expected[second].index,
                                            observed_cycle[first], observed_cycle[second]));
      end
    end

    contact_expected.delete();
    ring_write(ADDRESS_CONTACT_RPTR, pointer & 32'hFF, FLAG_PROMPT, label);
    check_register(ADDRESS_CONTACT_LOST, 32'(saturate16(model_contact_lost)), 32'hFFFFFFFF, {label, " CONTACT_LOST"});
  endtask

  // Entry count and losses alone, for runs whose contact entries other runs check one by one
  task automatic count_contact_history(input string label);
    logic [31:0] pointer;
    ring_read(ADDRESS_CONTACT_WPTR, pointer, FLAG_PROMPT, label);
    if (pointer !== 32'(contact_wptr_model))
      fail("CONTACT_WPTR", $sformatf("%s: %0d, expected %0d", label, pointer, contact_wptr_model));
    contact_expected.delete();
    ring_write(ADDRESS_CONTACT_RPTR, pointer & 32'hFF, FLAG_PROMPT, label);
    check_register(ADDRESS_CONTACT_LOST, 32'(saturate16(model_contact_lost)), 32'hFFFFFFFF, {label, " CONTACT_LOST"});
  endtask

  task automatic check_arc_history(input string label);
    logic [31:0] pointer;
    logic [63:0] entry;
    int position [LANES];
    int count;
    ring_read(ADDRESS_ARC_WPTR, pointer, FLAG_PROMPT, label);
    if (pointer !== 32'(arc_wptr_model)) fail("ARC_WPTR", $sformatf("%s: %0d, expected %0d", label, pointer, arc_wptr_model));
    count = (int'(pointer[7:0]) - arc_rptr_model + 256) % 256;
    for (int lane = 0; lane < LANES; lane++) position[lane] = 0;
    for (int index = 0; index < count; index++) begin
      int pole;
      int lane;
      int found;
      history_expect_t expected;
      memory_read(ADDRESS_ARC_HISTORY + 16'((arc_rptr_model + index) % 256), entry, 0, label);
      pole = int'(entry[22:17]);
      lane = pole % LANES;
      if (entry[16:8] != 0) fail("arc history", $sformatf("%s: entry %0d has bits 16:8 set (%h)", label, index, entry));
      if (verbose) note($sformatf("%s: arc entry %0d pole %0d kinds %b step %0d cycle %0d", label, index, pole, entry[7:0],
                                  entry[63:32], entry[31:23]));

      // entries of one lane keep their order; lanes interleave as the recorder takes them
      found = -1;
      for (int candidate = position[lane]; candidate < arc_expected.size() && found < 0; candidate++)
        if (arc_expected[candidate].index % LANES == lane) found = candidate;
      if (found < 0) begin
        fail("arc history", $sformatf("%s: unexpected entry %0d: pole %0d kinds %b step %0d cycle %0d", label, index, pole,
                                      entry[7:0], entry[63:32], entry[31:23]));
        continue;
      end
      expected = arc_expected[found];
      position[lane] = found + 1;
      arc_entries_checked++;
      if (pole != expected.index || entry[7:0] !== expected.kinds || int'(entry[63:32]) != expected.step
          || int'(entry[31:23]) != expected.cycle_low)
        fail("arc history", $sformatf("%s: entry %0d: pole %0d kinds %b step %0d cycle %0d, expected pole %0d kinds %b step %0d cycle %0d",
                                      label, index, pole, entry[7:0], entry[63:32], entry[31:23], expected.index,
                                      expected.kinds, expected.step, expected.cycle_low));
    end
    if (count != arc_occupancy)
      fail("arc history", $sformatf("%s: %0d entries, expected %0d", label, count, arc_occupancy));
    arc_expected.delete();
    ring_write(ADDRESS_ARC_RPTR, pointer & 32'hFF, FLAG_PROMPT, label);
    check_register(ADDRESS_ARC_LOST, 32'(saturate16(model_arc_lost)), 32'hFFFFFFFF, {label, " ARC_LOST"});
  endtask

  task automatic check_counters(input string label);
    logic [31:0] value;
    logic [7:0] expected_status;
    logic [7:0] status_mask;
    check_register(ADDRESS_BAD_POLE_COUNT, 32'(saturate16(model_bad_pole_count)), 32'hFFFFFFFF, {label, " BAD_POLE_COUNT"});
    ring_read(ADDRESS_HAZARD_COUNT, value, FLAG_PROMPT, label);
    if (int'(value) < model_hazard_low || int'(value) > model_hazard_high)
      fail("HAZARD_COUNT", $sformatf("%s: %0d, expected %0d to %0d", label, value, model_hazard_low, model_hazard_high));
    check_register(ADDRESS_CONFLICT_COUNT, 32'(saturate16(model_conflict_count)), 32'hFFFFFFFF, {label, " CONFLICT_COUNT"});

    // playback counts pick the readings of the drop rules that fit; the core tick owns them
    ring_read(ADDRESS_PB_DROPPED, value, FLAG_PROMPT, label);
    playback_dropped_check_value = int'(value);
    playback_dropped_check_label = label;
    playback_dropped_check_request = 1'b1;
    ring_read(ADDRESS_PB_LATE, value, FLAG_PROMPT, label);
    playback_late_check_value = int'(value);
    playback_late_check_label = label;
    playback_late_check_request = 1'b1;
    late_count_seen = int'(value);
    wait_ticks(2);

    expected_status = model_status;
    status_mask = ~model_status_maybe;
    expected_status[STATUS_PB_DROPPED] = playback_all_dropped;
    if (!playback_all_dropped && !playback_none_dropped) status_mask[STATUS_PB_DROPPED] = 1'b0;
    expected_status[STATUS_PB_LATE] = late_count_seen > 0;
    if (late_status_cleared) status_mask[STATUS_PB_LATE] = 1'b0;
    check_register(ADDRESS_STATUS, {24'd0, expected_status}, {24'hFFFFFF, status_mask}, {label, " STATUS"});
  endtask

  // ==========================================================================
  // Helpers for the runs
  // ==========================================================================

  // Move off both clocks' edges before changing an asynchronous input
  task automatic settle_off_edges();
    real since_core;
    real since_ring;
    forever begin
      since_core = $realtime - $floor($realtime / (period_ns / 2.0)) * (period_ns / 2.0);
      since_ring = ($realtime - ring_offset_ns) - $floor(($realtime - ring_offset_ns) / (ring_period_ns / 2.0)) * (ring_period_ns / 2.0);
      if (since_core > 0.3 && since_core < period_ns / 2.0 - 0.3 && since_ring > 0.3 && since_ring < ring_period_ns / 2.0 - 0.3)
        break;
      #0.2;
    end
  endtask

  task automatic set_core_reset(input bit level);
    settle_off_edges();
    rst_n = level;
  endtask

  task automatic set_ring_reset(input bit level);
    settle_off_edges();
    if (!level) ring_reset_count++;
    ring_rst_n = level;
  endtask

  // The minimum reset: 50 clk cycles, which also covers 8 ring_clk cycles
  function automatic real minimum_reset_ns();
    real core_length;
    core_length = 50.0 * period_ns;
    return (core_length > 8.0 * ring_period_ns) ? core_length + 0.5 : 8.0 * ring_period_ns + 0.5;
  endfunction

  task automatic pulse_core_reset(input real length_ns);
    set_core_reset(1'b0);
    #(length_ns);
    set_core_reset(1'b1);
  endtask

  task automatic pulse_ring_reset(input real length_ns);
    set_ring_reset(1'b0);
    #(length_ns);
    set_ring_reset(1'b1);
    host_access_state = ACCESS_IDLE;
    host_last_read_known = 1'b0;
    host_wdata_hi_known = 1'b0;
  endtask

  task automatic after_core_reset();
    wait_ticks(4);
    host_wdata_hi_known = 1'b0;
  endtask

  function automatic logic [15:0] parameter_address(input int pole, input int set, input bit low_half);
    return ADDRESS_PARAMETERS + 16'(16'h0200 * (pole % LANES)) + (low_half ? 16'h0100 : 16'h0000)
           + 16'(128 * set + pole / LANES);
  endfunction

  function automatic void realistic_parameters(input int pole);
    real tau;
    parameter_i_th[pole] = real_to_float(1.0 + 9.0 * random_real());
    tau = 1.0e-6 * (10.0 ** (2.0 * random_real()));
    parameter_a[pole] = real_to_float($exp(-2.0e-6 / tau));
    parameter_p_inv[pole] = real_to_float(1.0 / (10.0 ** (3.0 + 2.0 * random_real())));
    parameter_u_inv[pole] = real_to_float(1.0 / (500.0 + 3500.0 * random_real()));
  endfunction

  // Parameter entries, grouped so that WDATA_HI is written once per distinct upper half
  task automatic write_parameters(input logic [47:0] poles, input int set);
    logic [47:0] done;
    done = '0;
    for (int pole = 0; pole < pole_count; pole++) begin
      if (!poles[pole] || done[pole]) continue;
      for (int other = pole; other < pole_count; other++) begin
        if (poles[other] && !done[other] && parameter_i_th[other] == parameter_i_th[pole]) begin
          memory_write(parameter_address(other, set, 1'b0), {parameter_i_th[other], parameter_a[other]}, FLAG_NO_WAIT,
                       "parameters");
          done[other] = 1'b1;
        end
      end
    end
    done = '0;
    for (int pole = 0; pole < pole_count; pole++) begin
      if (!poles[pole] || done[pole]) continue;
      for (int other = pole; other < pole_count; other++) begin
        if (poles[other] && !done[other] && parameter_p_inv[other] == parameter_p_inv[pole]) begin
          memory_write(parameter_address(other, set, 1'b1), {parameter_p_inv[other], parameter_u_inv[other]}, FLAG_NO_WAIT,
                       "parameters");
          done[other] = 1'b1;
        end
      end
    end
    ring_sync("parameters");
  endtask

  task automatic write_event(input int index, input int step, input int action, input int target);
    logic [63:0] entry;
    entry = {32'(step), 20'd0, 4'(action), 2'd0, 6'(target)};
    memory_write(ADDRESS_EVENT_LIST + 16'(index), entry, FLAG_PROMPT, "event list");
  endtask

  // One word per lane per cycle from first_edge, poles in ascending order
  function automatic int schedule_step_words(input int first_edge, input logic [47:0] poles);
    int slot [LANES];
    int last;
    last = first_edge;
    for (int lane = 0; lane < LANES; lane++) slot[lane] = 0;
    for (int pole = 0; pole < pole_count; pole++) begin
      if (!poles[pole]) continue;
      schedule_word(first_edge + slot[pole % LANES], pole % LANES, pole, stimulus_voltage[pole], stimulus_resistance[pole]);
      if (first_edge + slot[pole % LANES] > last) last = first_edge + slot[pole % LANES];
      slot[pole % LANES]++;
    end
    return last;
  endfunction

  task automatic wait_quiet(input int extra);
    bit busy;
    forever begin
      busy = writeback_queue.size() > 0 || word_schedule.size() > 0 || strobe_schedule.size() > 0;
      busy = busy || output_words.size() > 0;
      if (!busy) break;
      @(core_tick_done);
    end
    wait_ticks(extra);
  endtask

  // Let every handed-over step leave with ready held high
  task automatic drain_playback(input int limit);
    ready_percent = 100;
    repeat (limit) begin
      if (!playback_any_pending && playback_queue_empty) break;
      @(core_tick_done);
    end
  endtask

  task automatic check_playback_drained(input string label);
    if (!playback_some_done && !playback_lost)
      fail("amp_pb_valid", $sformatf("%s: %0d samples of handed-over steps never left", label, playback_first_pending));
    playback_drained_request = 1'b1;
    wait_ticks(1);
  endtask

  // A pole's registers. The read lands at an unknown cycle, so it must match the state in some cycle
  // between issuing it and its completion.
  task automatic check_pole(input int pole, input string label, input bit flags_only = 1'b0);
    pole_state_t seen_states [$];
    logic [31:0] value;
    bit fits;
    for (int half = flags_only ? 1 : 0; half < 2; half++) begin
      seen_states.delete();
      seen_states.push_back(pole_state[pole]);
      fork
        ring_read(ADDRESS_POLE_G + 16'(2 * pole + half), value, FLAG_PROMPT, label);
        forever begin
          @(core_tick_done);
          seen_states.push_back(pole_state[pole]);
        end
      join_any
      disable fork;
      seen_states.push_back(pole_state[pole]);
      fits = 1'b0;
      foreach (seen_states[index]) fits = fits | pole_register_fits(seen_states[index], half, value);
      if (!fits)
        fail($sformatf("%s[%0d]", half ? "FLAGS" : "G", pole),
             $sformatf("%s: read %h, expected %h", label, value, half ? pole_flags(seen_states[$]) : seen_states[$].g));
    end
  endtask

  function automatic logic [31:0] pole_flags(input pole_state_t state);
    return {27'd0, state.param_set, state.last_sign, state.sign_valid, state.extinct, state.closed};
  endfunction

  function automatic bit pole_register_fits(input pole_state_t state, input int half, input logic [31:0] value);
    if (half == 0) return value === state.g;
    if (state.sign_valid) return value === pole_flags(state);
    return (value & 32'hFFFFFFF7) === (pole_flags(state) & 32'hFFFFFFF7);
  endfunction

  // A breaker's register, matched against its value in any cycle of the read
  task automatic check_breaker(input int breaker, input string label);
    logic [31:0] value;
    logic [31:0] seen_values [$];
    bit fits;
    seen_values.push_back(breaker_register(breaker));
    fork
      ring_read(ADDRESS_BREAKER + 16'(breaker), value, FLAG_PROMPT, label);
      forever begin
        @(core_tick_done);
        seen_values.push_back(breaker_register(breaker));
      end
    join_any
    disable fork;
    seen_values.push_back(breaker_register(breaker));
    fits = 1'b0;
    foreach (seen_values[index]) fits = fits | breaker_register_fits(seen_values[index], value);
    if (!fits) fail($sformatf("BREAKER[%0d]", breaker), $sformatf("%s: read %h, expected %h", label, value, seen_values[$]));
  endtask

  function automatic logic [31:0] breaker_register(input int breaker);
    return {16'(breaker_timer[breaker]), 14'd0, 2'(breaker_state[breaker])};
  endfunction

  // The timer field counts only while opening or closing
  function automatic bit breaker_register_fits(input logic [31:0] expected, input logic [31:0] value);
    if (expected[1:0] == 2'(BREAKER_OPENING) || expected[1:0] == 2'(BREAKER_CLOSING)) return value === expected;
    return value[15:0] === expected[15:0];
  endfunction

  function automatic void print_figures();
    note($sformatf("%0d currents, %0d playback samples, %0d contact and %0d arc history entries, %0d frame bytes checked",
                   currents_checked, playback_taken, contact_entries_checked, arc_entries_checked, ring_bytes_sent));
    if (worst_latency > 0) $display("FIGURE latency_cycles %0d", worst_latency);
    if (print_step_figure) begin
      foreach (step_word_count[step]) begin
        if (step_word_count[step] == POLES && step_last_output.exists(step)) begin
          if (step_last_output[step] - step_first_sample[step] > worst_step_cycles)
            worst_step_cycles = step_last_output[step] - step_first_sample[step];
        end
      end
      $display("FIGURE step_cycles %0d", worst_step_cycles);
    end
  endfunction

  // ==========================================================================
  // Run 1: sustained full-rate workload
  // ==========================================================================

  task automatic test_workload();
    localparam int STEPS = 23;
    localparam int SPACING = 310;
    real amplitude [POLES];
    real phase [POLES];
    int first;
    print_step_figure = 1'b1;
    check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "workload ID");
    check_register(ADDRESS_CONFIG, 32'(LANES), 32'h00000003, "workload CONFIG");
    for (int pole = 0; pole < pole_count; pole++) begin
      realistic_parameters(pole);
      amplitude[pole] = 10.0 ** (2.5 + 2.0 * random_real());
      phase[pole] = 6.283185307 * random_real();
      stimulus_resistance[pole] = real_to_float(10.0 ** (-0.3 + 1.6 * random_real()));
    end
    write_parameters({POLES{1'b1}}, 0);
    ring_write(ADDRESS_PB_SELECT_LOW, 32'hFFFFFFFF, FLAG_PROMPT, "workload");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h0000FFFF, FLAG_PROMPT, "workload");
    ready_percent = 100;

    // 23 full steps; every breaker trips in the second and separates at the third strobe
    first = tick + 40;
    for (int step = 0; step <= STEPS; step++) begin
      schedule_strobe(first + SPACING * step);
      if (step == STEPS) break;
      for (int pole = 0; pole < pole_count; pole++)
        stimulus_voltage[pole] = real_to_float(amplitude[pole] * $sin(6.283185307 * 3000.0 * 2.0e-6 * step + phase[pole]));
      void'(schedule_step_words(first + SPACING * step + 5, {POLES{1'b1}}));
    end
    schedule_relay(first + SPACING + 150, 16'hFFFF, 16'h0000);
    schedule_relay(first + SPACING + 160, 16'h0000, 16'h0000);

    wait_until_tick(first + SPACING * 10 + 60);
    check_register(ADDRESS_STEP_COUNT, 32'(step_count), 32'hFFFFFFFF, "workload STEP_COUNT in traffic");
    wait_until_tick(first + SPACING * STEPS + HANDOVER_DELAY + 100);
    drain_playback(600);
    check_playback_drained("workload");
    wait_quiet(80);
    check_contact_history("workload");
    check_arc_history("workload");
    check_counters("workload");
    for (int pole = 0; pole < pole_count; pole += 13) check_pole(pole, "workload");
  endtask

  // ==========================================================================
  // Run 2: breaker sequence, conflicts and histories
  // ==========================================================================

  task automatic test_breaker();
    localparam int STEPS = 33;
    localparam int SPACING = 200;
    logic [47:0] poles;
    int first;
    int edge_number;
    poles = 48'h0;
    for (int pole = 6; pole <= 11; pole++) poles[pole] = 1'b1;
    for (int pole = 15; pole <= 17; pole++) poles[pole] = 1'b1;
    for (int pole = 0; pole < pole_count; pole++) begin
      parameter_i_th[pole] = real_to_float(2.0);
      parameter_a[pole] = real_to_float($exp(-2.0));
      parameter_p_inv[pole] = real_to_float(1.0e-3);
      parameter_u_inv[pole] = real_to_float(1.0e-3);
      stimulus_resistance[pole] = real_to_float(2.0 + 0.25 * pole);
    end
    write_parameters(poles, 0);
    ring_write(ADDRESS_OPEN_DELAY + 2, 32'd2, FLAG_PROMPT, "breaker");
    ring_write(ADDRESS_CLOSE_DELAY + 2, 32'd1, FLAG_PROMPT, "breaker");
    ring_write(ADDRESS_CLOSE_DELAY + 3, 32'd3, FLAG_PROMPT, "breaker");
    ring_write(ADDRESS_PB_SELECT_LOW, 32'(poles[31:0]), FLAG_PROMPT, "breaker");
    ready_percent = 100;

    first = tick + 40;
    for (int step = 0; step <= STEPS; step++) begin
      schedule_strobe(first + SPACING * step);
      if (step == STEPS) break;
      for (int pole = 6; pole <= 8; pole++) begin
        if (step < 9) stimulus_voltage[pole] = real_to_float(pole == 7 ? -5000.0 : 5000.0);
        else if (step < 18) stimulus_voltage[pole] = 32'h00000000;
        else stimulus_voltage[pole] = real_to_float(((step / 2) % 2 == 0) ? 4000.0 : -4000.0);
      end
      for (int pole = 9; pole <= 11; pole++) stimulus_voltage[pole] = real_to_float(2000.0);
      for (int pole = 15; pole <= 17; pole++) stimulus_voltage[pole] = real_to_float(((step / 3) % 2 == 0) ? 1000.0 : -1000.0);
      void'(schedule_step_words(first + SPACING * step + 10, poles));
    end

    // breaker 2: trip, open delay of two strobes, separation at strobe 4
    schedule_relay(first + SPACING + 50, 16'h0004, 16'h0000);
    schedule_relay(first + SPACING + 60, 16'h0000, 16'h0000);

    // breaker 3: a trip that acts at the very edge of strobe 2's counters, so strobe 3 separates it
    schedule_relay(first + SPACING * 2 + 2, 16'h0008, 16'h0000);
    schedule_relay(first + SPACING * 2 + 12, 16'h0000, 16'h0000);

    // breaker 5: trip and close in one cycle
    schedule_relay(first + SPACING * 2 + 80, 16'h0020, 16'h0020);
    schedule_relay(first + SPACING * 2 + 90, 16'h0000, 16'h0000);

    // a trip of an open breaker and a close of a closed one; then close and trip of breaker 3 before contacts are made
    schedule_relay(first + SPACING * 6 + 40, 16'h0008, 16'h0080);
    schedule_relay(first + SPACING * 6 + 50, 16'h0000, 16'h0000);
    schedule_relay(first + SPACING * 7 + 40, 16'h0000, 16'h0008);
    schedule_relay(first + SPACING * 7 + 50, 16'h0000, 16'h0000);
    schedule_relay(first + SPACING * 8 + 40, 16'h0008, 16'h0000);
    schedule_relay(first + SPACING * 8 + 50, 16'h0000, 16'h0000);

    // breaker 2: reclose after extinction, contacts made at strobe 20, trip again, separation at strobe 24
    schedule_relay(first + SPACING * 18 + 60, 16'h0000, 16'h0004);
    schedule_relay(first + SPACING * 18 + 70, 16'h0000, 16'h0000);
    schedule_relay(first + SPACING * 21 + 60, 16'h0004, 16'h0000);
    schedule_relay(first + SPACING * 21 + 70, 16'h0000, 16'h0000);

    // all 32 relay inputs rise in one cycle; a second close of breaker 15 finds its entry still pending
    edge_number = first + SPACING * 30 + 100;
    schedule_relay(edge_number, 16'hFFFF, 16'hFFFF);
    schedule_relay(edge_number + 2, 16'hFFFF, 16'h7FFF);
    schedule_relay(edge_number + 3, 16'hFFFF, 16'hFFFF);
    schedule_relay(edge_number + 20, 16'h0000, 16'h0000);

    wait_until_tick(first + SPACING * 2 + 10);
    check_breaker(2, "breaker step 2");
    check_breaker(5, "breaker step 2");
    wait_until_tick(first + SPACING * 3 + 10);
    check_breaker(2, "breaker step 3");
    check_breaker(3, "breaker step 3");
    wait_until_tick(first + SPACING * 7 + 10);
    check_breaker(3, "breaker step 7");
    wait_until_tick(first + SPACING * 17 + 120);
    for (int pole = 6; pole <= 8; pole++) check_pole(pole, "breaker extinguished");
    wait_until_tick(first + SPACING * 20 + 120);
    for (int pole = 6; pole <= 8; pole++) check_pole(pole, "breaker reclosed");
    check_breaker(2, "breaker reclosed");
    wait_until_tick(first + SPACING * 24 + 120);
    for (int pole = 6; pole <= 8; pole++) check_pole(pole, "breaker separated again");
    wait_until_tick(first + SPACING * STEPS + HANDOVER_DELAY + 60);
    drain_playback(300);
    check_playback_drained("breaker");
    wait_quiet(60);
    check_contact_history("breaker");
    check_arc_history("breaker");
    check_counters("breaker");
    for (int breaker = 0; breaker < breaker_count; breaker += 5) check_breaker(breaker, "breaker end");
  endtask

  // ==========================================================================
  // Run 3: playback under back-pressure
  // ==========================================================================

  task automatic test_playback();
    localparam int STEPS = 30;
    localparam int SPACING = 140;
    int first;
    int step_start;
    logic [47:0] poles;
    ring_write(ADDRESS_PB_SELECT_LOW, 32'hFFFFFFFF, FLAG_PROMPT, "playback");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h0000FFFF, FLAG_PROMPT, "playback");
    first = tick + 30;
    ready_percent = 100;
    for (int pole = 0; pole < pole_count; pole++) stimulus_resistance[pole] = real_to_float(1.0 + pole / 8.0);
    for (int step = 0; step <= STEPS; step++) begin
      step_start = first + SPACING * step;
      schedule_strobe(step_start);
      if (step == STEPS) break;
      for (int pole = 0; pole < pole_count; pole++) stimulus_voltage[pole] = real_to_float(1000.0 + 16.0 * step + pole);
      poles = {POLES{1'b1}};
      if (step == 18) poles = 48'h555555555555;
      if (step == 19) begin
        poles[4] = 1'b0;
        schedule_word(step_start + 60, 4 % LANES, 4, real_to_float(-77.0), stimulus_resistance[4]);
        schedule_word(step_start + 100, 4 % LANES, 4, real_to_float(-99.0), stimulus_resistance[4]);
      end
      if (step == 21) begin
        schedule_word(step_start + 60, 0, 50, stimulus_voltage[0], stimulus_resistance[0]);
        schedule_word(step_start + 61, 0, 3, stimulus_voltage[3], stimulus_resistance[3]);
        schedule_word(step_start + 62, LANES - 1, 63, stimulus_voltage[1], stimulus_resistance[1]);
      end
      void'(schedule_step_words(step_start + 4, poles));
    end

    // long stretches with ready low, then random, then single-cycle pulses
    wait_until_tick(first + SPACING * 4);
    ready_percent = 0;
    wait_until_tick(first + SPACING * 9);
    ready_percent = 50;
    wait_until_tick(first + SPACING * 13);
    ready_percent = 0;
    for (int edge_number = tick + 2; edge_number < first + SPACING * 17; edge_number += 3) ready_schedule[edge_number] = 1'b1;
    wait_until_tick(first + SPACING * 17 + 20);
    ready_percent = 100;
    ring_write(ADDRESS_PB_SELECT_LOW, 32'h0F0F0F0F, FLAG_PROMPT, "playback select");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h000000FF, FLAG_PROMPT, "playback select");
    wait_until_tick(first + SPACING * 22 + 10);
    ring_write(ADDRESS_PB_SELECT_LOW, 32'hFFFFFFFF, FLAG_PROMPT, "playback select");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h0000FFFF, FLAG_PROMPT, "playback select");
    ready_percent = 70;
    wait_until_tick(first + SPACING * 26);
    ready_percent = 100;
    wait_until_tick(first + SPACING * STEPS + HANDOVER_DELAY + 60);
    drain_playback(400);
    check_playback_drained("playback");
    wait_quiet(60);
    check_counters("playback");
    if (playback_max_dropped == 0 && !playback_lost)
      fail("PB_DROPPED", "the back-pressure stretches dropped no step");
  endtask

  // ==========================================================================
  // Run 4: every register and memory over the ring, and the ring protocol
  // ==========================================================================

  task automatic ring_raw_frame(input logic [7:0] hop, input logic [7:0] command, input logic [15:0] address,
                                input logic [31:0] data, input int length, output logic [7:0] seen [9]);
    logic [31:0] ignored;
    int outcome;
    host_call(REQUEST_FRAME, command, address, data, length, $sformatf("hop %h", hop), hop, ignored, outcome);
    seen = host_seen;
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [63:0] wide;
    logic [7:0] seen [9];
    logic [15:0] bases [$];
    logic [15:0] unmapped [$];
    int entries [3];
    int outcome;
    int first;

    // reset values
    check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "ring reset value");
    check_register(ADDRESS_CONFIG, 32'(LANES), 32'hFFFFFFFF, "ring reset value");
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFFFFFF, "ring reset value");
    check_register(ADDRESS_WDATA_HI, 32'h0, 32'hFFFFFFFF, "ring reset value");
    check_register(ADDRESS_RDATA_HI, 32'h0, 32'hFFFFFFFF, "ring reset value");
    check_register(ADDRESS_G_OPEN, G_OPEN_RESET, 32'hFFFFFFFF, "ring reset value");
    check_register(ADDRESS_G_EXT, G_EXT_RESET, 32'hFFFFFFFF, "ring reset value");
    check_register(ADDRESS_G_MIN, G_MIN_RESET, 32'hFFFFFFFF, "ring reset value");
    for (int address = 16'h0008; address <= 16'h0009; address++) check_register(16'(address), 32'h0, 32'hFFFFFFFF, "ring reset value");
    for (int address = 16'h0100; address <= 16'h0103; address++) check_register(16'(address), 32'h0, 32'hFFFFFFFF, "ring reset value");
    foreach (entries[index]) begin
      int breaker;
      breaker = index * 7 + 1;
      check_register(ADDRESS_OPEN_DELAY + 16'(breaker), 32'h0, 32'hFFFFFFFF, "ring reset value");
      check_register(ADDRESS_CLOSE_DELAY + 16'(breaker), 32'h0, 32'hFFFFFFFF, "ring reset value");
      check_register(ADDRESS_BREAKER + 16'(breaker), 32'h0, 32'h0000FFFF, "ring reset value");
    end
    for (int address = 16'h0200; address <= 16'h0205; address++) check_register(16'(address), 32'h0, 32'hFFFFFFFF, "ring reset value");
    for (int address = 16'h0300; address <= 16'h0303; address++) check_register(16'(address), 32'h0, 32'hFFFFFFFF, "ring reset value");
    for (int pole = 0; pole < pole_count; pole++) check_pole(pole, "ring reset value");

    // read-write registers
    ring_write(ADDRESS_WDATA_HI, 32'hA5A55A5A, FLAG_PROMPT, "ring");
    check_register(ADDRESS_WDATA_HI, 32'hA5A55A5A, 32'hFFFFFFFF, "ring WDATA_HI");
    ring_write(ADDRESS_G_OPEN, 32'h3C23D70A, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_G_EXT, 32'h3727C5AC, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_G_MIN, 32'h1E3CE508, FLAG_PROMPT, "ring");
    check_register(ADDRESS_G_OPEN, 32'h3C23D70A, 32'hFFFFFFFF, "ring G_OPEN");
    check_register(ADDRESS_G_EXT, 32'h3727C5AC, 32'hFFFFFFFF, "ring G_EXT");
    check_register(ADDRESS_G_MIN, 32'h1E3CE508, 32'hFFFFFFFF, "ring G_MIN");
    ring_write(ADDRESS_SEQ_POINTER, 32'h000000FE, FLAG_PROMPT, "ring");
    check_register(ADDRESS_SEQ_POINTER, 32'h000000FE, 32'hFFFFFFFF, "ring SEQ_POINTER");
    ring_write(ADDRESS_SEQ_POINTER, 32'h0, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_OPEN_DELAY, 32'h00001234, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_OPEN_DELAY + 15, 32'h0000FFFF, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_CLOSE_DELAY, 32'h00000042, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_CLOSE_DELAY + 15, 32'h00008001, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_OPEN_DELAY + 7, 32'hABCD0007, FLAG_PROMPT, "ring");
    check_register(ADDRESS_OPEN_DELAY, 32'h00001234, 32'hFFFFFFFF, "ring OPEN_DELAY[0]");
    check_register(ADDRESS_OPEN_DELAY + 15, 32'h0000FFFF, 32'hFFFFFFFF, "ring OPEN_DELAY[15]");
    check_register(ADDRESS_CLOSE_DELAY, 32'h00000042, 32'hFFFFFFFF, "ring CLOSE_DELAY[0]");
    check_register(ADDRESS_CLOSE_DELAY + 15, 32'h00008001, 32'hFFFFFFFF, "ring CLOSE_DELAY[15]");
    check_register(ADDRESS_OPEN_DELAY + 7, 32'h00000007, 32'h0000FFFF, "ring OPEN_DELAY[7]");
    ring_write(ADDRESS_CONTACT_RPTR, 32'h00000080, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_ARC_RPTR, 32'h0000007F, FLAG_PROMPT, "ring");
    check_register(ADDRESS_CONTACT_RPTR, 32'h00000080, 32'hFFFFFFFF, "ring CONTACT_RPTR");
    check_register(ADDRESS_ARC_RPTR, 32'h0000007F, 32'hFFFFFFFF, "ring ARC_RPTR");
    ring_write(ADDRESS_CONTACT_RPTR, 32'h0, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_ARC_RPTR, 32'h0, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_PB_SELECT_LOW, 32'h12345678, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h00009ABC, FLAG_PROMPT, "ring");
    check_register(ADDRESS_PB_SELECT_LOW, 32'h12345678, 32'hFFFFFFFF, "ring PB_SELECT_LOW");
    check_register(ADDRESS_PB_SELECT_HIGH, 32'h00009ABC, 32'hFFFFFFFF, "ring PB_SELECT_HIGH");
    ring_write(ADDRESS_PB_SELECT_LOW, 32'h0, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h0, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_POLE_G + 10, 32'h40490FDB, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_POLE_G + 11, 32'hFFFFFFFE, FLAG_PROMPT, "ring");
    check_pole(5, "ring G and FLAGS write");
    ring_write(ADDRESS_POLE_G + 10, POS_INF, FLAG_PROMPT, "ring");
    ring_write(ADDRESS_POLE_G + 11, 32'h0, FLAG_PROMPT, "ring");
    check_pole(5, "ring G and FLAGS restored");

    // writes to read-only registers change nothing
    ring_write(ADDRESS_ID, 32'h0, FLAG_PROMPT, "ring read-only");
    ring_write(ADDRESS_STEP_COUNT, 32'h55, FLAG_PROMPT, "ring read-only");
    ring_write(ADDRESS_CONTACT_WPTR, 32'h55, FLAG_PROMPT, "ring read-only");
    check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "ring read-only ID");
    check_register(ADDRESS_STEP_COUNT, 32'h0, 32'hFFFFFFFF, "ring read-only STEP_COUNT");
    check_register(ADDRESS_CONTACT_WPTR, 32'h0, 32'hFFFFFFFF, "ring read-only CONTACT_WPTR");

    // unmapped addresses
    unmapped = '{16'h000A, 16'h00FF, 16'h0104, 16'h010F, 16'h0140, 16'h01FF, 16'h0206, 16'h02FF, 16'h0304, 16'h0460,
                 16'h04FF, 16'h0500, 16'h0FFF, ADDRESS_PARAMETERS + 16'(16'h0200 * LANES), 16'h2100, 16'h3200, 16'h4200,
                 16'h8000, 16'hFFFF};
    foreach (unmapped[index]) begin
      ring_access(COMMAND_READ, unmapped[index], 32'h0, FLAG_PROMPT | FLAG_BAD_ADDRESS, "ring unmapped", value, outcome);
      ring_access(COMMAND_WRITE, unmapped[index], 32'h0, FLAG_PROMPT | FLAG_BAD_ADDRESS, "ring unmapped", value, outcome);
    end

    // every memory, both halves
    bases.delete();
    for (int lane = 0; lane < LANES; lane++) begin
      bases.push_back(ADDRESS_PARAMETERS + 16'(16'h0200 * lane));
      bases.push_back(ADDRESS_PARAMETERS + 16'(16'h0200 * lane) + 16'h0100);
    end
    bases.push_back(16'h2000);
    bases.push_back(16'h3000);
    bases.push_back(16'h3100);
    bases.push_back(16'h4000);
    bases.push_back(16'h4100);
    entries = '{0, 16'hA5, 16'hFF};
    foreach (bases[memory]) begin
      foreach (entries[index]) begin
        wide = {bases[memory] ^ 16'hF0F0, 8'(entries[index]), 8'(8'hC3 ^ memory), ~bases[memory], 8'(entries[index] ^ 8'h5A), 8'(memory)};
        memory_write(bases[memory] + 16'(entries[index]), wide, 0, "ring memory");
      end
    end
    foreach (bases[memory]) begin
      foreach (entries[index]) begin
        memory_read(bases[memory] + 16'(entries[index]), wide, 0, "ring memory");
        if (wide !== memory_mirror[int'(bases[memory]) + entries[index]])
          fail($sformatf("memory %h", bases[memory] + 16'(entries[index])),
               $sformatf("read %h, written %h", wide, memory_mirror[int'(bases[memory]) + entries[index]]));
      end
    end

    // the core uses what the ring wrote: G_OPEN at a separation, counters, sticky bits
    for (int pole = 12; pole <= 14; pole++) begin
      realistic_parameters(pole);
      stimulus_resistance[pole] = real_to_float(3.0);
      stimulus_voltage[pole] = real_to_float(100.0);
    end
    write_parameters(48'h7000, 0);
    first = tick + 20;
    schedule_strobe(first);
    schedule_strobe(first + 150);
    schedule_relay(first + 20, 16'h0050, 16'h0040);
    schedule_relay(first + 30, 16'h0000, 16'h0000);
    schedule_word(first + 60, 0, 48, 32'h3F800000, 32'h3F800000);
    schedule_word(first + 200, 0, 12, stimulus_voltage[12], stimulus_resistance[12]);
    schedule_word(first + 210, 0, 12, stimulus_voltage[12], stimulus_resistance[12]);
    wait_until_tick(first + 300);
    wait_quiet(10);
    check_pole(12, "ring G_OPEN at separation");
    check_counters("ring counters");

    // other block registers written while the counts are nonzero
    ring_write(ADDRESS_ID, 32'hFFFFFFFF, FLAG_PROMPT, "ring other registers");
    ring_write(ADDRESS_CONFIG, 32'hFFFFFFFF, FLAG_PROMPT, "ring other registers");
    ring_write(ADDRESS_RDATA_HI, 32'hFFFFFFFF, FLAG_PROMPT, "ring other registers");
    ring_write(ADDRESS_G_OPEN, model_g_open, FLAG_PROMPT, "ring other registers");
    ring_write(ADDRESS_G_EXT, model_g_ext, FLAG_PROMPT, "ring other registers");
    ring_write(ADDRESS_G_MIN, model_g_min, FLAG_PROMPT, "ring other registers");
    ring_write(ADDRESS_WDATA_HI, 32'h0F0F0F0F, FLAG_PROMPT, "ring other registers");
    check_register(ADDRESS_ID, BLOCK_ID, 32'hFFFFFFFF, "ring read-only ID");
    check_register(ADDRESS_CONFIG, 32'(LANES), 32'hFFFFFFFF, "ring read-only CONFIG");
    check_counters("ring counts after writes to other registers");
    ring_write(ADDRESS_BAD_POLE_COUNT, 32'h1, FLAG_PROMPT, "ring clear");
    ring_write(ADDRESS_HAZARD_COUNT, 32'h0, FLAG_PROMPT, "ring clear");
    ring_write(ADDRESS_CONFLICT_COUNT, 32'hFFFFFFFF, FLAG_PROMPT, "ring clear");
    ring_write(ADDRESS_STATUS, 32'h00000001, FLAG_PROMPT, "ring clear");
    check_counters("ring after BAD_POLE cleared");
    ring_write(ADDRESS_STATUS, 32'h000000FF, FLAG_PROMPT, "ring clear");
    check_counters("ring after STATUS cleared");
    check_contact_history("ring");

    // BUSY: a lane that reads every cycle holds a parameter access back
    for (int edge_number = tick + 4; edge_number < tick + 700; edge_number++)
      schedule_word(edge_number, 0, 12, stimulus_voltage[12], stimulus_resistance[12]);
    wait_ticks(10);
    ring_access(COMMAND_READ, parameter_address(12, 0, 1'b1), 32'h0, FLAG_HOLD, "ring busy", value, outcome);
    ring_access(COMMAND_READ, ADDRESS_ID, 32'h0, FLAG_NO_RETRY, "ring busy second", value, outcome);
    if (outcome != OUTCOME_NOT_STARTED) fail("ring_dout B8", "second access started while the first waited for its lane");
    wait_quiet(5);
    ring_complete("ring busy", value, outcome);
    if (value !== param_b[0][12 / LANES][31:0])
      fail("ring_dout B4-B7", $sformatf("ring busy: parameter read %h, expected %h", value, param_b[0][12 / LANES][31:0]));

    // commands other than status, write and read
    foreach (entries[index]) begin
      ring_access(8'h03 + 8'(index * 120), ADDRESS_WDATA_HI, 32'h11111111, FLAG_PROMPT, "ring bad command", value, outcome);
      if (outcome != OUTCOME_BAD_COMMAND) fail("ring", "bad command not reported");
    end
    check_register(ADDRESS_WDATA_HI, host_wdata_hi, 32'hFFFFFFFF, "ring WDATA_HI after bad commands");

    // frames for other slaves pass with the hop count decremented, and do nothing here
    ring_raw_frame(8'h01, COMMAND_WRITE, ADDRESS_WDATA_HI, 32'h22222222, 9, seen);
    ring_raw_frame(8'h02, COMMAND_READ, ADDRESS_ID, 32'h33333333, 9, seen);
    ring_raw_frame(8'h10, COMMAND_STATUS, 16'h0000, 32'h44444444, 9, seen);
    ring_raw_frame(8'hFE, COMMAND_WRITE, ADDRESS_WDATA_HI, 32'h55555555, 9, seen);
    ring_raw_frame(8'hFF, COMMAND_WRITE, ADDRESS_WDATA_HI, 32'h66666666, 9, seen);
    note($sformatf("a frame with hop count FF leaves with hop count %h", seen[0]));
    if (seen[0] != 8'hFF && seen[0] != 8'hFE) fail("ring_dout B0", $sformatf("hop count FF left as %h", seen[0]));
    check_register(ADDRESS_WDATA_HI, host_wdata_hi, 32'hFFFFFFFF, "ring WDATA_HI after frames for other slaves");

    // abandoned frames start nothing
    ring_raw_frame(8'h00, COMMAND_WRITE, ADDRESS_WDATA_HI, 32'h77777777, 8, seen);
    ring_raw_frame(8'h00, COMMAND_WRITE, ADDRESS_WDATA_HI, 32'h88888888, 4, seen);
    check_register(ADDRESS_WDATA_HI, host_wdata_hi, 32'hFFFFFFFF, "ring WDATA_HI after abandoned frames");

    // one G write and a FLAGS write to every pole, all read back
    wait_quiet(5);
    ring_write(ADDRESS_POLE_G + 16'(2 * 20), 32'h3E800000, FLAG_PROMPT, "ring pole decode");
    for (int pole = 0; pole < pole_count; pole++)
      ring_write(ADDRESS_POLE_G + 16'(2 * pole + 1), 32'h00000010, FLAG_PROMPT, "ring pole decode");
    for (int pole = 0; pole < pole_count; pole++) check_pole(pole, "ring pole decode");
  endtask

  // ==========================================================================
  // Runs 5 to 7: resets
  // ==========================================================================

  // Traffic used around the resets: breakers 0 and 1 open on parameters kept in memory
  task automatic reset_traffic(input int steps, input int spacing, output int first);
    for (int pole = 0; pole < pole_count; pole++) stimulus_resistance[pole] = real_to_float(1.0 + 0.5 * (pole % 7));
    first = tick + 20;
    for (int step = 0; step < steps; step++) begin
      schedule_strobe(first + spacing * step);
      for (int pole = 0; pole < pole_count; pole++)
        stimulus_voltage[pole] = real_to_float((((step + pole) % 4) < 2 ? 1.0 : -1.0) * (300.0 + 40.0 * pole));
      void'(schedule_step_words(first + spacing * step + 4, {POLES{1'b1}}));
    end
    schedule_relay(first + 30, 16'h0003, 16'h0000);
    schedule_relay(first + 40, 16'h0000, 16'h0000);
  endtask

  task automatic reset_setup();
    for (int pole = 0; pole < 9; pole++) realistic_parameters(pole);
    write_parameters(48'h1FF, 0);
    for (int index = 0; index < 8; index++) write_event(index, 1000 + index, 5, index);
    ring_write(ADDRESS_PB_SELECT_LOW, 32'hFFFFFFFF, FLAG_PROMPT, "reset setup");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h0000FFFF, FLAG_PROMPT, "reset setup");
  endtask

  // After a core reset: everything in the core is back at its reset value, memories kept
  task automatic check_core_reset_state(input string label);
    logic [63:0] wide;
    check_register(ADDRESS_G_OPEN, G_OPEN_RESET, 32'hFFFFFFFF, label);
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFFFFFF, label);
    check_register(ADDRESS_SEQ_POINTER, 32'h0, 32'hFFFFFFFF, label);
    check_register(ADDRESS_PB_SELECT_LOW, 32'h0, 32'hFFFFFFFF, label);
    check_register(ADDRESS_OPEN_DELAY, 32'h0, 32'hFFFFFFFF, label);
    check_register(ADDRESS_CONTACT_WPTR, 32'(contact_wptr_model), 32'hFFFFFFFF, label);
    check_register(ADDRESS_ARC_WPTR, 32'(arc_wptr_model), 32'hFFFFFFFF, label);
    check_register(ADDRESS_STEP_COUNT, 32'(step_count), 32'hFFFFFFFF, label);
    check_breaker(1, label);
    check_pole(4, label);
    for (int index = 0; index < 8; index += 3) begin
      memory_read(ADDRESS_EVENT_LIST + 16'(index), wide, FLAG_PROMPT, label);
      if (wide !== event_list[index]) fail("event list", $sformatf("%s: entry %0d is %h after reset, written %h", label, index,
                                                                    wide, event_list[index]));
    end
    memory_read(parameter_address(3, 0, 1'b0), wide, FLAG_PROMPT, label);
    if (wide !== param_a[3 % LANES][3 / LANES])
      fail("parameters", $sformatf("%s: entry of pole 3 is %h after reset, written %h", label, wide, param_a[3 % LANES][3 / LANES]));
  endtask

  // Release a core reset after edge release_edge, with words at each of the first four edges after it
  // and a relay input and a strobe at the third
  task automatic core_reset_with_first_access(input int release_edge);
    word_schedule.delete();
    strobe_schedule.delete();
    schedule_word(release_edge + 1, 10 % LANES, 10, real_to_float(11.0), real_to_float(1.0));
    schedule_word(release_edge + 2, 11 % LANES, 11, real_to_float(22.0), real_to_float(1.0));
    schedule_word(release_edge + 3, 12 % LANES, 12, real_to_float(33.0), real_to_float(1.0));
    schedule_word(release_edge + 4, 13 % LANES, 13, real_to_float(44.0), real_to_float(1.0));
    schedule_relay(release_edge + 3, 16'h0005, 16'h0000);
    schedule_relay(release_edge + 13, 16'h0000, 16'h0000);
    schedule_strobe(release_edge + 3);
    wait_until_tick(release_edge);
    set_core_reset(1'b1);
    after_core_reset();
  endtask

  // One ring write with the core reset asserted offset ring cycles after its B8 edge
  task automatic core_reset_in_transfer(input int offset, input int entry);
    logic [63:0] state_before;
    logic [63:0] state_after;
    logic [31:0] value;
    int outcome;
    int queued_tick;
    value = 32'hC0DE0000 | 32'(entry);
    state_before = event_list[entry];
    ring_write(ADDRESS_WDATA_HI, 32'h5EED0000 | 32'(entry), FLAG_PROMPT, "reset in transfer");
    fork
      ring_access(COMMAND_WRITE, ADDRESS_EVENT_LIST + 16'(entry), value, FLAG_NO_MODEL | FLAG_NO_RETRY,
                  $sformatf("core reset at B8 offset %0d", offset), value, outcome);
      begin
        while (ring_queue.size() == 0) #1;
        queued_tick = ring_tick;
        while (ring_edge < queued_tick + 10 + offset) @(posedge ring_clk);
        #(0.25 * ring_period_ns);
        pulse_core_reset(minimum_reset_ns());
      end
    join
    after_core_reset();
    // a write whose B8 comes after rst_n fell must never be performed (review finding R5); once the ring side's
    // copy of the core reset has passed its two flops, it must not even start
    if (offset <= -3 && outcome != OUTCOME_NOT_STARTED)
      fail("ring_dout B8", $sformatf("write with the core reset asserted %0d ring cycles before its B8 was started (outcome %0d)",
                                     -offset, outcome));
    if (offset < 0 && outcome == OUTCOME_DONE)
      fail("ring_dout B8", $sformatf("write with the core reset asserted before its B8 ended DONE"));
    memory_read(ADDRESS_EVENT_LIST + 16'(entry), state_after, FLAG_PROMPT, "reset in transfer");
    if (outcome == OUTCOME_DONE && state_after !== {32'h5EED0000 | 32'(entry), 32'hC0DE0000 | 32'(entry)})
      fail("event list", $sformatf("write that ended DONE across a core reset left %h", state_after));
    if (outcome == OUTCOME_NOT_STARTED && state_after !== state_before)
      fail("event list", $sformatf("write that never started changed the entry to %h", state_after));
    if (outcome == OUTCOME_REFUSED && state_after !== state_before && state_after !== {32'h5EED0000 | 32'(entry), 32'hC0DE0000 | 32'(entry)})
      fail("event list", $sformatf("refused write left a mixed entry %h", state_after));
    if (offset < 0 && state_after !== state_before)
      fail("event list", $sformatf("write with the core reset asserted before its B8 was performed (entry %h)", state_after));
    event_list[entry] = state_after;
    event_known[entry] = 1'b1;
  endtask

  task automatic test_reset_core();
    int first;
    int assert_edge;
    reset_setup();
    ready_percent = 70;
    reset_traffic(6, 200, first);

    // mid-traffic, with a ring write on its way
    assert_edge = first + 200 * 3 + random_range(10, 150);
    wait_until_tick(assert_edge);
    fork
      begin
        logic [31:0] value;
        int outcome;
        ring_access(COMMAND_WRITE, ADDRESS_SEQ_POINTER, 32'h00000077, FLAG_NO_MODEL, "core reset in traffic", value, outcome);
      end
      begin
        // breaker 2's trip input is high before the reset and stays high after it, so it gives one command
        schedule_relay(tick + 2, 16'h0004, 16'h0000);
        wait_ticks(random_range(3, 40));
        set_core_reset(1'b0);
        core_reset_with_first_access(tick + 51);
      end
    join
    wait_ticks(300);
    wait_quiet(20);
    check_core_reset_state("after core reset");
    check_contact_history("after core reset");

    // a core reset in each ring cycle of a transfer, and up to three cycles before it (review finding R5)
    for (int entry = 100; entry <= 113; entry++) write_event(entry, 0, 0, entry % 64);
    for (int offset = -3; offset <= 9; offset++) core_reset_in_transfer(offset, 100 + offset + 3);

    // normal operation afterwards
    reset_setup();
    ready_percent = 100;
    reset_traffic(4, 200, first);
    wait_until_tick(first + 200 * 4 + HANDOVER_DELAY + 80);
    drain_playback(300);
    check_playback_drained("reset_core");
    wait_quiet(40);
    check_contact_history("reset_core end");
    check_arc_history("reset_core end");
    check_counters("reset_core end");
  endtask

  task automatic ring_reset_in_transfer(input int offset, input int entry);
    logic [7:0] seen [9];
    logic [63:0] state_after;
    logic [63:0] state_before;
    int queued_tick;
    state_before = event_list[entry];
    ring_write(ADDRESS_WDATA_HI, 32'h0DD50000 | 32'(entry), FLAG_PROMPT, "ring reset in transfer");
    fork
      ring_raw_frame(8'h00, COMMAND_WRITE, ADDRESS_EVENT_LIST + 16'(entry), 32'hE7E70000 | 32'(entry), 9, seen);
      begin
        while (ring_queue.size() == 0) #1;
        queued_tick = ring_tick;
        while (ring_edge < queued_tick + 10 + offset) @(posedge ring_clk);
        #(0.25 * ring_period_ns);
        pulse_ring_reset(minimum_reset_ns());
      end
    join
    wait_ring_ticks(4);
    memory_read(ADDRESS_EVENT_LIST + 16'(entry), state_after, FLAG_PROMPT, "ring reset in transfer");
    if (state_after !== state_before && state_after !== {32'h0DD50000 | 32'(entry), 32'hE7E70000 | 32'(entry)})
      fail("event list", $sformatf("ring reset %0d cycles after B8 left entry %0d as %h", offset, entry, state_after));
    event_list[entry] = state_after;
    event_known[entry] = 1'b1;
  endtask

  // First frame after a ring reset: its B0 is sampled at the third ring edge after release
  task automatic ring_reset_then_first_frame();
    int release_edge;
    logic [31:0] value;
    set_ring_reset(1'b0);
    #(minimum_reset_ns());
    set_ring_reset(1'b1);
    host_access_state = ACCESS_IDLE;
    host_last_read_known = 1'b0;
    host_wdata_hi_known = 1'b0;
    release_edge = ring_edge;
    while (ring_tick < release_edge + 1) @(ring_tick_done);
    ring_read(ADDRESS_ID, value, FLAG_PROMPT, "first frame after ring reset");
    if (value !== BLOCK_ID) fail("ring", $sformatf("first frame after ring reset read ID %h", value));
  endtask

  task automatic test_reset_ring();
    int first;
    logic [7:0] seen [9];
    reset_setup();
    ready_percent = 80;
    reset_traffic(14, 200, first);

    // a frame cut by the reset, then resets in each ring cycle of a transfer
    fork
      ring_raw_frame(8'h00, COMMAND_WRITE, ADDRESS_WDATA_HI, 32'h99999999, 9, seen);
      begin
        while (ring_queue.size() == 0) #1;
        wait_ring_ticks(5);
        pulse_ring_reset(minimum_reset_ns());
      end
    join
    wait_ring_ticks(4);
    ring_reset_then_first_frame();
    for (int entry = 120; entry <= 129; entry++) write_event(entry, 0, 0, entry % 64);
    for (int offset = 0; offset <= 9; offset++) ring_reset_in_transfer(offset, 120 + offset);
    ring_reset_then_first_frame();
    wait_until_tick(first + 200 * 14 + HANDOVER_DELAY + 80);
    drain_playback(400);
    check_playback_drained("reset_ring");
    wait_quiet(40);
    check_contact_history("reset_ring");
    check_arc_history("reset_ring");
    check_counters("reset_ring");
    check_register(ADDRESS_STEP_COUNT, 32'(step_count), 32'hFFFFFFFF, "reset_ring STEP_COUNT");
  endtask

  task automatic test_reset_both();
    int first;
    int release_edge;
    real skew;
    reset_setup();
    for (int round = 0; round < 3; round++) begin
      ready_percent = 60;
      reset_traffic(4, 180, first);
      wait_until_tick(first + 180 * random_range(1, 3) + random_range(0, 170));
      fork
        begin
          logic [31:0] value;
          int outcome;
          ring_access(COMMAND_WRITE, ADDRESS_SEQ_POINTER, 32'h00000066, FLAG_NO_MODEL, "both resets in traffic", value, outcome);
        end
        begin
          wait_ring_ticks(random_range(0, 12));
          skew = random_real() * 2.0 * ring_period_ns;
          if (round == 1) skew = 0.0;
          if (random_range(0, 1) == 0) begin
            set_core_reset(1'b0);
            #(skew);
            set_ring_reset(1'b0);
          end else begin
            set_ring_reset(1'b0);
            #(skew);
            set_core_reset(1'b0);
          end
          #(minimum_reset_ns());
          release_edge = tick + 3;
          set_ring_reset(1'b1);
          host_access_state = ACCESS_IDLE;
          host_last_read_known = 1'b0;
          core_reset_with_first_access(release_edge);
        end
      join
      wait_ticks(200);
      wait_quiet(20);
      word_schedule.delete();
      strobe_schedule.delete();
      check_core_reset_state($sformatf("after both resets, round %0d", round));
      check_contact_history($sformatf("after both resets, round %0d", round));
      reset_setup();
    end
    ready_percent = 100;
    reset_traffic(4, 200, first);
    wait_until_tick(first + 200 * 4 + HANDOVER_DELAY + 80);
    drain_playback(300);
    check_playback_drained("reset_both");
    wait_quiet(40);
    check_contact_history("reset_both end");
    check_arc_history("reset_both end");
    check_counters("reset_both end");
  endtask

  // ==========================================================================
  // Run 8: step edges, repeated and bad poles, special operands
  // ==========================================================================

  task automatic test_step_edges();
    localparam int SPACING = 200;
    logic [47:0] one_lane;
    logic [31:0] special_voltage [12];
    logic [31:0] special_resistance [12];
    int first;
    int start;
    special_voltage = '{32'h00000000, 32'h80000000, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'h00000001,
                        32'h807FFFFF, 32'h7F7FFFFF, 32'h00800000, 32'h3F800000, 32'hC2C80000, 32'h7FA00000};
    special_resistance = '{32'h00000000, 32'h80000000, 32'h7F800000, 32'hFF800000, 32'h7FC00000, 32'h00000001,
                           32'hC0A00000, 32'hBF800000, 32'h7F7FFFFF, 32'h00800000, 32'hC47A0000, 32'h3F800000};
    for (int pole = 0; pole < pole_count; pole++) begin
      realistic_parameters(pole);
      stimulus_voltage[pole] = real_to_float(200.0 + 50.0 * pole);
      stimulus_resistance[pole] = real_to_float(1.5 + 0.1 * pole);
    end
    write_parameters(48'hFFF, 0);
    ring_write(ADDRESS_PB_SELECT_LOW, 32'hFFFFFFFF, FLAG_PROMPT, "step_edges");
    ring_write(ADDRESS_PB_SELECT_HIGH, 32'h0000FFFF, FLAG_PROMPT, "step_edges");
    ready_percent = 100;
    first = tick + 30;
    for (int step = 0; step <= 12; step++) schedule_strobe(first + SPACING * step);
    schedule_relay(first + 50, 16'h000F, 16'h0000);
    schedule_relay(first + 60, 16'h0000, 16'h0000);

    // established state, then a step of one word, a last word alone, one lane only
    start = first + SPACING;
    void'(schedule_step_words(start + 4, 48'hFFFFFF));
    start = first + SPACING * 2;
    schedule_word(start + 40, 0, 4, stimulus_voltage[4], stimulus_resistance[4]);
    start = first + SPACING * 3;
    schedule_word(start + 4, 0, 0, stimulus_voltage[0], stimulus_resistance[0]);
    schedule_word(start + 5, 2 % LANES, 2, stimulus_voltage[2], stimulus_resistance[2]);
    schedule_word(start + 150, 5 % LANES, 5, stimulus_voltage[5], stimulus_resistance[5]);
    start = first + SPACING * 4;
    one_lane = 48'h0;
    for (int pole = 0; pole < 12; pole++) if (pole % LANES == LANES - 1 && pole % 2 == 1) one_lane[pole] = 1'b1;
    void'(schedule_step_words(start + 4, one_lane));

    // repeated poles: 57 cycles apart is still in flight, 58 is not
    start = first + SPACING * 5;
    schedule_word(start + 10, 2 % LANES, 2, stimulus_voltage[2], stimulus_resistance[2]);
    schedule_word(start + 11, 2 % LANES, 2, real_to_float(-300.0), stimulus_resistance[2]);
    schedule_word(start + 30, 2 % LANES, 2, real_to_float(400.0), stimulus_resistance[2]);
    schedule_word(start + 12, 3 % LANES, 3, stimulus_voltage[3], stimulus_resistance[3]);
    schedule_word(start + 13, 3 % LANES, 3, stimulus_voltage[3], stimulus_resistance[3]);
    schedule_word(start + 50, 6 % LANES, 6, stimulus_voltage[6], stimulus_resistance[6]);
    schedule_word(start + 107, 6 % LANES, 6, real_to_float(-500.0), stimulus_resistance[6]);
    schedule_word(start + 60, 8 % LANES, 8, stimulus_voltage[8], stimulus_resistance[8]);
    schedule_word(start + 118, 8 % LANES, 8, real_to_float(-600.0), stimulus_resistance[8]);

    // bad pole indices and wrong lanes
    start = first + SPACING * 6;
    schedule_word(start + 4, 0, 48, stimulus_voltage[0], stimulus_resistance[0]);
    schedule_word(start + 5, LANES - 1, 63, stimulus_voltage[1], stimulus_resistance[1]);
    if (LANES > 1) begin
      schedule_word(start + 6, 0, 1, stimulus_voltage[1], stimulus_resistance[1]);
      schedule_word(start + 7, LANES - 1, 0, stimulus_voltage[0], stimulus_resistance[0]);
    end
    schedule_word(start + 8, 0, 50, stimulus_voltage[0], stimulus_resistance[0]);
    schedule_word(start + 9, 0, 0, stimulus_voltage[0], stimulus_resistance[0]);
    schedule_word(start + 10, 1 % LANES, 1, stimulus_voltage[1], stimulus_resistance[1]);

    // special operands on open poles (V, then R) and on closed poles (both)
    start = first + SPACING * 7;
    for (int pole = 0; pole < 12; pole++) schedule_word(start + 4 + pole, pole % LANES, pole, special_voltage[pole], stimulus_resistance[pole]);
    start = first + SPACING * 8;
    for (int pole = 0; pole < 12; pole++) schedule_word(start + 4 + pole, pole % LANES, pole, stimulus_voltage[pole], special_resistance[pole]);
    start = first + SPACING * 9;
    for (int pole = 12; pole < 24; pole++)
      schedule_word(start + 4 + pole - 12, pole % LANES, pole, special_voltage[pole - 12], special_resistance[23 - pole]);
    start = first + SPACING * 10;
    void'(schedule_step_words(start + 4, {POLES{1'b1}}));

    wait_until_tick(first + SPACING * 12 + HANDOVER_DELAY + 60);
    drain_playback(300);
    check_playback_drained("step_edges");
    wait_quiet(40);

    // G_MIN a NaN. lt() is false against a NaN, so g' stays as computed. Poles 0 to 5 take the Cassie branch and
    // poles 6 to 11 the Mayr branch.
    for (int pole = 0; pole < 12; pole++) parameter_i_th[pole] = (pole < 6) ? 32'h00000000 : POS_INF;
    write_parameters(48'hFFF, 0);
    ring_write(ADDRESS_G_MIN, QNAN, FLAG_PROMPT, "step_edges NaN floor");
    start = tick + 10;
    for (int round = 0; round < 3; round++) begin
      for (int pole = 0; pole < 12; pole++)
        schedule_word(start + 70 * round + pole, pole % LANES, pole, stimulus_voltage[pole], stimulus_resistance[pole]);
    end
    wait_quiet(10);
    for (int pole = 0; pole < 12; pole += 3) check_pole(pole, "step_edges NaN floor");
    ring_write(ADDRESS_G_MIN, G_MIN_RESET, FLAG_PROMPT, "step_edges");
    check_contact_history("step_edges");
    check_arc_history("step_edges");
    check_counters("step_edges");
    for (int pole = 0; pole < 12; pole += 5) check_pole(pole, "step_edges");
  endtask

  // ==========================================================================
  // Run 9: open, extinguished poles over several hundred steps
  // ==========================================================================

  task automatic test_extinct();
    localparam int SPACING = 128;
    localparam int STEPS = 300;
    int first;
    logic [31:0] value;
    for (int pole = 0; pole < 12; pole++) begin
      parameter_i_th[pole] = real_to_float(5.0);
      parameter_a[pole] = real_to_float($exp(-2.0 / 1.5));
      parameter_p_inv[pole] = real_to_float(1.0e-4);
      parameter_u_inv[pole] = real_to_float(1.0e-3);
      stimulus_resistance[pole] = real_to_float(5.0);
    end
    write_parameters(48'hFFF, 0);
    ring_write(ADDRESS_PB_SELECT_LOW, 32'h00000FFF, FLAG_PROMPT, "extinct");
    ready_percent = 100;
    forbid_playback_nan = 1'b1;
    first = tick + 30;
    for (int step = 0; step <= STEPS; step++) begin
      schedule_strobe(first + SPACING * step);
      if (step == STEPS) break;
      for (int pole = 0; pole < 12; pole++) begin
        if (pole < 6 || step >= 36 || step % 3 == 2) stimulus_voltage[pole] = 32'h00000000;
        else stimulus_voltage[pole] = real_to_float(((step / 3) % 2 == 0) ? 300.0 : -300.0);
      end
      void'(schedule_step_words(first + SPACING * step + 4, 48'hFFF));
    end
    schedule_relay(first + 40, 16'h000F, 16'h0000);
    schedule_relay(first + 50, 16'h0000, 16'h0000);

    wait_until_tick(first + SPACING * 40);
    check_arc_history("extinct, step 40");
    wait_until_tick(first + SPACING * STEPS + HANDOVER_DELAY + 40);
    drain_playback(200);
    check_playback_drained("extinct");
    wait_quiet(40);
    for (int pole = 0; pole < 12; pole++) begin
      ring_read(ADDRESS_POLE_G + 16'(2 * pole), value, FLAG_PROMPT, "extinct");
      if (value !== G_MIN_RESET) fail($sformatf("G[%0d]", pole), $sformatf("%h after hundreds of extinguished steps, not G_MIN", value));
      if (pole_state[pole].g !== G_MIN_RESET) fail("bench", $sformatf("reference holds g of pole %0d at %h", pole, pole_state[pole].g));
    end
    check_pole(0, "extinct");
    check_pole(11, "extinct");
    check_contact_history("extinct");
    check_arc_history("extinct");
    check_counters("extinct");
  endtask

  // ==========================================================================
  // Run 10: contact changes and ring writes while a word is in flight
  // ==========================================================================

  // The clk edge at which a frame queued right after ring tick now + wait_ticks samples its B8
  function automatic int predicted_b8_core_edge(input int ring_ticks_ahead);
    real b8_time;
    b8_time = ring_offset_ns + ring_period_ns / 2.0 + ring_period_ns * real'(ring_tick + ring_ticks_ahead + 9);
    return int'($floor((b8_time - period_ns / 2.0) / period_ns)) + 1;
  endfunction

  // One ring write of G[pole] (or FLAGS[pole]) and one word of that pole delta cycles after the write's B8
  task automatic inflight_ring_trial(input int pole, input int delta, input bit flags_write, input int index);
    pole_state_t state_before;
    pole_state_t state_new;
    lane_result_t result_new;
    lane_result_t result_old;
    logic [31:0] voltage;
    logic [31:0] write_value;
    logic [31:0] g_read;
    logic [31:0] flags_read;
    logic [127:0] parameters_old;
    logic [127:0] parameters_new;
    logic [2:0] kinds_new;
    logic [2:0] kinds_old;
    pole_state_t after_new;
    pole_state_t after_old;
    int ahead;
    int word_edge;
    int outcome;
    int trial_class;
    logic [31:0] ignored;
    wait_quiet(5);
    state_before = pole_state[pole];
    voltage = real_to_float((index % 2 == 0) ? -800.0 : 800.0);
    write_value = flags_write ? {27'd0, !state_before.param_set, 4'd0} : real_to_float(0.25 + 0.01 * index);
    state_new = state_before;
    if (flags_write) state_new.param_set = !state_before.param_set;
    else state_new.g = write_value;
    parameters_old = parameter_word(pole % LANES, state_before.param_set, pole, 1'b1);
    parameters_new = parameter_word(pole % LANES, state_new.param_set, pole, 1'b1);
    result_old = lane_word(voltage, stimulus_resistance[pole], state_before.g, parameters_old, model_g_min, 1'b1);
    result_new = lane_word(voltage, stimulus_resistance[pole], state_new.g, parameters_new, model_g_min, 1'b1);
    inflight_writeback(state_before, result_old, after_old, kinds_old);
    inflight_writeback(state_new, result_new, after_new, kinds_new);

    // place the word, then queue the frame right after the matching ring tick
    @(ring_tick_done);
    ahead = 0;
    while (predicted_b8_core_edge(ahead) + delta < tick + 4) ahead++;
    word_edge = predicted_b8_core_edge(ahead) + delta;
    pole_frozen[pole] = 1'b1;
    pole_alternative_g[pole] = state_new.g;
    schedule_word(word_edge, pole % LANES, pole, voltage, stimulus_resistance[pole]);
    if (ahead > 0) wait_ring_ticks(ahead);
    ring_access(COMMAND_WRITE, ADDRESS_POLE_G + 16'(2 * pole + (flags_write ? 1 : 0)), write_value, FLAG_NO_MODEL,
                $sformatf("in-flight trial %0d", index), ignored, outcome);
    if (host_accept_core_edge != word_edge - delta)
      fail("bench", $sformatf("in-flight trial %0d: B8 at clk edge %0d, predicted %0d", index, host_accept_core_edge,
                              word_edge - delta));
    wait_until_tick(word_edge + WRITEBACK + 4);
    ring_read(ADDRESS_POLE_G + 16'(2 * pole), g_read, FLAG_PROMPT, "in-flight trial");
    ring_read(ADDRESS_POLE_G + 16'(2 * pole + 1), flags_read, FLAG_PROMPT, "in-flight trial");

    // which of the three outcomes the outputs show
    if (!flags_write && dual_outcome.exists(longint'(word_edge) * 4 + pole % LANES)
        && dual_outcome[longint'(word_edge) * 4 + pole % LANES] == 2) trial_class = 0;
    else if (flags_write && g_read === after_new.g && after_new.g !== after_old.g) trial_class = 0;
    else if (g_read === state_new.g && pole_register_fits(state_new, 1, flags_read)) trial_class = 1;
    else trial_class = 2;
    case (trial_class)
      0: begin
        if (g_read !== after_new.g || !pole_register_fits(after_new, 1, flags_read))
          fail("in-flight", $sformatf("trial %0d (delta %0d): word read the written state but G %h FLAGS %h, expected %h %h",
                                      index, delta, g_read, flags_read, after_new.g, pole_flags(after_new)));
        pole_state[pole] = after_new;
        if (kinds_new != 0) arc_event(pole, kinds_new, counter_step_history[(word_edge + WRITEBACK - 1) % 1024],
                                      counter_cycle_history[(word_edge + WRITEBACK - 1) % 1024]);
      end
      1: pole_state[pole] = state_new;
      default: begin
        if (!flags_write) after_old.g = state_new.g;
        after_old.param_set = state_new.param_set;
        if (g_read !== after_old.g || !pole_register_fits(after_old, 1, flags_read))
          fail("in-flight", $sformatf("trial %0d (delta %0d): G %h FLAGS %h fit no outcome (cancelled: %h %h, written back: %h %h)",
                                      index, delta, g_read, flags_read, state_new.g, pole_flags(state_new), after_old.g,
                                      pole_flags(after_old)));
        pole_state[pole] = after_old;
        if (kinds_old != 0) arc_event(pole, kinds_old, counter_step_history[(word_edge + WRITEBACK - 1) % 1024],
                                      counter_cycle_history[(word_edge + WRITEBACK - 1) % 1024]);
      end
    endcase
    pole_epoch[pole]++;
    pole_frozen[pole] = 1'b0;
    trials.push_back('{delta, trial_class});
  endtask

  function automatic void inflight_writeback(input pole_state_t state, input lane_result_t result, output pole_state_t state_after,
                                             output logic [2:0] kinds);
    state_after = state;
    kinds = 3'd0;
    state_after.g = result.g_next;
    if (!is_zero(result.current) && !is_nan(result.current)) begin
      if (state.sign_valid && result.current[31] != state.last_sign) kinds[KIND_CURRENT_ZERO] = 1'b1;
      state_after.sign_valid = 1'b1;
      state_after.last_sign = result.current[31];
    end
    if (!state.extinct && fp_lt(result.g_next, model_g_ext)) begin
      kinds[KIND_EXTINCTION] = 1'b1;
      state_after.extinct = 1'b1;
    end else if (state.extinct && !fp_lt(result.g_next, model_g_ext)) begin
      kinds[KIND_REIGNITION] = 1'b1;
      state_after.extinct = 1'b0;
    end
  endfunction

  // Outcomes by delta must run written back, cancelled, read the new state, with a window of 58 cycles
  function automatic void check_trial_order(input string label);
    int last_written_back;
    int first_read_new;
    int cancelled_low;
    int cancelled_high;
    last_written_back = -1000;
    first_read_new = 1000;
    cancelled_low = 1000;
    cancelled_high = -1000;
    foreach (trials[index]) begin
      if (trials[index].outcome_class == 2 && trials[index].delta > last_written_back) last_written_back = trials[index].delta;
      if (trials[index].outcome_class == 0 && trials[index].delta < first_read_new) first_read_new = trials[index].delta;
      if (trials[index].outcome_class == 1) begin
        if (trials[index].delta < cancelled_low) cancelled_low = trials[index].delta;
        if (trials[index].delta > cancelled_high) cancelled_high = trials[index].delta;
      end
    end
    note($sformatf("%s: written back up to delta %0d, cancelled %0d to %0d, new state read from %0d", label,
                   last_written_back, cancelled_low, cancelled_high, first_read_new));
    if (cancelled_low > cancelled_high) fail("in-flight", $sformatf("%s: no trial was cancelled", label));
    if (last_written_back >= cancelled_low + 8 || cancelled_high >= first_read_new + 8)
      fail("in-flight", $sformatf("%s: outcomes out of order against delta", label));
    if (first_read_new - last_written_back - 1 < 50 || first_read_new - last_written_back - 1 > 66)
      fail("in-flight", $sformatf("%s: cancelling window of %0d cycles, expected about 58", label,
                                  first_read_new - last_written_back - 1));
    if (first_read_new < 0 || first_read_new > 80)
      fail("in-flight", $sformatf("%s: ring write reached the pole %0d cycles after B8", label, first_read_new));
  endfunction

  task automatic test_inflight();
    localparam int SPACING = 200;
    int first;
    int change;
    int plan_delta [$];
    bit plan_flags [$];
    int phase;
    int written_back;
    int read_new;
    int strobe_edge;
    int ahead;
    int outcome;
    int target_pole;
    logic [31:0] ignored;
    for (int pole = 0; pole < pole_count; pole++) begin
      parameter_i_th[pole] = real_to_float(10.0);
      parameter_a[pole] = real_to_float(0.9);
      parameter_p_inv[pole] = real_to_float(1.0e-4);
      parameter_u_inv[pole] = real_to_float(1.0e-3);
      stimulus_resistance[pole] = real_to_float(2.0 + 0.05 * pole);
      stimulus_voltage[pole] = real_to_float(1500.0 + 10.0 * pole);
    end
    write_parameters({POLES{1'b1}}, 0);
    parameter_a[2] = real_to_float(0.5);
    write_parameters(48'h4, 1);
    first = tick + 120;
    for (int step = 0; step <= 5; step++) schedule_strobe(first + SPACING * step);
    schedule_relay(first - 60, 16'hFFFF, 16'h0000);
    schedule_relay(first - 50, 16'h0000, 16'h0000);

    // step 0: positive words; contacts made at strobe 1, trial words around it
    void'(schedule_step_words(first + 5, {POLES{1'b1}}));
    for (int round = 0; round < 2; round++) begin
      int base;
      base = first + SPACING * 2 * round;
      schedule_relay(base + 150, 16'h0000, 16'hFFFF);
      schedule_relay(base + 160, 16'h0000, 16'h0000);
      change = base + SPACING + 4;
      for (int pole = 0; pole < pole_count; pole++) begin
        int delta;
        if (round == 0) delta = pole - 1;
        else if (pole < 13) delta = 47 + pole;
        else continue;
        schedule_word(change - delta, pole % LANES, pole, real_to_float(-900.0 - pole), stimulus_resistance[pole]);
      end
      for (int pole = 0; pole < pole_count; pole++) stimulus_voltage[pole] = real_to_float(700.0 + pole);
      void'(schedule_step_words(base + SPACING + 90, {POLES{1'b1}}));

      // separation at strobe 2 of the round, trial words around it, probes after
      schedule_relay(base + SPACING + 150, 16'hFFFF, 16'h0000);
      schedule_relay(base + SPACING + 160, 16'h0000, 16'h0000);
      change = base + 2 * SPACING + 4;
      for (int pole = 0; pole < pole_count; pole++) begin
        int delta;
        if (round == 0) delta = pole - 1;
        else if (pole < 13) delta = 47 + pole;
        else continue;
        schedule_word(change - delta, pole % LANES, pole, real_to_float(-600.0 - pole), stimulus_resistance[pole]);
      end
      void'(schedule_step_words(base + 2 * SPACING + 90, {POLES{1'b1}}));
    end
    wait_until_tick(first + SPACING * 5 + 20);
    wait_quiet(10);
    for (int pole = 0; pole < pole_count; pole += 7) check_pole(pole, "in-flight contact changes");

    // ring writes of G against a word of pole 2, over deltas that cross both ends of the window; then a fine sweep
    // around both ends, then FLAGS writes well inside and well outside it
    for (int delta = -72; delta <= 72; delta += 4) begin
      plan_delta.push_back(delta);
      plan_flags.push_back(1'b0);
    end
    phase = 0;
    while (plan_delta.size() > 0) begin
      inflight_ring_trial(2, plan_delta.pop_front(), plan_flags.pop_front(), trials.size());
      if (plan_delta.size() == 0 && phase == 0) begin
        written_back = -1000;
        read_new = 1000;
        foreach (trials[index]) begin
          if (trials[index].outcome_class == 2 && trials[index].delta > written_back) written_back = trials[index].delta;
          if (trials[index].outcome_class == 0 && trials[index].delta < read_new) read_new = trials[index].delta;
        end
        for (int delta = written_back - 3; delta <= written_back + 4; delta++) plan_delta.push_back(delta);
        for (int delta = read_new - 4; delta <= read_new + 3; delta++) plan_delta.push_back(delta);
        for (int index = 0; index < 16; index++) plan_flags.push_back(1'b0);
        phase = 1;
      end else if (plan_delta.size() == 0 && phase == 1) begin
        check_trial_order("G writes");
        trials.delete();
        plan_delta = '{read_new - 30, read_new - 20, read_new + 30, written_back - 30};
        plan_flags = '{1'b1, 1'b1, 1'b1, 1'b1};
        phase = 2;
      end
    end
    if (trials.size() == 4) begin
      if (trials[0].outcome_class != 1 || trials[1].outcome_class != 1)
        fail("in-flight", "a FLAGS write inside the window did not cancel the write-back");
      if (trials[2].outcome_class != 0 || trials[3].outcome_class != 2)
        fail("in-flight", "a FLAGS write outside the window changed the outcome of a word");
    end
    wait_quiet(20);
    check_pole(2, "in-flight end");
    check_contact_history("in-flight");
    check_arc_history("in-flight");
    check_counters("in-flight");

    // Words of each pole read while its contacts are closed, with a separation and then a ring write of G in their
    // flight. Two changes must cancel the write-back as surely as one, so a word sent afterwards sees the written G.
    // One pole separates at each strobe, the breakers in turn, and each breaker closes again before its next pole.
    schedule_relay(tick + 4, 16'h0000, 16'hFFFF);
    schedule_relay(tick + 14, 16'h0000, 16'h0000);
    first = tick + 400;
    schedule_strobe(first - 260);
    for (int round = 0; round < pole_count; round++) begin
      target_pole = 3 * (round % 16) + round / 16;
      strobe_edge = first + 260 * round;
      schedule_strobe(strobe_edge);
      schedule_relay(strobe_edge - 150, 16'(1 << (target_pole / 3)), 16'h0000);
      schedule_relay(strobe_edge - 140, 16'h0000, 16'h0000);
      for (int edge_number = strobe_edge - 45; edge_number <= strobe_edge + 2; edge_number += 4)
        schedule_word(edge_number, target_pole % LANES, target_pole, real_to_float(-900.0),
                      stimulus_resistance[target_pole]);
      schedule_word(strobe_edge + 110, target_pole % LANES, target_pole, real_to_float(-900.0),
                    stimulus_resistance[target_pole]);
      schedule_relay(strobe_edge + 180, 16'h0000, 16'(1 << (target_pole / 3)));
      schedule_relay(strobe_edge + 190, 16'h0000, 16'h0000);
    end
    schedule_strobe(first + 260 * pole_count);
    for (int round = 0; round < pole_count; round++) begin
      target_pole = 3 * (round % 16) + round / 16;
      strobe_edge = first + 260 * round;
      wait_until_tick(strobe_edge - 120);
      @(ring_tick_done);
      ahead = 0;
      while (predicted_b8_core_edge(ahead) < strobe_edge - 2) ahead++;
      if (ahead > 0) wait_ring_ticks(ahead);
      ring_access(COMMAND_WRITE, ADDRESS_POLE_G + 16'(2 * target_pole), 32'h3E800000, FLAG_PROMPT, "in-flight double change",
                  ignored, outcome);
      if (host_accept_core_edge < strobe_edge - 6 || host_accept_core_edge > strobe_edge + 6 || tick > strobe_edge + 105)
        fail("bench", $sformatf("in-flight double change of pole %0d: B8 at clk edge %0d and done at %0d, planned near %0d",
                                target_pole, host_accept_core_edge, tick, strobe_edge - 2));
    end
    wait_quiet(20);
    check_pole(47, "in-flight double change");
    count_contact_history("in-flight double change");
    check_arc_history("in-flight double change");
    check_counters("in-flight double change");
  endtask

  // ==========================================================================
  // Run 11: the fault sequencer
  // ==========================================================================

  task automatic test_sequencer();
    localparam int SPACING = 300;
    int first;
    logic [63:0] wide;
    logic [47:0] poles;
    poles = 48'h7038;
    for (int pole = 0; pole < pole_count; pole++) begin
      parameter_i_th[pole] = real_to_float(4.0);
      parameter_a[pole] = real_to_float(0.8);
      parameter_p_inv[pole] = real_to_float(2.0e-4);
      parameter_u_inv[pole] = real_to_float(1.0e-3);
      stimulus_resistance[pole] = real_to_float(3.0);
      stimulus_voltage[pole] = real_to_float(2500.0 + 100.0 * pole);
    end
    write_parameters(poles, 0);
    parameter_a[3] = real_to_float(0.3);
    parameter_a[4] = real_to_float(0.4);
    write_parameters(48'h18, 1);
    ring_write(ADDRESS_CLOSE_DELAY + 1, 32'd1, FLAG_PROMPT, "sequencer");
    ring_write(ADDRESS_OPEN_DELAY + 4, 32'd1, FLAG_PROMPT, "sequencer");

    write_event(0, 2, 1, 1);
    write_event(1, 2, 2, 2);
    write_event(2, 2, 4, 4);
    write_event(3, 2, 1, 20);
    write_event(4, 2, 3, 60);
    write_event(5, 2, 9, 7);
    write_event(6, 2, 1, 4);
    write_event(7, 5, 2, 1);
    write_event(8, 5, 4, 3);
    write_event(9, 9, 1, 1);
    write_event(10, 13, 0, 0);

    first = tick + 30;
    for (int step = 0; step <= 14; step++) begin
      schedule_strobe(first + SPACING * step);
      void'(schedule_step_words(first + SPACING * step + 40, poles));
    end

    // start in step 1, stop while waiting for entry 9, resume in step 10
    wait_until_tick(first + SPACING * 1 + 30);
    ring_write(ADDRESS_CONTROL, 32'h1, FLAG_PROMPT, "sequencer start");
    check_register(ADDRESS_CONTROL, 32'h1, 32'hFFFFFFFF, "sequencer running");
    wait_until_tick(first + SPACING * 2 + 60);
    memory_read(ADDRESS_EVENT_LIST + 16'd7, wide, FLAG_PROMPT, "event list read while walking");
    if (wide !== event_list[7]) fail("event list", $sformatf("entry 7 read %h while the sequencer walks, written %h", wide, event_list[7]));
    check_breaker(1, "sequencer step 2");
    wait_until_tick(first + SPACING * 7 + 30);
    ring_write(ADDRESS_CONTROL, 32'h0, FLAG_PROMPT, "sequencer stop");
    check_register(ADDRESS_SEQ_POINTER, 32'd9, 32'hFFFFFFFF, "sequencer stopped");
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFFFFFF, "sequencer stopped");
    wait_until_tick(first + SPACING * 9 + 120);
    check_breaker(1, "sequencer stopped past entry 9");
    wait_until_tick(first + SPACING * 10 + 20);
    ring_write(ADDRESS_CONTROL, 32'h1, FLAG_PROMPT, "sequencer resume");
    wait_until_tick(first + SPACING * 11 + 60);
    check_register(ADDRESS_CONTROL, 32'h1, 32'hFFFFFFFF, "sequencer waiting for its end entry");
    wait_until_tick(first + SPACING * 12 + 60);
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFFFFFF, "sequencer after its end entry");
    for (int pole = 3; pole <= 5; pole++) check_pole(pole, "sequencer");
    check_pole(12, "sequencer");

    // the last entry of the list ends the walk too
    ring_write(ADDRESS_STATUS, 32'h000000FF, FLAG_PROMPT, "sequencer");
    write_event(254, 0, 1, 7);
    write_event(255, 0, 2, 8);
    ring_write(ADDRESS_SEQ_POINTER, 32'd254, FLAG_PROMPT, "sequencer");
    ring_write(ADDRESS_CONTROL, 32'h1, FLAG_PROMPT, "sequencer from 254");
    wait_ticks(40);
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFFFFFF, "sequencer after entry 255");
    check_register(ADDRESS_SEQ_POINTER, 32'd0, 32'hFFFFFFFF, "sequencer after entry 255");
    wait_until_tick(first + SPACING * 14 + 60);
    wait_quiet(20);
    check_contact_history("sequencer");
    check_arc_history("sequencer");
    check_counters("sequencer");

    // breaker timers while opening, across a strobe and then a core reset
    for (int breaker = 0; breaker < breaker_count; breaker++)
      ring_write(ADDRESS_OPEN_DELAY + 16'(breaker), 32'(16'hFFFF - 16'(breaker)), FLAG_PROMPT, "timers");
    schedule_relay(tick + 4, 16'hFFFF, 16'h0000);
    schedule_relay(tick + 14, 16'h0000, 16'h0000);
    wait_ticks(20);
    for (int breaker = 0; breaker < breaker_count; breaker++) check_breaker(breaker, "timers opening");
    schedule_strobe(tick + 4);
    wait_ticks(20);
    for (int breaker = 0; breaker < breaker_count; breaker++) check_breaker(breaker, "timers after one strobe");
    wait_quiet(10);
    pulse_core_reset(minimum_reset_ns());
    after_core_reset();
    wait_ticks(40);
    for (int breaker = 0; breaker < breaker_count; breaker++)
      check_register(ADDRESS_BREAKER + 16'(breaker), 32'h0, 32'hFFFFFFFF, "timers after a core reset");

    // closing timers, one strobe, then a trip abandons every close
    schedule_relay(tick + 4, 16'hFFFF, 16'h0000);
    schedule_relay(tick + 14, 16'h0000, 16'h0000);
    schedule_strobe(tick + 40);
    wait_ticks(60);
    for (int breaker = 0; breaker < breaker_count; breaker++)
      ring_write(ADDRESS_CLOSE_DELAY + 16'(breaker), 32'(16'hFFEF - 16'(breaker)), FLAG_PROMPT, "timers");
    schedule_relay(tick + 4, 16'h0000, 16'hFFFF);
    schedule_relay(tick + 14, 16'h0000, 16'h0000);
    wait_ticks(20);
    for (int breaker = 0; breaker < breaker_count; breaker++) check_breaker(breaker, "timers closing");
    schedule_strobe(tick + 4);
    wait_ticks(20);
    for (int breaker = 0; breaker < breaker_count; breaker++) check_breaker(breaker, "timers closing after one strobe");
    schedule_relay(tick + 4, 16'hFFFF, 16'h0000);
    schedule_relay(tick + 14, 16'h0000, 16'h0000);
    wait_ticks(20);
    for (int breaker = 0; breaker < breaker_count; breaker++) check_breaker(breaker, "timers close abandoned");

    // every pole's parameter set switched by list actions
    for (int pole = 0; pole < pole_count; pole++) write_event(pole, 0, 4, pole);
    write_event(pole_count, 0, 0, 0);
    ring_write(ADDRESS_SEQ_POINTER, 32'd0, FLAG_PROMPT, "parameter sets");
    ring_write(ADDRESS_CONTROL, 32'h1, FLAG_PROMPT, "parameter sets");
    wait_ticks(2 * pole_count + 20);
    check_register(ADDRESS_CONTROL, 32'h0, 32'hFFFFFFFF, "parameter sets, list ended");
    for (int pole = 0; pole < pole_count; pole++) check_pole(pole, "parameter sets", 1'b1);
    wait_quiet(20);
    check_contact_history("timers");
    check_arc_history("timers");
    check_counters("timers");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic configure();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    pole_count = POLES;
    breaker_count = BREAKERS;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.45;
    ring_period_ns = 40.0;
    run_name = (seed != 1 || $test$plusargs("seed=")) ? $sformatf("test=%s,seed=%0d", test_name, seed) : $sformatf("test=%s", test_name);
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'h85EBCA6B) ^ 32'(test_name.len() * 7919);
    if (random_state == 0) random_state = 1;
    ring_offset_ns = real'(25 * random_range(0, 1599) + 12) / 1000.0;
    watchdog_ns = 4.0e6;
    error_count = 0;
    currents_checked = 0;
    contact_entries_checked = 0;
    arc_entries_checked = 0;
    ring_bytes_sent = 0;
    if (!$value$plusargs("error_limit=%d", error_limit)) error_limit = 12;
    verbose = $test$plusargs("verbose");
    started = 1'b0;
    checks_on = 1'b0;
    ring_checks_on = 1'b0;
    worst_latency = 0;
    worst_step_cycles = 0;
    print_step_figure = 1'b0;
    forbid_playback_nan = 1'b0;
    playback_lost = 1'b0;
    playback_taken = 0;
    late_count_seen = 0;
    late_status_cleared = 1'b0;
    core_edge = 0;
    tick = 0;
    ring_edge = 0;
    ring_tick = 0;
    reset_samples = 4'b1111;
    ring_reset_samples = 4'b1111;
    core_reset_at_ring = 8'h00;
    core_reset_low_time = 0.0;
    model_in_reset = 1'b0;
    ready_percent = 100;
    relay_trip_level = 16'h0;
    relay_close_level = 16'h0;
    ring_tag_next = 0;
    ring_lock = 1'b0;
    ring_driven_valid = 1'b0;
    ring_driven = '{1'b0, 8'h0, 8'h0, 8'h0, -1};
    ring_delay = 0;
    ring_delay_samples = 0;
    for (int index = 0; index < 4; index++) begin
      ring_delay_votes[index] = 0;
      ring_history_taken[index] = 1'b0;
      ring_history_edge[index] = 0;
      ring_history[index] = '{1'b0, 8'h0, 8'h0, 8'h0, -1};
    end
    ring_reset_count = 0;
    host_issued = 0;
    host_finished = 0;
    test_done = 1'b0;
    host_access_state = ACCESS_IDLE;
    host_last_read_known = 1'b0;
    host_last_read = 32'h0;
    host_wdata_hi_known = 1'b0;
    host_wdata_hi = 32'h0;
    seq_chain = 0;
    seq_chain_position = 0;
    seq_chain_break = 1'b1;
    seq_from_run = 1'b0;
    seq_next_edge = 0;
    seq_run_cycle_low = 0;
    seq_run_cycle_pending = 0;
    strobe_since_reset = 1'b0;
    pb_previous_valid = 1'b0;
    pb_previous_data = 64'h0;
    playback_select_request = 1'b0;
    playback_select_value = 48'h0;
    playback_clear_status_request = 1'b0;
    playback_clear_count_request = 1'b0;
    playback_clear_late_request = 1'b0;
    late_base = 0;
    playback_dropped_check_request = 1'b0;
    playback_late_check_request = 1'b0;
    playback_drained_request = 1'b0;
    playback_dropped_check_value = 0;
    playback_late_check_value = 0;
    for (int pole = 0; pole < pole_count; pole++) begin
      pole_epoch[pole] = 0;
      pole_frozen[pole] = 1'b0;
      pole_alternative_g[pole] = 32'h0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int entry = 0; entry < 256; entry++) begin
        param_a_known[lane][entry] = 1'b0;
        param_b_known[lane][entry] = 1'b0;
        param_a[lane][entry] = 64'h0;
        param_b[lane][entry] = 64'h0;
      end
    end
    for (int entry = 0; entry < 256; entry++) begin
      event_known[entry] = 1'b0;
      event_list[entry] = 64'h0;
      core_edge_at_ring[entry] = 0;
    end
    for (int index = 0; index < 1024; index++) begin
      counter_step_history[index] = 0;
      counter_cycle_history[index] = 0;
    end
    for (int breaker = 0; breaker < breaker_count; breaker++) begin
      tick_kinds[breaker] = 8'd0;
      tick_chain[breaker] = -1;
      tick_chain_position[breaker] = 0;
      tick_cycle_low[breaker] = 0;
    end
    model_core_reset(0);
    playback_summary();

    // ports at time 0: both resets asserted, everything else idle
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sol_step = 1'b0;
    sol_in_valid = '0;
    sol_in_volt = '0;
    sol_in_res = '0;
    sol_in_pole = '0;
    amp_trip = 16'h0;
    amp_close = 16'h0;
    amp_pb_ready = 1'b0;
    ring_din = 8'h0;
    ring_frame_in = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 16'h0;
    applied_strobe = 1'b0;
    applied_trip = 16'h0;
    applied_close = 16'h0;
    applied_ready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) applied_word[lane] = '{1'b0, 32'h0, 32'h0, 6'd0};
  endtask

  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "breaker") begin
      test_breaker();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "playback") begin
      test_playback();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "ring") begin
      test_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "step_edges") begin
      test_step_edges();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "extinct") begin
      test_extinct();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "inflight") begin
      test_inflight();
      test_done = 1'b1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "sequencer") begin
      test_sequencer();
      test_done = 1'b1;
    end
  end

  task automatic run_selected_test();
    test_known = 0;
    if (test_name == "workload") test_known = 1'b1;
    if (test_name == "breaker") test_known = 1'b1;
    if (test_name == "playback") test_known = 1'b1;
    if (test_name == "ring") test_known = 1'b1;
    if (test_name == "reset_core") test_known = 1'b1;
    if (test_name == "reset_ring") test_known = 1'b1;
    if (test_name == "reset_both") test_known = 1'b1;
    if (test_name == "step_edges") test_known = 1'b1;
    if (test_name == "extinct") test_known = 1'b1;
    if (test_name == "inflight") test_known = 1'b1;
    if (test_name == "sequencer") test_known = 1'b1;
    if (!test_known) begin
      fail("bench", {"unknown test ", test_name});
      return;
    end
    -> test_start;
    wait (test_done);
  endtask

  initial begin
    configure();
    started = 1'b1;
    fork
      core_clock();
      ring_clock();
      host_process();
    join_none
    fork
      begin
        #(minimum_reset_ns());
        set_ring_reset(1'b1);
        set_core_reset(1'b1);
        wait_ticks(4);
        while (ring_delay == 0) @(ring_tick_done);
        run_selected_test();
      end
      @(stop_run);
      begin
        #(watchdog_ns);
        fail("watchdog", $sformatf("run did not finish within %0.0f ns", watchdog_ns));
      end
    join_any
    print_figures();
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL run=%s: %0d errors", run_name, error_count);
    $finish;
  end

endmodule
