// ============================================================================
// twfl_frontend.v : sample registers, Clarke transform, write index
// ============================================================================

module twfl_frontend (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        smp_valid,
  input  wire [15:0] smp_ia,
  input  wire [15:0] smp_ib,
  input  wire [15:0] smp_ic,
  input  wire [63:0] tod_ns,
  input  wire        arm,
  input  wire        armed,
  input  wire [9:0]  pretrigger,
  output wire        mode_valid,
  output wire [15:0] alpha,
  output wire [15:0] beta,
  output wire [15:0] zero,
  output wire [63:0] sample_tod,
  output wire        capture,
  output wire [11:0] write_index,
  output wire        eligible
);

  // ==========================================================================
  // Input registers
  // ==========================================================================

  reg               valid_q;
  reg signed [15:0] ia_q;
  reg signed [15:0] ib_q;
  reg signed [15:0] ic_q;
  reg        [63:0] tod_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      valid_q <= 1'b0;
    else
      valid_q <= smp_valid;
  end

  wire sample_clk;

  // smp_valid drives this gate straight from its port, unregistered. Stage 1
  // reads these registers only in the cycle after a sample set, so they may
  // hold between sets.
  twfl_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (smp_valid),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always @(posedge sample_clk) begin
    ia_q  <= smp_ia;
    ib_q  <= smp_ib;
    ic_q  <= smp_ic;
    tod_q <= tod_ns;
  end

  // ==========================================================================
  // Valid pipeline
  // ==========================================================================

  reg stage1_valid_q;
  reg stage2_valid_q;
  reg mode_valid_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
      mode_valid_q   <= 1'b0;
    end else begin
      stage1_valid_q <= valid_q;
      stage2_valid_q <= stage1_valid_q;
      mode_valid_q   <= stage2_valid_q;
    end
  end

  // ==========================================================================
  // Clarke stage 1: operand sums
  // ==========================================================================

  wire stage1_clk;

  twfl_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      (valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  wire signed [17:0] ia_wide = {{2{ia_q[15]}}, ia_q};
  wire signed [17:0] ib_wide = {{2{ib_q[15]}}, ib_q};
  wire signed [17:0] ic_wide = {{2{ic_q[15]}}, ic_q};

  reg signed [17:0] sum_q;
  reg signed [16:0] diff_q;
  reg signed [15:0] ia_hold_q;
  reg        [63:0] tod_hold_q;

  // tod_hold_q stays with the sample until the next set, which the arrival
  // fit of the detectors reads several cycles later
  always @(posedge stage1_clk) begin
    sum_q      <= ia_wide + ib_wide + ic_wide;
    diff_q     <= ib_wide[16:0] - ic_wide[16:0];
    ia_hold_q  <= ia_q;
    tod_hold_q <= tod_q;
  end

  // ==========================================================================
  // Clarke stage 2: shared partial products
  // ==========================================================================

  // 21845 = 5 * 17 * 257, and alpha reuses the zero product:
  // 21845 * (2ia - ib - ic) = 65535 * ia - 21845 * (ia + ib + ic).
  // 37837 = (9 * 64 + 15) * 64 + 9 + 4.
  wire signed [24:0]   sum_wide      = {{7{sum_q[17]}}, sum_q};
  wire signed [24:0]   sum_times5    = sum_wide + (sum_wide <<< 2);
  wire signed [24:0]   sum_times85   = sum_times5 + (sum_times5 <<< 4);
  wire signed [32:0]   ia_long       = {{17{ia_hold_q[15]}}, ia_hold_q};
  wire signed [32:0]   ia_times_max  = (ia_long <<< 16) - ia_long;
  wire signed [20:0]   diff_wide     = {{4{diff_q[16]}}, diff_q};
  wire signed [20:0]   diff_times9   = diff_wide + (diff_wide <<< 3);
  wire signed [20:0]   diff_times15  = (diff_wide <<< 4) - diff_wide;
  wire signed [26:0]   upper_nine    = {{6{diff_times9[20]}}, diff_times9};
  wire signed [26:0]   upper_fifteen = {{6{diff_times15[20]}}, diff_times15};
  wire signed [26:0]   beta_upper    = (upper_nine <<< 6) + upper_fifteen;
  wire signed [20:0]   beta_lower    = diff_times9 + (diff_wide <<< 2);

  wire stage2_clk;

  twfl_clock_gate u_gate_stage2 (
    .clk         (clk),
    .enable      (stage1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  reg signed [24:0] zero_partial_q;
  reg signed [32:0] ia_scaled_q;
  reg signed [26:0] beta_upper_q;
  reg signed [20:0] beta_lower_q;

  always @(posedge stage2_clk) begin
    zero_partial_q <= sum_times85;
    ia_scaled_q    <= ia_times_max;
    beta_upper_q   <= beta_upper;
    beta_lower_q   <= beta_lower;
  end

  // ==========================================================================
  // Clarke stage 3: products, rounding and saturation
  // ==========================================================================

  function [15:0] round_saturate;
    input [32:0] product;
    reg   [16:0] rounded;
    begin
      rounded = product[32:16] + {16'd0, product[15] & (~product[32] | (|product[14:0]))};
      if (rounded[16] == rounded[15])
        round_saturate = rounded[15:0];
      else if (rounded[16])
        round_saturate = 16'h8000;
      else
        round_saturate = 16'h7fff;
    end
  endfunction

  wire signed [32:0] zero_long     = {{8{zero_partial_q[24]}}, zero_partial_q};
  wire signed [32:0] beta_low_long = {{12{beta_lower_q[20]}}, beta_lower_q};
  wire signed [32:0] beta_up_long  = {beta_upper_q, 6'd0};
  wire signed [32:0] zero_product  = zero_long + (zero_long <<< 8);
  wire signed [32:0] alpha_product = ia_scaled_q - zero_product;
  wire signed [32:0] beta_product  = beta_up_long + beta_low_long;

  wire stage3_clk;

  twfl_clock_gate u_gate_stage3 (
    .clk         (clk),
    .enable      (stage2_valid_q),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  reg [15:0] alpha_q;
  reg [15:0] beta_q;
  reg [15:0] zero_q;

  always @(posedge stage3_clk) begin
    alpha_q <= round_saturate(alpha_product);
    beta_q  <= round_saturate(beta_product);
    zero_q  <= round_saturate(zero_product);
  end

  // ==========================================================================
  // Shared ring write index
  // ==========================================================================

  reg [11:0] write_index_q;
  reg        pretrigger_met_q;

  wire at_pretrigger = (write_index_q == {2'b00, pretrigger});

  // A sample set that meets the arming pulse belongs to the old capture
  assign capture  = mode_valid_q & armed & ~arm;
  assign eligible = capture & (pretrigger_met_q | at_pretrigger);

  wire index_clk;

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge.
  twfl_clock_gate u_gate_index (
    .clk         (clk),
    .enable      (arm | capture | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index_q    <= 12'd0;
      pretrigger_met_q <= 1'b0;
    end else if (arm) begin
      write_index_q    <= 12'd0;
      pretrigger_met_q <= 1'b0;
    end else if (capture) begin
      write_index_q    <= write_index_q + 12'd1;
      pretrigger_met_q <= pretrigger_met_q | at_pretrigger;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign mode_valid  = mode_valid_q;
  assign alpha       = alpha_q;
  assign beta        = beta_q;
  assign zero        = zero_q;
  assign sample_tod  = tod_hold_q;
  assign write_index = write_index_q;

endmodule
