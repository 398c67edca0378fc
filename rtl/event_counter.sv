// 16-bit saturating count of events, several per cycle, cleared by a write
module event_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,
  input  logic              clear,
  output logic [15:0]       count
);

  localparam int GROUPS = (EVENTS + 7) / 8;
  localparam int PADDED = GROUPS * 8;

  logic [PADDED-1:0] events_held;
  logic [3:0]        group_count [GROUPS];
  logic [3:0]        group_count_next [GROUPS];
  logic [7:0]        total;
  logic [7:0]        total_next;
  logic [16:0]       sum;

  // Events in, then a count per byte, then the total, then the add
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_count_next[group] = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        group_count_next[group] = group_count_next[group] + 4'(events_held[8 * group + bit_index]);
      end
    end
  end

  always_comb begin
    total_next = '0;
    for (int group = 0; group < GROUPS; group++) begin
      total_next = total_next + 8'(group_count[group]);
    end
  end

  assign sum = {1'b0, count} + {9'b0, total};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_held <= '0;
      total <= '0;
      count <= '0;
      for (int group = 0; group < GROUPS; group++) begin
        group_count[group] <= '0;
      end
    end else begin
      events_held <= PADDED'(events);
      total <= total_next;
      for (int group = 0; group < GROUPS; group++) begin
        group_count[group] <= group_count_next[group];
      end
      if (clear) begin
        count <= '0;
      end else if (sum[16]) begin
        count <= 16'hFFFF;
      end else begin
        count <= sum[15:0];
      end
    end
  end

endmodule
