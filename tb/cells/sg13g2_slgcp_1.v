// ============================================================================
// sg13g2_slgcp_1.v : behavioural latch-based clock gate for simulation
// ============================================================================

module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK,
  input  wire SCE
);

  reg enable_latched;

  // Transparent while the clock is low
  always @(CLK or GATE or SCE) begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule
