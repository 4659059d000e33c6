// ----------------------------------------------------------------------------
// trk_reset_sync.sv
// Reset synchronizer with test mode bypass
// ----------------------------------------------------------------------------

module trk_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic first_stage;
  logic second_stage;

  // The flops have no asynchronous reset on purpose. Assertion is synchronized
  // as well as release, so the domain only ever sees reset change at an edge.
  always_ff @(posedge clk) begin
    first_stage  <= rst_n_in;
    second_stage <= first_stage;
  end

  // Test mode bypass
  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (rst_n_in),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
