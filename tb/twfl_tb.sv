// ============================================================================
// twfl_tb.sv : self-checking top-level testbench of twfl
// ============================================================================

`timescale 1ns/1ps

module twfl_tb;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string     test_name;
  int        group;
  int        seed;
  real       period_ns;
  longint    watchdog_cycles;

  initial begin
    test_name = "workload";
    group     = 0;
    seed      = 1;
    period_ns = 8.51;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("group=%d", group));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk toggles in the same process and time step as every clk rise, so the
  // two domains see one edge and no race between them.
  logic clk  = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  longint cycle  = 0;
  longint acycle = 0;

  always @(posedge clk)  cycle  <= cycle + 1;
  always @(posedge aclk) acycle <= acycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n   = 1'b0;
  logic         aresetn = 1'b0;

  logic         smp_valid = 1'b0;
  logic [15:0]  smp_ia    = '0;
  logic [15:0]  smp_ib    = '0;
  logic [15:0]  smp_ic    = '0;
  logic [63:0]  tod_ns    = '0;
  wire  [2:0]   trig_flag;

  wire          evt_valid;
  wire          evt_last;
  wire  [63:0]  evt_data;
  logic         evt_ready = 1'b0;

  logic [15:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = '0;
  logic         s_axi_wvalid  = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready  = 1'b0;
  logic [15:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready  = 1'b0;

  wire  [7:0]   scan_out;

  twfl dut (
    .smp_valid     (smp_valid),
    .smp_ia        (smp_ia),
    .smp_ib        (smp_ib),
    .smp_ic        (smp_ic),
    .tod_ns        (tod_ns),
    .trig_flag     (trig_flag),
    .clk           (clk),
    .rst_n         (rst_n),
    .evt_valid     (evt_valid),
    .evt_last      (evt_last),
    .evt_data      (evt_data),
    .evt_ready     (evt_ready),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int fail_count  = 0;
  int check_count = 0;

  function automatic void fail(input string reason);
    fail_count++;
    $display("BENCH FAIL at %0t ps, cycle %0d: %s", $time, cycle, reason);
    $error("%s", reason);
  endfunction

  function automatic void pass_check();
    check_count++;
  endfunction

  // Bench random numbers use their own generator, so a run repeats exactly
  // whatever the simulator does with $urandom.
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(input int percent);
    return (random32() % 100) < percent;
  endfunction

  always @(posedge clk) begin
    if (cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
      $finish;
    end
  end

  // ==========================================================================
  // Agents and tests
  // ==========================================================================

  `include "twfl_tb_axi.svh"
  `include "twfl_tb_event.svh"
  `include "twfl_tb_case.svh"

  // The procedures are static methods of a class because the simulator
  // inlines every module task at each call, which made the compiled bench
  // too large to build in reasonable time.
  class Bench;
  `include "twfl_tb_steps.svh"
  `include "twfl_tb_tests.svh"
  endclass

  initial begin : main
    watchdog_cycles = 1000000;
    #0;
    Bench::run();
  end

endmodule
