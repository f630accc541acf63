// ============================================================================
// twfl_power_rules.sv : power rule checkers bound into the RTL
// ============================================================================

// A rule on a gated clock is clocked by that clock's rising edge. Its
// condition is sampled before the edge, which is the enable that the gate's
// latch held while clk was low. A rule clocked by clk would sample the gated
// clock before it rises in the same time step and never see it high.

// The internal reset is unknown until its synchronizer has filled, and the
// gates pass unknown edges then, so an unknown reset counts as asserted.

// ============================================================================
// Front end
// ============================================================================

module twfl_frontend_power_rules (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        smp_valid,
  input wire        arm,
  input wire        capture,
  input wire        index_clk,
  input wire [15:0] ia_q,
  input wire [15:0] ib_q,
  input wire [15:0] ic_q,
  input wire [63:0] tod_q
);

  samples_held_without_valid: assert property (@(posedge clk) !scan_en && !smp_valid |=> $stable({ia_q, ib_q, ic_q, tod_q}))
    else $error("sample registers changed without smp_valid");

  index_clock_with_arm_or_capture: assert property (@(posedge index_clk) scan_en || rst_n !== 1'b1 || arm || capture)
    else $error("write index clock ran without arm or capture");

endmodule

// ============================================================================
// Detector
// ============================================================================

module twfl_detector_power_rules (
  input wire rst_n,
  input wire scan_en,
  input wire state_clk,
  input wire arm,
  input wire compare_tag_q,
  input wire fit_idle
);

  fit_clock_with_compare_or_fit: assert property (@(posedge state_clk) scan_en || rst_n !== 1'b1 || arm || compare_tag_q || !fit_idle)
    else $error("detector fit clock ran with no arm, compare or fit");

endmodule

// ============================================================================
// SRAM wrapper
// ============================================================================

module twfl_sram_power_rules (
  input wire clk,
  input wire enable,
  input wire read,
  input wire write
);

  enable_with_access: assert property (@(posedge clk) enable |-> (read || write))
    else $error("macro enabled with no read or write");

endmodule

// ============================================================================
// Search
// ============================================================================

module twfl_search_power_rules #(
  parameter LANES = 12
) (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        sequence_clk,
  input wire        accept,
  input wire        busy_q,
  input wire [11:0] root_sample_q,
  input wire [11:0] branch_sample_q [0:(LANES+3)/4-1]
);

  localparam integer BRANCHES = (LANES + 3) / 4;

  // Broadcast tree as one vector
  wire [12*BRANCHES-1:0] branch_samples;

  genvar branch;
  generate
    for (branch = 0; branch < BRANCHES; branch = branch + 1) begin : branch_gen
      assign branch_samples[12 * branch +: 12] = branch_sample_q[branch];
    end
  endgenerate

  // The stream gate follows sequence_q, which is high only while busy_q is,
  // so the tree loads on no edge at which busy_q is low.
  broadcast_held_when_idle: assert property (@(posedge clk) !busy_q |=> $stable({root_sample_q, branch_samples}))
    else $error("template broadcast changed outside a search");

  sequence_clock_in_search: assert property (@(posedge sequence_clk) scan_en || rst_n !== 1'b1 || accept || busy_q)
    else $error("search sequence clock ran outside a search");

endmodule

// ============================================================================
// Lane
// ============================================================================

module twfl_lane_power_rules (
  input wire        clk,
  input wire        search_busy,
  input wire [11:0] shift_q,
  input wire [11:0] template_sample
);

  // The lanes stop with the last group, about 30 cycles before busy_q falls
  operands_held_when_idle: assert property (@(posedge clk) !search_busy |=> $stable({shift_q, template_sample}))
    else $error("lane operand changed outside a search");

endmodule

// ============================================================================
// Peak unit
// ============================================================================

module twfl_peak_power_rules (
  input wire rst_n,
  input wire scan_en,
  input wire group_clk,
  input wire search_start,
  input wire group_start,
  input wire counting_q,
  input wire tag_1_valid_q,
  input wire tag_2_valid_q
);

  group_clock_with_group_work: assert property (@(posedge group_clk) scan_en || rst_n !== 1'b1 || search_start || group_start || counting_q || tag_1_valid_q || tag_2_valid_q)
    else $error("peak group clock ran with no search start, group or compare");

endmodule

// ============================================================================
// Distance
// ============================================================================

module twfl_distance_power_rules (
  input wire rst_n,
  input wire scan_en,
  input wire state_clk,
  input wire start_se,
  input wire start_de,
  input wire job_idle
);

  job_clock_with_start_or_job: assert property (@(posedge state_clk) scan_en || rst_n !== 1'b1 || start_se || start_de || !job_idle)
    else $error("distance job clock ran with no start or job");

endmodule

// ============================================================================
// Event stream
// ============================================================================

module twfl_event_power_rules (
  input wire rst_n,
  input wire scan_en,
  input wire fifo_clk,
  input wire push,
  input wire unload
);

  fifo_clock_with_push_or_unload: assert property (@(posedge fifo_clk) scan_en || rst_n !== 1'b1 || push || unload)
    else $error("event FIFO clock ran without push or unload");

endmodule

// ============================================================================
// Binds
// ============================================================================

// Netlists have none of these modules, so gate-level runs carry no checker.
bind twfl_frontend twfl_frontend_power_rules u_power_rules (
  .clk       (clk),
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .smp_valid (smp_valid),
  .arm       (arm),
  .capture   (capture),
  .index_clk (index_clk),
  .ia_q      (ia_q),
  .ib_q      (ib_q),
  .ic_q      (ic_q),
  .tod_q     (tod_q)
);

bind twfl_detector twfl_detector_power_rules u_power_rules (
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .state_clk     (state_clk),
  .arm           (arm),
  .compare_tag_q (compare_tag_q),
  .fit_idle      (fit_state_q == FIT_IDLE)
);

bind twfl_sram twfl_sram_power_rules u_power_rules (
  .clk    (clk),
  .enable (enable),
  .read   (read),
  .write  (write)
);

bind twfl_search twfl_search_power_rules #(
  .LANES (LANES)
) u_power_rules (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_en         (scan_en),
  .sequence_clk    (sequence_clk),
  .accept          (accept),
  .busy_q          (busy_q),
  .root_sample_q   (root_sample_q),
  .branch_sample_q (branch_sample_q)
);

// busy_q is reached upward, from the lane to the search that holds it
bind twfl_lane twfl_lane_power_rules u_power_rules (
  .clk             (clk),
  .search_busy     (twfl_search.busy_q),
  .shift_q         (shift_q),
  .template_sample (template_sample)
);

bind twfl_peak twfl_peak_power_rules u_power_rules (
  .rst_n         (rst_n),
  .scan_en       (scan_en),
  .group_clk     (group_clk),
  .search_start  (search_start),
  .group_start   (group_start),
  .counting_q    (counting_q),
  .tag_1_valid_q (tag_1_valid_q),
  .tag_2_valid_q (tag_2_valid_q)
);

bind twfl_distance twfl_distance_power_rules u_power_rules (
  .rst_n     (rst_n),
  .scan_en   (scan_en),
  .state_clk (state_clk),
  .start_se  (start_se),
  .start_de  (start_de),
  .job_idle  (state_q == IDLE)
);

bind twfl_event twfl_event_power_rules u_power_rules (
  .rst_n    (rst_n),
  .scan_en  (scan_en),
  .fifo_clk (fifo_clk),
  .push     (push),
  .unload   (unload)
);
