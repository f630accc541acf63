// ============================================================================
// twfl_core_reset.v : core reset synchronizer and sequence
// ============================================================================

module twfl_core_reset (
  input  wire clk,
  input  wire reset_pin_n,
  input  wire test_mode,
  input  wire host_request,
  output wire reset_n,
  output wire host_ready
);

  // ==========================================================================
  // Pin synchronizer
  // ==========================================================================

  // The pin is sampled, not applied to the stages asynchronously, so the
  // reset asserts and releases on a core edge and every path into the AXI
  // domain stays a timed synchronous path.
  reg [1:0] stage_q;

  always @(posedge clk) begin
    stage_q <= {stage_q[0], reset_pin_n};
  end

  // ==========================================================================
  // Request and internal reset
  // ==========================================================================

  // The request stands until the reset has been applied. The reset asserts
  // once the request has stood for three cycles, so that the AXI slave has
  // seen it on one of its edges and lowered its readies, and once the slave
  // has no request outstanding, so that no transfer is taken or left pending
  // while the core is in reset.
  reg pending_q;
  reg notice_q;
  reg settle_q;
  reg internal_n_q;

  wire start = pending_q & notice_q & settle_q & ~host_request;
  wire stay  = ~internal_n_q & ~stage_q[1];

  always @(posedge clk) begin
    pending_q    <= ~stage_q[1] | (pending_q & internal_n_q);
    notice_q     <= pending_q;
    settle_q     <= notice_q;
    internal_n_q <= ~(start | stay);
  end

  // The bypass is one kit multiplexer rather than gates, because gates can
  // glitch the reset net when the select and an input change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (internal_n_q),
    .A1 (reset_pin_n),
    .S  (test_mode),
    .X  (reset_n)
  );

  // ==========================================================================
  // Ready flag for the AXI slave
  // ==========================================================================

  reg ready_q;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      ready_q <= 1'b0;
    else
      ready_q <= 1'b1;
  end

  assign host_ready = ready_q & ~pending_q;

endmodule
