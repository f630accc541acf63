// ============================================================================
// search_window.sv : busy span of every search in a bench run
// ============================================================================

`timescale 1ns/1ps

module search_window;

  int  searches = 0;
  bit  started  = 1'b0;
  real start_ns;

  // The span runs from the clk edge that sets busy_q of the search to the
  // edge that clears it. Both print in ns of the bench's own time.
  always @(twfl_tb.dut.u_search.busy) begin
    if (twfl_tb.dut.u_search.busy === 1'b1) begin
      started  = 1'b1;
      start_ns = $realtime;
    end else if (twfl_tb.dut.u_search.busy === 1'b0 && started) begin
      searches++;
      $display("SEARCH %0d FROM_NS %0.3f TO_NS %0.3f", searches, start_ns, $realtime);
      started = 1'b0;
    end
  end

  final begin
    $display("RUN END_NS %0.3f SEARCHES %0d", $realtime, searches);
  end

endmodule
