// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v
// Clock gate model that Liberty conversion leaves out
// ----------------------------------------------------------------------------

module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  // Enable latch, open while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable <= GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
