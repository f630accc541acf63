// ============================================================================
// twfl_event.v : event record assembly, FIFO and output stream
// ============================================================================

module twfl_event (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        fault_rec_valid,
  output wire        fault_rec_ready,
  input  wire [2:0]  crossed,
  input  wire [1:0]  trigger_mode,
  input  wire        stronger,
  input  wire        found,
  input  wire [63:0] trigger_tod,
  input  wire [8:0]  trigger_frac,
  input  wire [11:0] best_lag,
  input  wire [19:0] se_distance,
  input  wire [28:0] best_corr,
  input  wire [27:0] best_energy,
  input  wire        de_rec_valid,
  output wire        de_rec_ready,
  input  wire        de_out_of_line,
  input  wire [19:0] de_distance,
  input  wire [63:0] de_delta,
  output wire        evt_valid,
  output wire        evt_last,
  output wire [63:0] evt_data,
  input  wire        evt_ready
);

  // ==========================================================================
  // Record assembly
  // ==========================================================================

  localparam [7:0] TYPE_FAULT  = 8'h01;
  localparam [7:0] TYPE_DOUBLE = 8'h02;
  localparam [4:0] DEPTH       = 5'd16;

  reg  [3:0]  stored_q;
  reg         evt_valid_q;
  reg         sending_q;
  reg         kind_q;
  reg  [1:0]  word_q;
  reg  [15:0] sequence_q;

  // The output register counts as one of the 16 words
  wire [4:0] used = {1'b0, stored_q} + {4'd0, evt_valid_q};

  // A record starts only when all of its words fit, and its producer holds
  // valid and the fields until the last word is written
  wire start_fault  = ~sending_q & fault_rec_valid & (used <= DEPTH - 5'd4);
  wire start_double = ~sending_q & ~start_fault & de_rec_valid & (used <= DEPTH - 5'd2);
  wire push         = sending_q | start_fault | start_double;
  wire push_kind    = sending_q ? kind_q : start_double;
  wire [1:0] push_word_index = sending_q ? word_q : 2'd0;
  wire push_last    = push_kind ? (push_word_index == 2'd1) : (push_word_index == 2'd3);

  reg [63:0] push_word;

  wire fifo_clk;

  always @(*) begin
    if (push_kind) begin
      if (push_word_index == 2'd0)
        push_word = {TYPE_DOUBLE, sequence_q, 7'd0, de_out_of_line, 12'd0, de_distance};
      else
        push_word = de_delta;
    end else begin
      case (push_word_index)
        2'd0:    push_word = {TYPE_FAULT, sequence_q, crossed, trigger_mode, stronger, found, 33'd0};
        2'd1:    push_word = trigger_tod;
        2'd2:    push_word = {trigger_frac, best_lag, se_distance, 23'd0};
        default: push_word = {best_corr, best_energy, 7'd0};
      endcase
    end
  end

  always @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      sending_q  <= 1'b0;
      kind_q     <= 1'b0;
      word_q     <= 2'd0;
      sequence_q <= 16'd0;
    end else begin
      if (start_fault | start_double) begin
        sending_q  <= 1'b1;
        kind_q     <= start_double;
        word_q     <= 2'd1;
        sequence_q <= sequence_q + 16'd1;
      end else if (sending_q) begin
        word_q <= word_q + 2'd1;
        if (push_last)
          sending_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // FIFO storage
  // ==========================================================================

  reg  [3:0] write_pointer_q;
  reg  [3:0] read_pointer_q;

  wire        load_output = (~evt_valid_q | evt_ready) & ((stored_q != 4'd0) | push);
  wire        bypass      = load_output & (stored_q == 4'd0);
  wire        store       = push & ~bypass;
  wire        unload      = load_output & (stored_q != 4'd0);
  wire [64:0] entry_word [0:14];

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge.
  twfl_clock_gate u_gate_fifo (
    .clk         (clk),
    .enable      (push | unload | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (fifo_clk)
  );

  genvar entry;
  generate
    for (entry = 0; entry < 15; entry = entry + 1) begin : entry_gen
      wire entry_clk;
      reg  [64:0] stored_word_q;

      twfl_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (store & (write_pointer_q == entry)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        stored_word_q <= {push_last, push_word};
      end

      assign entry_word[entry] = stored_word_q;
    end
  endgenerate

  always @(posedge fifo_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= 4'd0;
      read_pointer_q  <= 4'd0;
      stored_q        <= 4'd0;
    end else begin
      if (store)
        write_pointer_q <= (write_pointer_q == 4'd14) ? 4'd0 : write_pointer_q + 4'd1;
      if (unload)
        read_pointer_q <= (read_pointer_q == 4'd14) ? 4'd0 : read_pointer_q + 4'd1;
      if (store & ~unload)
        stored_q <= stored_q + 4'd1;
      else if (unload & ~store)
        stored_q <= stored_q - 4'd1;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  wire output_clk;

  twfl_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (load_output | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  reg [64:0] output_q;

  reg [64:0] head_word;
  integer    slot;

  always @(*) begin
    head_word = 65'd0;
    for (slot = 0; slot < 15; slot = slot + 1) begin
      if (read_pointer_q == slot[3:0])
        head_word = entry_word[slot];
    end
  end

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n)
      output_q <= 65'd0;
    else if (bypass)
      output_q <= {push_last, push_word};
    else
      output_q <= head_word;
  end

  // evt_ready acts on the valid register directly
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      evt_valid_q <= 1'b0;
    else if (load_output)
      evt_valid_q <= 1'b1;
    else if (evt_ready)
      evt_valid_q <= 1'b0;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign fault_rec_ready = sending_q & ~kind_q & push_last;
  assign de_rec_ready    = sending_q & kind_q & push_last;
  assign evt_valid       = evt_valid_q;
  assign evt_last        = output_q[64];
  assign evt_data        = output_q[63:0];

endmodule
