// ============================================================================
// twfl_sram.v : single-port SRAM macro wrapper
// ============================================================================

// twfl_compact holds each ring in one 1024x64 macro
module twfl_sram #(
  parameter ADDRESS_BITS = 9
) (
  input  wire                    clk,
  input  wire                    enable,
  input  wire                    write,
  input  wire                    read,
  input  wire [ADDRESS_BITS-1:0] address,
  input  wire [63:0]             write_data,
  input  wire [63:0]             write_mask,
  output wire [63:0]             read_data
);

  // Memory test goes through the record window, so BIST stays inactive
`ifdef TWFL_COMPACT
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
`else
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
`endif
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({ADDRESS_BITS{1'b0}}),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
