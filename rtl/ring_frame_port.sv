// Ring clock side of the configuration ring slave. Every byte goes from the
// input pin registers to the output pin registers, and the slave replaces the
// hop count, the read data bytes and the status byte of frames on the way. A
// write or read frame that reaches B8 while the handshake is idle and the core
// is out of reset raises the request, which the acknowledge or a core reset ends.
module ring_frame_port (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        gate_reset_n,
  input  logic        scan_en,
  input  logic [7:0]  ring_din,
  input  logic        ring_frame_in,
  output logic [7:0]  ring_dout,
  output logic        ring_frame_out,
  input  logic        core_ready,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_bad,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data
);

  localparam logic [3:0] LAST_BYTE = 4'd8;
  localparam logic [3:0] DROPPED_FRAME = 4'd15;

  logic [7:0]  pin_data;
  logic        pin_frame;
  logic [3:0]  byte_index;
  logic        frame_byte;
  logic        target;
  logic        command_status;
  logic        command_write;
  logic        command_read;
  logic        bad_command;
  logic        access_command;
  logic        returns_data;
  logic [15:0] frame_address;
  logic [31:0] frame_data;
  logic        request_read;
  logic        handshake_idle;
  logic        last_byte;
  logic        start;
  logic        busy;
  logic        done;
  logic        refused;
  logic        bad_address;
  logic [31:0] read_data;
  logic [7:0]  status_byte;
  logic [7:0]  read_byte;
  logic [7:0]  next_data;

  // Input pin registers
  // The frame marker register has no reset, so that it holds a real sample
  // when the ring reset ends and a frame cut by the reset is not taken as new.
  always_ff @(posedge ring_clk) begin
    pin_data <= ring_din;
    pin_frame <= ring_frame_in;
  end

  // Byte position of the byte in the pin registers
  // The rest of a frame cut by a ring reset is dropped, marker low, until the
  // marker falls, so the next slave never sees part of a frame as a frame.
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      byte_index <= DROPPED_FRAME;
    end else if (!pin_frame) begin
      byte_index <= 4'd0;
    end else if (byte_index <= LAST_BYTE) begin
      byte_index <= byte_index + 4'd1;
    end
  end

  assign frame_byte = pin_frame && (byte_index <= LAST_BYTE);
  assign last_byte = frame_byte && (byte_index == LAST_BYTE) && target;

  // Frame fields
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      target <= 1'b0;
    end else if (frame_byte && (byte_index == 4'd0)) begin
      target <= (pin_data == 8'd0);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_byte && (byte_index == 4'd1)) begin
      command_status <= (pin_data == 8'h00);
      command_write <= (pin_data == 8'h01);
      command_read <= (pin_data == 8'h02);
    end
  end

  // Address bytes 2 and 3
  logic [1:0] address_byte_clock;

  for (genvar field = 0; field < 2; field++) begin : address_byte_gates
    clock_gate u_gate (
      .clk        (ring_clk),
      .enable     (frame_byte && (byte_index == 4'(2 + field))),
      .test_enable(scan_en),
      .gated_clk  (address_byte_clock[field])
    );

    always_ff @(posedge address_byte_clock[field]) begin
      frame_address[15 - 8 * field -: 8] <= pin_data;
    end
  end

  // Data bytes 4 to 7
  logic [3:0] data_byte_clock;

  for (genvar field = 0; field < 4; field++) begin : data_byte_gates
    clock_gate u_gate (
      .clk        (ring_clk),
      .enable     (frame_byte && (byte_index == 4'(4 + field))),
      .test_enable(scan_en),
      .gated_clk  (data_byte_clock[field])
    );

    always_ff @(posedge data_byte_clock[field]) begin
      frame_data[31 - 8 * field -: 8] <= pin_data;
    end
  end

  assign access_command = command_write || command_read;
  assign bad_command = !(command_status || access_command);
  assign returns_data = command_status || command_read;

  // Access start at B8
  // The core ready copy is cleared with the ring reset and fills in step with
  // the acknowledge synchronizer, so while it is high the acknowledge is a
  // real sample and an idle handshake has really seen it low.
  assign handshake_idle = !request && !acknowledge;
  assign start = last_byte && access_command && handshake_idle && core_ready;
  assign busy = access_command && !handshake_idle;

  // Request and outcome
  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      request <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      bad_address <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      done <= 1'b0;
      refused <= 1'b0;
      bad_address <= 1'b0;
    end else if (request && acknowledge) begin
      request <= 1'b0;
      done <= 1'b1;
      bad_address <= response_bad;
    end else if (request && !core_ready) begin
      request <= 1'b0;
      refused <= 1'b1;
    end
  end

  // Held while the request is high
  logic held_clock;

  clock_gate u_gate_held (
    .clk        (ring_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    request_write <= command_write;
    request_read <= command_read;
    request_address <= frame_address;
    request_data <= frame_data;
  end

  // Last completed read, zero for a read of an unmapped address
  // The gate also opens while the ring reset is low. A reset that is low from
  // power-up has no falling edge in simulation, so the register takes its
  // reset value only at a clock edge.
  // That reset comes from the synchronizer's last flop without the test bypass,
  // so that the reset pin itself reaches no logic.
  logic read_data_clock;

  clock_gate u_gate_read_data (
    .clk        (ring_clk),
    .enable     ((request && acknowledge && request_read) || !gate_reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      read_data <= 32'd0;
    end else begin
      read_data <= response_data;
    end
  end

  // Byte replacement
  assign status_byte = {
    1'b1,
    bad_command,
    !core_ready,
    bad_address && !start,
    refused && !start,
    done && !start,
    busy,
    start
  };

  always_comb begin
    case (byte_index)
      4'd4: read_byte = read_data[31:24];
      4'd5: read_byte = read_data[23:16];
      4'd6: read_byte = read_data[15:8];
      default: read_byte = read_data[7:0];
    endcase
  end

  // A target sees hop count 0, and 0 - 1 is the 0xFF that it must send on.
  always_comb begin
    next_data = pin_data;
    if (frame_byte) begin
      if (byte_index == 4'd0) begin
        next_data = pin_data - 8'd1;
      end else if (target && (byte_index >= 4'd4) && (byte_index <= 4'd7) && returns_data) begin
        next_data = read_byte;
      end else if (target && (byte_index == LAST_BYTE)) begin
        next_data = status_byte;
      end
    end
  end

  // Output pin registers
  always_ff @(posedge ring_clk) begin
    ring_dout <= next_data;
  end

  always_ff @(posedge ring_clk or negedge ring_reset_n) begin
    if (!ring_reset_n) begin
      ring_frame_out <= 1'b0;
    end else begin
      ring_frame_out <= pin_frame && (byte_index != DROPPED_FRAME);
    end
  end

endmodule
