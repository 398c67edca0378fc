// Reset synchronizer with synchronous assertion and release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out,
  output logic rst_n_clocked
);

  logic first_stage;
  logic second_stage;

  // Assertion is synchronized too, so that no state register changes inside the
  // setup window of an SRAM pin when the reset pin falls near a clock edge.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    second_stage <= first_stage;
  end

  assign rst_n_out = scan_mode ? rst_n_in : second_stage;

  // Without the test bypass, for logic that must not see the reset pin directly
  assign rst_n_clocked = second_stage;

endmodule
