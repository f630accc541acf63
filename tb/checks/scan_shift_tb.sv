// ============================================================================
// scan_shift_tb.sv : shift through every scan chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain lengths and the read_chains task, written from the stitch report
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int  WINDOW    = 64;
  localparam int  CYCLES    = LONGEST + WINDOW;
  localparam int  SEQUENCE  = 65535;
  localparam int  SPACING   = 8191;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk           = 1'b0;
  logic        aclk          = 1'b0;
  logic        rst_n         = 1'b1;
  logic        aresetn       = 1'b1;
  logic        scan_en       = 1'b1;
  logic        test_mode     = 1'b1;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  logic        smp_valid     = 1'b0;
  logic [15:0] smp_ia        = '0;
  logic [15:0] smp_ib        = '0;
  logic [15:0] smp_ic        = '0;
  logic [63:0] tod_ns        = '0;
  logic        evt_ready     = 1'b0;
  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic        s_axi_bready  = 1'b0;
  logic [15:0] s_axi_araddr  = '0;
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
  // Patterns
  // ==========================================================================

  // One maximal 16-bit LFSR sequence, entered by each chain at its own
  // offset. Any 16 consecutive bits occur once in the sequence, so the values
  // a flop holds over the final window name its position and its chain.
  bit sequence_bits [SEQUENCE];

  initial begin
    logic [15:0] lfsr;
    lfsr = 16'hace1;
    for (int i = 0; i < SEQUENCE; i++) begin
      sequence_bits[i] = lfsr[0];
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  end

  function automatic bit pattern (int chain, int cycle);
    return sequence_bits[(chain * SPACING + cycle) % SEQUENCE];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic state [CHAINS][LONGEST];
  logic out_history [CHAINS][CYCLES + 1];
  int   flop_errors [CHAINS];
  int   out_errors [CHAINS];
  int   measured [CHAINS];
  int   failures;

  // Flops are read at the end of each cycle after the first flop of every
  // chain holds a known value. After edge n, the flop at position k of a chain
  // holds the bit driven in cycle n - 1 - k, and scan_out the bit of cycle
  // n - length.
  initial begin
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flop_errors[chain] = 0;
      out_errors[chain]  = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #(PERIOD_NS / 2.0);
      clk  = 1'b1;
      aclk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk  = 1'b0;
      aclk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        out_history[chain][cycle + 1] = scan_out[chain];
      end

      if (cycle + 1 > CYCLES - WINDOW) begin
        read_chains(state);
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
            if (state[chain][position] !== pattern(chain, cycle - position)) begin
              if (flop_errors[chain] < 5) begin
                $display("chain %0d position %0d holds %b after edge %0d, expected %b",
                         chain, position, state[chain][position], cycle + 1,
                         pattern(chain, cycle - position));
              end
              flop_errors[chain]++;
            end
          end
        end
      end
    end

    // Delay from scan_in to scan_out, found over the final window
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured[chain] = -1;
      for (int delay = 1; delay <= CYCLES - WINDOW && measured[chain] < 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int edge_count = CYCLES - WINDOW + 1; edge_count <= CYCLES; edge_count++) begin
          if (out_history[chain][edge_count] !== pattern(chain, edge_count - delay)) begin
            match = 1'b0;
          end
        end
        if (match) begin
          measured[chain] = delay;
        end
      end
      for (int edge_count = CHAIN_LENGTH[chain]; edge_count <= CYCLES; edge_count++) begin
        if (out_history[chain][edge_count] !== pattern(chain, edge_count - CHAIN_LENGTH[chain])) begin
          out_errors[chain]++;
        end
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    $display("chain  clock  length  measured  flop errors  scan_out errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5s  %6d  %8s  %11d  %15d", chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain],
               measured[chain] < 0 ? "none" : $sformatf("%0d", measured[chain]),
               flop_errors[chain], out_errors[chain]);
      if (flop_errors[chain] > 0 || out_errors[chain] > 0 || measured[chain] != CHAIN_LENGTH[chain]) begin
        failures++;
      end
    end

    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken or out of order", failures, CHAINS);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    end
    $finish;
  end

endmodule
