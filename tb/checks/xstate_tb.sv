// ============================================================================
// xstate_tb.sv : control outputs known after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module xstate_tb;

  localparam real PERIOD_NS    = 7.69;
  localparam int  RESET_CYCLES = 16;
  localparam int  CHECK_FROM   = 8;
  localparam int  SET_SPACING  = 29;
  localparam int  WATCHDOG     = 20000;

  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_CTRL            = 16'h0008;
  localparam logic [15:0] ADDR_STATUS          = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD_ALPHA = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD_BETA  = 16'h0014;
  localparam logic [15:0] ADDR_THRESHOLD_ZERO  = 16'h0018;
  localparam logic [15:0] ADDR_PRETRIGGER      = 16'h001C;
  localparam logic [15:0] ADDR_LINE_LENGTH     = 16'h0020;
  localparam logic [15:0] ADDR_VELOCITY        = 16'h0024;
  localparam logic [15:0] ADDR_REMOTE_LO       = 16'h0028;
  localparam logic [15:0] ADDR_REMOTE_HI       = 16'h002C;
  localparam logic [15:0] ADDR_ARRIVAL_LO      = 16'h0040;
  localparam logic [15:0] ADDR_DE_DISTANCE     = 16'h0078;
  localparam logic [15:0] ADDR_UNMAPPED        = 16'h0100;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #1;
    forever begin
      #(PERIOD_NS / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(PERIOD_NS / 2.0);
      clk  = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  // Every data input is unknown except in the cycle that qualifies it, so
  // that an unknown reaching control logic shows at the outputs.
  logic        rst_n         = 1'b0;
  logic        aresetn       = 1'b0;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [7:0]  scan_in       = 'x;
  wire  [7:0]  scan_out;

  logic        smp_valid     = 1'b0;
  logic [15:0] smp_ia        = 'x;
  logic [15:0] smp_ib        = 'x;
  logic [15:0] smp_ic        = 'x;
  logic [63:0] tod_ns        = 'x;
  logic        evt_ready     = 1'b0;
  logic [15:0] s_axi_awaddr  = 'x;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = 'x;
  logic [3:0]  s_axi_wstrb   = 'x;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b0;
  logic [15:0] s_axi_araddr  = 'x;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_rready  = 1'b0;

  wire  [2:0]  trig_flag;
  wire         evt_valid;
  wire         evt_last;
  wire  [63:0] evt_data;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;

  twfl dut (.*);

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int  core_cycles = 0;
  int  axi_cycles  = 0;
  int  failures    = 0;
  int  checked     = 0;
  int  records     = 0;

  task automatic report (string what);
    if (failures < 20) begin
      $display("%10.1f ns  %s is unknown", $realtime, what);
    end
    failures++;
  endtask

  // Outputs are read on the falling edge, half a period after they change.
  // Checks start eight core cycles into the first reset, once both reset
  // synchronizers have passed it on.
  always @(negedge clk) begin
    core_cycles++;
    if (core_cycles > CHECK_FROM) begin
      checked++;
      if ($isunknown(trig_flag)) report($sformatf("trig_flag (%b)", trig_flag));
      if ($isunknown(evt_valid)) report("evt_valid");
      if ($isunknown(evt_last))  report("evt_last");
      if (evt_valid === 1'b1 && $isunknown(evt_data)) report("evt_data");
      if (evt_valid === 1'b1 && evt_ready === 1'b1 && evt_last === 1'b1) begin
        records++;
      end
    end
  end

  always @(negedge aclk) begin
    axi_cycles++;
    if (axi_cycles > CHECK_FROM / 2) begin
      if ($isunknown(s_axi_awready)) report("s_axi_awready");
      if ($isunknown(s_axi_wready))  report("s_axi_wready");
      if ($isunknown(s_axi_arready)) report("s_axi_arready");
      if ($isunknown(s_axi_bvalid))  report("s_axi_bvalid");
      if ($isunknown(s_axi_rvalid))  report("s_axi_rvalid");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report("s_axi_bresp");
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) report("s_axi_rresp");
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Readies come from registers, so each is read on the falling edge before
  // the rising edge that takes the transfer.
  task automatic axi_write (logic [15:0] address, logic [31:0] data, logic [3:0] strobes = 4'hf);
    logic address_taken;
    logic data_taken;
    @(posedge aclk);
    #1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobes;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(negedge aclk);
      address_taken = s_axi_awready === 1'b1;
      data_taken    = s_axi_wready === 1'b1;
      @(posedge aclk);
      #1;
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = 'x;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = 'x;
        s_axi_wstrb  = 'x;
      end
    end
    do @(negedge aclk); while (s_axi_bvalid !== 1'b1);
    @(posedge aclk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read (logic [15:0] address);
    @(posedge aclk);
    #1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    do @(negedge aclk); while (s_axi_arready !== 1'b1);
    @(posedge aclk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = 'x;
    do @(negedge aclk); while (s_axi_rvalid !== 1'b1);
    @(posedge aclk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sample sets
  // ==========================================================================

  task automatic send_sets (int count, logic signed [15:0] ia, logic signed [15:0] ib, logic signed [15:0] ic);
    repeat (count) begin
      @(posedge clk);
      #1;
      smp_valid = 1'b1;
      smp_ia    = ia;
      smp_ib    = ib;
      smp_ic    = ic;
      tod_ns    = 64'd1_000_000 + 64'(core_cycles);
      @(posedge clk);
      #1;
      smp_valid = 1'b0;
      smp_ia    = 'x;
      smp_ib    = 'x;
      smp_ic    = 'x;
      tod_ns    = 'x;
      repeat (SET_SPACING - 2) @(posedge clk);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The sink takes a word in two cycles of three
  always @(posedge clk) begin
    #1;
    evt_ready = (core_cycles % 3) != 0;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge clk);

    // Registers, a refused strobe and an unmapped read
    axi_read(ADDR_ID);
    axi_write(ADDR_THRESHOLD_ALPHA, 32'd500);
    axi_write(ADDR_THRESHOLD_BETA, 32'd500);
    axi_write(ADDR_THRESHOLD_ZERO, 32'd500);
    axi_write(ADDR_PRETRIGGER, 32'd8);
    axi_write(ADDR_LINE_LENGTH, 32'd100_000);
    axi_write(ADDR_VELOCITY, 32'd300_000);
    axi_write(ADDR_LINE_LENGTH, 32'd1, 4'b0011);
    axi_read(ADDR_UNMAPPED);
    axi_read(ADDR_STATUS);

    // Arm, then a step in phase A after the pre-trigger sets
    axi_write(ADDR_CTRL, 32'h71);
    send_sets(12, 16'sd0, 16'sd0, 16'sd0);
    send_sets(8, 16'sd8000, -16'sd4000, -16'sd4000);
    axi_read(ADDR_STATUS);
    axi_read(ADDR_ARRIVAL_LO);

    // A remote arrival gives a double-ended record on the stream
    axi_write(ADDR_REMOTE_LO, 32'h0000_1000);
    axi_write(ADDR_REMOTE_HI, 32'h0000_0000);
    send_sets(8, 16'sd8000, -16'sd4000, -16'sd4000);
    axi_read(ADDR_DE_DISTANCE);
    axi_read(ADDR_STATUS);

    repeat (200) @(posedge clk);
    verdict(trig_flag === 3'b001 && records > 0);
  end

  // A handshake that never ends stops the run here
  initial begin
    repeat (WATCHDOG) @(posedge clk);
    $display("watchdog: the sequence did not end in %0d cycles", WATCHDOG);
    verdict(1'b0);
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  task automatic verdict (bit complete);
    $display("cycles checked %0d, records taken %0d, trig_flag %b", checked, records, trig_flag);
    if (failures > 0) begin
      $display("XSTATE FAIL: %0d unknown control outputs", failures);
      $error("control outputs unknown after reset");
    end else if (!complete) begin
      $display("XSTATE FAIL: the run did not trigger alpha and send a record");
      $error("run incomplete");
    end else begin
      $display("XSTATE PASS");
    end
    $finish;
  endtask

endmodule
