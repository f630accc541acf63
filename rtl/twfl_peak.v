// ============================================================================
// twfl_peak.v : exact score compare and running best lag
// ============================================================================

module twfl_peak #(
  parameter LANES = 12
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,
  input  wire                 search_start,
  input  wire                 group_start,
  input  wire [29*LANES-1:0]  results,
  output wire [3:0]           energy_index,
  input  wire [27:0]          energy,
  output wire                 finished,
  output wire                 found,
  output wire [11:0]          best_lag,
  output wire [28:0]          best_corr,
  output wire [27:0]          best_energy
);

  // ==========================================================================
  // Schedule
  // ==========================================================================

  // One multiplier takes two cycles per compare and runs two interleaved
  // brackets, two multipliers take one cycle and run three. Either way a
  // bracket meets its own result exactly when it is ready.
  localparam integer MULTIPLIERS = (LANES > 12) ? 2 : 1;
  localparam integer CHAINS      = (MULTIPLIERS == 2) ? 3 : 2;
  localparam integer CHAIN_BITS  = (MULTIPLIERS == 2) ? 2 : 1;

  localparam integer FETCH_LAST_VALUE  = 2 * LANES - 4;
  localparam integer FINAL_STEP_VALUE  = (MULTIPLIERS == 2) ? LANES + 4 : 2 * LANES + 2;
  localparam integer SECOND_STEP_VALUE = LANES + 7;
  localparam integer BEST_STEP_VALUE   = (MULTIPLIERS == 2) ? LANES + 10 : 2 * LANES + 6;
  localparam integer CHAIN_A_VALUE     = (LANES - 3) % 3;
  localparam integer CHAIN_B_VALUE     = (LANES - 2) % 3;
  localparam integer CHAIN_C_VALUE     = (LANES - 1) % 3;

  localparam [4:0]  FETCH_COUNT = LANES[4:0];
  localparam [4:0]  FETCH_LAST  = FETCH_LAST_VALUE[4:0];
  localparam [4:0]  FINAL_STEP  = FINAL_STEP_VALUE[4:0];
  localparam [4:0]  SECOND_STEP = SECOND_STEP_VALUE[4:0];
  localparam [4:0]  BEST_STEP   = BEST_STEP_VALUE[4:0];
  localparam [1:0]  CHAIN_A     = CHAIN_A_VALUE[1:0];
  localparam [1:0]  CHAIN_B     = CHAIN_B_VALUE[1:0];
  localparam [1:0]  CHAIN_C     = CHAIN_C_VALUE[1:0];
  localparam [3:0]  FIRST_LEAF  = CHAINS[3:0];
  localparam [11:0] LANE_STEP   = LANES[11:0];
  localparam [11:0] LAST_LAG    = 12'd3103;
  localparam [11:0] LAST_BASE   = 12'd3104 - LANE_STEP;

  localparam [1:0]  KIND_LEAF   = 2'd0;
  localparam [1:0]  KIND_FINAL  = 2'd1;
  localparam [1:0]  KIND_BEST   = 2'd2;

  // Candidate record fields. The correlation itself stays in the lanes until
  // the best compare of the group, which fetches that of the group winner.
  localparam integer C2_LSB   = 0;
  localparam integer E_LSB    = 56;
  localparam integer LAG_LSB  = 84;
  localparam integer CAND_BIT = 96;
  localparam integer RECORD   = 97;

  // ==========================================================================
  // Group sequence
  // ==========================================================================

  reg        counting_q;
  reg [4:0]  step_q;
  reg [11:0] next_base_q;
  reg [11:0] group_base_q;
  reg        last_group_q;

  wire active;
  wire group_clk;

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge. Between groups the fetch indices and the compare
  // tags may keep stale values, which are read only under f3_valid_q or
  // tag_2_valid_q.
  twfl_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (search_start | group_start | active | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  always @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      counting_q   <= 1'b0;
      step_q       <= 5'd0;
      next_base_q  <= 12'd32;
      group_base_q <= 12'd0;
      last_group_q <= 1'b0;
    end else begin
      if (search_start)
        next_base_q <= 12'd32;
      else if (group_start)
        next_base_q <= next_base_q + LANE_STEP;

      if (group_start) begin
        counting_q   <= 1'b1;
        step_q       <= 5'd0;
        group_base_q <= next_base_q;
        last_group_q <= next_base_q >= LAST_BASE;
      end else if (counting_q) begin
        counting_q <= step_q != 5'd31;
        step_q     <= step_q + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Leaf fetch
  // ==========================================================================

  wire                  fetch;
  wire [3:0]            fetch_index;
  wire [CHAIN_BITS-1:0] f3_chain;

  reg        f1_valid_q;
  reg        f2_valid_q;
  reg        f3_valid_q;
  reg [3:0]  f1_index_q;
  reg [3:0]  f2_index_q;
  reg [3:0]  f3_index_q;

  function [1:0] modulo_3;
    input [3:0] value;
    case (value)
      4'd0, 4'd3, 4'd6, 4'd9, 4'd12, 4'd15: modulo_3 = 2'd0;
      4'd1, 4'd4, 4'd7, 4'd10, 4'd13:       modulo_3 = 2'd1;
      default:                              modulo_3 = 2'd2;
    endcase
  endfunction

  generate
    if (MULTIPLIERS == 2) begin : fetch_two
      assign fetch       = counting_q && step_q < FETCH_COUNT;
      assign fetch_index = step_q[3:0];
      assign f3_chain    = modulo_3(f3_index_q);
    end else begin : fetch_one
      assign fetch       = counting_q && (step_q < 5'd2 || (!step_q[0] && step_q <= FETCH_LAST));
      assign fetch_index = (step_q < 5'd2) ? step_q[3:0] : step_q[4:1] + 4'd1;
      assign f3_chain    = f3_index_q[0];
    end
  endgenerate

  assign energy_index = fetch_index;

  always @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid_q <= 1'b0;
      f2_valid_q <= 1'b0;
      f3_valid_q <= 1'b0;
      f1_index_q <= 4'd0;
      f2_index_q <= 4'd0;
      f3_index_q <= 4'd0;
    end else begin
      f1_valid_q <= fetch;
      f2_valid_q <= f1_valid_q;
      f3_valid_q <= f2_valid_q;
      f1_index_q <= fetch_index;
      f2_index_q <= f1_index_q;
      f3_index_q <= f2_index_q;
    end
  end

  // ==========================================================================
  // Lane results
  // ==========================================================================

  // Sixteen entries, so that every 4-bit index reads a defined value
  wire [28:0] lane_result [0:15];

  genvar slot;
  generate
    for (slot = 0; slot < 16; slot = slot + 1) begin : result_gen
      if (slot < LANES) begin : used_gen
        assign lane_result[slot] = results[29 * slot +: 29];
      end else begin : empty_gen
        assign lane_result[slot] = 29'd0;
      end
    end
  endgenerate

  // ==========================================================================
  // Squarer and leaf pipeline
  // ==========================================================================

  wire active_clk;

  twfl_clock_gate u_gate_active (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  reg [11:0] f1_lag_q;
  reg [11:0] f2_lag_q;
  reg [11:0] f3_lag_q;
  reg        f2_cand_q;
  reg        f3_cand_q;
  reg [28:0] corr_q;
  reg [27:0] energy_q;
  reg [27:0] energy_1_q;
  reg [27:0] energy_2_q;
  reg [25:0] square_high_q;
  reg [29:0] square_cross_q;
  reg [29:0] square_low_q;
  reg [55:0] square_q;

  // The square is taken in two halves, c = h 2^15 + l with h signed
  wire signed [13:0] corr_high = corr_q[28:15];
  wire signed [15:0] corr_low  = {1'b0, corr_q[14:0]};

  wire        [25:0] square_high  = corr_high * corr_high;
  wire signed [29:0] square_cross = corr_high * corr_low;
  wire        [29:0] square_low   = corr_q[14:0] * corr_q[14:0];

  // h^2 2^30 and l^2 never overlap, so the three terms need one adder
  wire [55:0] term_outer = {square_high_q, square_low_q};
  wire [55:0] term_cross = {{10{square_cross_q[29]}}, square_cross_q, 16'd0};
  wire [55:0] square_sum = term_outer + term_cross;

  always @(posedge active_clk) begin
    f1_lag_q       <= group_base_q + {8'd0, fetch_index};
    f2_lag_q       <= f1_lag_q;
    f3_lag_q       <= f2_lag_q;
    f2_cand_q      <= corr_q != 29'd0 && f1_lag_q <= LAST_LAG;
    f3_cand_q      <= f2_cand_q;
    corr_q         <= lane_result[fetch_index];
    energy_q       <= energy;
    energy_1_q     <= energy_q;
    energy_2_q     <= energy_1_q;
    square_high_q  <= square_high;
    square_cross_q <= square_cross;
    square_low_q   <= square_low;
    square_q       <= square_sum;
  end

  wire [RECORD-1:0] leaf = {f3_cand_q, f3_lag_q, energy_2_q, square_q};

  // ==========================================================================
  // Brackets
  // ==========================================================================

  // Each bracket keeps its winner and its latest challenger in two slots and
  // a pointer to the winner, so that a compare result only flips the pointer.
  wire f3_init    = f3_valid_q && f3_index_q < FIRST_LEAF;
  wire f3_compare = f3_valid_q && f3_index_q >= FIRST_LEAF;

  localparam integer CHAIN_SLOTS = 1 << CHAIN_BITS;

  reg  [CHAINS-1:0] pointer_q;
  wire [RECORD-1:0] winner [0:CHAIN_SLOTS-1];

  genvar chain;
  genvar side;
  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : chain_gen
      localparam [CHAIN_BITS-1:0] CHAIN_ID = chain[CHAIN_BITS-1:0];

      wire [RECORD-1:0] record [0:1];

      assign winner[chain] = pointer_q[chain] ? record[1] : record[0];

      for (side = 0; side < 2; side = side + 1) begin : side_gen
        localparam SIDE = side[0];

        wire              slot_clk;
        wire              slot_write = f3_valid_q && f3_chain == CHAIN_ID &&
                                 (f3_init ? !SIDE : pointer_q[chain] != SIDE);
        reg  [RECORD-1:0] slot_q;

        twfl_clock_gate u_gate_slot (
          .clk         (clk),
          .enable      (slot_write),
          .test_enable (scan_en),
          .gated_clk   (slot_clk)
        );

        always @(posedge slot_clk) begin
          slot_q <= leaf;
        end

        assign record[side] = slot_q;
      end
    end

    // A chain number that no bracket uses reads as an empty record
    for (chain = CHAINS; chain < CHAIN_SLOTS; chain = chain + 1) begin : spare_gen
      assign winner[chain] = {RECORD{1'b0}};
    end
  endgenerate

  // ==========================================================================
  // Running best
  // ==========================================================================

  reg                   best_cand_q;
  reg  [11:0]           best_lag_q;
  reg  [28:0]           best_corr_q;
  reg  [27:0]           best_energy_q;
  reg  [55:0]           best_square_q;
  reg  [CHAIN_BITS-1:0] final_chain_q;

  wire [RECORD-1:0] best_record  = {best_cand_q, best_lag_q, best_energy_q, best_square_q};
  wire [RECORD-1:0] group_winner = winner[final_chain_q];

  // The group winner's correlation is fetched when its best compare starts,
  // while the lane results of its group are still held.
  wire       winner_fetch = counting_q && step_q == BEST_STEP;
  wire [3:0] winner_index = group_winner[LAG_LSB +: 4] - group_base_q[3:0];
  wire       winner_clk;
  reg [28:0] winner_corr_q;

  twfl_clock_gate u_gate_winner (
    .clk         (clk),
    .enable      (winner_fetch),
    .test_enable (scan_en),
    .gated_clk   (winner_clk)
  );

  always @(posedge winner_clk) begin
    winner_corr_q <= lane_result[winner_index];
  end

  // ==========================================================================
  // Operand selection
  // ==========================================================================

  reg  [RECORD-1:0]     x_record;
  reg  [RECORD-1:0]     y_record;
  reg  [CHAIN_BITS-1:0] x_chain;
  reg  [CHAIN_BITS-1:0] y_chain;
  reg  [1:0]            issue_kind;
  wire                  issue;
  wire                  operand_load;

  reg  [55:0] operand_a [0:MULTIPLIERS-1];
  reg  [27:0] operand_b [0:MULTIPLIERS-1];

  generate
    if (MULTIPLIERS == 2) begin : select_two
      wire leaf_issue   = f3_compare;
      wire final_issue  = counting_q && step_q == FINAL_STEP;
      wire second_issue = counting_q && step_q == SECOND_STEP;
      wire best_issue   = counting_q && step_q == BEST_STEP;

      wire final_swap = winner[CHAIN_B][LAG_LSB +: 12] < winner[CHAIN_A][LAG_LSB +: 12];
      wire last_swap  = winner[CHAIN_C][LAG_LSB +: 12] < group_winner[LAG_LSB +: 12];

      assign issue        = leaf_issue | final_issue | second_issue | best_issue;
      assign operand_load = issue;

      always @(*) begin
        x_record   = winner[f3_chain];
        y_record   = leaf;
        x_chain    = f3_chain;
        y_chain    = f3_chain;
        issue_kind = KIND_LEAF;
        if (final_issue) begin
          x_chain    = final_swap ? CHAIN_B : CHAIN_A;
          y_chain    = final_swap ? CHAIN_A : CHAIN_B;
          x_record   = winner[x_chain];
          y_record   = winner[y_chain];
          issue_kind = KIND_FINAL;
        end else if (second_issue) begin
          x_chain    = last_swap ? CHAIN_C : final_chain_q;
          y_chain    = last_swap ? final_chain_q : CHAIN_C;
          x_record   = winner[x_chain];
          y_record   = winner[y_chain];
          issue_kind = KIND_FINAL;
        end else if (best_issue) begin
          x_record   = best_record;
          y_record   = group_winner;
          issue_kind = KIND_BEST;
        end
      end

      always @(*) begin
        operand_a[0] = x_record[C2_LSB +: 56];
        operand_b[0] = y_record[E_LSB +: 28];
        operand_a[1] = y_record[C2_LSB +: 56];
        operand_b[1] = x_record[E_LSB +: 28];
      end
    end else begin : select_one
      // The first cycle of a compare needs only the challenger's energy, so
      // a leaf enters one cycle before its square is ready.
      wire leaf_first   = f2_valid_q && f2_index_q >= FIRST_LEAF;
      wire leaf_second  = f3_compare;
      wire final_first  = counting_q && step_q == FINAL_STEP;
      wire final_second = counting_q && step_q == FINAL_STEP + 5'd1;
      wire best_first   = counting_q && step_q == BEST_STEP;
      wire best_second  = counting_q && step_q == BEST_STEP + 5'd1;
      wire first        = leaf_first | final_first | best_first;
      wire f2_chain     = f2_index_q[0];

      wire swap = winner[1][LAG_LSB +: 12] < winner[0][LAG_LSB +: 12];

      assign issue        = leaf_second | final_second | best_second;
      assign operand_load = first | issue;

      always @(*) begin
        x_record   = winner[f3_chain];
        y_record   = leaf;
        x_chain    = f3_chain;
        y_chain    = f3_chain;
        issue_kind = KIND_LEAF;
        if (leaf_first) begin
          x_record   = winner[f2_chain];
          y_record   = {leaf[RECORD-1:LAG_LSB], energy_1_q, leaf[E_LSB-1:0]};
        end else if (final_first | final_second) begin
          x_chain    = swap;
          y_chain    = !swap;
          x_record   = winner[x_chain];
          y_record   = winner[y_chain];
          issue_kind = KIND_FINAL;
        end else if (best_first | best_second) begin
          x_record   = best_record;
          y_record   = group_winner;
          issue_kind = KIND_BEST;
        end
      end

      always @(*) begin
        operand_a[0] = first ? x_record[C2_LSB +: 56] : y_record[C2_LSB +: 56];
        operand_b[0] = first ? y_record[E_LSB +: 28] : x_record[E_LSB +: 28];
      end
    end
  endgenerate

  // ==========================================================================
  // Compare tags
  // ==========================================================================

  reg                  tag_1_valid_q;
  reg [1:0]            tag_1_kind_q;
  reg [CHAIN_BITS-1:0] tag_1_x_q;
  reg [CHAIN_BITS-1:0] tag_1_y_q;
  reg                  tag_1_cand_x_q;
  reg                  tag_1_cand_y_q;
  reg                  tag_2_valid_q;
  reg [1:0]            tag_2_kind_q;
  reg [CHAIN_BITS-1:0] tag_2_x_q;
  reg [CHAIN_BITS-1:0] tag_2_y_q;
  reg                  tag_2_cand_x_q;
  reg                  tag_2_cand_y_q;

  always @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_1_valid_q  <= 1'b0;
      tag_1_kind_q   <= KIND_LEAF;
      tag_1_x_q      <= {CHAIN_BITS{1'b0}};
      tag_1_y_q      <= {CHAIN_BITS{1'b0}};
      tag_1_cand_x_q <= 1'b0;
      tag_1_cand_y_q <= 1'b0;
      tag_2_valid_q  <= 1'b0;
      tag_2_kind_q   <= KIND_LEAF;
      tag_2_x_q      <= {CHAIN_BITS{1'b0}};
      tag_2_y_q      <= {CHAIN_BITS{1'b0}};
      tag_2_cand_x_q <= 1'b0;
      tag_2_cand_y_q <= 1'b0;
    end else begin
      tag_1_valid_q  <= issue;
      tag_1_kind_q   <= issue_kind;
      tag_1_x_q      <= x_chain;
      tag_1_y_q      <= y_chain;
      tag_1_cand_x_q <= x_record[CAND_BIT];
      tag_1_cand_y_q <= y_record[CAND_BIT];
      tag_2_valid_q  <= tag_1_valid_q;
      tag_2_kind_q   <= tag_1_kind_q;
      tag_2_x_q      <= tag_1_x_q;
      tag_2_y_q      <= tag_1_y_q;
      tag_2_cand_x_q <= tag_1_cand_x_q;
      tag_2_cand_y_q <= tag_1_cand_y_q;
    end
  end

  assign active = counting_q | tag_1_valid_q | tag_2_valid_q;

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // Partial products of a 56 x 28 product reduced to carry-save form by
  // rows of full adders, 28 rows in seven levels
  function integer tree_rows;
    input integer level;
    integer count;
    integer index;
    begin
      count = 28;
      for (index = 0; index < level; index = index + 1)
        count = 2 * (count / 3) + count % 3;
      tree_rows = count;
    end
  endfunction

  function integer tree_offset;
    input integer level;
    integer index;
    begin
      tree_offset = 0;
      for (index = 0; index < level; index = index + 1)
        tree_offset = tree_offset + tree_rows(index);
    end
  endfunction

  localparam integer LEVELS = 7;
  localparam integer NODES  = 84;

  wire operand_clk;

  twfl_clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  wire [83:0] save_sum   [0:MULTIPLIERS-1];
  wire [83:0] save_carry [0:MULTIPLIERS-1];

  genvar mult;
  genvar row;
  genvar level;
  genvar triple;
  genvar rest;
  generate
    for (mult = 0; mult < MULTIPLIERS; mult = mult + 1) begin : mult_gen
      reg  [55:0] a_q;
      reg  [27:0] b_q;
      reg  [83:0] sum_q;
      reg  [83:0] carry_q;
      wire [83:0] node [0:NODES-1];

      always @(posedge operand_clk) begin
        a_q <= operand_a[mult];
        b_q <= operand_b[mult];
      end

      for (row = 0; row < 28; row = row + 1) begin : row_gen
        assign node[row] = b_q[row] ? ({28'd0, a_q} << row) : 84'd0;
      end

      for (level = 0; level < LEVELS; level = level + 1) begin : level_gen
        localparam integer COUNT   = tree_rows(level);
        localparam integer BASE    = tree_offset(level);
        localparam integer NEXT    = tree_offset(level + 1);
        localparam integer TRIPLES = COUNT / 3;

        for (triple = 0; triple < TRIPLES; triple = triple + 1) begin : triple_gen
          wire [83:0] x        = node[BASE + 3 * triple];
          wire [83:0] y        = node[BASE + 3 * triple + 1];
          wire [83:0] z        = node[BASE + 3 * triple + 2];
          wire [82:0] majority = (x[82:0] & y[82:0]) | (x[82:0] & z[82:0]) | (y[82:0] & z[82:0]);

          assign node[NEXT + 2 * triple]     = x ^ y ^ z;
          assign node[NEXT + 2 * triple + 1] = {majority, 1'b0};
        end

        for (rest = 0; rest < COUNT % 3; rest = rest + 1) begin : rest_gen
          assign node[NEXT + 2 * TRIPLES + rest] = node[BASE + 3 * TRIPLES + rest];
        end
      end

      always @(posedge active_clk) begin
        sum_q   <= node[NODES - 2];
        carry_q <= node[NODES - 1];
      end

      assign save_sum[mult]   = sum_q;
      assign save_carry[mult] = carry_q;
    end
  endgenerate

  // ==========================================================================
  // Compare
  // ==========================================================================

  // The difference P_xy - P_yx is formed in 86 bits, where the inverted
  // carry-save terms need a correction of 2, taken as the low carry bit and
  // the adder's carry-in. A negative difference means y scores higher.
  wire        greater;
  wire [84:0] difference_unused;

  generate
    if (MULTIPLIERS == 2) begin : compare_two
      wire [85:0] minuend_sum   = {2'b00, save_sum[0]};
      wire [85:0] minuend_carry = {2'b00, save_carry[0]};
      wire [85:0] negated_sum   = ~{2'b00, save_sum[1]};
      wire [85:0] negated_carry = ~{2'b00, save_carry[1]};
      wire [85:0] first_sum     = minuend_sum ^ minuend_carry ^ negated_sum;
      wire [84:0] first_major   = (minuend_sum[84:0] & minuend_carry[84:0]) |
                                  (minuend_sum[84:0] & negated_sum[84:0]) |
                                  (minuend_carry[84:0] & negated_sum[84:0]);
      wire [85:0] first_carry   = {first_major, 1'b0};
      wire [85:0] second_sum    = first_sum ^ first_carry ^ negated_carry;
      wire [84:0] second_major  = (first_sum[84:0] & first_carry[84:0]) |
                                  (first_sum[84:0] & negated_carry[84:0]) |
                                  (first_carry[84:0] & negated_carry[84:0]);
      wire [85:0] second_carry  = {second_major, 1'b1};

      assign {greater, difference_unused} = second_sum + second_carry + 86'd1;
    end else begin : compare_one
      reg  [83:0] product_q;

      always @(posedge active_clk) begin
        product_q <= save_sum[0] + save_carry[0];
      end

      wire [85:0] minuend       = {2'b00, product_q};
      wire [85:0] negated_sum   = ~{2'b00, save_sum[0]};
      wire [85:0] negated_carry = ~{2'b00, save_carry[0]};
      wire [85:0] first_sum     = minuend ^ negated_sum ^ negated_carry;
      wire [84:0] first_major   = (minuend[84:0] & negated_sum[84:0]) |
                                  (minuend[84:0] & negated_carry[84:0]) |
                                  (negated_sum[84:0] & negated_carry[84:0]);
      wire [85:0] first_carry   = {first_major, 1'b1};

      assign {greater, difference_unused} = first_sum + first_carry + 86'd1;
    end
  endgenerate

  wire win = tag_2_cand_y_q && (!tag_2_cand_x_q || greater);

  // ==========================================================================
  // Results
  // ==========================================================================

  wire best_update = tag_2_valid_q && tag_2_kind_q == KIND_BEST && win;
  wire leaf_win    = tag_2_valid_q && tag_2_kind_q == KIND_LEAF && win;

  reg finished_q;
  reg result_last_q;

  generate
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin : pointer_gen
      localparam [CHAIN_BITS-1:0] CHAIN_ID = chain[CHAIN_BITS-1:0];

      always @(posedge group_clk or negedge rst_n) begin
        if (!rst_n)
          pointer_q[chain] <= 1'b0;
        else if (f3_init) begin
          if (f3_chain == CHAIN_ID)
            pointer_q[chain] <= 1'b0;
        end else if (leaf_win && tag_2_x_q == CHAIN_ID) begin
          pointer_q[chain] <= !pointer_q[chain];
        end
      end
    end
  endgenerate

  always @(posedge group_clk or negedge rst_n) begin
    if (!rst_n) begin
      final_chain_q <= {CHAIN_BITS{1'b0}};
      result_last_q <= 1'b0;
    end else begin
      if (counting_q && step_q == BEST_STEP)
        result_last_q <= last_group_q;
      if (tag_2_valid_q && tag_2_kind_q == KIND_FINAL)
        final_chain_q <= win ? tag_2_y_q : tag_2_x_q;
    end
  end

  // finished_q stays on the free clock. At 12 lanes it rises at the last
  // edge that the group gate passes after the final group, so behind that
  // gate it would stay high.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      finished_q <= 1'b0;
    else
      finished_q <= tag_2_valid_q && tag_2_kind_q == KIND_BEST && result_last_q;
  end

  wire best_clk;

  twfl_clock_gate u_gate_best (
    .clk         (clk),
    .enable      (search_start | best_update | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always @(posedge best_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_cand_q   <= 1'b0;
      best_lag_q    <= 12'd0;
      best_corr_q   <= 29'd0;
      best_energy_q <= 28'd0;
      best_square_q <= 56'd0;
    end else if (search_start) begin
      best_cand_q   <= 1'b0;
      best_lag_q    <= 12'd0;
      best_corr_q   <= 29'd0;
      best_energy_q <= 28'd0;
      best_square_q <= 56'd0;
    end else begin
      best_cand_q   <= group_winner[CAND_BIT];
      best_lag_q    <= group_winner[LAG_LSB +: 12];
      best_corr_q   <= winner_corr_q;
      best_energy_q <= group_winner[E_LSB +: 28];
      best_square_q <= group_winner[C2_LSB +: 56];
    end
  end

  assign finished    = finished_q;
  assign found       = best_cand_q;
  assign best_lag    = best_lag_q;
  assign best_corr   = best_corr_q;
  assign best_energy = best_energy_q;

endmodule
