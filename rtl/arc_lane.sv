// One arc lane takes a Thevenin word per cycle, reads its pole's state, and
// returns the arc current through r = recip(g), y = recip(R + r) and i = V * y
// in a fixed 26 stages. Behind the current it forms the playback sample, runs
// the Mayr or the Cassie step on one shared chain chosen at stage 24, floors
// g', detects the arc events and presents the write-back from stage 57. Data
// registers are clocked in stage groups whose clock gates open on the valids
// entering them.
module arc_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        step_count_parity,

  input  logic        in_valid,
  input  logic [31:0] in_voltage,
  input  logic [31:0] in_resistance,
  input  logic [5:0]  in_pole,
  output logic        out_valid,
  output logic [31:0] out_current,
  output logic [5:0]  out_pole,

  input  logic [31:0] g_ext,
  input  logic [31:0] g_min,

  output logic        state_read_valid,
  output logic [5:0]  state_read_index,
  input  logic [38:0] state_read_data,

  output logic        writeback_valid,
  output logic [5:0]  writeback_index,
  output logic [1:0]  writeback_epoch,
  output logic [31:0] writeback_g,
  output logic        writeback_extinct,
  output logic        writeback_sign_valid,
  output logic        writeback_last_sign,
  input  logic        writeback_accept,

  output logic        arc_event_valid,
  output logic [5:0]  arc_event_pole,
  output logic [2:0]  arc_event_kinds,

  output logic        sample_valid,
  output logic [5:0]  sample_pole,
  output logic        sample_step_parity,
  output logic [31:0] sample_voltage,
  output logic [31:0] sample_current,

  output logic        bad_pole_pulse,

  input  logic        cfg_start,
  input  logic        cfg_write,
  input  logic [15:0] cfg_address,
  input  logic [63:0] cfg_write_data,
  output logic        cfg_done,
  output logic        cfg_bad,
  output logic [63:0] cfg_read_data
);

  localparam logic [31:0] POSITIVE_INFINITY = 32'h7F800000;
  localparam logic [31:0] QUIET_NAN = 32'h7FC00000;
  localparam logic [31:0] ONE = 32'h3F800000;
  localparam logic [5:0] POLES = 6'd48;
  localparam logic [6:0] PARAM_REGION = 7'(8 + LANE);

  typedef struct packed {
    logic [5:0] pole;
    logic [1:0] epoch;
    logic       open;
    logic       extinct;
    logic       sign_valid;
    logic       last_sign;
  } read_tag_t;

  typedef struct packed {
    logic [5:0] pole;
    logic [1:0] epoch;
    logic       open;
    logic       extinct;
    logic       sign_valid;
    logic       last_sign;
    logic       current_zero;
    logic       mayr;
  } update_tag_t;

  // Stage group clocks
  logic clock_stages_1_9;
  logic clock_stages_10_12;
  logic clock_stages_13_20;
  logic clock_stages_21_23;
  logic clock_param_landing;
  logic clock_stages_24_27;
  logic clock_stages_28_30;
  logic clock_stages_31_33;
  logic clock_stages_34_36;
  logic clock_stages_37_39;
  logic clock_stages_40_55;
  logic clock_stages_56_57;

  // Valids, every word to stage 26
  logic lane1_valid;
  logic lane2_valid;
  logic lane3_valid;
  logic lane4_valid;
  logic lane5_valid;
  logic lane6_valid;
  logic lane7_valid;
  logic lane8_valid;
  logic lane9_valid;
  logic lane10_valid;
  logic lane11_valid;
  logic lane12_valid;
  logic lane13_valid;
  logic lane14_valid;
  logic lane15_valid;
  logic lane16_valid;
  logic lane17_valid;
  logic lane18_valid;
  logic lane19_valid;
  logic lane20_valid;
  logic lane21_valid;
  logic lane22_valid;
  logic lane23_valid;
  logic lane24_valid;
  logic lane25_valid;
  logic lane26_valid;

  // Valids, words that read state, to the write-back
  logic lane1_update_valid;
  logic lane2_update_valid;
  logic lane3_update_valid;
  logic lane4_update_valid;
  logic lane5_update_valid;
  logic lane6_update_valid;
  logic lane7_update_valid;
  logic lane8_update_valid;
  logic lane9_update_valid;
  logic lane10_update_valid;
  logic lane11_update_valid;
  logic lane12_update_valid;
  logic lane13_update_valid;
  logic lane14_update_valid;
  logic lane15_update_valid;
  logic lane16_update_valid;
  logic lane17_update_valid;
  logic lane18_update_valid;
  logic lane19_update_valid;
  logic lane20_update_valid;
  logic lane21_update_valid;
  logic lane22_update_valid;
  logic lane23_update_valid;
  logic lane24_update_valid;
  logic lane25_update_valid;
  logic lane26_update_valid;
  logic lane27_update_valid;
  logic lane28_update_valid;
  logic lane29_update_valid;
  logic lane30_update_valid;
  logic lane31_update_valid;
  logic lane32_update_valid;
  logic lane33_update_valid;
  logic lane34_update_valid;
  logic lane35_update_valid;
  logic lane36_update_valid;
  logic lane37_update_valid;
  logic lane38_update_valid;
  logic lane39_update_valid;
  logic lane40_update_valid;
  logic lane41_update_valid;
  logic lane42_update_valid;
  logic lane43_update_valid;
  logic lane44_update_valid;
  logic lane45_update_valid;
  logic lane46_update_valid;
  logic lane47_update_valid;
  logic lane48_update_valid;
  logic lane49_update_valid;
  logic lane50_update_valid;
  logic lane51_update_valid;
  logic lane52_update_valid;
  logic lane53_update_valid;
  logic lane54_update_valid;
  logic lane55_update_valid;
  logic lane56_update_valid;
  logic lane57_update_valid;

  // Word tags
  read_tag_t   read_tag;
  read_tag_t   lane1_tag;
  read_tag_t   lane2_tag;
  read_tag_t   lane3_tag;
  read_tag_t   lane4_tag;
  read_tag_t   lane5_tag;
  read_tag_t   lane6_tag;
  read_tag_t   lane7_tag;
  read_tag_t   lane8_tag;
  read_tag_t   lane9_tag;
  read_tag_t   lane10_tag;
  read_tag_t   lane11_tag;
  read_tag_t   lane12_tag;
  read_tag_t   lane13_tag;
  read_tag_t   lane14_tag;
  read_tag_t   lane15_tag;
  read_tag_t   lane16_tag;
  read_tag_t   lane17_tag;
  read_tag_t   lane18_tag;
  read_tag_t   lane19_tag;
  read_tag_t   lane20_tag;
  read_tag_t   lane21_tag;
  read_tag_t   lane22_tag;
  read_tag_t   lane23_tag;
  update_tag_t update_tag;
  update_tag_t lane24_tag;
  update_tag_t lane25_tag;
  update_tag_t lane26_tag;
  update_tag_t lane27_tag;
  update_tag_t lane28_tag;
  update_tag_t lane29_tag;
  update_tag_t lane30_tag;
  update_tag_t lane31_tag;
  update_tag_t lane32_tag;
  update_tag_t lane33_tag;
  update_tag_t lane34_tag;
  update_tag_t lane35_tag;
  update_tag_t lane36_tag;
  update_tag_t lane37_tag;
  update_tag_t lane38_tag;
  update_tag_t lane39_tag;
  update_tag_t lane40_tag;
  update_tag_t lane41_tag;
  update_tag_t lane42_tag;
  update_tag_t lane43_tag;
  update_tag_t lane44_tag;
  update_tag_t lane45_tag;
  update_tag_t lane46_tag;
  update_tag_t lane47_tag;
  update_tag_t lane48_tag;
  update_tag_t lane49_tag;
  update_tag_t lane50_tag;
  update_tag_t lane51_tag;
  update_tag_t lane52_tag;
  update_tag_t lane53_tag;
  update_tag_t lane54_tag;
  update_tag_t lane55_tag;

  // Carried operands
  logic [31:0] lane1_resistance;
  logic [31:0] lane2_resistance;
  logic [31:0] lane3_resistance;
  logic [31:0] lane4_resistance;
  logic [31:0] lane5_resistance;
  logic [31:0] lane6_resistance;
  logic [31:0] lane7_resistance;
  logic [31:0] lane8_resistance;
  logic [31:0] lane9_resistance;

  logic [31:0] lane1_voltage;
  logic [31:0] lane2_voltage;
  logic [31:0] lane3_voltage;
  logic [31:0] lane4_voltage;
  logic [31:0] lane5_voltage;
  logic [31:0] lane6_voltage;
  logic [31:0] lane7_voltage;
  logic [31:0] lane8_voltage;
  logic [31:0] lane9_voltage;
  logic [31:0] lane10_voltage;
  logic [31:0] lane11_voltage;
  logic [31:0] lane12_voltage;
  logic [31:0] lane13_voltage;
  logic [31:0] lane14_voltage;
  logic [31:0] lane15_voltage;
  logic [31:0] lane16_voltage;
  logic [31:0] lane17_voltage;
  logic [31:0] lane18_voltage;
  logic [31:0] lane19_voltage;
  logic [31:0] lane20_voltage;

  logic [31:0] lane1_g;
  logic [31:0] lane2_g;
  logic [31:0] lane3_g;
  logic [31:0] lane4_g;
  logic [31:0] lane5_g;
  logic [31:0] lane6_g;
  logic [31:0] lane7_g;
  logic [31:0] lane8_g;
  logic [31:0] lane9_g;
  logic [31:0] lane10_g;
  logic [31:0] lane11_g;
  logic [31:0] lane12_g;
  logic [31:0] lane13_g;
  logic [31:0] lane14_g;
  logic [31:0] lane15_g;
  logic [31:0] lane16_g;
  logic [31:0] lane17_g;
  logic [31:0] lane18_g;
  logic [31:0] lane19_g;
  logic [31:0] lane20_g;
  logic [31:0] lane21_g;
  logic [31:0] lane22_g;
  logic [31:0] lane23_g;
  logic [31:0] lane24_g;

  logic        lane1_param_set;
  logic        lane2_param_set;
  logic        lane3_param_set;
  logic        lane4_param_set;
  logic        lane5_param_set;
  logic        lane6_param_set;
  logic        lane7_param_set;
  logic        lane8_param_set;
  logic        lane9_param_set;
  logic        lane10_param_set;
  logic        lane11_param_set;
  logic        lane12_param_set;
  logic        lane13_param_set;
  logic        lane14_param_set;
  logic        lane15_param_set;
  logic        lane16_param_set;
  logic        lane17_param_set;
  logic        lane18_param_set;
  logic [7:0]  lane19_param_address;

  logic        lane1_step_parity;
  logic        lane2_step_parity;
  logic        lane3_step_parity;
  logic        lane4_step_parity;
  logic        lane5_step_parity;
  logic        lane6_step_parity;
  logic        lane7_step_parity;
  logic        lane8_step_parity;
  logic        lane9_step_parity;
  logic        lane10_step_parity;
  logic        lane11_step_parity;
  logic        lane12_step_parity;
  logic        lane13_step_parity;
  logic        lane14_step_parity;
  logic        lane15_step_parity;
  logic        lane16_step_parity;
  logic        lane17_step_parity;
  logic        lane18_step_parity;
  logic        lane19_step_parity;
  logic        lane20_step_parity;
  logic        lane21_step_parity;
  logic        lane22_step_parity;
  logic        lane23_step_parity;
  logic        lane24_step_parity;
  logic        lane25_step_parity;
  logic        lane26_step_parity;

  logic [31:0] lane10_arc_resistance;
  logic [31:0] lane11_arc_resistance;
  logic [31:0] lane12_arc_resistance;
  logic [31:0] lane13_arc_resistance;
  logic [31:0] lane14_arc_resistance;
  logic [31:0] lane15_arc_resistance;
  logic [31:0] lane16_arc_resistance;
  logic [31:0] lane17_arc_resistance;
  logic [31:0] lane18_arc_resistance;
  logic [31:0] lane19_arc_resistance;
  logic [31:0] lane20_arc_resistance;
  logic [31:0] lane21_arc_resistance;
  logic [31:0] lane22_arc_resistance;
  logic [31:0] lane23_arc_resistance;

  // Parameters
  logic [63:0] lane21_param_a;
  logic [63:0] lane21_param_b;
  logic [31:0] lane22_current_threshold;
  logic [31:0] lane22_decay;
  logic [31:0] lane22_power_inverse;
  logic [31:0] lane22_voltage_inverse;
  logic [31:0] lane23_current_threshold;
  logic [31:0] lane23_decay;
  logic [31:0] lane23_power_inverse;
  logic [31:0] lane23_voltage_inverse;
  logic [31:0] lane24_decay;
  logic [31:0] lane25_decay;
  logic [31:0] lane26_decay;
  logic [31:0] lane27_decay;
  logic [31:0] lane28_decay;
  logic [31:0] lane29_decay;
  logic [31:0] lane30_decay;
  logic [31:0] lane30_decay_factor;

  // Current transport
  logic [31:0] lane24_current;
  logic [31:0] lane25_current;
  logic [31:0] lane26_current;

  // Update operands, chosen by branch at stage 24
  logic [31:0] lane24_first_factor;
  logic [31:0] lane24_second_left;
  logic [31:0] lane24_second_right;
  logic [31:0] lane24_g_factor;
  logic [31:0] lane28_present;
  logic [31:0] lane29_present;
  logic [31:0] lane30_present;
  logic [31:0] lane31_target;
  logic [31:0] lane32_target;
  logic [31:0] lane33_target;
  logic [31:0] lane34_target;
  logic [31:0] lane35_target;
  logic [31:0] lane36_target;
  logic [31:0] lane40_mayr_result;
  logic [31:0] lane41_mayr_result;
  logic [31:0] lane42_mayr_result;
  logic [31:0] lane43_mayr_result;
  logic [31:0] lane44_mayr_result;
  logic [31:0] lane45_mayr_result;
  logic [31:0] lane46_mayr_result;
  logic [31:0] lane47_mayr_result;
  logic [31:0] lane48_mayr_result;
  logic [31:0] lane49_mayr_result;
  logic [31:0] lane50_mayr_result;
  logic [31:0] lane51_mayr_result;
  logic [31:0] lane52_mayr_result;
  logic [31:0] lane53_mayr_result;
  logic [31:0] lane54_mayr_result;
  logic [31:0] lane55_mayr_result;

  // Write-back stages
  logic [31:0] lane56_g;
  logic [5:0]  lane56_pole;
  logic [1:0]  lane56_epoch;
  logic        lane56_open;
  logic        lane56_extinct;
  logic        lane56_sign_valid;
  logic        lane56_last_sign;
  logic        lane56_current_zero;
  logic [31:0] lane57_g;
  logic [5:0]  lane57_pole;
  logic [5:0]  lane57_index;
  logic [1:0]  lane57_epoch;
  logic        lane57_extinct;
  logic        lane57_sign_valid;
  logic        lane57_last_sign;
  logic [2:0]  lane57_kinds;

  // Floating-point results
  logic [31:0] arc_resistance;
  logic [31:0] loop_resistance;
  logic [31:0] loop_admittance;
  logic [31:0] arc_current;
  logic [31:0] arc_voltage;
  logic [31:0] target_first;
  logic [31:0] target_second;
  logic [31:0] present;
  logic [31:0] target;
  logic [31:0] difference;
  logic [31:0] decay_factor;
  logic [31:0] decay_term;
  logic [31:0] step_result;
  logic [31:0] cassie_result;

  // Pole check and state read
  logic        pole_good;
  logic [31:0] read_g;
  logic        read_closed;
  logic        read_open;

  assign pole_good = (in_pole < POLES) && ((in_pole % 6'(LANES)) == 6'(LANE));
  assign state_read_valid = in_valid && pole_good;
  assign state_read_index = in_pole / 6'(LANES);

  assign read_g = state_read_data[38:7];
  assign read_closed = state_read_data[6];
  assign read_open = pole_good && !read_closed;

  always_comb begin
    read_tag.pole = in_pole;
    read_tag.epoch = state_read_data[1:0];
    read_tag.open = read_open;
    read_tag.extinct = state_read_data[5];
    read_tag.sign_valid = state_read_data[4];
    read_tag.last_sign = state_read_data[3];
  end

  // Valid chains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_valid <= 1'b0;
      lane2_valid <= 1'b0;
      lane3_valid <= 1'b0;
      lane4_valid <= 1'b0;
      lane5_valid <= 1'b0;
      lane6_valid <= 1'b0;
      lane7_valid <= 1'b0;
      lane8_valid <= 1'b0;
      lane9_valid <= 1'b0;
      lane10_valid <= 1'b0;
      lane11_valid <= 1'b0;
      lane12_valid <= 1'b0;
      lane13_valid <= 1'b0;
      lane14_valid <= 1'b0;
      lane15_valid <= 1'b0;
      lane16_valid <= 1'b0;
      lane17_valid <= 1'b0;
      lane18_valid <= 1'b0;
      lane19_valid <= 1'b0;
      lane20_valid <= 1'b0;
      lane21_valid <= 1'b0;
      lane22_valid <= 1'b0;
      lane23_valid <= 1'b0;
      lane24_valid <= 1'b0;
      lane25_valid <= 1'b0;
      lane26_valid <= 1'b0;
    end else begin
      lane1_valid <= in_valid;
      lane2_valid <= lane1_valid;
      lane3_valid <= lane2_valid;
      lane4_valid <= lane3_valid;
      lane5_valid <= lane4_valid;
      lane6_valid <= lane5_valid;
      lane7_valid <= lane6_valid;
      lane8_valid <= lane7_valid;
      lane9_valid <= lane8_valid;
      lane10_valid <= lane9_valid;
      lane11_valid <= lane10_valid;
      lane12_valid <= lane11_valid;
      lane13_valid <= lane12_valid;
      lane14_valid <= lane13_valid;
      lane15_valid <= lane14_valid;
      lane16_valid <= lane15_valid;
      lane17_valid <= lane16_valid;
      lane18_valid <= lane17_valid;
      lane19_valid <= lane18_valid;
      lane20_valid <= lane19_valid;
      lane21_valid <= lane20_valid;
      lane22_valid <= lane21_valid;
      lane23_valid <= lane22_valid;
      lane24_valid <= lane23_valid;
      lane25_valid <= lane24_valid;
      lane26_valid <= lane25_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_update_valid <= 1'b0;
      lane2_update_valid <= 1'b0;
      lane3_update_valid <= 1'b0;
      lane4_update_valid <= 1'b0;
      lane5_update_valid <= 1'b0;
      lane6_update_valid <= 1'b0;
      lane7_update_valid <= 1'b0;
      lane8_update_valid <= 1'b0;
      lane9_update_valid <= 1'b0;
      lane10_update_valid <= 1'b0;
      lane11_update_valid <= 1'b0;
      lane12_update_valid <= 1'b0;
      lane13_update_valid <= 1'b0;
      lane14_update_valid <= 1'b0;
      lane15_update_valid <= 1'b0;
      lane16_update_valid <= 1'b0;
      lane17_update_valid <= 1'b0;
      lane18_update_valid <= 1'b0;
      lane19_update_valid <= 1'b0;
      lane20_update_valid <= 1'b0;
      lane21_update_valid <= 1'b0;
      lane22_update_valid <= 1'b0;
      lane23_update_valid <= 1'b0;
      lane24_update_valid <= 1'b0;
      lane25_update_valid <= 1'b0;
      lane26_update_valid <= 1'b0;
      lane27_update_valid <= 1'b0;
      lane28_update_valid <= 1'b0;
      lane29_update_valid <= 1'b0;
      lane30_update_valid <= 1'b0;
      lane31_update_valid <= 1'b0;
      lane32_update_valid <= 1'b0;
      lane33_update_valid <= 1'b0;
      lane34_update_valid <= 1'b0;
      lane35_update_valid <= 1'b0;
      lane36_update_valid <= 1'b0;
      lane37_update_valid <= 1'b0;
      lane38_update_valid <= 1'b0;
      lane39_update_valid <= 1'b0;
      lane40_update_valid <= 1'b0;
      lane41_update_valid <= 1'b0;
      lane42_update_valid <= 1'b0;
      lane43_update_valid <= 1'b0;
      lane44_update_valid <= 1'b0;
      lane45_update_valid <= 1'b0;
      lane46_update_valid <= 1'b0;
      lane47_update_valid <= 1'b0;
      lane48_update_valid <= 1'b0;
      lane49_update_valid <= 1'b0;
      lane50_update_valid <= 1'b0;
      lane51_update_valid <= 1'b0;
      lane52_update_valid <= 1'b0;
      lane53_update_valid <= 1'b0;
      lane54_update_valid <= 1'b0;
      lane55_update_valid <= 1'b0;
      lane56_update_valid <= 1'b0;
      lane57_update_valid <= 1'b0;
    end else begin
      lane1_update_valid <= state_read_valid;
      lane2_update_valid <= lane1_update_valid;
      lane3_update_valid <= lane2_update_valid;
      lane4_update_valid <= lane3_update_valid;
      lane5_update_valid <= lane4_update_valid;
      lane6_update_valid <= lane5_update_valid;
      lane7_update_valid <= lane6_update_valid;
      lane8_update_valid <= lane7_update_valid;
      lane9_update_valid <= lane8_update_valid;
      lane10_update_valid <= lane9_update_valid;
      lane11_update_valid <= lane10_update_valid;
      lane12_update_valid <= lane11_update_valid;
      lane13_update_valid <= lane12_update_valid;
      lane14_update_valid <= lane13_update_valid;
      lane15_update_valid <= lane14_update_valid;
      lane16_update_valid <= lane15_update_valid;
      lane17_update_valid <= lane16_update_valid;
      lane18_update_valid <= lane17_update_valid;
      lane19_update_valid <= lane18_update_valid;
      lane20_update_valid <= lane19_update_valid;
      lane21_update_valid <= lane20_update_valid;
      lane22_update_valid <= lane21_update_valid;
      lane23_update_valid <= lane22_update_valid;
      lane24_update_valid <= lane23_update_valid;
      lane25_update_valid <= lane24_update_valid;
      lane26_update_valid <= lane25_update_valid;
      lane27_update_valid <= lane26_update_valid;
      lane28_update_valid <= lane27_update_valid;
      lane29_update_valid <= lane28_update_valid;
      lane30_update_valid <= lane29_update_valid;
      lane31_update_valid <= lane30_update_valid;
      lane32_update_valid <= lane31_update_valid;
      lane33_update_valid <= lane32_update_valid;
      lane34_update_valid <= lane33_update_valid;
      lane35_update_valid <= lane34_update_valid;
      lane36_update_valid <= lane35_update_valid;
      lane37_update_valid <= lane36_update_valid;
      lane38_update_valid <= lane37_update_valid;
      lane39_update_valid <= lane38_update_valid;
      lane40_update_valid <= lane39_update_valid;
      lane41_update_valid <= lane40_update_valid;
      lane42_update_valid <= lane41_update_valid;
      lane43_update_valid <= lane42_update_valid;
      lane44_update_valid <= lane43_update_valid;
      lane45_update_valid <= lane44_update_valid;
      lane46_update_valid <= lane45_update_valid;
      lane47_update_valid <= lane46_update_valid;
      lane48_update_valid <= lane47_update_valid;
      lane49_update_valid <= lane48_update_valid;
      lane50_update_valid <= lane49_update_valid;
      lane51_update_valid <= lane50_update_valid;
      lane52_update_valid <= lane51_update_valid;
      lane53_update_valid <= lane52_update_valid;
      lane54_update_valid <= lane53_update_valid;
      lane55_update_valid <= lane54_update_valid;
      lane56_update_valid <= lane55_update_valid;
      lane57_update_valid <= lane56_update_valid;
    end
  end

  assign bad_pole_pulse = lane1_valid && !lane1_update_valid;

  // Stage group clock gates
  clock_gate u_gate_stages_1_9 (
    .clk        (clk),
    .enable     (in_valid || lane1_valid || lane2_valid || lane3_valid || lane4_valid || lane5_valid || lane6_valid || lane7_valid || lane8_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_1_9)
  );

  clock_gate u_gate_stages_10_12 (
    .clk        (clk),
    .enable     (lane9_valid || lane10_valid || lane11_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_10_12)
  );

  clock_gate u_gate_stages_13_20 (
    .clk        (clk),
    .enable     (lane12_valid || lane13_valid || lane14_valid || lane15_valid || lane16_valid || lane17_valid || lane18_valid || lane19_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_13_20)
  );

  clock_gate u_gate_stages_21_23 (
    .clk        (clk),
    .enable     (lane20_valid || lane21_valid || lane22_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_21_23)
  );

  clock_gate u_gate_stages_24_27 (
    .clk        (clk),
    .enable     (lane23_valid || lane24_valid || lane25_valid || lane26_update_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_24_27)
  );

  clock_gate u_gate_stages_28_30 (
    .clk        (clk),
    .enable     (lane27_update_valid || lane28_update_valid || lane29_update_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_28_30)
  );

  clock_gate u_gate_stages_31_33 (
    .clk        (clk),
    .enable     (lane30_update_valid || lane31_update_valid || lane32_update_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_31_33)
  );

  clock_gate u_gate_stages_34_36 (
    .clk        (clk),
    .enable     (lane33_update_valid || lane34_update_valid || lane35_update_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_34_36)
  );

  clock_gate u_gate_stages_37_39 (
    .clk        (clk),
    .enable     (lane36_update_valid || lane37_update_valid || lane38_update_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_37_39)
  );

  clock_gate u_gate_stages_40_55 (
    .clk        (clk),
    .enable     (lane39_update_valid || lane40_update_valid || lane41_update_valid || lane42_update_valid || lane43_update_valid || lane44_update_valid || lane45_update_valid || lane46_update_valid || lane47_update_valid || lane48_update_valid || lane49_update_valid || lane50_update_valid || lane51_update_valid || lane52_update_valid || lane53_update_valid || lane54_update_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_40_55)
  );

  clock_gate u_gate_stages_56_57 (
    .clk        (clk),
    .enable     (lane55_update_valid || lane56_update_valid),
    .test_enable(scan_en),
    .gated_clk  (clock_stages_56_57)
  );

  // Stages 1 to 9: operand select and r = recip(g)
  always_ff @(posedge clock_stages_1_9) begin
    lane1_tag <= read_tag;
    lane1_resistance <= in_resistance;
    lane1_voltage <= in_voltage;
    lane1_g <= read_open ? read_g : POSITIVE_INFINITY;
    lane1_param_set <= state_read_data[2];
    lane1_step_parity <= step_count_parity;

    lane2_tag <= lane1_tag;
    lane2_resistance <= lane1_resistance;
    lane2_voltage <= lane1_voltage;
    lane2_g <= lane1_g;
    lane2_param_set <= lane1_param_set;
    lane2_step_parity <= lane1_step_parity;

    lane3_tag <= lane2_tag;
    lane3_resistance <= lane2_resistance;
    lane3_voltage <= lane2_voltage;
    lane3_g <= lane2_g;
    lane3_param_set <= lane2_param_set;
    lane3_step_parity <= lane2_step_parity;

    lane4_tag <= lane3_tag;
    lane4_resistance <= lane3_resistance;
    lane4_voltage <= lane3_voltage;
    lane4_g <= lane3_g;
    lane4_param_set <= lane3_param_set;
    lane4_step_parity <= lane3_step_parity;

    lane5_tag <= lane4_tag;
    lane5_resistance <= lane4_resistance;
    lane5_voltage <= lane4_voltage;
    lane5_g <= lane4_g;
    lane5_param_set <= lane4_param_set;
    lane5_step_parity <= lane4_step_parity;

    lane6_tag <= lane5_tag;
    lane6_resistance <= lane5_resistance;
    lane6_voltage <= lane5_voltage;
    lane6_g <= lane5_g;
    lane6_param_set <= lane5_param_set;
    lane6_step_parity <= lane5_step_parity;

    lane7_tag <= lane6_tag;
    lane7_resistance <= lane6_resistance;
    lane7_voltage <= lane6_voltage;
    lane7_g <= lane6_g;
    lane7_param_set <= lane6_param_set;
    lane7_step_parity <= lane6_step_parity;

    lane8_tag <= lane7_tag;
    lane8_resistance <= lane7_resistance;
    lane8_voltage <= lane7_voltage;
    lane8_g <= lane7_g;
    lane8_param_set <= lane7_param_set;
    lane8_step_parity <= lane7_step_parity;

    lane9_tag <= lane8_tag;
    lane9_resistance <= lane8_resistance;
    lane9_voltage <= lane8_voltage;
    lane9_g <= lane8_g;
    lane9_param_set <= lane8_param_set;
    lane9_step_parity <= lane8_step_parity;
  end

  fp_recip u_recip_arc (
    .clk(clock_stages_1_9),
    .x  (lane1_g),
    .y  (arc_resistance)
  );

  // Stages 10 to 12: R + r
  always_ff @(posedge clock_stages_10_12) begin
    lane10_tag <= lane9_tag;
    lane10_voltage <= lane9_voltage;
    lane10_g <= lane9_g;
    lane10_param_set <= lane9_param_set;
    lane10_step_parity <= lane9_step_parity;
    lane10_arc_resistance <= arc_resistance;

    lane11_tag <= lane10_tag;
    lane11_voltage <= lane10_voltage;
    lane11_g <= lane10_g;
    lane11_param_set <= lane10_param_set;
    lane11_step_parity <= lane10_step_parity;
    lane11_arc_resistance <= lane10_arc_resistance;

    lane12_tag <= lane11_tag;
    lane12_voltage <= lane11_voltage;
    lane12_g <= lane11_g;
    lane12_param_set <= lane11_param_set;
    lane12_step_parity <= lane11_step_parity;
    lane12_arc_resistance <= lane11_arc_resistance;
  end

  fp_add u_add_loop (
    .clk(clock_stages_10_12),
    .a  (lane9_resistance),
    .b  (arc_resistance),
    .y  (loop_resistance)
  );

  // Stages 13 to 20: y = recip(R + r), parameter read from stage 19
  always_ff @(posedge clock_stages_13_20) begin
    lane13_tag <= lane12_tag;
    lane13_voltage <= lane12_voltage;
    lane13_g <= lane12_g;
    lane13_param_set <= lane12_param_set;
    lane13_step_parity <= lane12_step_parity;
    lane13_arc_resistance <= lane12_arc_resistance;

    lane14_tag <= lane13_tag;
    lane14_voltage <= lane13_voltage;
    lane14_g <= lane13_g;
    lane14_param_set <= lane13_param_set;
    lane14_step_parity <= lane13_step_parity;
    lane14_arc_resistance <= lane13_arc_resistance;

    lane15_tag <= lane14_tag;
    lane15_voltage <= lane14_voltage;
    lane15_g <= lane14_g;
    lane15_param_set <= lane14_param_set;
    lane15_step_parity <= lane14_step_parity;
    lane15_arc_resistance <= lane14_arc_resistance;

    lane16_tag <= lane15_tag;
    lane16_voltage <= lane15_voltage;
    lane16_g <= lane15_g;
    lane16_param_set <= lane15_param_set;
    lane16_step_parity <= lane15_step_parity;
    lane16_arc_resistance <= lane15_arc_resistance;

    lane17_tag <= lane16_tag;
    lane17_voltage <= lane16_voltage;
    lane17_g <= lane16_g;
    lane17_param_set <= lane16_param_set;
    lane17_step_parity <= lane16_step_parity;
    lane17_arc_resistance <= lane16_arc_resistance;

    lane18_tag <= lane17_tag;
    lane18_voltage <= lane17_voltage;
    lane18_g <= lane17_g;
    lane18_param_set <= lane17_param_set;
    lane18_step_parity <= lane17_step_parity;
    lane18_arc_resistance <= lane17_arc_resistance;

    lane19_tag <= lane18_tag;
    lane19_voltage <= lane18_voltage;
    lane19_g <= lane18_g;
    lane19_param_address <= {lane18_param_set, 7'(lane18_tag.pole / 6'(LANES))};
    lane19_step_parity <= lane18_step_parity;
    lane19_arc_resistance <= lane18_arc_resistance;

    lane20_tag <= lane19_tag;
    lane20_voltage <= lane19_voltage;
    lane20_g <= lane19_g;
    lane20_step_parity <= lane19_step_parity;
    lane20_arc_resistance <= lane19_arc_resistance;
  end

  fp_recip u_recip_loop (
    .clk(clock_stages_13_20),
    .x  (loop_resistance),
    .y  (loop_admittance)
  );

  // Parameter memories, shared with ring accesses
  logic        lane_param_read;
  logic        ring_pending;
  logic        ring_issue;
  logic        ring_read_landing;
  logic        ring_mapped;
  logic        param_a_enable;
  logic        param_b_enable;
  logic        param_write;
  logic [7:0]  param_address;
  logic [63:0] param_a_read_data;
  logic [63:0] param_b_read_data;

  assign lane_param_read = lane19_update_valid;
  assign ring_mapped = cfg_address[15:9] == PARAM_REGION;
  assign ring_issue = ring_pending && !lane_param_read;

  assign param_a_enable = lane_param_read || (ring_issue && !cfg_address[8]);
  assign param_b_enable = lane_param_read || (ring_issue && cfg_address[8]);
  assign param_write = ring_issue && cfg_write;
  assign param_address = lane_param_read ? lane19_param_address : cfg_address[7:0];

  sram_256x64 u_param_a (
    .clk       (clk),
    .enable    (param_a_enable),
    .write     (param_write),
    .address   (param_address),
    .write_data(cfg_write_data),
    .read_data (param_a_read_data)
  );

  sram_256x64 u_param_b (
    .clk       (clk),
    .enable    (param_b_enable),
    .write     (param_write),
    .address   (param_address),
    .write_data(cfg_write_data),
    .read_data (param_b_read_data)
  );

  // A ring access waits for a cycle without a lane read. A read lands one
  // edge after the macro samples it, and done follows the landing.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_pending <= 1'b0;
      ring_read_landing <= 1'b0;
      cfg_done <= 1'b0;
      cfg_bad <= 1'b0;
    end else begin
      ring_pending <= (cfg_start && ring_mapped) || (ring_pending && lane_param_read);
      ring_read_landing <= ring_issue && !cfg_write;
      cfg_done <= (cfg_start && !ring_mapped) || (ring_issue && cfg_write) || ring_read_landing;
      cfg_bad <= cfg_start && !ring_mapped;
    end
  end

  clock_gate u_gate_param_landing (
    .clk        (clk),
    .enable     (lane20_update_valid || ring_read_landing),
    .test_enable(scan_en),
    .gated_clk  (clock_param_landing)
  );

  // Landing flops at the macro pins, no logic in front
  always_ff @(posedge clock_param_landing) begin
    lane21_param_a <= param_a_read_data;
    lane21_param_b <= param_b_read_data;
  end

  assign cfg_read_data = cfg_address[8] ? lane21_param_b : lane21_param_a;

  // Stages 21 to 23: i = V * y
  always_ff @(posedge clock_stages_21_23) begin
    lane21_tag <= lane20_tag;
    lane21_g <= lane20_g;
    lane21_step_parity <= lane20_step_parity;
    lane21_arc_resistance <= lane20_arc_resistance;

    lane22_tag <= lane21_tag;
    lane22_g <= lane21_g;
    lane22_step_parity <= lane21_step_parity;
    lane22_arc_resistance <= lane21_arc_resistance;
    lane22_current_threshold <= lane21_param_a[63:32];
    lane22_decay <= lane21_param_a[31:0];
    lane22_power_inverse <= lane21_param_b[63:32];
    lane22_voltage_inverse <= lane21_param_b[31:0];

    lane23_tag <= lane22_tag;
    lane23_g <= lane22_g;
    lane23_step_parity <= lane22_step_parity;
    lane23_arc_resistance <= lane22_arc_resistance;
    lane23_current_threshold <= lane22_current_threshold;
    lane23_decay <= lane22_decay;
    lane23_power_inverse <= lane22_power_inverse;
    lane23_voltage_inverse <= lane22_voltage_inverse;
  end

  fp_mul u_mul_current (
    .clk(clock_stages_21_23),
    .a  (lane20_voltage),
    .b  (loop_admittance),
    .y  (arc_current)
  );

  // Branch select and current zero
  logic [31:0] current_magnitude;
  logic        below_threshold;
  logic        current_nonzero;
  logic        current_nan;
  logic        current_signed;

  assign current_magnitude = {1'b0, arc_current[30:0]};
  assign current_nonzero = arc_current[30:23] != 8'd0;
  assign current_nan = (arc_current[30:23] == 8'hFF) && (arc_current[22:0] != 23'd0);
  assign current_signed = current_nonzero && !current_nan;

  fp_compare u_compare_mayr (
    .a (current_magnitude),
    .b (lane23_current_threshold),
    .lt(below_threshold)
  );

  always_comb begin
    update_tag.pole = lane23_tag.pole;
    update_tag.epoch = lane23_tag.epoch;
    update_tag.open = lane23_tag.open;
    update_tag.extinct = lane23_tag.extinct;
    update_tag.sign_valid = lane23_tag.sign_valid || current_signed;
    update_tag.last_sign = current_signed ? arc_current[31] : lane23_tag.last_sign;
    update_tag.current_zero = current_signed && lane23_tag.sign_valid && (arc_current[31] != lane23_tag.last_sign);
    update_tag.mayr = below_threshold;
  end

  // Stages 24 to 27: current transport, u = i * r, and the branch operands.
  // Mayr and Cassie share one chain. A factor of 1.0 passes an operand through
  // a multiplier unchanged as far as the next unit reads it (subnormals read as
  // zero there anyway), and i * u_inv squared equals |i| * u_inv squared.
  always_ff @(posedge clock_stages_24_27) begin
    lane24_tag <= update_tag;
    lane24_g <= lane23_g;
    lane24_step_parity <= lane23_step_parity;
    lane24_current <= lane23_update_valid ? arc_current : QUIET_NAN;
    lane24_decay <= lane23_decay;
    lane24_first_factor <= below_threshold ? arc_current : lane23_voltage_inverse;
    lane24_second_left <= below_threshold ? lane23_power_inverse : arc_current;
    lane24_second_right <= below_threshold ? ONE : lane23_voltage_inverse;
    lane24_g_factor <= below_threshold ? ONE : lane23_g;

    lane25_tag <= lane24_tag;
    lane25_step_parity <= lane24_step_parity;
    lane25_current <= lane24_current;
    lane25_decay <= lane24_decay;

    lane26_tag <= lane25_tag;
    lane26_step_parity <= lane25_step_parity;
    lane26_current <= lane25_current;
    lane26_decay <= lane25_decay;

    lane27_tag <= lane26_tag;
    lane27_decay <= lane26_decay;
  end

  fp_mul u_mul_voltage (
    .clk(clock_stages_24_27),
    .a  (arc_current),
    .b  (lane23_arc_resistance),
    .y  (arc_voltage)
  );

  // Mayr: i * i, Cassie: i * u_inv
  fp_mul u_mul_target_first (
    .clk(clock_stages_24_27),
    .a  (lane24_current),
    .b  (lane24_first_factor),
    .y  (target_first)
  );

  // Mayr: p_inv, Cassie: i * u_inv
  fp_mul u_mul_target_second (
    .clk(clock_stages_24_27),
    .a  (lane24_second_left),
    .b  (lane24_second_right),
    .y  (target_second)
  );

  // Mayr: g, Cassie: g * g
  fp_mul u_mul_present (
    .clk(clock_stages_24_27),
    .a  (lane24_g),
    .b  (lane24_g_factor),
    .y  (present)
  );

  // Current and sample outputs
  assign out_valid = lane26_valid;
  assign out_current = lane26_current;
  assign out_pole = lane26_tag.pole;

  assign sample_valid = lane26_update_valid;
  assign sample_pole = lane26_tag.pole;
  assign sample_step_parity = lane26_step_parity;
  assign sample_voltage = arc_voltage;
  assign sample_current = lane26_current;

  // Stages 28 to 30: target G (Mayr) or G * G (Cassie)
  always_ff @(posedge clock_stages_28_30) begin
    lane28_tag <= lane27_tag;
    lane28_decay <= lane27_decay;
    lane28_present <= present;

    lane29_tag <= lane28_tag;
    lane29_decay <= lane28_decay;
    lane29_present <= lane28_present;

    lane30_tag <= lane29_tag;
    lane30_decay <= lane29_decay;
    lane30_decay_factor <= lane29_tag.mayr ? ONE : lane29_decay;
    lane30_present <= lane29_present;
  end

  fp_mul u_mul_target (
    .clk(clock_stages_28_30),
    .a  (target_first),
    .b  (target_second),
    .y  (target)
  );

  // Stages 31 to 33: difference and decay factor a (Mayr) or a * a (Cassie)
  always_ff @(posedge clock_stages_31_33) begin
    lane31_tag <= lane30_tag;
    lane31_target <= target;

    lane32_tag <= lane31_tag;
    lane32_target <= lane31_target;

    lane33_tag <= lane32_tag;
    lane33_target <= lane32_target;
  end

  fp_add u_add_difference (
    .clk(clock_stages_31_33),
    .a  (lane30_present),
    .b  ({~target[31], target[30:0]}),
    .y  (difference)
  );

  fp_mul u_mul_decay_factor (
    .clk(clock_stages_31_33),
    .a  (lane30_decay),
    .b  (lane30_decay_factor),
    .y  (decay_factor)
  );

  // Stages 34 to 36: decay term
  always_ff @(posedge clock_stages_34_36) begin
    lane34_tag <= lane33_tag;
    lane34_target <= lane33_target;

    lane35_tag <= lane34_tag;
    lane35_target <= lane34_target;

    lane36_tag <= lane35_tag;
    lane36_target <= lane35_target;
  end

  fp_mul u_mul_decay_term (
    .clk(clock_stages_34_36),
    .a  (decay_factor),
    .b  (difference),
    .y  (decay_term)
  );

  // Stages 37 to 39: g1 (Mayr) or the square-root operand (Cassie)
  always_ff @(posedge clock_stages_37_39) begin
    lane37_tag <= lane36_tag;
    lane38_tag <= lane37_tag;
    lane39_tag <= lane38_tag;
  end

  fp_add u_add_step (
    .clk(clock_stages_37_39),
    .a  (lane36_target),
    .b  (decay_term),
    .y  (step_result)
  );

  // Floor of the Mayr result while the square root runs
  logic mayr_nan;
  logic mayr_below_floor;

  assign mayr_nan = (step_result[30:23] == 8'hFF) && (step_result[22:0] != 23'd0);

  fp_compare u_compare_floor_mayr (
    .a (step_result),
    .b (g_min),
    .lt(mayr_below_floor)
  );

  // Stages 40 to 55: Cassie square root, Mayr result waits
  always_ff @(posedge clock_stages_40_55) begin
    lane40_tag <= lane39_tag;
    lane40_mayr_result <= (mayr_nan || mayr_below_floor) ? g_min : step_result;
    lane41_tag <= lane40_tag;
    lane41_mayr_result <= lane40_mayr_result;
    lane42_tag <= lane41_tag;
    lane42_mayr_result <= lane41_mayr_result;
    lane43_tag <= lane42_tag;
    lane43_mayr_result <= lane42_mayr_result;
    lane44_tag <= lane43_tag;
    lane44_mayr_result <= lane43_mayr_result;
    lane45_tag <= lane44_tag;
    lane45_mayr_result <= lane44_mayr_result;
    lane46_tag <= lane45_tag;
    lane46_mayr_result <= lane45_mayr_result;
    lane47_tag <= lane46_tag;
    lane47_mayr_result <= lane46_mayr_result;
    lane48_tag <= lane47_tag;
    lane48_mayr_result <= lane47_mayr_result;
    lane49_tag <= lane48_tag;
    lane49_mayr_result <= lane48_mayr_result;
    lane50_tag <= lane49_tag;
    lane50_mayr_result <= lane49_mayr_result;
    lane51_tag <= lane50_tag;
    lane51_mayr_result <= lane50_mayr_result;
    lane52_tag <= lane51_tag;
    lane52_mayr_result <= lane51_mayr_result;
    lane53_tag <= lane52_tag;
    lane53_mayr_result <= lane52_mayr_result;
    lane54_tag <= lane53_tag;
    lane54_mayr_result <= lane53_mayr_result;
    lane55_tag <= lane54_tag;
    lane55_mayr_result <= lane54_mayr_result;
  end

  fp_sqrt u_sqrt_cassie (
    .clk(clock_stages_40_55),
    .x  (step_result),
    .y  (cassie_result)
  );

  // Cassie floor, branch select and arc events
  logic        cassie_nan;
  logic        cassie_below_floor;
  logic [31:0] cassie_floored;
  logic        below_extinction;
  logic        extinction;
  logic        reignition;

  assign cassie_nan = (cassie_result[30:23] == 8'hFF) && (cassie_result[22:0] != 23'd0);
  assign cassie_floored = (cassie_nan || cassie_below_floor) ? g_min : cassie_result;

  fp_compare u_compare_floor_cassie (
    .a (cassie_result),
    .b (g_min),
    .lt(cassie_below_floor)
  );

  fp_compare u_compare_extinction (
    .a (lane56_g),
    .b (g_ext),
    .lt(below_extinction)
  );

  assign extinction = lane56_open && !lane56_extinct && below_extinction;
  assign reignition = lane56_open && lane56_extinct && !below_extinction;

  // Stages 56 and 57: g', then events against the flags read with the word
  always_ff @(posedge clock_stages_56_57) begin
    lane56_g <= lane55_tag.mayr ? lane55_mayr_result : cassie_floored;
    lane56_pole <= lane55_tag.pole;
    lane56_epoch <= lane55_tag.epoch;
    lane56_open <= lane55_tag.open;
    lane56_extinct <= lane55_tag.extinct;
    lane56_sign_valid <= lane55_tag.sign_valid;
    lane56_last_sign <= lane55_tag.last_sign;
    lane56_current_zero <= lane55_tag.current_zero;

    lane57_g <= lane56_g;
    lane57_pole <= lane56_pole;
    lane57_index <= lane56_pole / 6'(LANES);
    lane57_epoch <= lane56_epoch;
    lane57_extinct <= (lane56_extinct || extinction) && !reignition;
    lane57_sign_valid <= lane56_sign_valid;
    lane57_last_sign <= lane56_last_sign;
    lane57_kinds <= {reignition, extinction, lane56_open && lane56_current_zero};
  end

  // Write-back and arc events, in the cycle that ends with edge n + 58
  assign writeback_valid = lane57_update_valid;
  assign writeback_index = lane57_index;
  assign writeback_epoch = lane57_epoch;
  assign writeback_g = lane57_g;
  assign writeback_extinct = lane57_extinct;
  assign writeback_sign_valid = lane57_sign_valid;
  assign writeback_last_sign = lane57_last_sign;

  assign arc_event_valid = lane57_update_valid && writeback_accept && (lane57_kinds != 3'd0);
  assign arc_event_pole = lane57_pole;
  assign arc_event_kinds = lane57_kinds;

endmodule
