// ============================================================================
// twfl_energy.v : sliding window energy of every lag
// ============================================================================

module twfl_energy #(
  parameter LANES = 12
) (
  input  wire        clk,
  input  wire        scan_en,
  input  wire        run,
  input  wire [11:0] in_sample,
  input  wire [11:0] tap_sample,
  input  wire        fifo_write,
  input  wire        fifo_carry,
  input  wire        fifo_read,
  input  wire        leave,
  input  wire        acc_first,
  input  wire        acc_add,
  input  wire        bank_write,
  input  wire [3:0]  bank_index,
  input  wire [3:0]  read_index,
  output wire [27:0] energy
);

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  wire run_clk;
  wire fifo_clk;
  wire carry_clk;
  wire out_clk;
  wire acc_clk;

  twfl_clock_gate u_gate_run (
    .clk         (clk),
    .enable      (run),
    .test_enable (scan_en),
    .gated_clk   (run_clk)
  );

  twfl_clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (fifo_write | fifo_read),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  twfl_clock_gate u_gate_carry (
    .clk         (clk),
    .enable      (fifo_read | fifo_carry),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  twfl_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (fifo_read),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  twfl_clock_gate u_gate_acc (
    .clk         (clk),
    .enable      (acc_first | acc_add),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  // ==========================================================================
  // Entering sample
  // ==========================================================================

  // The entering sample is delayed three cycles beyond the last lane so that
  // the leaving sample is read from the queue only after the lane 0 writes of
  // the same group, which matters at 16 lanes.
  reg [11:0] in_0_q;
  reg [11:0] in_1_q;
  reg [11:0] in_2_q;
  reg [11:0] in_3_q;
  reg [22:0] square_in_q;
  reg [11:0] tap_q;

  wire [22:0] square_in = $signed(in_3_q) * $signed(in_3_q);

  always @(posedge run_clk) begin
    in_0_q      <= in_sample;
    in_1_q      <= in_0_q;
    in_2_q      <= in_1_q;
    in_3_q      <= in_2_q;
    square_in_q <= square_in;
    tap_q       <= tap_sample;
  end

  // ==========================================================================
  // Leaving sample queue
  // ==========================================================================

  // Entries 0 to LANES-1 take the lane 0 samples of a group and shift on
  // every read as well. Entry LANES holds while they are written, so that it
  // keeps the sample that leaves first in the next group.
  wire [11:0] queue [0:LANES];

  genvar entry;
  generate
    for (entry = 0; entry < LANES; entry = entry + 1) begin : queue_gen
      wire [11:0] previous;
      reg  [11:0] sample_q;

      if (entry == 0) begin : first_gen
        assign previous = tap_q;
      end else begin : shift_gen
        assign previous = queue[entry - 1];
      end

      always @(posedge fifo_clk) begin
        sample_q <= previous;
      end

      assign queue[entry] = sample_q;
    end
  endgenerate

  reg [11:0] carry_q;
  reg [11:0] out_q;
  reg [22:0] square_out_q;

  always @(posedge carry_clk) begin
    carry_q <= fifo_carry ? tap_q : queue[LANES - 1];
  end

  assign queue[LANES] = carry_q;

  always @(posedge out_clk) begin
    out_q <= carry_q;
  end

  wire [22:0] square_out = $signed(out_q) * $signed(out_q);

  always @(posedge run_clk) begin
    square_out_q <= square_out;
  end

  // ==========================================================================
  // Sliding sum
  // ==========================================================================

  reg  [23:0] difference_q;
  reg  [27:0] acc_q;

  wire [23:0] leaving  = leave ? {1'b0, square_out_q} : 24'd0;
  wire [27:0] acc_base = acc_first ? 28'd0 : acc_q;
  wire [27:0] addend   = {{4{difference_q[23]}}, difference_q};

  always @(posedge run_clk) begin
    difference_q <= {1'b0, square_in_q} - leaving;
  end

  always @(posedge acc_clk) begin
    acc_q <= acc_base + addend;
  end

  // ==========================================================================
  // Energy of each lane of the group
  // ==========================================================================

  wire [27:0] bank [0:LANES-1];

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : bank_gen
      localparam [3:0] INDEX = lane[3:0];

      wire       bank_clk;
      reg [27:0] energy_q;

      twfl_clock_gate u_gate_bank (
        .clk         (clk),
        .enable      (bank_write && bank_index == INDEX),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always @(posedge bank_clk) begin
        energy_q <= acc_q;
      end

      assign bank[lane] = energy_q;
    end
  endgenerate

  reg [27:0] energy_read;
  integer    index;

  always @(*) begin
    energy_read = 28'd0;
    for (index = 0; index < LANES; index = index + 1)
      if (read_index == index[3:0])
        energy_read = bank[index];
  end

  assign energy = energy_read;

endmodule
