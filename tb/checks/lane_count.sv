// ============================================================================
// lane_count.sv : lane count of the bench's design
// ============================================================================

// The bench builds the design with its default parameters. This second top
// sets LANES from the define TWFL_LANES, so that the bench runs unchanged at
// another count of the specified range.
module lane_count;

  defparam twfl_tb.dut.LANES = `TWFL_LANES;

endmodule
