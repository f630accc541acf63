// ============================================================================
// twfl_read_rules.sv : two-cycle read checkers of twfl_compact
// ============================================================================

`ifdef TWFL_COMPACT

// ============================================================================
// Macro
// ============================================================================

module twfl_macro_read_rules (
  input wire A_CLK,
  input wire A_MEN,
  input wire A_REN
);

  no_access_after_read: assert property (@(posedge A_CLK) A_MEN && A_REN |=> !A_MEN)
    else $error("macro accessed at the edge after a read");

endmodule

// ============================================================================
// Read data registers
// ============================================================================

// The kind of each macro read is taken from the grant one cycle before its
// macro edge. At the falling edge after rising edge k the history holds the
// reads of edges k-2, k-1 and k, and the flag of each bank tells whether its
// gated clock rose at edge k. Edges within two of a reset are left out,
// because a reset clears the load pipeline of a read already made.
module twfl_bank_load_rules #(
  parameter SEARCHED = 1
) (
  input wire clk,
  input wire rst_n,
  input wire scan_en,
  input wire macro_enable,
  input wire macro_read,
  input wire host_read_grant,
  input wire search_read_grant,
  input wire host_bank_clk
);

  reg       host_granted_q   = 1'b0;
  reg       search_granted_q = 1'b0;
  reg [2:0] host_reads_q     = 3'b000;
  reg [2:0] search_reads_q   = 3'b000;
  reg [2:0] reset_high_q     = 3'b000;

  always @(posedge clk) begin
    host_granted_q   <= host_read_grant;
    search_granted_q <= search_read_grant;
    host_reads_q     <= {host_reads_q[1:0], macro_enable && macro_read && host_granted_q};
    search_reads_q   <= {search_reads_q[1:0], macro_enable && macro_read && search_granted_q};
    reset_high_q     <= {reset_high_q[1:0], rst_n === 1'b1};
  end

  function automatic string miss(input bit loaded, input bit [2:0] reads);
    if (!loaded)
      return "no load at the second edge";
    if (reads[1])
      return "load at the first edge";
    return "load without a read";
  endfunction

  bit host_loaded = 1'b0;

  always @(posedge host_bank_clk)
    host_loaded = 1'b1;

  always @(negedge clk) begin
    if (!scan_en && &reset_high_q)
      host_bank_at_second_edge: assert (host_loaded == host_reads_q[2])
        else $error("host bank load not at the second edge after its read (%s)",
                    miss(host_loaded, host_reads_q));
    host_loaded = 1'b0;
  end

  // The search bank and its gate exist only in a searched ring
  generate
    if (SEARCHED) begin : searched_gen
      wire search_bank_clk = search_gen.search_bank_clk;
      bit  search_loaded   = 1'b0;

      always @(posedge search_bank_clk)
        search_loaded = 1'b1;

      always @(negedge clk) begin
        if (!scan_en && &reset_high_q)
          search_bank_at_second_edge: assert (search_loaded == search_reads_q[2])
            else $error("search bank load not at the second edge after its read (%s)",
                        miss(search_loaded, search_reads_q));
        search_loaded = 1'b0;
      end
    end else begin : unsearched_gen
      never_search_read: assert property (@(posedge clk) !search_read_grant)
        else $error("search read granted on a ring that is never searched");
    end
  endgenerate

endmodule

// ============================================================================
// Binds
// ============================================================================

bind RM_IHPSG13_1P_1024x64_c2_bm_bist twfl_macro_read_rules u_read_rules (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_REN (A_REN)
);

bind twfl_ring_compact twfl_bank_load_rules #(
  .SEARCHED (SEARCHED)
) u_read_rules (
  .clk               (clk),
  .rst_n             (rst_n),
  .scan_en           (scan_en),
  .macro_enable      (enable_q),
  .macro_read        (read_q),
  .host_read_grant   (host_grant & ~host_write),
  .search_read_grant (search_grant),
  .host_bank_clk     (host_bank_clk)
);

`endif
