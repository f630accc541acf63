// ============================================================================
// twfl_detector.v : wavelet detail filter, threshold, arrival fit
// ============================================================================

module twfl_detector (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        sample_valid,
  input  wire [15:0] sample,
  input  wire        eligible,
  input  wire        arm,
  input  wire        armed,
  input  wire        enable,
  input  wire [15:0] threshold,
  input  wire [63:0] sample_tod,
  output wire        trig_flag,
  output wire        fit_done,
  output wire [63:0] arrival_tod,
  output wire [8:0]  arrival_frac
);

  // ==========================================================================
  // Stage valids and crossing tags
  // ==========================================================================

  reg filter_valid_q;
  reg compare_valid_q;
  reg filter_tag_q;
  reg compare_tag_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid_q  <= 1'b0;
      compare_valid_q <= 1'b0;
      filter_tag_q    <= 1'b0;
      compare_tag_q   <= 1'b0;
    end else begin
      filter_valid_q  <= sample_valid;
      compare_valid_q <= filter_valid_q;
      filter_tag_q    <= eligible & ~arm;
      compare_tag_q   <= filter_tag_q & ~arm;
    end
  end

  // ==========================================================================
  // Filter stage 1: history and detail sum
  // ==========================================================================

  wire history_clk;

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge.
  twfl_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (sample_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  wire signed [24:0] current = {{9{sample[15]}}, sample};

  reg signed [15:0] previous1_q;
  reg signed [15:0] previous2_q;
  reg signed [15:0] previous3_q;
  reg signed [24:0] partial_q;
  reg signed [24:0] detail_q;

  always @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous1_q <= 16'sd0;
      previous2_q <= 16'sd0;
      previous3_q <= 16'sd0;
    end else begin
      previous1_q <= sample;
      previous2_q <= previous1_q;
      previous3_q <= previous2_q;
    end
  end

  always @(posedge history_clk) begin
    detail_q <= partial_q - (current <<< 5) - current;
  end

  // ==========================================================================
  // Filter stage 2: rounded magnitude and next partial sum
  // ==========================================================================

  // The three older taps are summed in the cycle after the history moves,
  // so that the trigger path only adds the newest tap
  wire signed [24:0] tap1 = {{9{previous1_q[15]}}, previous1_q};
  wire signed [24:0] tap2 = {{9{previous2_q[15]}}, previous2_q};
  wire signed [24:0] tap3 = {{9{previous3_q[15]}}, previous3_q};

  wire signed [24:0] partial_next = (tap2 <<< 8)
                                  - (tap2 <<< 5)
                                  - (tap2 <<< 3)
                                  - (tap2 <<< 1)
                                  - (tap1 <<< 6)
                                  + (tap1 <<< 3)
                                  - tap1
                                  - (tap3 <<< 7)
                                  + (tap3 <<< 2);

  // |sat16(rnd(d, 8))| without a separate negation: for negative d the
  // magnitude is ~floor(d / 256) + 1 - round_up
  wire        detail_negative = detail_q[24];
  wire [16:0] detail_floor    = detail_q[24:8];
  wire        round_up        = detail_q[7] & (~detail_negative | (|detail_q[6:0]));
  wire [16:0] magnitude       = (detail_floor ^ {17{detail_negative}}) + {16'd0, detail_negative ^ round_up};
  wire [16:0] magnitude_limit = detail_negative ? 17'h08000 : 17'h07fff;
  wire [15:0] level_next      = (magnitude > magnitude_limit) ? magnitude_limit[15:0] : magnitude[15:0];

  wire filter_clk;

  twfl_clock_gate u_gate_filter (
    .clk         (clk),
    .enable      (filter_valid_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (filter_clk)
  );

  reg [15:0] level_q;
  reg [15:0] level_previous_q;

  always @(posedge filter_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_q        <= 25'sd0;
      level_q          <= 16'd0;
      level_previous_q <= 16'd0;
    end else begin
      partial_q        <= partial_next;
      level_q          <= level_next;
      level_previous_q <= level_q;
    end
  end

  // ==========================================================================
  // Threshold compare and trigger flag
  // ==========================================================================

  reg flag_q;

  wire crossing = compare_tag_q & armed & enable & ~flag_q & ~arm & (level_q >= threshold);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flag_q <= 1'b0;
    else if (arm)
      flag_q <= 1'b0;
    else if (crossing)
      flag_q <= 1'b1;
  end

  // ==========================================================================
  // Arrival fit
  // ==========================================================================

  localparam [2:0] FIT_IDLE   = 3'd0;
  localparam [2:0] FIT_NEXT   = 3'd1;
  localparam [2:0] FIT_LAST   = 3'd2;
  localparam [2:0] FIT_SCALE  = 3'd3;
  localparam [2:0] FIT_DIVIDE = 3'd4;
  localparam [2:0] FIT_SIGN   = 3'd5;

  reg  [2:0]  fit_state_q;
  reg  [2:0]  step_q;
  reg         negative_q;
  reg  [15:0] left_q;
  reg  [15:0] peak_q;
  reg  [24:0] remainder_q;
  reg  [24:0] divisor_q;
  reg  [7:0]  quotient_q;
  reg  [63:0] arrival_tod_q;
  reg  [8:0]  arrival_frac_q;
  reg         fit_done_q;

  // Peak follow and the three points a, b, c
  wire        peak_moves   = (fit_state_q == FIT_NEXT) & compare_valid_q & (level_q > peak_q);
  wire        third_point  = compare_valid_q & (((fit_state_q == FIT_NEXT) & ~peak_moves) | (fit_state_q == FIT_LAST));
  wire [17:0] slope        = {2'b00, level_q} - {2'b00, left_q};
  wire [17:0] curvature    = {1'b0, peak_q, 1'b0} - {2'b00, left_q} - {2'b00, level_q};

  // Scaling: remainder 2|n| + D = 256|c - a| + D, divisor 2D placed for
  // quotient bit 7, which alone decides the clamp at 128
  wire        slope_negative   = remainder_q[17];
  wire [16:0] slope_magnitude  = slope_negative ? (17'd0 - remainder_q[16:0]) : remainder_q[16:0];
  wire        curvature_usable = ~divisor_q[17] & (|divisor_q[16:0]);

  // Restoring division
  wire [25:0] difference   = {1'b0, remainder_q} - {1'b0, divisor_q};
  wire        fits         = ~difference[25];
  wire        last_step    = (step_q == 3'd7);
  wire        clamp        = (fit_state_q == FIT_DIVIDE) & (step_q == 3'd0) & fits;
  wire [7:0]  quotient     = (step_q != 3'd0) ? {quotient_q[6:0], fits} : (clamp ? 8'd128 : 8'd0);
  wire [8:0]  frac_next    = negative_q ? (9'd0 - {1'b0, quotient_q}) : {1'b0, quotient_q};
  wire        flat_end     = (fit_state_q == FIT_SCALE) & ~curvature_usable;

  wire state_clk;

  // The gate opens on compare_tag_q rather than on crossing, so that it adds
  // no load to the threshold compare of the trigger path.
  twfl_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (arm | compare_tag_q | (fit_state_q != FIT_IDLE) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_state_q <= FIT_IDLE;
      step_q      <= 3'd0;
    end else if (arm) begin
      fit_state_q <= FIT_IDLE;
      step_q      <= 3'd0;
    end else begin
      case (fit_state_q)
        FIT_IDLE: begin
          if (crossing)
            fit_state_q <= FIT_NEXT;
        end
        FIT_NEXT: begin
          if (peak_moves)
            fit_state_q <= FIT_LAST;
          else if (third_point)
            fit_state_q <= FIT_SCALE;
        end
        FIT_LAST: begin
          if (third_point)
            fit_state_q <= FIT_SCALE;
        end
        FIT_SCALE: begin
          step_q <= 3'd0;
          if (curvature_usable)
            fit_state_q <= FIT_DIVIDE;
          else
            fit_state_q <= FIT_IDLE;
        end
        FIT_DIVIDE: begin
          step_q <= step_q + 3'd1;
          if (clamp | last_step)
            fit_state_q <= FIT_SIGN;
        end
        default: begin
          fit_state_q <= FIT_IDLE;
        end
      endcase
    end
  end

  wire fit_load = crossing | peak_moves | third_point | (fit_state_q == FIT_SCALE) | (fit_state_q == FIT_DIVIDE);
  wire fit_end  = (fit_state_q == FIT_SIGN);
  wire fit_clk;

  twfl_clock_gate u_gate_fit (
    .clk         (clk),
    .enable      (fit_load),
    .test_enable (scan_en),
    .gated_clk   (fit_clk)
  );

  always @(posedge fit_clk) begin
    if (crossing | peak_moves) begin
      left_q <= crossing ? level_previous_q : peak_q;
      peak_q <= level_q;
    end

    if (third_point) begin
      remainder_q <= {{7{slope[17]}}, slope};
      divisor_q   <= {{7{curvature[17]}}, curvature};
    end else if (fit_state_q == FIT_SCALE) begin
      remainder_q <= {slope_magnitude, 8'd0} + {8'd0, divisor_q[16:0]};
      divisor_q   <= {divisor_q[16:0], 8'd0};
      negative_q  <= slope_negative;
    end else if (fit_state_q == FIT_DIVIDE) begin
      if (fits & (step_q != 3'd0))
        remainder_q <= difference[24:0];
      divisor_q  <= {1'b0, divisor_q[24:1]};
      quotient_q <= quotient;
    end
  end

  wire tod_load = crossing | peak_moves;
  wire tod_clk;

  twfl_clock_gate u_gate_tod (
    .clk         (clk),
    .enable      (tod_load),
    .test_enable (scan_en),
    .gated_clk   (tod_clk)
  );

  always @(posedge tod_clk) begin
    arrival_tod_q <= sample_tod;
  end

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_frac_q <= 9'd0;
      fit_done_q     <= 1'b0;
    end else if (arm) begin
      arrival_frac_q <= 9'd0;
      fit_done_q     <= 1'b0;
    end else if (fit_end) begin
      arrival_frac_q <= frac_next;
      fit_done_q     <= 1'b1;
    end else if (flat_end) begin
      arrival_frac_q <= 9'd0;
      fit_done_q     <= 1'b1;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign trig_flag    = flag_q;
  assign fit_done     = fit_done_q;
  assign arrival_tod  = arrival_tod_q;
  assign arrival_frac = arrival_frac_q;

endmodule
