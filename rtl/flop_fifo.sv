// Flop FIFO with the head word decoded from the read index
module flop_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter int INDEX_WIDTH = 2
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic             empty,
  output logic             full
);

  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(DEPTH - 1);
  localparam logic [INDEX_WIDTH:0] FULL_COUNT = (INDEX_WIDTH + 1)'(DEPTH);

  logic [WIDTH-1:0]       storage [DEPTH];
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [INDEX_WIDTH:0]   count;
  logic                   push_taken;
  logic                   pop_taken;
  logic [DEPTH-1:0]       entry_clock;

  assign empty = count == '0;
  assign full = count == FULL_COUNT;
  assign push_taken = push & ~full;
  assign pop_taken = pop & ~empty;

  // Head by compare, since the index counts past DEPTH where DEPTH is not a power of two
  always_comb begin
    head_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (int'(read_index) == entry) begin
        head_data = storage[entry];
      end
    end
  end

  // Indices wrap at DEPTH, which need not be a power of two
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (push_taken) begin
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      end
      if (pop_taken) begin
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      end
      if (push_taken && !pop_taken) begin
        count <= count + 1'b1;
      end else if (pop_taken && !push_taken) begin
        count <= count - 1'b1;
      end
    end
  end

  // Entry clock gates
  for (genvar entry = 0; entry < DEPTH; entry++) begin : entry_gates
    clock_gate u_gate (
      .clk         (clk),
      .enable      (push_taken && write_index == INDEX_WIDTH'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[entry])
    );

    always_ff @(posedge entry_clock[entry]) begin
      storage[entry] <= push_data;
    end
  end

endmodule
