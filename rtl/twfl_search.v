// ============================================================================
// twfl_search.v : template choice, sample stream and lag groups
// ============================================================================

module twfl_search #(
  parameter LANES = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        start,
  input  wire [11:0] trig_index,
  output wire        busy,
  output wire        rd_alpha,
  output wire [9:0]  addr_alpha,
  input  wire [63:0] data_alpha,
  output wire        rd_beta,
  output wire [9:0]  addr_beta,
  input  wire [63:0] data_beta,
`ifdef TWFL_COMPACT
  output wire        rd_alpha_next,
  output wire        rd_beta_next,
`endif
  output wire        done,
  output wire        stronger,
  output wire        found,
  output wire [11:0] best_lag,
  output wire [28:0] best_corr,
  output wire [27:0] best_energy
);

  localparam integer GROUPS   = (3072 + LANES - 1) / LANES;
  localparam integer BRANCHES = (LANES + 3) / 4;

  // Lane times count cycles from the first cycle of group 0 at the lanes,
  // so that cycle i of group g is 32 g + i. The sequencer works 7 cycles
  // ahead of the lanes, the time a sample takes from its read request to the
  // last lane.
  localparam integer       FIRST_TIME_VALUE    = -31 - LANES;
  localparam integer       LAST_TIME_VALUE     = 32 * GROUPS - 1;
  localparam integer       END_TIME_VALUE      = 32 * GROUPS + 1;
  localparam integer       SPAN_VALUE          = 32 * GROUPS;
  localparam integer       LOAD_FIRST_VALUE    = -26 - LANES;
  localparam integer       LOAD_LAST_VALUE     = 5 - LANES;
  localparam integer       ROTATE_LAST_VALUE   = 32 * GROUPS + 4;
  localparam integer       RUN_FIRST_VALUE     = -1 - LANES;
  localparam integer       READ_FIRST_VALUE    = 33 - LANES;
  localparam integer       STEP_FIRST_VALUE    = 35 - LANES;
  localparam integer       ADD_FIRST_VALUE     = 36 - LANES;
  localparam integer       WRITE_FIRST_VALUE   = 37 - LANES;
  localparam integer       SUM_FIRST_VALUE     = 4 - LANES;
  localparam integer       SUM_LAST_VALUE      = 35 - LANES;

  localparam signed [15:0] FIRST_TIME          = FIRST_TIME_VALUE[15:0];
  localparam signed [15:0] PRE_TIME            = FIRST_TIME - 16'sd1;
  localparam signed [15:0] LAST_TIME           = LAST_TIME_VALUE[15:0];
  localparam signed [15:0] END_TIME            = END_TIME_VALUE[15:0];
  localparam signed [15:0] SPAN                = SPAN_VALUE[15:0];
  localparam signed [15:0] LOAD_FIRST          = LOAD_FIRST_VALUE[15:0];
  localparam signed [15:0] LOAD_LAST           = LOAD_LAST_VALUE[15:0];
  localparam signed [15:0] ROTATE_LAST         = ROTATE_LAST_VALUE[15:0];
  localparam signed [15:0] RUN_FIRST           = RUN_FIRST_VALUE[15:0];
  localparam signed [15:0] READ_FIRST          = READ_FIRST_VALUE[15:0];
  localparam signed [15:0] STEP_FIRST          = STEP_FIRST_VALUE[15:0];
  localparam signed [15:0] ADD_FIRST           = ADD_FIRST_VALUE[15:0];
  localparam signed [15:0] WRITE_FIRST         = WRITE_FIRST_VALUE[15:0];
  localparam signed [15:0] SUM_FIRST           = SUM_FIRST_VALUE[15:0];
  localparam signed [15:0] SUM_LAST            = SUM_LAST_VALUE[15:0];
  localparam [4:0]         LANE_COUNT          = LANES[4:0];
  localparam [11:0]        LANE_STEP           = LANES[11:0];
  localparam [11:0]        SECOND_RUN          = 12'd32 + 12'd2 * LANE_STEP;

  // ==========================================================================
  // Template reads and choice of the stronger mode
  // ==========================================================================

  // Both rings are read at the template words, one word every two cycles,
  // and both template energies are summed two samples a cycle.
  reg        busy_q;
  reg        choosing_q;
  reg [4:0]  count_q;
  reg [11:0] first_index_q;
  reg        stronger_q;

  wire        accept         = start && !busy_q;
  wire [11:0] template_index = trig_index - 12'd8;

`ifdef TWFL_COMPACT
  // Every read closes the cycle after it, so the reads at counts 10 and 11
  // are left out for a host read, which would otherwise wait 18 cycles. The
  // words read after the slot arrive two cycles later, and counts 15 and 16
  // keep no sample.
  wire        template_read  = accept || (choosing_q && !count_q[0] && count_q <= 5'd18 && count_q != 5'd10);
  wire        template_pause = count_q == 5'd15 || count_q == 5'd16;

  wire [4:0]  word_cycle = count_q >= 5'd17 ? count_q - 5'd7 : count_q - 5'd5;
  wire [5:0]  position_0 = {word_cycle, 1'b0};
  wire [5:0]  position_1 = {word_cycle, 1'b1};
  wire [5:0]  offset     = {4'd0, first_index_q[1:0]};
  wire        keep_0     = !template_pause && position_0 >= offset && position_0 < offset + 6'd32;
  wire        keep_1     = !template_pause && position_1 >= offset && position_1 < offset + 6'd32;
  wire [5:0]  lsb_0      = {word_cycle[0], 1'b0, 4'd4};
  wire [5:0]  lsb_1      = {word_cycle[0], 1'b1, 4'd4};
  wire        accumulate = count_q >= 5'd7 && count_q <= 5'd26;
  wire        choose     = choosing_q && count_q == 5'd27;
`else
  wire        template_read  = accept || (choosing_q && !count_q[0] && count_q <= 5'd16);

  wire [4:0]  word_cycle = count_q - 5'd4;
  wire [5:0]  position_0 = {word_cycle, 1'b0};
  wire [5:0]  position_1 = {word_cycle, 1'b1};
  wire [5:0]  offset     = {4'd0, first_index_q[1:0]};
  wire        keep_0     = position_0 >= offset && position_0 < offset + 6'd32;
  wire        keep_1     = position_1 >= offset && position_1 < offset + 6'd32;
  wire [5:0]  lsb_0      = {word_cycle[0], 1'b0, 4'd4};
  wire [5:0]  lsb_1      = {word_cycle[0], 1'b1, 4'd4};
  wire        accumulate = count_q >= 5'd6 && count_q <= 5'd23;
  wire        choose     = choosing_q && count_q == 5'd24;
`endif

  wire choose_clk;

  twfl_clock_gate u_gate_choose (
    .clk         (clk),
    .enable      (accept | choosing_q),
    .test_enable (scan_en),
    .gated_clk   (choose_clk)
  );

  reg [11:0] alpha_0_q;
  reg [11:0] alpha_1_q;
  reg [11:0] beta_0_q;
  reg [11:0] beta_1_q;
  reg [22:0] alpha_square_0_q;
  reg [22:0] alpha_square_1_q;
  reg [22:0] beta_square_0_q;
  reg [22:0] beta_square_1_q;
  reg [27:0] alpha_energy_q;
  reg [27:0] beta_energy_q;

  wire [22:0] alpha_square_0 = $signed(alpha_0_q) * $signed(alpha_0_q);
  wire [22:0] alpha_square_1 = $signed(alpha_1_q) * $signed(alpha_1_q);
  wire [22:0] beta_square_0  = $signed(beta_0_q) * $signed(beta_0_q);
  wire [22:0] beta_square_1  = $signed(beta_1_q) * $signed(beta_1_q);

  wire [27:0] alpha_sum = alpha_energy_q + {5'd0, alpha_square_0_q} + {5'd0, alpha_square_1_q};
  wire [27:0] beta_sum  = beta_energy_q + {5'd0, beta_square_0_q} + {5'd0, beta_square_1_q};

  always @(posedge choose_clk) begin
    alpha_0_q        <= keep_0 ? data_alpha[lsb_0 +: 12] : 12'd0;
    alpha_1_q        <= keep_1 ? data_alpha[lsb_1 +: 12] : 12'd0;
    beta_0_q         <= keep_0 ? data_beta[lsb_0 +: 12] : 12'd0;
    beta_1_q         <= keep_1 ? data_beta[lsb_1 +: 12] : 12'd0;
    alpha_square_0_q <= alpha_square_0;
    alpha_square_1_q <= alpha_square_1;
    beta_square_0_q  <= beta_square_0;
    beta_square_1_q  <= beta_square_1;
    alpha_energy_q   <= accept ? 28'd0 : accumulate ? alpha_sum : alpha_energy_q;
    beta_energy_q    <= accept ? 28'd0 : accumulate ? beta_sum : beta_energy_q;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  reg               sequence_q;
  reg signed [15:0] time_q;
  reg        [11:0] ring_index_q;
  reg        [11:0] next_base_q;

  wire [4:0] cycle        = time_q[4:0];
  wire       later_group  = time_q >= 16'sd32;
  wire       run_first    = time_q == FIRST_TIME || (later_group && cycle == 5'd1);

`ifdef TWFL_COMPACT
  // A run that starts on the last sample of a word reads that word a cycle
  // early, in cycle 0 of its group or, for the first run, in the cycle set
  // aside before it, so that no two reads fall in consecutive cycles.
  wire       set_aside    = time_q == PRE_TIME;
  wire       sample_valid = sequence_q && !set_aside && (!later_group || cycle != 5'd0) && time_q <= LAST_TIME;
  wire       stream_read  = sample_valid && ((run_first && ring_index_q[1:0] != 2'd3) || ring_index_q[1:0] == 2'd0);
  wire       early_first  = set_aside && ring_index_q[1:0] == 2'd3;
  wire       early_group  = later_group && cycle == 5'd0 && time_q <= LAST_TIME && next_base_q[1:0] == 2'd3;
  wire       early_read   = sequence_q && (early_first || early_group);
  wire [9:0] early_word   = later_group ? next_base_q[11:2] : ring_index_q[11:2];
  wire       stream_next  = stream_read || early_read;
`else
  wire       sample_valid = sequence_q && (!later_group || cycle != 5'd0) && time_q <= LAST_TIME;
  wire       stream_read  = sample_valid && (run_first || ring_index_q[1:0] == 2'd0);
`endif

  wire       finished;

  wire sequence_clk;

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge.
  twfl_clock_gate u_gate_sequence (
    .clk         (clk),
    .enable      (accept | busy_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      busy_q        <= 1'b0;
      choosing_q    <= 1'b0;
      count_q       <= 5'd0;
      first_index_q <= 12'd0;
      stronger_q    <= 1'b0;
      sequence_q    <= 1'b0;
      time_q        <= 16'sd0;
      ring_index_q  <= 12'd0;
      next_base_q   <= 12'd0;
    end else begin
      if (accept) begin
        busy_q        <= 1'b1;
        choosing_q    <= 1'b1;
        count_q       <= 5'd1;
        first_index_q <= template_index;
      end else if (choose) begin
        choosing_q    <= 1'b0;
        stronger_q    <= beta_energy_q > alpha_energy_q;
        sequence_q    <= 1'b1;
`ifdef TWFL_COMPACT
        time_q        <= PRE_TIME;
`else
        time_q        <= FIRST_TIME;
`endif
        ring_index_q  <= first_index_q;
        next_base_q   <= first_index_q + SECOND_RUN;
      end else if (choosing_q) begin
        count_q <= count_q + 5'd1;
      end else if (finished) begin
        busy_q     <= 1'b0;
        sequence_q <= 1'b0;
      end else if (sequence_q) begin
        time_q <= time_q + 16'sd1;
        if (later_group && cycle == 5'd0) begin
          ring_index_q <= next_base_q;
          next_base_q  <= next_base_q + LANE_STEP;
`ifdef TWFL_COMPACT
        end else if (!set_aside) begin
`else
        end else begin
`endif
          ring_index_q <= ring_index_q + 12'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Ring reads
  // ==========================================================================

  reg       rd_alpha_q;
  reg       rd_beta_q;
  reg [9:0] addr_q;

`ifdef TWFL_COMPACT
  // One more select stage for the second cycle of the read
  reg [1:0] select_q [1:5];
  reg [5:1] select_valid_q;

  wire      rd_alpha_d = template_read || (stream_next && !stronger_q);
  wire      rd_beta_d  = template_read || (stream_next && stronger_q);

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_alpha_q     <= 1'b0;
      rd_beta_q      <= 1'b0;
      addr_q         <= 10'd0;
      select_q[1]    <= 2'd0;
      select_q[2]    <= 2'd0;
      select_q[3]    <= 2'd0;
      select_q[4]    <= 2'd0;
      select_q[5]    <= 2'd0;
      select_valid_q <= 5'd0;
    end else begin
      rd_alpha_q <= rd_alpha_d;
      rd_beta_q  <= rd_beta_d;
      if (accept)
        addr_q <= template_index[11:2];
      else if (choosing_q && rd_alpha_q)
        addr_q <= addr_q + 10'd1;
      else if (early_read)
        addr_q <= early_word;
      else if (stream_read)
        addr_q <= ring_index_q[11:2];
      select_q[1]    <= ring_index_q[1:0];
      select_q[2]    <= select_q[1];
      select_q[3]    <= select_q[2];
      select_q[4]    <= select_q[3];
      select_q[5]    <= select_q[4];
      select_valid_q <= {select_valid_q[4:1], sample_valid};
    end
  end
`else
  reg [1:0] select_q [1:4];
  reg [4:1] select_valid_q;

  // The select pipeline keeps the last ring index of a search while idle, and
  // a sample reads select_q[4] only with select_valid_q[4].
  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_alpha_q     <= 1'b0;
      rd_beta_q      <= 1'b0;
      addr_q         <= 10'd0;
      select_q[1]    <= 2'd0;
      select_q[2]    <= 2'd0;
      select_q[3]    <= 2'd0;
      select_q[4]    <= 2'd0;
      select_valid_q <= 4'd0;
    end else begin
      rd_alpha_q <= template_read || (stream_read && !stronger_q);
      rd_beta_q  <= template_read || (stream_read && stronger_q);
      if (accept)
        addr_q <= template_index[11:2];
      else if (choosing_q && rd_alpha_q)
        addr_q <= addr_q + 10'd1;
      else if (stream_read)
        addr_q <= ring_index_q[11:2];
      select_q[1]    <= ring_index_q[1:0];
      select_q[2]    <= select_q[1];
      select_q[3]    <= select_q[2];
      select_q[4]    <= select_q[3];
      select_valid_q <= {select_valid_q[3:1], sample_valid};
    end
  end
`endif

  // ==========================================================================
  // Sample stream
  // ==========================================================================

  wire stream_clk;

  twfl_clock_gate u_gate_stream (
    .clk         (clk),
    .enable      (sequence_q),
    .test_enable (scan_en),
    .gated_clk   (stream_clk)
  );

  wire [63:0] stream_word   = stronger_q ? data_beta : data_alpha;

`ifdef TWFL_COMPACT
  wire [11:0] stream_sample = stream_word[{select_q[5], 4'd4} +: 12];
  wire        stream_valid  = select_valid_q[5];

  // Every step after the sample register runs a cycle later against the
  // sequencer than in twfl, because the read takes a cycle more
  wire signed [15:0] lane_time = time_q - 16'sd1;
`else
  wire [11:0] stream_sample = stream_word[{select_q[4], 4'd4} +: 12];
  wire        stream_valid  = select_valid_q[4];
  wire signed [15:0] lane_time = time_q;
`endif

  reg [11:0] sample_q;
  reg [11:0] entry_q;

  always @(posedge stream_clk) begin
    if (stream_valid)
      sample_q <= stream_sample;
    entry_q <= sample_q;
  end

  // ==========================================================================
  // Template register
  // ==========================================================================

  // The first 32 samples of the stream are the template. It then holds until
  // T[0] is due and rotates one sample a cycle.
  wire template_load   = sequence_q && lane_time >= LOAD_FIRST && lane_time <= LOAD_LAST;
  wire template_rotate = sequence_q && lane_time >= 16'sd5 && lane_time <= ROTATE_LAST;

  wire template_clk;

  twfl_clock_gate u_gate_template (
    .clk         (clk),
    .enable      (template_load | template_rotate),
    .test_enable (scan_en),
    .gated_clk   (template_clk)
  );

  reg [11:0] template_q [0:31];

  always @(posedge template_clk) begin
    template_q[31] <= template_load ? sample_q : template_q[0];
  end

  genvar entry;
  generate
    for (entry = 0; entry < 31; entry = entry + 1) begin : template_gen
      always @(posedge template_clk) begin
        template_q[entry] <= template_q[entry + 1];
      end
    end
  endgenerate

  // ==========================================================================
  // Broadcast tree
  // ==========================================================================

  // Template and lane controls pass a root register and one branch register
  // per four lanes, the same depth to every lane.
  wire signed [15:0] head_time = lane_time - 16'sd5;
  wire               head_on   = sequence_q && head_time >= 16'sd0;

  wire control_run     = sequence_q && head_time >= RUN_FIRST && head_time <= END_TIME;
  wire control_load    = head_on && head_time[4:0] == 5'd31;
  wire control_capture = head_on && head_time[4:0] == LANE_COUNT;
  wire control_clear   = head_on && head_time[4:0] == 5'd1 && head_time <= END_TIME;

  reg [11:0] root_sample_q;
  reg [3:0]  root_control_q;
  reg [11:0] branch_sample_q [0:BRANCHES-1];
  reg [3:0]  branch_control_q [0:BRANCHES-1];

  always @(posedge stream_clk) begin
    root_sample_q <= template_q[0];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      root_control_q <= 4'd0;
    else
      root_control_q <= {control_run, control_load, control_capture, control_clear};
  end

  genvar branch;
  generate
    for (branch = 0; branch < BRANCHES; branch = branch + 1) begin : branch_gen
      always @(posedge stream_clk) begin
        branch_sample_q[branch] <= root_sample_q;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          branch_control_q[branch] <= 4'd0;
        else
          branch_control_q[branch] <= root_control_q;
      end
    end
  endgenerate

  // ==========================================================================
  // Lanes
  // ==========================================================================

  wire [11:0]         lane_sample [0:LANES];
  wire [29*LANES-1:0] results;

  assign lane_sample[LANES] = entry_q;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : lane_gen
      twfl_lane u_lane (
        .clk             (clk),
        .scan_en         (scan_en),
        .run             (branch_control_q[lane / 4][3]),
        .load            (branch_control_q[lane / 4][2]),
        .capture         (branch_control_q[lane / 4][1]),
        .clear           (branch_control_q[lane / 4][0]),
        .template_sample (branch_sample_q[lane / 4]),
        .sample_in       (lane_sample[lane + 1]),
        .sample_out      (lane_sample[lane]),
        .result          (results[29 * lane +: 29])
      );
    end
  endgenerate

  // ==========================================================================
  // Energy
  // ==========================================================================

  // Strobes are decoded one cycle ahead, from the lane time of the next
  // cycle, and registered. A step takes the leaving square off the entering
  // one, adds the difference a cycle later and stores the sum a cycle after.
  wire signed [15:0] next_time    = lane_time - 16'sd6;
  wire signed [15:0] write_offset = next_time - 16'sd1;
  wire signed [15:0] read_offset  = next_time - READ_FIRST;
  wire signed [15:0] step_offset  = next_time - STEP_FIRST;
  wire signed [15:0] add_offset   = next_time - ADD_FIRST;
  wire signed [15:0] store_offset = next_time - WRITE_FIRST;
  wire signed [15:0] group_offset = next_time - 16'sd34;

  wire next_write = sequence_q && write_offset >= 16'sd0 && write_offset[4:0] < LANE_COUNT && write_offset < SPAN;
  wire next_carry = sequence_q && next_time == 16'sd0;
  wire next_read  = sequence_q && read_offset >= 16'sd0 && read_offset[4:0] < LANE_COUNT && read_offset < SPAN;
  wire next_leave = sequence_q && step_offset >= 16'sd0 && step_offset[4:0] < LANE_COUNT && step_offset < SPAN;
  wire next_first = sequence_q && next_time == SUM_FIRST;
  wire next_add   = sequence_q && ((next_time > SUM_FIRST && next_time <= SUM_LAST) ||
                    (add_offset >= 16'sd0 && add_offset[4:0] < LANE_COUNT && add_offset < SPAN));
  wire next_store = sequence_q && store_offset >= 16'sd0 && store_offset[4:0] < LANE_COUNT && store_offset < SPAN;
  wire next_group = sequence_q && group_offset >= 16'sd0 && group_offset[4:0] == 5'd0 && group_offset < SPAN;

  reg       fifo_write_q;
  reg       fifo_carry_q;
  reg       fifo_read_q;
  reg       leave_q;
  reg       acc_first_q;
  reg       acc_add_q;
  reg       bank_write_q;
  reg [3:0] bank_index_q;
  reg       group_start_q;

  always @(posedge sequence_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_write_q  <= 1'b0;
      fifo_carry_q  <= 1'b0;
      fifo_read_q   <= 1'b0;
      leave_q       <= 1'b0;
      acc_first_q   <= 1'b0;
      acc_add_q     <= 1'b0;
      bank_write_q  <= 1'b0;
      bank_index_q  <= 4'd0;
      group_start_q <= 1'b0;
    end else begin
      fifo_write_q  <= next_write;
      fifo_carry_q  <= next_carry;
      fifo_read_q   <= next_read;
      leave_q       <= next_leave;
      acc_first_q   <= next_first;
      acc_add_q     <= next_add;
      bank_write_q  <= next_store;
      bank_index_q  <= store_offset[3:0];
      group_start_q <= next_group;
    end
  end

  wire [3:0]  energy_index;
  wire [27:0] energy;

  twfl_energy #(
    .LANES (LANES)
  ) u_energy (
    .clk          (clk),
    .scan_en      (scan_en),
    .run          (sequence_q),
    .in_sample    (sample_q),
    .tap_sample   (lane_sample[0]),
    .fifo_write   (fifo_write_q),
    .fifo_carry   (fifo_carry_q),
    .fifo_read    (fifo_read_q),
    .leave        (leave_q),
    .acc_first    (acc_first_q),
    .acc_add      (acc_add_q),
    .bank_write   (bank_write_q),
    .bank_index   (bank_index_q),
    .read_index   (energy_index),
    .energy       (energy)
  );

  // ==========================================================================
  // Peak
  // ==========================================================================

  twfl_peak #(
    .LANES (LANES)
  ) u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .search_start (accept),
    .group_start  (group_start_q),
    .results      (results),
    .energy_index (energy_index),
    .energy       (energy),
    .finished     (finished),
    .found        (found),
    .best_lag     (best_lag),
    .best_corr    (best_corr),
    .best_energy  (best_energy)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign busy       = busy_q;
  assign rd_alpha   = rd_alpha_q;
  assign addr_alpha = addr_q;
  assign rd_beta    = rd_beta_q;
  assign addr_beta  = addr_q;
  assign done       = finished;
  assign stronger   = stronger_q;

`ifdef TWFL_COMPACT
  assign rd_alpha_next = rd_alpha_d;
  assign rd_beta_next  = rd_beta_d;
`endif

endmodule
