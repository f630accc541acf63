// ============================================================================
// twfl.v : traveling-wave fault locator top level
// ============================================================================

module twfl #(
  parameter LANES = 8
) (
  input  wire        smp_valid,
  input  wire [15:0] smp_ia,
  input  wire [15:0] smp_ib,
  input  wire [15:0] smp_ic,
  input  wire [63:0] tod_ns,
  output wire [2:0]  trig_flag,
  input  wire        clk,
  input  wire        rst_n,
  output wire        evt_valid,
  output wire        evt_last,
  output wire [63:0] evt_data,
  input  wire        evt_ready,
  input  wire        aclk,
  input  wire        aresetn,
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
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_rst_n;
  wire axi_rst_n;
  wire axi_port_rst_n;
  wire core_ready;
  wire bus_req;

  twfl_core_reset u_core_reset (
    .clk          (clk),
    .reset_pin_n  (rst_n),
    .test_mode    (test_mode),
    .host_request (bus_req),
    .reset_n      (core_rst_n),
    .host_ready   (core_ready)
  );

  // The port reset follows the pin at once and gates the AXI outputs. The
  // internal AXI reset samples the port reset, not the pin, so that it always
  // releases after it and a pulse that misses every aclk edge still resets
  // the slave.
  wire axi_port_synced_n;

  twfl_reset_async u_reset_async_axi (
    .clk         (aclk),
    .reset_pin_n (aresetn),
    .test_mode   (test_mode),
    .synced_n    (axi_port_synced_n),
    .reset_n     (axi_port_rst_n)
  );

  twfl_reset_sync u_reset_sync_axi (
    .clk         (aclk),
    .reset_in_n  (axi_port_synced_n),
    .reset_pin_n (aresetn),
    .test_mode   (test_mode),
    .reset_n     (axi_rst_n)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  wire        arm;
  wire        armed;
  wire [9:0]  pretrigger;
  wire [2:0]  mode_enable;
  wire [15:0] threshold_alpha;
  wire [15:0] threshold_beta;
  wire [15:0] threshold_zero;

  wire        mode_valid;
  wire [15:0] alpha;
  wire [15:0] beta;
  wire [15:0] zero;
  wire [63:0] sample_tod;
  wire        capture;
  wire [11:0] write_index;
  wire        eligible;

  wire [2:0]  flags;
  wire [2:0]  flag_mask;
  wire [2:0]  fit_done;
  wire [63:0] arrival_tod_alpha;
  wire [63:0] arrival_tod_beta;
  wire [63:0] arrival_tod_zero;
  wire [8:0]  arrival_frac_alpha;
  wire [8:0]  arrival_frac_beta;
  wire [8:0]  arrival_frac_zero;
  wire [1:0]  trigger_mode;
  wire [63:0] trigger_tod;
  wire [8:0]  trigger_frac;

  wire        search_start;
  wire [11:0] trig_index;
  wire        search_busy;
  wire        search_done;
  wire        rd_alpha;
  wire [9:0]  addr_alpha;
  wire [63:0] data_alpha;
  wire        rd_beta;
`ifdef TWFL_COMPACT
  wire        rd_alpha_next;
  wire        rd_beta_next;
`endif
  wire [9:0]  addr_beta;
  wire [63:0] data_beta;
  wire        stronger;
  wire        found;
  wire [11:0] best_lag;
  wire [28:0] best_corr;
  wire [27:0] best_energy;

  wire [19:0] line_length;
  wire [19:0] velocity;
  wire [63:0] remote_time;
  wire        de_start;
  wire [19:0] se_distance;
  wire        fault_rec_valid;
  wire        fault_rec_ready;
  wire        de_busy;
  wire [19:0] de_distance;
  wire        de_out_of_line;
  wire [63:0] de_delta;
  wire        de_rec_valid;
  wire        de_rec_ready;

  wire        bus_write;
  wire [15:0] bus_addr;
  wire [31:0] bus_wdata;
  wire [3:0]  bus_strb;
  wire        bus_ack;
  wire        bus_error;
  wire [31:0] bus_rdata;

  wire [2:0]  ring_valid;
  wire        ring_write;
  wire [9:0]  ring_word;
  wire        ring_half;
  wire [31:0] ring_wdata;
  wire [2:0]  ring_done;
  wire [31:0] ring_rdata_alpha;
  wire [31:0] ring_rdata_beta;
  wire [31:0] ring_rdata_zero;
  wire [63:0] unused_zero_data;

  // ==========================================================================
  // Acquisition
  // ==========================================================================

  twfl_frontend u_frontend (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_ia      (smp_ia),
    .smp_ib      (smp_ib),
    .smp_ic      (smp_ic),
    .tod_ns      (tod_ns),
    .arm         (arm),
    .armed       (armed),
    .pretrigger  (pretrigger),
    .mode_valid  (mode_valid),
    .alpha       (alpha),
    .beta        (beta),
    .zero        (zero),
    .sample_tod  (sample_tod),
    .capture     (capture),
    .write_index (write_index),
    .eligible    (eligible)
  );

  twfl_detector u_detector_alpha (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (mode_valid),
    .sample       (alpha),
    .eligible     (eligible),
    .arm          (arm),
    .armed        (armed),
    .enable       (mode_enable[0]),
    .threshold    (threshold_alpha),
    .sample_tod   (sample_tod),
    .trig_flag    (flags[0]),
    .fit_done     (fit_done[0]),
    .arrival_tod  (arrival_tod_alpha),
    .arrival_frac (arrival_frac_alpha)
  );

  twfl_detector u_detector_beta (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (mode_valid),
    .sample       (beta),
    .eligible     (eligible),
    .arm          (arm),
    .armed        (armed),
    .enable       (mode_enable[1]),
    .threshold    (threshold_beta),
    .sample_tod   (sample_tod),
    .trig_flag    (flags[1]),
    .fit_done     (fit_done[1]),
    .arrival_tod  (arrival_tod_beta),
    .arrival_frac (arrival_frac_beta)
  );

  twfl_detector u_detector_zero (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .sample_valid (mode_valid),
    .sample       (zero),
    .eligible     (eligible),
    .arm          (arm),
    .armed        (armed),
    .enable       (mode_enable[2]),
    .threshold    (threshold_zero),
    .sample_tod   (sample_tod),
    .trig_flag    (flags[2]),
    .fit_done     (fit_done[2]),
    .arrival_tod  (arrival_tod_zero),
    .arrival_frac (arrival_frac_zero)
  );

  // ==========================================================================
  // Record rings
  // ==========================================================================

`ifdef TWFL_COMPACT
  twfl_ring_compact u_ring_alpha (
    .search_next    (rd_alpha_next),
`else
  twfl_ring u_ring_alpha (
`endif
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .capture        (capture),
    .capture_index  (write_index),
    .capture_sample (alpha),
    .search_rd      (rd_alpha),
    .search_addr    (addr_alpha),
    .search_data    (data_alpha),
    .host_valid     (ring_valid[0]),
    .host_write     (ring_write),
    .host_word      (ring_word),
    .host_half      (ring_half),
    .host_wdata     (ring_wdata),
    .host_done      (ring_done[0]),
    .host_rdata     (ring_rdata_alpha)
  );

`ifdef TWFL_COMPACT
  twfl_ring_compact u_ring_beta (
    .search_next    (rd_beta_next),
`else
  twfl_ring u_ring_beta (
`endif
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .capture        (capture),
    .capture_index  (write_index),
    .capture_sample (beta),
    .search_rd      (rd_beta),
    .search_addr    (addr_beta),
    .search_data    (data_beta),
    .host_valid     (ring_valid[1]),
    .host_write     (ring_write),
    .host_word      (ring_word),
    .host_half      (ring_half),
    .host_wdata     (ring_wdata),
    .host_done      (ring_done[1]),
    .host_rdata     (ring_rdata_beta)
  );

  // The search never reads the zero ring
`ifdef TWFL_COMPACT
  twfl_ring_compact #(
    .SEARCHED (0)
  ) u_ring_zero (
    .search_next    (1'b0),
`else
  twfl_ring #(
    .SEARCHED (0)
  ) u_ring_zero (
`endif
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .capture        (capture),
    .capture_index  (write_index),
    .capture_sample (zero),
    .search_rd      (1'b0),
    .search_addr    (10'd0),
    .search_data    (unused_zero_data),
    .host_valid     (ring_valid[2]),
    .host_write     (ring_write),
    .host_word      (ring_word),
    .host_half      (ring_half),
    .host_wdata     (ring_wdata),
    .host_done      (ring_done[2]),
    .host_rdata     (ring_rdata_zero)
  );

  // ==========================================================================
  // Search and distance
  // ==========================================================================

  twfl_search #(
    .LANES (LANES)
  ) u_search (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .start       (search_start),
    .trig_index  (trig_index),
    .busy        (search_busy),
    .rd_alpha    (rd_alpha),
    .addr_alpha  (addr_alpha),
    .data_alpha  (data_alpha),
    .rd_beta     (rd_beta),
`ifdef TWFL_COMPACT
    .rd_alpha_next (rd_alpha_next),
    .rd_beta_next  (rd_beta_next),
`endif
    .addr_beta   (addr_beta),
    .data_beta   (data_beta),
    .done        (search_done),
    .stronger    (stronger),
    .found       (found),
    .best_lag    (best_lag),
    .best_corr   (best_corr),
    .best_energy (best_energy)
  );

  twfl_distance u_distance (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .search_done     (search_done),
    .found           (found),
    .best_lag        (best_lag),
    .line_length     (line_length),
    .velocity        (velocity),
    .de_start        (de_start),
    .remote_time     (remote_time),
    .local_tod       (trigger_tod),
    .local_frac      (trigger_frac),
    .se_distance     (se_distance),
    .fault_rec_valid (fault_rec_valid),
    .fault_rec_ready (fault_rec_ready),
    .de_busy         (de_busy),
    .de_distance     (de_distance),
    .de_out_of_line  (de_out_of_line),
    .de_delta        (de_delta),
    .de_rec_valid    (de_rec_valid),
    .de_rec_ready    (de_rec_ready)
  );

  // ==========================================================================
  // Event stream
  // ==========================================================================

  twfl_event u_event (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fault_rec_valid (fault_rec_valid),
    .fault_rec_ready (fault_rec_ready),
    .crossed         (flags),
    .trigger_mode    (trigger_mode),
    .stronger        (stronger),
    .found           (found),
    .trigger_tod     (trigger_tod),
    .trigger_frac    (trigger_frac),
    .best_lag        (best_lag),
    .se_distance     (se_distance),
    .best_corr       (best_corr),
    .best_energy     (best_energy),
    .de_rec_valid    (de_rec_valid),
    .de_rec_ready    (de_rec_ready),
    .de_out_of_line  (de_out_of_line),
    .de_distance     (de_distance),
    .de_delta        (de_delta),
    .evt_valid       (evt_valid),
    .evt_last        (evt_last),
    .evt_data        (evt_data),
    .evt_ready       (evt_ready)
  );

  // ==========================================================================
  // Host interface
  // ==========================================================================

  twfl_axi u_axi (
    .aclk          (aclk),
    .aresetn       (axi_rst_n),
    .port_resetn   (axi_port_rst_n),
    .scan_en       (scan_en),
    .core_ready    (core_ready),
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
    .bus_req       (bus_req),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_strb      (bus_strb),
    .bus_ack       (bus_ack),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata)
  );

  twfl_regs #(
    .LANES (LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_strb           (bus_strb),
    .bus_ack            (bus_ack),
    .bus_error          (bus_error),
    .bus_rdata          (bus_rdata),
    .arm                (arm),
    .armed              (armed),
    .pretrigger         (pretrigger),
    .mode_enable        (mode_enable),
    .threshold_alpha    (threshold_alpha),
    .threshold_beta     (threshold_beta),
    .threshold_zero     (threshold_zero),
    .capture            (capture),
    .write_index        (write_index),
    .trig_flag          (flags),
    .fit_done           (fit_done),
    .arrival_tod_alpha  (arrival_tod_alpha),
    .arrival_tod_beta   (arrival_tod_beta),
    .arrival_tod_zero   (arrival_tod_zero),
    .arrival_frac_alpha (arrival_frac_alpha),
    .arrival_frac_beta  (arrival_frac_beta),
    .arrival_frac_zero  (arrival_frac_zero),
    .trigger_mode       (trigger_mode),
    .trigger_tod        (trigger_tod),
    .trigger_frac       (trigger_frac),
    .search_start       (search_start),
    .trig_index         (trig_index),
    .found              (found),
    .stronger           (stronger),
    .best_lag           (best_lag),
    .best_corr          (best_corr),
    .best_energy        (best_energy),
    .line_length        (line_length),
    .velocity           (velocity),
    .remote_time        (remote_time),
    .de_start           (de_start),
    .se_distance        (se_distance),
    .de_busy            (de_busy),
    .de_distance        (de_distance),
    .de_out_of_line     (de_out_of_line),
    .fault_sent         (fault_rec_valid & fault_rec_ready),
    .de_sent            (de_rec_valid & de_rec_ready),
    .ring_valid         (ring_valid),
    .ring_write         (ring_write),
    .ring_word          (ring_word),
    .ring_half          (ring_half),
    .ring_wdata         (ring_wdata),
    .ring_done          (ring_done),
    .ring_rdata_alpha   (ring_rdata_alpha),
    .ring_rdata_beta    (ring_rdata_beta),
    .ring_rdata_zero    (ring_rdata_zero),
    .flag_mask          (flag_mask)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // The chains are stitched after placement
  // Each mode's trip flag leaves through the mask of FLAG_MASK (release 1.2):
  // the flag register gated by the mask register, both clocked by clk.
  assign trig_flag = flags & ~flag_mask;
  assign scan_out  = 8'd0;

endmodule
