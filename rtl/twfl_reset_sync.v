// ============================================================================
// twfl_reset_sync.v : two-stage reset synchronizer with test bypass
// ============================================================================

module twfl_reset_sync (
  input  wire clk,
  input  wire reset_in_n,
  input  wire reset_pin_n,
  input  wire test_mode,
  output wire reset_n
);

  // The input is sampled, not applied to the stages asynchronously, so the
  // domain reset asserts and releases on a clock edge of its own domain and
  // every path into the other domain stays a timed synchronous path.
  reg [1:0] stage_q;

  always @(posedge clk) begin
    stage_q <= {stage_q[0], reset_in_n};
  end

  // The bypass is one kit multiplexer rather than gates, because gates can
  // glitch the reset net when the select and an input change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage_q[1]),
    .A1 (reset_pin_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
