// Core side of the configuration ring slave. A rising synchronized request
// captures the held address, data and direction, which are decoded to the
// slave's own registers, to one unit's configuration port, or to an unmapped
// address. The outcome is registered and the acknowledge stays high until the
// request falls. An access whose request falls early (a ring reset) still
// completes, but is not acknowledged, so a new request cannot take its answer.
module ring_register_block #(
  parameter int LANES = 2,
  localparam int UNITS = 3 + 2 * LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  gate_reset_n,
  input  logic                  scan_en,

  input  logic                  request,
  input  logic                  request_write,
  input  logic [15:0]           request_address,
  input  logic [31:0]           request_data,
  output logic                  acknowledge,
  output logic [31:0]           response_data,
  output logic                  response_bad,

  output logic [UNITS-1:0]      cfg_start,
  output logic                  cfg_write,
  output logic [15:0]           cfg_address,
  output logic [63:0]           cfg_write_data,
  input  logic [UNITS-1:0]      cfg_done,
  input  logic [UNITS-1:0]      cfg_bad,
  input  logic [UNITS*64-1:0]   cfg_read_data,

  input  logic [LANES-1:0]      bad_pole_pulse,
  input  logic [LANES-1:0]      hazard_pulse,
  input  logic                  seq_done_pulse,
  input  logic                  contact_lost_pulse,
  input  logic                  arc_lost_pulse,
  input  logic                  pb_dropped_pulse,
  input  logic                  pb_late_pulse,
  input  logic                  conflict_pulse,

  output logic [31:0]           g_open,
  output logic [31:0]           g_ext,
  output logic [31:0]           g_min
);

  localparam logic [31:0] ID_VALUE = 32'h484D4541;
  localparam logic [31:0] G_OPEN_RESET = 32'h3A83126F;
  localparam logic [31:0] G_EXT_RESET = 32'h358637BD;
  localparam logic [31:0] G_MIN_RESET = 32'h0DA24260;
  localparam int POLES = 48;

  localparam logic [3:0] ADDRESS_ID = 4'h0;
  localparam logic [3:0] ADDRESS_CONFIG = 4'h1;
  localparam logic [3:0] ADDRESS_STATUS = 4'h2;
  localparam logic [3:0] ADDRESS_WDATA_HI = 4'h3;
  localparam logic [3:0] ADDRESS_RDATA_HI = 4'h4;
  localparam logic [3:0] ADDRESS_G_OPEN = 4'h5;
  localparam logic [3:0] ADDRESS_G_EXT = 4'h6;
  localparam logic [3:0] ADDRESS_G_MIN = 4'h7;
  localparam logic [3:0] ADDRESS_BAD_POLE_COUNT = 4'h8;
  localparam logic [3:0] ADDRESS_HAZARD_COUNT = 4'h9;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT_UNIT,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  logic                  access_write;
  logic [15:0]           access_address;
  logic [31:0]           access_data;
  logic                  withdrawn;
  logic                  released;
  logic                  finish;

  logic [5:0]            pole_index;
  logic [5:0]            pole_lane;
  logic                  pole_region;
  logic [2:0]            lane_index;
  logic                  lane_region;
  logic [UNITS-1:0]      unit_hit;
  logic                  own_hit;
  logic [UNITS-1:0]      unit_select;
  logic                  own_select;
  logic                  memory_access;

  logic                  unit_done;
  logic                  unit_bad;
  logic [63:0]           unit_read_data;

  logic                  own_write;
  logic [31:0]           own_read_data;

  logic [7:0]            status_bits;
  logic [7:0]            status_set;
  logic [7:0]            status_clear;
  logic [31:0]           wdata_hi;
  logic [31:0]           rdata_hi;
  logic [15:0]           bad_pole_count;
  logic [15:0]           hazard_count;
  logic [LANES-1:0]      bad_pole_seen;
  logic [LANES-1:0]      hazard_seen;
  logic                  seq_done_seen;
  logic                  contact_lost_seen;
  logic                  arc_lost_seen;
  logic                  pb_dropped_seen;
  logic                  pb_late_seen;
  logic                  conflict_seen;
  logic [1:0]            bad_pole_increment;
  logic [1:0]            hazard_increment;
  logic [16:0]           bad_pole_sum;
  logic [16:0]           hazard_sum;

  // Capture at the rising request
  logic access_clock;

  clock_gate u_gate_access (
    .clk        (clk),
    .enable     ((state == IDLE) && request),
    .test_enable(scan_en),
    .gated_clk  (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write <= request_write;
    access_address <= request_address;
    access_data <= request_data;
  end

  // Region decode
  assign pole_index = access_address[6:1];
  assign pole_lane = pole_index % 6'(LANES);
  assign pole_region = (access_address[15:7] == 9'h008) && (pole_index < 6'(POLES));
  assign lane_index = access_address[11:9];
  assign lane_region = (access_address[15:12] == 4'h1) && (lane_index < 3'(LANES));
  assign own_hit = (access_address[15:8] == 8'h00) && (access_address[7:0] <= 8'h09);
  assign memory_access = (access_address[15:12] != 4'h0);

  always_comb begin
    unit_hit = '0;
    unit_hit[0] = (access_address[15:8] == 8'h01) || (access_address[15:8] == 8'h20);
    unit_hit[1] = (access_address[15:8] == 8'h02) || (access_address[15:9] == 7'h18);
    unit_hit[2] = (access_address[15:8] == 8'h03) || (access_address[15:9] == 7'h20);
    for (int k = 0; k < LANES; k++) begin
      unit_hit[3 + k] = lane_region && (lane_index == 3'(k));
      unit_hit[3 + LANES + k] = pole_region && (pole_lane == 6'(k));
    end
  end

  // Decoded target
  logic select_clock;

  clock_gate u_gate_select (
    .clk        (clk),
    .enable     (state == DECODE),
    .test_enable(scan_en),
    .gated_clk  (select_clock)
  );

  always_ff @(posedge select_clock) begin
    unit_select <= unit_hit;
    own_select <= own_hit;
  end

  // Unit answer
  always_comb begin
    unit_done = 1'b0;
    unit_bad = 1'b0;
    unit_read_data = '0;
    for (int u = 0; u < UNITS; u++) begin
      unit_done = unit_done || (cfg_done[u] && unit_select[u]);
      unit_bad = unit_bad || (cfg_bad[u] && unit_select[u]);
      unit_read_data = unit_read_data | (cfg_read_data[u * 64 +: 64] & {64{unit_select[u]}});
    end
  end

  // Access sequence
  assign released = withdrawn || !request;
  assign finish = ((state == ISSUE) && !(|unit_select)) || ((state == WAIT_UNIT) && unit_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      withdrawn <= 1'b0;
      cfg_start <= '0;
    end else begin
      cfg_start <= '0;
      if ((state != IDLE) && (state != ACKNOWLEDGE) && !request) begin
        withdrawn <= 1'b1;
      end
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (|unit_select) begin
            cfg_start <= unit_select;
            state <= WAIT_UNIT;
          end
        end
        ACKNOWLEDGE: begin
          if (!request) begin
            acknowledge <= 1'b0;
            state <= IDLE;
          end
        end
        default: ;
      endcase
      if (finish) begin
        if (released) begin
          state <= IDLE;
        end else begin
          acknowledge <= 1'b1;
          state <= ACKNOWLEDGE;
        end
      end
    end
  end

  // Outcome, held while the acknowledge is high
  logic response_clock;

  clock_gate u_gate_response (
    .clk        (clk),
    .enable     (finish),
    .test_enable(scan_en),
    .gated_clk  (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (state == ISSUE) begin
      response_bad <= !own_select;
      response_data <= own_select ? own_read_data : 32'd0;
    end else begin
      response_bad <= unit_bad;
      response_data <= unit_bad ? 32'd0 : unit_read_data[31:0];
    end
  end

  assign cfg_write = access_write;
  assign cfg_address = access_address;
  assign cfg_write_data = {wdata_hi, access_data};

  // Own registers
  assign own_write = (state == ISSUE) && own_select && access_write;

  always_comb begin
    case (access_address[3:0])
      ADDRESS_ID: own_read_data = ID_VALUE;
      ADDRESS_CONFIG: own_read_data = 32'(LANES);
      ADDRESS_STATUS: own_read_data = {24'd0, status_bits};
      ADDRESS_WDATA_HI: own_read_data = wdata_hi;
      ADDRESS_RDATA_HI: own_read_data = rdata_hi;
      ADDRESS_G_OPEN: own_read_data = g_open;
      ADDRESS_G_EXT: own_read_data = g_ext;
      ADDRESS_G_MIN: own_read_data = g_min;
      ADDRESS_BAD_POLE_COUNT: own_read_data = {16'd0, bad_pole_count};
      ADDRESS_HAZARD_COUNT: own_read_data = {16'd0, hazard_count};
      default: own_read_data = 32'd0;
    endcase
  end

  // Write data high half
  // Gates in front of registers with a reset also open while the reset is low.
  // A reset that is low from power-up has no falling edge in simulation, so
  // these registers take their reset value only at a clock edge.
  // That reset comes from the synchronizer's last flop without the test bypass,
  // so that the reset pin itself reaches no logic.
  logic wdata_hi_clock;

  clock_gate u_gate_wdata_hi (
    .clk        (clk),
    .enable     ((own_write && (access_address[3:0] == ADDRESS_WDATA_HI)) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (wdata_hi_clock)
  );

  always_ff @(posedge wdata_hi_clock or negedge rst_n) begin
    if (!rst_n) begin
      wdata_hi <= 32'd0;
    end else begin
      wdata_hi <= access_data;
    end
  end

  // Open conductance
  logic g_open_clock;

  clock_gate u_gate_g_open (
    .clk        (clk),
    .enable     ((own_write && (access_address[3:0] == ADDRESS_G_OPEN)) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (g_open_clock)
  );

  always_ff @(posedge g_open_clock or negedge rst_n) begin
    if (!rst_n) begin
      g_open <= G_OPEN_RESET;
    end else begin
      g_open <= access_data;
    end
  end

  // Extinction threshold
  logic g_ext_clock;

  clock_gate u_gate_g_ext (
    .clk        (clk),
    .enable     ((own_write && (access_address[3:0] == ADDRESS_G_EXT)) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (g_ext_clock)
  );

  always_ff @(posedge g_ext_clock or negedge rst_n) begin
    if (!rst_n) begin
      g_ext <= G_EXT_RESET;
    end else begin
      g_ext <= access_data;
    end
  end

  // Conductance floor
  logic g_min_clock;

  clock_gate u_gate_g_min (
    .clk        (clk),
    .enable     ((own_write && (access_address[3:0] == ADDRESS_G_MIN)) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (g_min_clock)
  );

  always_ff @(posedge g_min_clock or negedge rst_n) begin
    if (!rst_n) begin
      g_min <= G_MIN_RESET;
    end else begin
      g_min <= access_data;
    end
  end

  // High half of a memory read
  logic rdata_hi_clock;

  clock_gate u_gate_rdata_hi (
    .clk        (clk),
    .enable     (((state == WAIT_UNIT) && unit_done && !unit_bad && memory_access && !access_write) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (rdata_hi_clock)
  );

  always_ff @(posedge rdata_hi_clock or negedge rst_n) begin
    if (!rst_n) begin
      rdata_hi <= 32'd0;
    end else begin
      rdata_hi <= unit_read_data[63:32];
    end
  end

  // Status pulses, registered where they arrive
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_pole_seen <= '0;
      hazard_seen <= '0;
      seq_done_seen <= 1'b0;
      contact_lost_seen <= 1'b0;
      arc_lost_seen <= 1'b0;
      pb_dropped_seen <= 1'b0;
      pb_late_seen <= 1'b0;
      conflict_seen <= 1'b0;
    end else begin
      bad_pole_seen <= bad_pole_pulse;
      hazard_seen <= hazard_pulse;
      seq_done_seen <= seq_done_pulse;
      contact_lost_seen <= contact_lost_pulse;
      arc_lost_seen <= arc_lost_pulse;
      pb_dropped_seen <= pb_dropped_pulse;
      pb_late_seen <= pb_late_pulse;
      conflict_seen <= conflict_pulse;
    end
  end

  // Sticky status, a new event wins over a clear in the same cycle
  assign status_set = {
    conflict_seen,
    pb_late_seen,
    pb_dropped_seen,
    arc_lost_seen,
    contact_lost_seen,
    seq_done_seen,
    |hazard_seen,
    |bad_pole_seen
  };
  assign status_clear = (own_write && (access_address[3:0] == ADDRESS_STATUS)) ? access_data[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_bits <= 8'd0;
    end else begin
      status_bits <= (status_bits & ~status_clear) | status_set;
    end
  end

  // Saturating counts, both lanes may count in one cycle
  always_comb begin
    bad_pole_increment = 2'd0;
    hazard_increment = 2'd0;
    for (int k = 0; k < LANES; k++) begin
      bad_pole_increment = bad_pole_increment + 2'(bad_pole_seen[k]);
      hazard_increment = hazard_increment + 2'(hazard_seen[k]);
    end
  end

  assign bad_pole_sum = {1'b0, bad_pole_count} + 17'(bad_pole_increment);
  assign hazard_sum = {1'b0, hazard_count} + 17'(hazard_increment);

  // A write clears the count, and events of that same cycle are counted after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bad_pole_count <= 16'd0;
      hazard_count <= 16'd0;
    end else begin
      if (own_write && (access_address[3:0] == ADDRESS_BAD_POLE_COUNT)) begin
        bad_pole_count <= 16'(bad_pole_increment);
      end else if (bad_pole_sum[16]) begin
        bad_pole_count <= 16'hFFFF;
      end else begin
        bad_pole_count <= bad_pole_sum[15:0];
      end
      if (own_write && (access_address[3:0] == ADDRESS_HAZARD_COUNT)) begin
        hazard_count <= 16'(hazard_increment);
      end else if (hazard_sum[16]) begin
        hazard_count <= 16'hFFFF;
      end else begin
        hazard_count <= hazard_sum[15:0];
      end
    end
  end

endmodule
