// ============================================================================
// twfl_distance.v : single-ended and double-ended distance
// ============================================================================

module twfl_distance (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        search_done,
  input  wire        found,
  input  wire [11:0] best_lag,
  input  wire [19:0] line_length,
  input  wire [19:0] velocity,
  input  wire        de_start,
  input  wire [63:0] remote_time,
  input  wire [63:0] local_tod,
  input  wire [8:0]  local_frac,
  output wire [19:0] se_distance,
  output wire        fault_rec_valid,
  input  wire        fault_rec_ready,
  output wire        de_busy,
  output wire [19:0] de_distance,
  output wire        de_out_of_line,
  output wire [63:0] de_delta,
  output wire        de_rec_valid,
  input  wire        de_rec_ready
);

  localparam [2:0] IDLE    = 3'd0;
  localparam [2:0] DELTA   = 3'd1;
  localparam [2:0] LOAD    = 3'd2;
  localparam [2:0] ITERATE = 3'd3;
  localparam [2:0] ROUND   = 3'd4;
  localparam [2:0] CLAMP   = 3'd5;

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // A job starts only when the record of its kind has been taken, so that a
  // result is never overwritten before the event unit has sent it. The
  // single-ended job goes first when both wait.
  reg [2:0] state_q;
  reg       double_q;
  reg       se_pending_q;
  reg       de_pending_q;
  reg [3:0] iterations_q;
  reg       fault_valid_q;
  reg       de_valid_q;

  wire idle      = state_q == IDLE;
  wire se_wanted = search_done | se_pending_q;
  wire de_wanted = de_start | de_pending_q;
  wire start_se  = idle && se_wanted && !fault_valid_q;
  wire start_de  = idle && de_wanted && !de_valid_q && !start_se;
  wire last      = iterations_q == 4'd1;

  wire state_clk;

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge.
  twfl_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (start_se | start_de | !idle | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q      <= IDLE;
      double_q     <= 1'b0;
      iterations_q <= 4'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_se) begin
            state_q      <= ITERATE;
            double_q     <= 1'b0;
            iterations_q <= 4'd6;
          end else if (start_de) begin
            state_q  <= DELTA;
            double_q <= 1'b1;
          end
        end
        DELTA: begin
          state_q <= LOAD;
        end
        LOAD: begin
          state_q      <= ITERATE;
          iterations_q <= 4'd10;
        end
        ITERATE: begin
          iterations_q <= iterations_q - 4'd1;
          if (last)
            state_q <= ROUND;
        end
        ROUND: begin
          state_q <= double_q ? CLAMP : IDLE;
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      se_pending_q  <= 1'b0;
      de_pending_q  <= 1'b0;
      fault_valid_q <= 1'b0;
      de_valid_q    <= 1'b0;
    end else begin
      se_pending_q <= se_wanted && !start_se;
      de_pending_q <= de_wanted && !start_de;

      if (state_q == ROUND && !double_q)
        fault_valid_q <= 1'b1;
      else if (fault_rec_ready)
        fault_valid_q <= 1'b0;

      if (state_q == CLAMP)
        de_valid_q <= 1'b1;
      else if (de_rec_ready)
        de_valid_q <= 1'b0;
    end
  end

  // ==========================================================================
  // Serial multiplier
  // ==========================================================================

  // Two multiplier bits a cycle, most significant first. The single-ended
  // job multiplies 125 v by the lag, the double-ended one the clamped delta
  // by v on top of L 2^8, which ten steps scale to L 2^28.
  wire work_clk;

  twfl_clock_gate u_gate_work (
    .clk         (clk),
    .enable      (start_se | !idle),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  reg signed [63:0] acc_q;
  reg signed [41:0] multiplicand_q;
  reg        [19:0] multiplier_q;
  reg        [19:0] length_q;

  // The top byte of the arrival time drops out of tod 2^8 modulo 2^64
  wire        [7:0]  tod_unused   = local_tod[63:56];
  wire        [26:0] velocity_125 = {velocity, 7'd0} - {5'd0, velocity, 2'd0} + {7'd0, velocity};
  wire        [11:0] lag          = found ? best_lag : 12'd0;

  wire signed [17:0] frac_250   = $signed(local_frac) * 18'sd250;
  wire signed [63:0] local_time = {local_tod[55:0], 8'd0} + {{46{frac_250[17]}}, frac_250};
  wire        [63:0] delta      = local_time - remote_time;

  // The delta is held in the accumulator for one cycle and clamped from there
  wire delta_high = !acc_q[63] && acc_q[62:40] != 23'd0;
  wire delta_low  = acc_q[63] && acc_q[62:40] != {23{1'b1}};

  wire signed [41:0] delta_clamped = delta_high ? 42'sh100_0000_0000 :
                                     delta_low  ? -42'sh100_0000_0000 :
                                                  acc_q[41:0];

  wire signed [63:0] addend_twice = multiplier_q[19] ? {{21{multiplicand_q[41]}}, multiplicand_q, 1'b0} : 64'sd0;
  wire signed [63:0] addend_once  = multiplier_q[18] ? {{22{multiplicand_q[41]}}, multiplicand_q} : 64'sd0;
  wire signed [63:0] acc_step     = (acc_q <<< 2) + addend_twice + addend_once;

  // Double-ended rounding, ties away from zero
  wire               negative   = acc_q[63];
  wire               round_up   = acc_q[28] && (!negative || acc_q[27:0] != 28'd0);
  wire signed [63:0] round_bit  = {63'd0, round_up};
  wire signed [63:0] rounded    = (acc_q >>> 29) + round_bit;

  always @(posedge work_clk) begin
    case (state_q)
      IDLE: begin
        acc_q          <= 64'sd0;
        multiplicand_q <= {15'd0, velocity_125};
        multiplier_q   <= {lag, 8'd0};
      end
      DELTA: begin
        acc_q <= $signed(delta);
      end
      LOAD: begin
        acc_q          <= {36'd0, line_length, 8'd0};
        multiplicand_q <= delta_clamped;
        multiplier_q   <= velocity;
        length_q       <= line_length;
      end
      ITERATE: begin
        acc_q        <= acc_step;
        multiplier_q <= {multiplier_q[17:0], 2'd0};
      end
      default: begin
        acc_q <= rounded;
      end
    endcase
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  wire se_clk;
  wire de_clk;

  twfl_clock_gate u_gate_se (
    .clk         (clk),
    .enable      ((state_q == ROUND && !double_q) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (se_clk)
  );

  twfl_clock_gate u_gate_de (
    .clk         (clk),
    .enable      (state_q == CLAMP || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (de_clk)
  );

  reg [19:0] se_q;
  reg [19:0] de_distance_q;
  reg        de_out_q;
  reg [41:0] de_delta_q;

  wire beyond_start = acc_q[63];
  // The clamp uses the line length that the job loaded, so that a write
  // during the job applies to the next one only
  wire beyond_end   = !acc_q[63] && acc_q > $signed({44'd0, length_q});

  always @(posedge se_clk or negedge rst_n) begin
    if (!rst_n)
      se_q <= 20'd0;
    else
      se_q <= acc_q[39:20] + {19'd0, acc_q[19]};
  end

  always @(posedge de_clk or negedge rst_n) begin
    if (!rst_n) begin
      de_distance_q <= 20'd0;
      de_out_q      <= 1'b0;
      de_delta_q    <= 42'd0;
    end else begin
      de_distance_q <= beyond_start ? 20'd0 : beyond_end ? length_q : acc_q[19:0];
      de_out_q      <= beyond_start | beyond_end;
      de_delta_q    <= multiplicand_q;
    end
  end

  assign se_distance     = se_q;
  assign fault_rec_valid = fault_valid_q;
  assign de_busy         = de_pending_q | double_q & !idle;
  assign de_distance     = de_distance_q;
  assign de_out_of_line  = de_out_q;
  assign de_delta        = {{22{de_delta_q[41]}}, de_delta_q};
  assign de_rec_valid    = de_valid_q;

endmodule
