// ============================================================================
// twfl_lane.v : one correlation lane
// ============================================================================

module twfl_lane (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        run,
  input  wire        load,
  input  wire        capture,
  input  wire        clear,
  input  wire [11:0] template_sample,
  input  wire [11:0] sample_in,
  output wire [11:0] sample_out,
  output wire [28:0] result
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  wire run_clk;
  wire preload_clk;
  wire result_clk;

  twfl_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  twfl_clock_gate u_gate_preload (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (preload_clk)
  );

  twfl_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (clear),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ==========================================================================
  // Record shift stage and preload copy
  // ==========================================================================

  reg [11:0] shift_q;
  reg [11:0] preload_q;

  always @(posedge run_clk) begin
    shift_q <= load ? preload_q : sample_in;
  end

  always @(posedge preload_clk) begin
    preload_q <= shift_q;
  end

  // ==========================================================================
  // Product, accumulator and result
  // ==========================================================================

  reg signed [23:0] product_q;
  reg signed [28:0] acc_q;
  reg signed [28:0] result_q;

  wire signed [28:0] acc_base = clear ? 29'sd0 : acc_q;
  wire signed [28:0] addend   = {{5{product_q[23]}}, product_q};

  always @(posedge run_clk) begin
    product_q <= $signed(shift_q) * $signed(template_sample);
    acc_q     <= acc_base + addend;
  end

  always @(posedge result_clk) begin
    result_q <= acc_q;
  end

  assign sample_out = shift_q;
  assign result     = result_q;

endmodule
