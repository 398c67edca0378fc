`timescale 1ns/1ps
// Constants, records and helpers of the top-level bench
package homer_ame_bench_pkg;

  localparam int LANES = 1;
  localparam int POLES = 48;
  localparam int BREAKERS = 16;
  localparam int LATENCY = 27;
  localparam int WRITEBACK = 58;
  localparam int LATENCY_BOUND = 36;
  localparam int HANDOVER_DELAY = 72;

  // Register map
  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0002;
  localparam logic [15:0] ADDRESS_WDATA_HI = 16'h0003;
  localparam logic [15:0] ADDRESS_RDATA_HI = 16'h0004;
  localparam logic [15:0] ADDRESS_G_OPEN = 16'h0005;
  localparam logic [15:0] ADDRESS_G_EXT = 16'h0006;
  localparam logic [15:0] ADDRESS_G_MIN = 16'h0007;
  localparam logic [15:0] ADDRESS_BAD_POLE_COUNT = 16'h0008;
  localparam logic [15:0] ADDRESS_HAZARD_COUNT = 16'h0009;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0100;
  localparam logic [15:0] ADDRESS_SEQ_POINTER = 16'h0101;
  localparam logic [15:0] ADDRESS_STEP_COUNT = 16'h0102;
  localparam logic [15:0] ADDRESS_CONFLICT_COUNT = 16'h0103;
  localparam logic [15:0] ADDRESS_OPEN_DELAY = 16'h0110;
  localparam logic [15:0] ADDRESS_CLOSE_DELAY = 16'h0120;
  localparam logic [15:0] ADDRESS_BREAKER = 16'h0130;
  localparam logic [15:0] ADDRESS_CONTACT_WPTR = 16'h0200;
  localparam logic [15:0] ADDRESS_CONTACT_RPTR = 16'h0201;
  localparam logic [15:0] ADDRESS_ARC_WPTR = 16'h0202;
  localparam logic [15:0] ADDRESS_ARC_RPTR = 16'h0203;
  localparam logic [15:0] ADDRESS_CONTACT_LOST = 16'h0204;
  localparam logic [15:0] ADDRESS_ARC_LOST = 16'h0205;
  localparam logic [15:0] ADDRESS_PB_SELECT_LOW = 16'h0300;
  localparam logic [15:0] ADDRESS_PB_SELECT_HIGH = 16'h0301;
  localparam logic [15:0] ADDRESS_PB_DROPPED = 16'h0302;
  localparam logic [15:0] ADDRESS_PB_LATE = 16'h0303;
  localparam logic [15:0] ADDRESS_POLE_G = 16'h0400;
  localparam logic [15:0] ADDRESS_PARAMETERS = 16'h1000;
  localparam logic [15:0] ADDRESS_EVENT_LIST = 16'h2000;
  localparam logic [15:0] ADDRESS_CONTACT_HISTORY = 16'h3000;
  localparam logic [15:0] ADDRESS_ARC_HISTORY = 16'h3100;

  localparam logic [31:0] BLOCK_ID = 32'h484D4541;
  localparam logic [31:0] G_OPEN_RESET = 32'h3A83126F;
  localparam logic [31:0] G_EXT_RESET = 32'h358637BD;
  localparam logic [31:0] G_MIN_RESET = 32'h0DA24260;

  // Status bits
  localparam int STATUS_BAD_POLE = 0;
  localparam int STATUS_HAZARD = 1;
  localparam int STATUS_SEQ_DONE = 2;
  localparam int STATUS_CONTACT_LOST = 3;
  localparam int STATUS_ARC_LOST = 4;
  localparam int STATUS_PB_DROPPED = 5;
  localparam int STATUS_PB_LATE = 6;
  localparam int STATUS_CONFLICT = 7;

  // Ring status byte
  localparam int RING_ACCEPTED = 0;
  localparam int RING_BUSY = 1;
  localparam int RING_DONE = 2;
  localparam int RING_REFUSED = 3;
  localparam int RING_BAD_ADDRESS = 4;
  localparam int RING_CORE_RESET = 5;
  localparam int RING_BAD_COMMAND = 6;
  localparam int RING_PRESENT = 7;

  localparam logic [7:0] COMMAND_STATUS = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;

  // Contact and arc kind bits
  localparam int KIND_TRIP_RELAY = 0;
  localparam int KIND_TRIP_LIST = 1;
  localparam int KIND_CLOSE_RELAY = 2;
  localparam int KIND_CLOSE_LIST = 3;
  localparam int KIND_SEPARATION = 4;
  localparam int KIND_MADE = 5;
  localparam int KIND_CLOSE_DROPPED = 6;
  localparam int KIND_CURRENT_ZERO = 0;
  localparam int KIND_EXTINCTION = 1;
  localparam int KIND_REIGNITION = 2;

  // Breaker states
  localparam int BREAKER_CLOSED = 0;
  localparam int BREAKER_OPENING = 1;
  localparam int BREAKER_OPEN = 2;
  localparam int BREAKER_CLOSING = 3;

  typedef struct packed {
    logic [31:0] g;
    logic        closed;
    logic        extinct;
    logic        sign_valid;
    logic        last_sign;
    logic        param_set;
  } pole_state_t;

  // One Thevenin word and what the specification makes of it
  typedef struct {
    int          sample_edge;
    int          lane;
    int          pole;
    bit          bad;
    bit          optional;
    bit          dual;
    logic [31:0] voltage;
    logic [31:0] resistance;
    logic [31:0] current;
    logic [31:0] current_alternative;
    logic [31:0] arc_voltage;
    logic [31:0] g_next;
    bit          read_closed;
    int          epoch;
    bit          next_extinct;
    bit          next_sign_valid;
    bit          next_last_sign;
    logic [2:0]  kinds;
    int          step;
  } word_t;

  // One expected history entry
  typedef struct {
    int         step;
    int         cycle_low;
    int         cycle_high;
    int         index;
    logic [7:0] kinds;
    int         chain;
    int         chain_position;
  } history_expect_t;

  typedef struct {
    bit          valid;
    logic [31:0] voltage;
    logic [31:0] resistance;
    logic [5:0]  pole;
  } stimulus_word_t;

  function automatic int contact_group(input logic [7:0] kinds);
    /*verilator no_inline_task*/
    if (kinds[KIND_SEPARATION]) return 1;
    if (kinds[KIND_MADE]) return 2;
    return 0;
  endfunction

  // Nearest binary32 of a real, with the block's flush of subnormals
  function automatic logic [31:0] real_to_float(input real value);
    /*verilator no_inline_task*/
    logic [63:0] double_bits;
    logic [127:0] magnitude;
    int exponent;
    double_bits = $realtobits(value);
    exponent = int'(double_bits[62:52]);
    if (exponent == 0) return {double_bits[63], 31'd0};
    if (exponent == 2047) return (double_bits[51:0] != 0) ? 32'h7FC00000 : {double_bits[63], 8'hFF, 23'd0};
    magnitude = 128'({1'b1, double_bits[51:0]});
    return fp_reference_pkg::round_pack(double_bits[63], magnitude, exponent - 1023 - 52);
  endfunction

  function automatic real float_to_real(input logic [31:0] value);
    /*verilator no_inline_task*/
    logic [63:0] double_bits;
    int exponent;
    exponent = int'(value[30:23]);
    if (exponent == 0) return 0.0;
    if (exponent == 255) return value[31] ? -1.0e300 * 1.0e300 : 1.0e300 * 1.0e300;
    double_bits = {value[31], 11'(exponent - 127 + 1023), value[22:0], 29'd0};
    return $bitstoreal(double_bits);
  endfunction

endpackage
