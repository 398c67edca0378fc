// Configuration ring slave. The frame port runs on ring_clk and the register
// block on clk. An access crosses between them by a four-phase request and
// acknowledge handshake, with a two-flop synchronizer for each direction and
// the address, data and direction held while the request is high.
module ring_slave #(
  parameter int LANES = 2,
  localparam int UNITS = 3 + 2 * LANES
) (
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,
  input  logic [7:0]            ring_din,
  input  logic                  ring_frame_in,
  output logic [7:0]            ring_dout,
  output logic                  ring_frame_out,

  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  gate_reset_n,
  input  logic                  rst_n_pin,
  input  logic                  scan_mode,
  input  logic                  scan_en,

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

  logic        ring_reset_n;
  logic        ring_gate_reset_n;
  logic        core_release;
  logic        core_ready;
  logic        request;
  logic        request_core;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic        acknowledge_ring;
  logic [31:0] response_data;
  logic        response_bad;

  // Ring reset
  reset_sync u_ring_reset_sync (
    .clk           (ring_clk),
    .rst_n_in      (ring_rst_n),
    .scan_mode     (scan_mode),
    .rst_n_out     (ring_reset_n),
    .rst_n_clocked (ring_gate_reset_n)
  );

  // Ring side copy of the core reset
  // The first pair asserts with the rst_n pin and releases on ring_clk. Its
  // output changes at any time, so a second pair that rst_n does not clear
  // resynchronizes it before the frame port uses it.
  sync_2ff u_core_release_sync (
    .clk   (ring_clk),
    .rst_n (rst_n_pin),
    .d     (1'b1),
    .q     (core_release)
  );

  sync_2ff u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (core_release),
    .q     (core_ready)
  );

  // Handshake synchronizers
  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_core)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_reset_n),
    .d     (acknowledge),
    .q     (acknowledge_ring)
  );

  ring_frame_port u_frame_port (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .gate_reset_n    (ring_gate_reset_n),
    .scan_en         (scan_en),
    .ring_din        (ring_din),
    .ring_frame_in   (ring_frame_in),
    .ring_dout       (ring_dout),
    .ring_frame_out  (ring_frame_out),
    .core_ready      (core_ready),
    .acknowledge     (acknowledge_ring),
    .response_data   (response_data),
    .response_bad    (response_bad),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data)
  );

  ring_register_block #(
    .LANES (LANES)
  ) u_register_block (
    .clk                (clk),
    .rst_n              (rst_n),
    .gate_reset_n       (gate_reset_n),
    .scan_en            (scan_en),
    .request            (request_core),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_data       (request_data),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_bad       (response_bad),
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
