// ============================================================================
// twfl_ring.v : record ring of one mode over two SRAMs
// ============================================================================

module twfl_ring #(
  parameter SEARCHED = 1
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        capture,
  input  wire [11:0] capture_index,
  input  wire [15:0] capture_sample,
  input  wire        search_rd,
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

  reg host_busy_q;

  wire search_grant = search_rd & ~capture;
  wire host_grant   = host_valid & ~host_busy_q & ~capture & ~search_rd;
  wire access       = capture | search_rd | host_grant;
  wire write        = capture | (host_grant & host_write);
  wire read         = search_grant | (host_grant & ~host_write);

  reg [9:0]  word;
  reg [3:0]  lanes;
  reg [31:0] data;

  always @(*) begin
    if (capture) begin
      word  = capture_index[11:2];
      lanes = 4'b0001 << capture_index[1:0];
      data  = {capture_sample, capture_sample};
    end else if (search_rd) begin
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

  reg [8:0]  word_q;
  reg [3:0]  lanes_q;
  reg [31:0] data_q;
  reg        half_q;

  always @(posedge request_clk) begin
    word_q  <= word[8:0];
    lanes_q <= lanes;
    data_q  <= data;
    half_q  <= host_half;
  end

  reg enable_low_q;
  reg enable_high_q;
  reg write_q;
  reg read_q;
  reg host_access_q;
  reg host_read_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_low_q  <= 1'b0;
      enable_high_q <= 1'b0;
      write_q       <= 1'b0;
      read_q        <= 1'b0;
      host_access_q <= 1'b0;
      host_read_q   <= 1'b0;
    end else begin
      enable_low_q  <= access & ~word[9];
      enable_high_q <= access & word[9];
      write_q       <= write;
      read_q        <= read;
      host_access_q <= host_grant;
      host_read_q   <= host_grant & ~host_write;
    end
  end

  // ==========================================================================
  // SRAMs
  // ==========================================================================

  wire [63:0] write_data = {data_q, data_q};
  wire [63:0] write_mask = {{16{lanes_q[3]}}, {16{lanes_q[2]}}, {16{lanes_q[1]}}, {16{lanes_q[0]}}};
  wire [63:0] read_data_low;
  wire [63:0] read_data_high;

  twfl_sram u_sram_0 (
    .clk        (clk),
    .enable     (enable_low_q),
    .write      (write_q),
    .read       (read_q),
    .address    (word_q),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data_low)
  );

  twfl_sram u_sram_1 (
    .clk        (clk),
    .enable     (enable_high_q),
    .write      (write_q),
    .read       (read_q),
    .address    (word_q),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data_high)
  );

  // ==========================================================================
  // Read data registers beside the macros
  // ==========================================================================

  // Each macro output is registered on its own, with no logic in front,
  // because it arrives late in the cycle and the two macros of a ring may
  // lie far apart. Search and host reads load separate banks, so that a host
  // read never disturbs a search word that the search still holds.
  reg host_low_load_q;
  reg host_high_load_q;
  reg host_half_q;
  reg host_high_q;
  reg host_upper_q;
  reg host_stage_q;
  reg host_done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_low_load_q  <= 1'b0;
      host_high_load_q <= 1'b0;
      host_half_q      <= 1'b0;
      host_high_q      <= 1'b0;
      host_upper_q     <= 1'b0;
      host_stage_q     <= 1'b0;
      host_done_q      <= 1'b0;
      host_busy_q      <= 1'b0;
    end else begin
      host_low_load_q  <= host_read_q & enable_low_q;
      host_high_load_q <= host_read_q & enable_high_q;
      host_half_q      <= half_q;
      if (host_low_load_q | host_high_load_q) begin
        host_high_q  <= host_high_load_q;
        host_upper_q <= host_half_q;
      end
      host_stage_q     <= host_access_q;
      host_done_q      <= host_stage_q;
      host_busy_q      <= (host_busy_q | host_grant) & ~host_done_q;
    end
  end

  wire host_low_clk;
  wire host_high_clk;

  twfl_clock_gate u_gate_host_low (
    .clk         (clk),
    .enable      (host_low_load_q),
    .test_enable (scan_en),
    .gated_clk   (host_low_clk)
  );

  twfl_clock_gate u_gate_host_high (
    .clk         (clk),
    .enable      (host_high_load_q),
    .test_enable (scan_en),
    .gated_clk   (host_high_clk)
  );

  reg [63:0] host_bank_low_q;
  reg [63:0] host_bank_high_q;

  always @(posedge host_low_clk) begin
    host_bank_low_q <= read_data_low;
  end

  always @(posedge host_high_clk) begin
    host_bank_high_q <= read_data_high;
  end

  generate
    if (SEARCHED) begin : search_gen
      reg search_read_q;
      reg search_low_load_q;
      reg search_high_load_q;
      reg search_high_q;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          search_read_q      <= 1'b0;
          search_low_load_q  <= 1'b0;
          search_high_load_q <= 1'b0;
          search_high_q      <= 1'b0;
        end else begin
          search_read_q      <= search_grant;
          search_low_load_q  <= search_read_q & enable_low_q;
          search_high_load_q <= search_read_q & enable_high_q;
          if (search_low_load_q | search_high_load_q)
            search_high_q <= search_high_load_q;
        end
      end

      wire search_low_clk;
      wire search_high_clk;

      twfl_clock_gate u_gate_search_low (
        .clk         (clk),
        .enable      (search_low_load_q),
        .test_enable (scan_en),
        .gated_clk   (search_low_clk)
      );

      twfl_clock_gate u_gate_search_high (
        .clk         (clk),
        .enable      (search_high_load_q),
        .test_enable (scan_en),
        .gated_clk   (search_high_clk)
      );

      reg [63:0] search_bank_low_q;
      reg [63:0] search_bank_high_q;

      always @(posedge search_low_clk) begin
        search_bank_low_q <= read_data_low;
      end

      always @(posedge search_high_clk) begin
        search_bank_high_q <= read_data_high;
      end

      assign search_data = search_high_q ? search_bank_high_q : search_bank_low_q;
    end else begin : no_search_gen
      assign search_data = 64'd0;
    end
  endgenerate

  // ==========================================================================
  // Outputs
  // ==========================================================================

  wire [63:0] host_read_word = host_high_q ? host_bank_high_q : host_bank_low_q;

  assign host_done  = host_done_q;
  assign host_rdata = host_upper_q ? host_read_word[63:32] : host_read_word[31:0];

endmodule
