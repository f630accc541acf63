// ============================================================================
// twfl_reset_async.v : reset synchronizer with asynchronous assertion
// ============================================================================

module twfl_reset_async (
  input  wire clk,
  input  wire reset_pin_n,
  input  wire test_mode,
  output wire synced_n,
  output wire reset_n
);

  // The stages clear as soon as the pin falls and release on clock edges.
  // Only registers that no other domain samples may take this reset.
  reg [1:0] stage_q;

  always @(posedge clk or negedge reset_pin_n) begin
    if (!reset_pin_n)
      stage_q <= 2'b00;
    else
      stage_q <= {stage_q[0], 1'b1};
  end

  assign synced_n = stage_q[1];

  sg13g2_mux2_1 u_bypass (
    .A0 (stage_q[1]),
    .A1 (reset_pin_n),
    .S  (test_mode),
    .X  (reset_n)
  );

endmodule
