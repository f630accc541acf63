// ============================================================================
// reset_scramble.sv : registers without reset scrambled at each reset
// ============================================================================

`timescale 1ns/1ps

module reset_scramble;

  // ==========================================================================
  // Run options
  // ==========================================================================

  string       mode = "x";
  int          seed = 1;
  bit          scramble_x;
  logic [63:0] random_state;

  initial begin
    void'($value$plusargs("scramble=%s", mode));
    void'($value$plusargs("scramble_seed=%d", seed));
    if (mode != "x" && mode != "random")
      $fatal(1, "SCRAMBLE FAIL +scramble=%s, expected x or random", mode);
    scramble_x   = mode == "x";
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
  end

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  // ==========================================================================
  // Deposits
  // ==========================================================================

  int scrambled_bits = 0;
  int missed         = 0;

  // Each deposit is read back, so a path that the simulator did not write
  // counts as a miss.
  `define SCRAMBLE(target) \
    begin \
      if (scramble_x) \
        target = 'x; \
      else \
        target = {random32(), random32(), random32(), random32()}; \
      scrambled_bits += $bits(target); \
      if (scramble_x ? (target !== 'x) : $isunknown(target)) \
        missed++; \
    end

  // A flip-flop cell of a netlist takes its value through a rising edge of
  // its own. The clock and data nets inside the cell model are forced, the
  // clock is raised and both are released, so other cells on the same clock
  // net see nothing. The model feeds these nets from its pins only while
  // specify blocks are off, as in every gate run of the project.
  localparam real CELL_STEP_NS = 0.01;

  function automatic logic cell_value();
    logic [31:0] word;
    word = random32();
    return scramble_x ? 1'bx : word[31];
  endfunction

  `define CELL_HOLD(cell, data, value) \
    begin \
      value = cell_value(); \
      force cell .delayed_CLK = 1'b0; \
      force cell .data = value; \
    end

  `define CELL_CLOCK(cell) \
    force cell .delayed_CLK = 1'b1;

  `define CELL_RELEASE(cell, data) \
    begin \
      release cell .data; \
      release cell .delayed_CLK; \
    end

  // A cell on an unknown gated clock, as before the first reset ends, reads
  // back unknown whatever it was given, which covers every value.
  `define CELL_CHECK(cell, value, count) \
    begin \
      count++; \
      if (cell .Q !== value && !(cell .Q === 1'bx && $isunknown(cell .CLK))) \
        missed++; \
    end

  `include "reset_scramble_registers.svh"

  `undef SCRAMBLE
  `undef CELL_HOLD
  `undef CELL_CLOCK
  `undef CELL_RELEASE
  `undef CELL_CHECK

  // ==========================================================================
  // Reset assertions
  // ==========================================================================

  // The internal reset of a domain asserts on one of its clock edges, and the
  // untimed paths from its clear pins reach the registers without reset by
  // the next edge. Values are deposited just after both edges, so that the
  // logic also sees them for the cycle in between.
  localparam real DEPOSIT_DELAY_NS = 0.1;

  // A netlist list names the internal reset nets, which synthesis renames
`ifndef SCRAMBLE_CORE_RESET
  `define SCRAMBLE_CORE_RESET twfl_tb.dut.core_rst_n
`endif
`ifndef SCRAMBLE_AXI_RESET
  `define SCRAMBLE_AXI_RESET twfl_tb.dut.axi_rst_n
`endif

  wire core_reset_n = `SCRAMBLE_CORE_RESET;
  wire axi_reset_n  = `SCRAMBLE_AXI_RESET;

  bit started     = 1'b0;
  int core_resets = 0;
  int axi_resets  = 0;
  int failures    = 0;

  // Only the first failures are reported, so that an output left unknown on
  // every edge of a long run cannot flood the log
  function automatic void fail(input string reason);
    failures++;
    if (failures <= 20) begin
      $display("SCRAMBLE FAIL at %0t ps: %s", $time, reason);
      $error("%s", reason);
    end
  endfunction

  task automatic deposit_core();
    scrambled_bits = 0;
    scramble_core();
    if (scrambled_bits != CORE_SCRAMBLE_BITS)
      fail($sformatf("%0d core bits deposited, the register list has %0d", scrambled_bits,
                     CORE_SCRAMBLE_BITS));
  endtask

  task automatic deposit_axi();
    scrambled_bits = 0;
    scramble_axi();
    if (scrambled_bits != AXI_SCRAMBLE_BITS)
      fail($sformatf("%0d AXI bits deposited, the register list has %0d", scrambled_bits,
                     AXI_SCRAMBLE_BITS));
  endtask

  always @(negedge core_reset_n) begin
    #(DEPOSIT_DELAY_NS);
    deposit_core();
    @(posedge twfl_tb.clk);
    #(DEPOSIT_DELAY_NS);
    if (core_reset_n !== 1'b0)
      fail("core reset released on the edge after it asserted");
    deposit_core();
    if (started)
      core_resets++;
  end

  always @(negedge axi_reset_n) begin
    #(DEPOSIT_DELAY_NS);
    deposit_axi();
    @(posedge twfl_tb.aclk);
    #(DEPOSIT_DELAY_NS);
    if (axi_reset_n !== 1'b0)
      fail("AXI reset released on the edge after it asserted");
    deposit_axi();
    if (started)
      axi_resets++;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Every output comes from registers with a reset, so none may be unknown on
  // any edge once both internal resets have been released.
  int unknown_edges = 0;

  task automatic check_known(input string name, input bit unknown);
    if (unknown) begin
      unknown_edges++;
      fail($sformatf("unknown value on %s", name));
    end
  endtask

  always @(posedge twfl_tb.clk) begin
    if (core_reset_n === 1'b1 && axi_reset_n === 1'b1)
      started <= 1'b1;
    if (started) begin
      check_known("trig_flag", $isunknown(twfl_tb.trig_flag));
      check_known("evt_valid", $isunknown(twfl_tb.evt_valid));
      check_known("evt_last", $isunknown(twfl_tb.evt_last));
      check_known("evt_data", $isunknown(twfl_tb.evt_data));
      check_known("s_axi_awready", $isunknown(twfl_tb.s_axi_awready));
      check_known("s_axi_wready", $isunknown(twfl_tb.s_axi_wready));
      check_known("s_axi_bvalid", $isunknown(twfl_tb.s_axi_bvalid));
      check_known("s_axi_bresp", $isunknown(twfl_tb.s_axi_bresp));
      check_known("s_axi_arready", $isunknown(twfl_tb.s_axi_arready));
      check_known("s_axi_rvalid", $isunknown(twfl_tb.s_axi_rvalid));
      check_known("s_axi_rdata", $isunknown(twfl_tb.s_axi_rdata));
      check_known("s_axi_rresp", $isunknown(twfl_tb.s_axi_rresp));
      check_known("scan_out", $isunknown(twfl_tb.scan_out));
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  // A run that scrambled nothing after its first reset has checked nothing
  final begin
    if (missed != 0)
      fail($sformatf("%0d deposits did not read back", missed));
    if (twfl_tb.test_name == "reset_core" && core_resets == 0)
      fail("no core reset was scrambled");
    if (twfl_tb.test_name == "reset_axi" && (core_resets == 0 || axi_resets == 0))
      fail("no core reset or no AXI reset was scrambled");
    if (core_resets + axi_resets == 0)
      fail("no reset was scrambled after the first");
    $write("scramble %s: %0d core resets of %0d registers (%0d bits), ", mode, core_resets,
           CORE_SCRAMBLE_ELEMENTS, CORE_SCRAMBLE_BITS);
    $display("%0d AXI resets of %0d registers (%0d bits), %0d unknown outputs", axi_resets,
             AXI_SCRAMBLE_ELEMENTS, AXI_SCRAMBLE_BITS, unknown_edges);
    if (failures == 0)
      $display("SCRAMBLE PASS");
    else
      $display("SCRAMBLE FAIL %0d failures", failures);
  end

endmodule
