// ============================================================================
// twfl_ring_compact.v : record ring of one mode in one 1024x64 SRAM
// ============================================================================

module twfl_ring_compact #(
  parameter SEARCHED = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        capture,
  input  wire [11:0] capture_index,
  input  wire [15:0] capture_sample,
  input  wire        search_rd,
  input  wire        search_next,
  input  wire [9:0]  search_addr,
  output wire [63:0] search_data,
  input  wire        host_valid,
  input  wire        host_write,
  input  wire [9:0]  host_word,
  input  wire        host_half,
  input  wire [31:0] host_wdata,
  output wire        host_done,
  output wire [31:0] host_rdata
);

  // ==========================================================================
  // Arbitration: capture, then search, then host
  // ==========================================================================

  // The macro's read data need two cycles, so the macro edge after a read
  // carries no access. read_q marks that cycle. A capture write that meets
  // it waits one cycle in the holding register. A host read is granted only
  // where the search requests no read for the next cycle, which would
  // otherwise fall into the closed cycle.
  reg        read_q;
  reg        host_busy_q;
  reg        hold_valid_q;
  reg [11:0] hold_index_q;
  reg [15:0] hold_sample_q;

  wire capture_due  = capture | hold_valid_q;
  wire capture_hold = capture & read_q;
  wire write_grant  = capture_due & ~read_q;
  wire search_grant = search_rd & ~read_q & ~capture_due;
  wire host_grant   = host_valid & ~host_busy_q & ~read_q & ~capture_due & ~search_rd & ~search_next;
  wire access       = write_grant | search_grant | host_grant;
  wire write        = write_grant | (host_grant & host_write);
  wire read         = search_grant | (host_grant & ~host_write);

  wire [11:0] write_index  = hold_valid_q ? hold_index_q : capture_index;
  wire [15:0] write_sample = hold_valid_q ? hold_sample_q : capture_sample;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hold_valid_q <= 1'b0;
    else
      hold_valid_q <= capture_hold;
  end

  wire hold_clk;

  twfl_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (capture_hold),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_index_q  <= capture_index;
    hold_sample_q <= capture_sample;
  end

  reg [9:0]  word;
  reg [3:0]  lanes;
  reg [31:0] data;

  always @(*) begin
    if (write_grant) begin
      word  = write_index[11:2];
      lanes = 4'b0001 << write_index[1:0];
      data  = {write_sample, write_sample};
    end else if (search_grant) begin
      word  = search_addr;
      lanes = 4'b0000;
      data  = host_wdata;
    end else begin
      word  = host_word;
      lanes = host_half ? 4'b1100 : 4'b0011;
      data  = host_wdata;
    end
  end

  // ==========================================================================
  // Macro input registers
  // ==========================================================================

  wire request_clk;

  twfl_clock_gate u_gate_request (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  reg [9:0]  word_q;
  reg [3:0]  lanes_q;
  reg [31:0] data_q;
  reg        half_q;

  always @(posedge request_clk) begin
    word_q  <= word;
    lanes_q <= lanes;
    data_q  <= data;
    half_q  <= host_half;
  end

  reg enable_q;
  reg write_q;
  reg host_access_q;
  reg host_read_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q      <= 1'b0;
      write_q       <= 1'b0;
      read_q        <= 1'b0;
      host_access_q <= 1'b0;
      host_read_q   <= 1'b0;
    end else begin
      enable_q      <= access;
      write_q       <= write;
      read_q        <= read;
      host_access_q <= host_grant;
      host_read_q   <= host_grant & ~host_write;
    end
  end

  // ==========================================================================
  // SRAM
  // ==========================================================================

  wire [63:0] write_data = {data_q, data_q};
  wire [63:0] write_mask = {{16{lanes_q[3]}}, {16{lanes_q[2]}}, {16{lanes_q[1]}}, {16{lanes_q[0]}}};
  wire [63:0] read_data;

  twfl_sram #(
    .ADDRESS_BITS (10)
  ) u_sram (
    .clk        (clk),
    .enable     (enable_q),
    .write      (write_q),
    .read       (read_q),
    .address    (word_q),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Read data registers beside the macro
  // ==========================================================================

  // A read is the macro edge at the end of the cycle after its grant. Its
  // bank loads at the second edge after that one, because the data need two
  // cycles, and the constraints give these paths a multicycle of 2. A bank
  // that loaded at the first edge would pass simulation, since the model
  // gives its data at the read edge.
  reg host_wait_q;
  reg host_load_q;
  reg host_half_wait_q;
  reg host_upper_q;
  reg host_stage_q;
  reg host_late_q;
  reg host_done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_wait_q      <= 1'b0;
      host_load_q      <= 1'b0;
      host_half_wait_q <= 1'b0;
      host_upper_q     <= 1'b0;
      host_stage_q     <= 1'b0;
      host_late_q      <= 1'b0;
      host_done_q      <= 1'b0;
      host_busy_q      <= 1'b0;
    end else begin
      host_wait_q      <= host_read_q;
      host_load_q      <= host_wait_q;
      host_half_wait_q <= half_q;
      if (host_load_q)
        host_upper_q <= host_half_wait_q;
      host_stage_q     <= host_access_q;
      host_late_q      <= host_stage_q;
      host_done_q      <= host_late_q;
      host_busy_q      <= (host_busy_q | host_grant) & ~host_done_q;
    end
  end

  wire host_bank_clk;

  twfl_clock_gate u_gate_host (
    .clk         (clk),
    .enable      (host_load_q),
    .test_enable (scan_en),
    .gated_clk   (host_bank_clk)
  );

  reg [63:0] host_bank_q;

  always @(posedge host_bank_clk) begin
    host_bank_q <= read_data;
  end

  generate
    if (SEARCHED) begin : search_gen
      reg search_read_q;
      reg search_wait_q;
      reg search_load_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          search_read_q <= 1'b0;
          search_wait_q <= 1'b0;
          search_load_q <= 1'b0;
        end else begin
          search_read_q <= search_grant;
          search_wait_q <= search_read_q;
          search_load_q <= search_wait_q;
        end
      end

      wire search_bank_clk;

      twfl_clock_gate u_gate_search (
        .clk         (clk),
        .enable      (search_load_q),
        .test_enable (scan_en),
        .gated_clk   (search_bank_clk)
      );

      // Only bits 4 to 15 of each sample reach the lanes
      reg [63:0] search_bank_q;

      always @(posedge search_bank_clk) begin
        search_bank_q <= read_data;
      end

      assign search_data = search_bank_q;
    end else begin : no_search_gen
      assign search_data = 64'd0;
    end
  endgenerate

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign host_done  = host_done_q;
  assign host_rdata = host_upper_q ? host_bank_q[63:32] : host_bank_q[31:0];

endmodule
