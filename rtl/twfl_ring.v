// ============================================================================
// twfl_ring.v : record ring of one mode over two SRAMs
// ============================================================================

module twfl_ring (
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

  reg enable_low_q;
  reg enable_high_q;
  reg write_q;
  reg read_q;
  reg search_read_q;
  reg host_access_q;
  reg host_read_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_low_q  <= 1'b0;
      enable_high_q <= 1'b0;
      write_q       <= 1'b0;
      read_q        <= 1'b0;
      search_read_q <= 1'b0;
      host_access_q <= 1'b0;
      host_read_q   <= 1'b0;
    end else begin
      enable_low_q  <= access & ~word[9];
      enable_high_q <= access & word[9];
      write_q       <= write;
      read_q        <= read;
      search_read_q <= search_grant;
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
    .address    (word_q[8:0]),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data_low)
  );

  twfl_sram u_sram_1 (
    .clk        (clk),
    .enable     (enable_high_q),
    .write      (write_q),
    .read       (read_q),
    .address    (word_q[8:0]),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data_high)
  );

  // ==========================================================================
  // Read data registers beside the macros
  // ==========================================================================

  reg high_select_q;
  reg half_select_q;
  reg search_data_load_q;
  reg host_data_load_q;
  reg host_stage_q;
  reg host_done_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_select_q      <= 1'b0;
      half_select_q      <= 1'b0;
      search_data_load_q <= 1'b0;
      host_data_load_q   <= 1'b0;
      host_stage_q       <= 1'b0;
      host_done_q        <= 1'b0;
      host_busy_q        <= 1'b0;
    end else begin
      high_select_q      <= word_q[9];
      half_select_q      <= half_q;
      search_data_load_q <= search_read_q;
      host_data_load_q   <= host_read_q;
      host_stage_q       <= host_access_q;
      host_done_q        <= host_stage_q;
      host_busy_q        <= (host_busy_q | host_grant) & ~host_done_q;
    end
  end

  wire [63:0] read_data = high_select_q ? read_data_high : read_data_low;

  wire search_data_clk;
  wire host_data_clk;

  twfl_clock_gate u_gate_search_data (
    .clk         (clk),
    .enable      (search_data_load_q),
    .test_enable (scan_en),
    .gated_clk   (search_data_clk)
  );

  twfl_clock_gate u_gate_host_data (
    .clk         (clk),
    .enable      (host_data_load_q),
    .test_enable (scan_en),
    .gated_clk   (host_data_clk)
  );

  reg [63:0] search_data_q;
  reg [31:0] host_data_q;

  // Search and host reads land in separate registers, so that a host read
  // never disturbs search data that the search still holds
  always @(posedge search_data_clk) begin
    search_data_q <= read_data;
  end

  always @(posedge host_data_clk) begin
    host_data_q <= half_select_q ? read_data[63:32] : read_data[31:0];
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign search_data = search_data_q;
  assign host_done   = host_done_q;
  assign host_rdata  = host_data_q;

endmodule
