// ============================================================================
// twfl_axi.v : AXI4-Lite slave in the AXI clock domain
// ============================================================================

module twfl_axi (
  input  wire        aclk,
  input  wire        aresetn,
  input  wire        port_resetn,
  input  wire        scan_en,
  input  wire        core_ready,
  input  wire [15:0] s_axi_awaddr,
  input  wire        s_axi_awvalid,
  output wire        s_axi_awready,
  input  wire [31:0] s_axi_wdata,
  input  wire [3:0]  s_axi_wstrb,
  input  wire        s_axi_wvalid,
  output wire        s_axi_wready,
  output wire [1:0]  s_axi_bresp,
  output wire        s_axi_bvalid,
  input  wire        s_axi_bready,
  input  wire [15:0] s_axi_araddr,
  input  wire        s_axi_arvalid,
  output wire        s_axi_arready,
  output wire [31:0] s_axi_rdata,
  output wire [1:0]  s_axi_rresp,
  output wire        s_axi_rvalid,
  input  wire        s_axi_rready,
  output wire        bus_req,
  output wire        bus_write,
  output wire [15:0] bus_addr,
  output wire [31:0] bus_wdata,
  output wire [3:0]  bus_strb,
  input  wire        bus_ack,
  input  wire        bus_error,
  input  wire [31:0] bus_rdata
);

  // ==========================================================================
  // Input valid registers
  // ==========================================================================

  reg awvalid_q;
  reg wvalid_q;
  reg arvalid_q;

  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      awvalid_q <= 1'b0;
      wvalid_q  <= 1'b0;
      arvalid_q <= 1'b0;
    end else begin
      awvalid_q <= s_axi_awvalid;
      wvalid_q  <= s_axi_wvalid;
      arvalid_q <= s_axi_arvalid;
    end
  end

  // ==========================================================================
  // Address and data capture
  // ==========================================================================

  // A ready is high for one cycle at a time. The registered valid of the
  // next cycle then tells whether the beat moved, and the payload register
  // that loaded with the ready holds it.
  reg awready_q;
  reg wready_q;
  reg arready_q;
  reg aw_window_q;
  reg w_window_q;
  reg ar_window_q;

  wire awaddr_clk;
  wire wdata_clk;
  wire araddr_clk;

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge.
  twfl_clock_gate u_gate_awaddr (
    .clk         (aclk),
    .enable      (awready_q | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (awaddr_clk)
  );

  twfl_clock_gate u_gate_wdata (
    .clk         (aclk),
    .enable      (wready_q | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  twfl_clock_gate u_gate_araddr (
    .clk         (aclk),
    .enable      (arready_q | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (araddr_clk)
  );

  reg [15:0] awaddr_q;
  reg [31:0] wdata_q;
  reg [3:0]  wstrb_q;
  reg [15:0] araddr_q;

  always @(posedge awaddr_clk or negedge aresetn) begin
    if (!aresetn)
      awaddr_q <= 16'd0;
    else
      awaddr_q <= s_axi_awaddr;
  end

  // The core samples the request's payload, so these registers take the reset
  // in their data path and hold their value until the request has fallen.
  always @(posedge wdata_clk) begin
    if (!aresetn) begin
      wdata_q <= 32'd0;
      wstrb_q <= 4'd0;
    end else begin
      wdata_q <= s_axi_wdata;
      wstrb_q <= s_axi_wstrb;
    end
  end

  always @(posedge araddr_clk or negedge aresetn) begin
    if (!aresetn)
      araddr_q <= 16'd0;
    else
      araddr_q <= s_axi_araddr;
  end

  // ==========================================================================
  // Transaction control
  // ==========================================================================

  reg aw_held_q;
  reg w_held_q;
  reg ar_held_q;
  reg req_q;
  reg req_write_q;
  reg bvalid_q;
  reg berror_q;
  reg rvalid_q;
  reg rerror_q;

  wire aw_taken      = awvalid_q & aw_window_q;
  wire w_taken       = wvalid_q & w_window_q;
  wire ar_taken      = arvalid_q & ar_window_q;
  wire aw_have       = aw_held_q | aw_taken;
  wire w_have        = w_held_q | w_taken;
  wire ar_have       = ar_held_q | ar_taken;
  wire write_have    = aw_have & w_have;
  wire write_pending = awvalid_q | wvalid_q | aw_held_q | w_held_q;

  // A read is neither accepted nor issued while a write address or write
  // data is valid or held, so a write and a read that meet are served write
  // first. The valids are seen a cycle late, and a read address taken in the
  // first cycle of a write is held back at the issue. While the core is in
  // reset or about to enter it, a transaction not yet passed on ends with
  // SLVERR, and a write that has one half still takes the other so that it
  // can be answered. One already passed on is always answered, because the
  // core's reset waits until the request has fallen.
  wire idle         = ~req_q & ~bus_ack;
  wire issue_write  = idle & core_ready & write_have;
  wire issue_read   = idle & core_ready & ar_have & ~write_pending;
  wire complete     = req_q & bus_ack;
  wire refuse_write = ~req_q & ~core_ready & write_have;
  wire refuse_read  = ~req_q & ~core_ready & ar_have & ~write_have;
  wire load_b       = (complete & req_write_q) | refuse_write;
  wire load_r       = (complete & ~req_write_q) | refuse_read;
  wire response_ok  = complete & ~bus_error;

  wire awready_next = (core_ready | w_have) & ~awready_q & ~aw_have & ~bvalid_q;
  wire wready_next  = (core_ready | aw_have) & ~wready_q & ~w_have & ~bvalid_q;
  wire arready_next = core_ready & ~arready_q & ~ar_have & ~rvalid_q & ~write_pending;

  // Ready inputs act on the response valids directly
  wire bvalid_next  = load_b | (bvalid_q & ~s_axi_bready);
  wire rvalid_next  = load_r | (rvalid_q & ~s_axi_rready);

  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn) begin
      awready_q   <= 1'b0;
      wready_q    <= 1'b0;
      arready_q   <= 1'b0;
      aw_window_q <= 1'b0;
      w_window_q  <= 1'b0;
      ar_window_q <= 1'b0;
      aw_held_q   <= 1'b0;
      w_held_q    <= 1'b0;
      ar_held_q   <= 1'b0;
      bvalid_q    <= 1'b0;
      berror_q    <= 1'b0;
      rvalid_q    <= 1'b0;
      rerror_q    <= 1'b0;
    end else begin
      awready_q   <= awready_next;
      wready_q    <= wready_next;
      arready_q   <= arready_next;
      aw_window_q <= awready_q;
      w_window_q  <= wready_q;
      ar_window_q <= arready_q;
      aw_held_q   <= aw_have & ~load_b;
      w_held_q    <= w_have & ~load_b;
      ar_held_q   <= ar_have & ~load_r;

      bvalid_q    <= bvalid_next;
      rvalid_q    <= rvalid_next;

      if (load_b)
        berror_q <= ~response_ok;

      if (load_r)
        rerror_q <= ~response_ok;
    end
  end

  // The request falls through its clear pin as soon as the internal reset
  // asserts, so that a request issued on that edge is gone before the core's
  // next edge. The path through the clear pin is timed by an own check.
  always @(posedge aclk or negedge aresetn) begin
    if (!aresetn)
      req_q <= 1'b0;
    else if (issue_write | issue_read)
      req_q <= 1'b1;
    else if (complete)
      req_q <= 1'b0;
  end

  // Payload of the request, with the reset in the data path as above
  always @(posedge aclk) begin
    if (!aresetn)
      req_write_q <= 1'b0;
    else if (issue_write | issue_read)
      req_write_q <= issue_write;
  end

  // ==========================================================================
  // Port copies of the readies and response valids
  // ==========================================================================

  // The AXI protocol wants the response valids low while aresetn is low, and
  // the internal reset follows the pin only from its second aclk edge. These
  // copies are cleared by the port reset, which falls with the pin, and
  // nothing inside the slave reads them. Their port reset releases two edges
  // before the internal reset, so they load 0 until the slave is idle.
  reg awready_port_q;
  reg wready_port_q;
  reg arready_port_q;
  reg bvalid_port_q;
  reg rvalid_port_q;

  always @(posedge aclk or negedge port_resetn) begin
    if (!port_resetn) begin
      awready_port_q <= 1'b0;
      wready_port_q  <= 1'b0;
      arready_port_q <= 1'b0;
      bvalid_port_q  <= 1'b0;
      rvalid_port_q  <= 1'b0;
    end else begin
      awready_port_q <= awready_next & aresetn;
      wready_port_q  <= wready_next & aresetn;
      arready_port_q <= arready_next & aresetn;
      bvalid_port_q  <= bvalid_next & aresetn;
      rvalid_port_q  <= rvalid_next & aresetn;
    end
  end

  // ==========================================================================
  // Request address and read data
  // ==========================================================================

  wire issue = issue_write | issue_read;
  wire req_addr_clk;
  wire rdata_clk;

  twfl_clock_gate u_gate_req_addr (
    .clk         (aclk),
    .enable      (issue | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (req_addr_clk)
  );

  twfl_clock_gate u_gate_rdata (
    .clk         (aclk),
    .enable      (load_r | ~aresetn),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  reg [15:0] req_addr_q;
  reg [31:0] rdata_q;

  always @(posedge req_addr_clk) begin
    if (!aresetn)
      req_addr_q <= 16'd0;
    else
      req_addr_q <= issue_write ? awaddr_q : araddr_q;
  end

  always @(posedge rdata_clk or negedge aresetn) begin
    if (!aresetn)
      rdata_q <= 32'd0;
    else
      rdata_q <= response_ok ? bus_rdata : 32'd0;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign s_axi_awready = awready_port_q;
  assign s_axi_wready  = wready_port_q;
  assign s_axi_arready = arready_port_q;
  assign s_axi_bvalid  = bvalid_port_q;
  assign s_axi_bresp   = {berror_q, 1'b0};
  assign s_axi_rvalid  = rvalid_port_q;
  assign s_axi_rresp   = {rerror_q, 1'b0};
  assign s_axi_rdata   = rdata_q;
  assign bus_req       = req_q;
  assign bus_write     = req_write_q;
  assign bus_addr      = req_addr_q;
  assign bus_wdata     = wdata_q;
  assign bus_strb      = wstrb_q;

endmodule
