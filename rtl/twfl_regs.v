// ============================================================================
// twfl_regs.v : register map, capture control and record access
// ============================================================================

module twfl_regs #(
  parameter LANES = 12
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        bus_req,
  input  wire        bus_write,
  input  wire [15:0] bus_addr,
  input  wire [31:0] bus_wdata,
  input  wire [3:0]  bus_strb,
  output wire        bus_ack,
  output wire        bus_error,
  output wire [31:0] bus_rdata,
  output wire        arm,
  output wire        armed,
  output wire [9:0]  pretrigger,
  output wire [2:0]  mode_enable,
  output wire [15:0] threshold_alpha,
  output wire [15:0] threshold_beta,
  output wire [15:0] threshold_zero,
  input  wire        capture,
  input  wire [11:0] write_index,
  input  wire [2:0]  trig_flag,
  input  wire [2:0]  fit_done,
  input  wire [63:0] arrival_tod_alpha,
  input  wire [63:0] arrival_tod_beta,
  input  wire [63:0] arrival_tod_zero,
  input  wire [8:0]  arrival_frac_alpha,
  input  wire [8:0]  arrival_frac_beta,
  input  wire [8:0]  arrival_frac_zero,
  output wire [1:0]  trigger_mode,
  output wire [63:0] trigger_tod,
  output wire [8:0]  trigger_frac,
  output wire        search_start,
  output wire [11:0] trig_index,
  input  wire        found,
  input  wire        stronger,
  input  wire [11:0] best_lag,
  input  wire [28:0] best_corr,
  input  wire [27:0] best_energy,
  output wire [19:0] line_length,
  output wire [19:0] velocity,
  output wire [63:0] remote_time,
  output wire        de_start,
  input  wire [19:0] se_distance,
  input  wire        de_busy,
  input  wire [19:0] de_distance,
  input  wire        de_out_of_line,
  input  wire        fault_sent,
  input  wire        de_sent,
  output wire [2:0]  ring_valid,
  output wire        ring_write,
  output wire [9:0]  ring_word,
  output wire        ring_half,
  output wire [31:0] ring_wdata,
  input  wire [2:0]  ring_done,
  input  wire [31:0] ring_rdata_alpha,
  input  wire [31:0] ring_rdata_beta,
  input  wire [31:0] ring_rdata_zero,
  output wire [2:0]  flag_mask
);

  // ==========================================================================
  // Register offsets (word address)
  // ==========================================================================

  localparam [13:0] ADDR_ID          = 14'h00;
  localparam [13:0] ADDR_LANES       = 14'h01;
  localparam [13:0] ADDR_CTRL        = 14'h02;
  localparam [13:0] ADDR_STATUS      = 14'h03;
  localparam [13:0] ADDR_THR_ALPHA   = 14'h04;
  localparam [13:0] ADDR_THR_BETA    = 14'h05;
  localparam [13:0] ADDR_THR_ZERO    = 14'h06;
  localparam [13:0] ADDR_PRETRIGGER  = 14'h07;
  localparam [13:0] ADDR_LINE_LENGTH = 14'h08;
  localparam [13:0] ADDR_VELOCITY    = 14'h09;
  localparam [13:0] ADDR_REMOTE_LO   = 14'h0a;
  localparam [13:0] ADDR_REMOTE_HI   = 14'h0b;
  localparam [13:0] ADDR_FLAG_MASK   = 14'h0c;
  localparam [13:0] ADDR_ALPHA_LO    = 14'h10;
  localparam [13:0] ADDR_ALPHA_HI    = 14'h11;
  localparam [13:0] ADDR_ALPHA_FRAC  = 14'h12;
  localparam [13:0] ADDR_BETA_LO     = 14'h14;
  localparam [13:0] ADDR_BETA_HI     = 14'h15;
  localparam [13:0] ADDR_BETA_FRAC   = 14'h16;
  localparam [13:0] ADDR_ZERO_LO     = 14'h18;
  localparam [13:0] ADDR_ZERO_HI     = 14'h19;
  localparam [13:0] ADDR_ZERO_FRAC   = 14'h1a;
  localparam [13:0] ADDR_RESULT_LAG  = 14'h1c;
  localparam [13:0] ADDR_SE_DISTANCE = 14'h1d;
  localparam [13:0] ADDR_DE_DISTANCE = 14'h1e;
  localparam [13:0] ADDR_BEST_CORR   = 14'h1f;
  localparam [13:0] ADDR_BEST_ENERGY = 14'h20;

  localparam [31:0] BLOCK_ID         = 32'h7477666c;
  localparam [31:0] PRETRIGGER_MIN   = 32'd8;
  localparam [31:0] PRETRIGGER_MAX   = 32'd969;

  // ==========================================================================
  // Request decode
  // ==========================================================================

  reg        ring_wait_q;
  reg        ack_q;
  reg        error_q;
  reg [2:0]  ring_valid_q;
  reg [31:0] rdata_q;

  reg        armed_q;
  reg        searching_q;
  reg        triggered_q;
  reg        done_q;
  wire       trigger;

  wire [13:0] word_addr   = bus_addr[15:2];
  wire        aligned     = (bus_addr[1:0] == 2'b00);
  wire        window      = aligned & bus_addr[15] & ~(bus_addr[14] & bus_addr[13]);
  wire        full_strobe = &bus_strb;

  wire new_request = bus_req & ~ring_wait_q & ~ack_q;

  // A captured fault is kept, so arming is refused from the trigger until the
  // fault record is queued. Disarming still ends a capture that waits for
  // samples, and only a search that has started cannot be stopped.
  wire fault_held = searching_q | (bus_wdata[0] & (trigger | (armed_q & triggered_q)));

  reg write_allowed;

  always @(*) begin
    case (word_addr)
      ADDR_CTRL:        write_allowed = ~fault_held;
      ADDR_THR_ALPHA:   write_allowed = 1'b1;
      ADDR_THR_BETA:    write_allowed = 1'b1;
      ADDR_THR_ZERO:    write_allowed = 1'b1;
      ADDR_PRETRIGGER:  write_allowed = ~armed_q & ~searching_q & (bus_wdata >= PRETRIGGER_MIN) & (bus_wdata <= PRETRIGGER_MAX);
      ADDR_LINE_LENGTH: write_allowed = 1'b1;
      ADDR_VELOCITY:    write_allowed = 1'b1;
      ADDR_REMOTE_LO:   write_allowed = 1'b1;
      ADDR_REMOTE_HI:   write_allowed = 1'b1;
      ADDR_FLAG_MASK:   write_allowed = 1'b1;
      default:          write_allowed = 1'b0;
    endcase
  end

  wire register_write = new_request & bus_write & aligned & full_strobe & write_allowed;
  wire rings_idle     = ~armed_q & ~searching_q;
  wire window_start   = new_request & window & (~bus_write | (full_strobe & rings_idle));

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  wire write_thr_alpha   = register_write & (word_addr == ADDR_THR_ALPHA);
  wire write_thr_beta    = register_write & (word_addr == ADDR_THR_BETA);
  wire write_thr_zero    = register_write & (word_addr == ADDR_THR_ZERO);
  wire write_pretrigger  = register_write & (word_addr == ADDR_PRETRIGGER);
  wire write_line_length = register_write & (word_addr == ADDR_LINE_LENGTH);
  wire write_velocity    = register_write & (word_addr == ADDR_VELOCITY);
  wire write_remote_lo   = register_write & (word_addr == ADDR_REMOTE_LO);
  wire write_remote_hi   = register_write & (word_addr == ADDR_REMOTE_HI);
  wire write_ctrl        = register_write & (word_addr == ADDR_CTRL);
  wire write_flag_mask   = register_write & (word_addr == ADDR_FLAG_MASK);

  wire thr_alpha_clk;
  wire thr_beta_clk;
  wire thr_zero_clk;
  wire pretrigger_clk;
  wire line_length_clk;
  wire velocity_clk;
  wire remote_lo_clk;
  wire remote_hi_clk;

  // Gates in front of registers with a reset value stay open while reset is
  // asserted, so that the value also loads on a clock edge when a simulator
  // sees no reset edge.
  twfl_clock_gate u_gate_thr_alpha (
    .clk         (clk),
    .enable      (write_thr_alpha | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (thr_alpha_clk)
  );

  twfl_clock_gate u_gate_thr_beta (
    .clk         (clk),
    .enable      (write_thr_beta | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (thr_beta_clk)
  );

  twfl_clock_gate u_gate_thr_zero (
    .clk         (clk),
    .enable      (write_thr_zero | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (thr_zero_clk)
  );

  twfl_clock_gate u_gate_pretrigger (
    .clk         (clk),
    .enable      (write_pretrigger | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pretrigger_clk)
  );

  twfl_clock_gate u_gate_line_length (
    .clk         (clk),
    .enable      (write_line_length | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (line_length_clk)
  );

  twfl_clock_gate u_gate_velocity (
    .clk         (clk),
    .enable      (write_velocity | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (velocity_clk)
  );

  twfl_clock_gate u_gate_remote_lo (
    .clk         (clk),
    .enable      (write_remote_lo | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (remote_lo_clk)
  );

  twfl_clock_gate u_gate_remote_hi (
    .clk         (clk),
    .enable      (write_remote_hi | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (remote_hi_clk)
  );

  reg [15:0] thr_alpha_q;
  reg [15:0] thr_beta_q;
  reg [15:0] thr_zero_q;
  reg [9:0]  pretrigger_q;
  reg [19:0] line_length_q;
  reg [19:0] velocity_q;
  reg [31:0] remote_lo_q;
  reg [31:0] remote_hi_q;
  reg [2:0]  enable_q;
  reg [2:0]  flag_mask_q;

  always @(posedge thr_alpha_clk or negedge rst_n) begin
    if (!rst_n)
      thr_alpha_q <= 16'hffff;
    else
      thr_alpha_q <= bus_wdata[15:0];
  end

  always @(posedge thr_beta_clk or negedge rst_n) begin
    if (!rst_n)
      thr_beta_q <= 16'hffff;
    else
      thr_beta_q <= bus_wdata[15:0];
  end

  always @(posedge thr_zero_clk or negedge rst_n) begin
    if (!rst_n)
      thr_zero_q <= 16'hffff;
    else
      thr_zero_q <= bus_wdata[15:0];
  end

  always @(posedge pretrigger_clk or negedge rst_n) begin
    if (!rst_n)
      pretrigger_q <= 10'd64;
    else
      pretrigger_q <= bus_wdata[9:0];
  end

  always @(posedge line_length_clk or negedge rst_n) begin
    if (!rst_n)
      line_length_q <= 20'd0;
    else
      line_length_q <= bus_wdata[19:0];
  end

  always @(posedge velocity_clk or negedge rst_n) begin
    if (!rst_n)
      velocity_q <= 20'd0;
    else
      velocity_q <= bus_wdata[19:0];
  end

  always @(posedge remote_lo_clk or negedge rst_n) begin
    if (!rst_n)
      remote_lo_q <= 32'd0;
    else
      remote_lo_q <= bus_wdata;
  end

  always @(posedge remote_hi_clk or negedge rst_n) begin
    if (!rst_n)
      remote_hi_q <= 32'd0;
    else
      remote_hi_q <= bus_wdata;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      enable_q <= 3'd0;
    else if (write_ctrl)
      enable_q <= bus_wdata[6:4];
  end

  // Trip flag mask (release 1.2). It acts on the trig_flag port only, in
  // twfl; the flags that reach the trigger and STATUS here stay unmasked.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      flag_mask_q <= 3'd0;
    else if (write_flag_mask)
      flag_mask_q <= bus_wdata[2:0];
  end

  // ==========================================================================
  // Arming, common trigger and freeze
  // ==========================================================================

  reg        arm_q;
  reg        frozen_q;
  reg        de_done_q;
  reg        start_q;
  reg        de_start_q;
  reg [1:0]  trigger_mode_q;
  reg [11:0] trig_index_q;

  wire arm_request = write_ctrl & bus_wdata[0];
  wire disarm      = write_ctrl & ~bus_wdata[0];

  // The flag of the trigger sample rises three cycles after its ring write,
  // when write_index already points one past it
  assign      trigger      = ~arm_q & ~triggered_q & (|trig_flag);
  wire [1:0]  first_mode   = trig_flag[0] ? 2'd0 : (trig_flag[1] ? 2'd1 : 2'd2);
  wire [11:0] last_index   = trig_index_q - {2'b00, pretrigger_q} - 12'd1;
  wire        freeze       = capture & triggered_q & (write_index == last_index);
  wire        trigger_fit  = (trigger_mode_q == 2'd0) ? fit_done[0]
                           : (trigger_mode_q == 2'd1) ? fit_done[1] : fit_done[2];
  wire        arrival_held = triggered_q & trigger_fit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_q       <= 1'b0;
      armed_q     <= 1'b0;
      triggered_q <= 1'b0;
      frozen_q    <= 1'b0;
      searching_q <= 1'b0;
      done_q      <= 1'b0;
      de_done_q   <= 1'b0;
      start_q     <= 1'b0;
      de_start_q  <= 1'b0;
    end else begin
      arm_q      <= arm_request;
      start_q    <= freeze & ~arm_request;
      de_start_q <= write_remote_hi & arrival_held;

      if (arm_request) begin
        armed_q     <= 1'b1;
        triggered_q <= 1'b0;
        frozen_q    <= 1'b0;
        done_q      <= 1'b0;
        de_done_q   <= 1'b0;
      end else begin
        if (disarm | freeze)
          armed_q <= 1'b0;
        if (trigger)
          triggered_q <= 1'b1;
        if (freeze) begin
          frozen_q    <= 1'b1;
          searching_q <= 1'b1;
        end
        if (fault_sent) begin
          searching_q <= 1'b0;
          done_q      <= 1'b1;
        end
        if (de_sent)
          de_done_q <= 1'b1;
      end
    end
  end

  wire trigger_clk;

  twfl_clock_gate u_gate_trigger (
    .clk         (clk),
    .enable      (trigger | arm_request | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (trigger_clk)
  );

  always @(posedge trigger_clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_mode_q <= 2'd0;
      trig_index_q   <= 12'd0;
    end else if (arm_request) begin
      trigger_mode_q <= 2'd0;
      trig_index_q   <= 12'd0;
    end else begin
      trigger_mode_q <= first_mode;
      trig_index_q   <= write_index - 12'd1;
    end
  end

  // ==========================================================================
  // Read multiplexer
  // ==========================================================================

  wire [15:0] status = {trigger_mode_q,
                        trig_flag,
                        de_out_of_line & de_done_q,
                        de_done_q,
                        de_busy,
                        arrival_held,
                        stronger & done_q,
                        found & done_q,
                        done_q,
                        searching_q,
                        frozen_q,
                        triggered_q,
                        armed_q};

  reg [31:0] read_value;
  reg        read_mapped;

  always @(*) begin
    read_mapped = 1'b1;
    case (word_addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_LANES:       read_value = LANES;
      ADDR_CTRL:        read_value = {25'd0, enable_q, 3'd0, armed_q};
      ADDR_STATUS:      read_value = {16'd0, status};
      ADDR_THR_ALPHA:   read_value = {16'd0, thr_alpha_q};
      ADDR_THR_BETA:    read_value = {16'd0, thr_beta_q};
      ADDR_THR_ZERO:    read_value = {16'd0, thr_zero_q};
      ADDR_PRETRIGGER:  read_value = {22'd0, pretrigger_q};
      ADDR_LINE_LENGTH: read_value = {12'd0, line_length_q};
      ADDR_VELOCITY:    read_value = {12'd0, velocity_q};
      ADDR_REMOTE_LO:   read_value = remote_lo_q;
      ADDR_REMOTE_HI:   read_value = remote_hi_q;
      ADDR_FLAG_MASK:   read_value = {29'd0, flag_mask_q};
      ADDR_ALPHA_LO:    read_value = fit_done[0] ? arrival_tod_alpha[31:0] : 32'd0;
      ADDR_ALPHA_HI:    read_value = fit_done[0] ? arrival_tod_alpha[63:32] : 32'd0;
      ADDR_ALPHA_FRAC:  read_value = {{23{arrival_frac_alpha[8]}}, arrival_frac_alpha};
      ADDR_BETA_LO:     read_value = fit_done[1] ? arrival_tod_beta[31:0] : 32'd0;
      ADDR_BETA_HI:     read_value = fit_done[1] ? arrival_tod_beta[63:32] : 32'd0;
      ADDR_BETA_FRAC:   read_value = {{23{arrival_frac_beta[8]}}, arrival_frac_beta};
      ADDR_ZERO_LO:     read_value = fit_done[2] ? arrival_tod_zero[31:0] : 32'd0;
      ADDR_ZERO_HI:     read_value = fit_done[2] ? arrival_tod_zero[63:32] : 32'd0;
      ADDR_ZERO_FRAC:   read_value = {{23{arrival_frac_zero[8]}}, arrival_frac_zero};
      ADDR_RESULT_LAG:  read_value = done_q ? {20'd0, best_lag} : 32'd0;
      ADDR_SE_DISTANCE: read_value = done_q ? {12'd0, se_distance} : 32'd0;
      ADDR_DE_DISTANCE: read_value = de_done_q ? {de_out_of_line, 11'd0, de_distance} : 32'd0;
      ADDR_BEST_CORR:   read_value = done_q ? {{3{best_corr[28]}}, best_corr} : 32'd0;
      ADDR_BEST_ENERGY: read_value = done_q ? {4'd0, best_energy} : 32'd0;
      default: begin
        read_value  = 32'd0;
        read_mapped = 1'b0;
      end
    endcase
  end

  // ==========================================================================
  // Request and acknowledge
  // ==========================================================================

  wire        ring_complete = ring_wait_q & bus_req & (|(ring_done & ring_valid_q));
  wire [31:0] ring_rdata    = ({32{ring_valid_q[0]}} & ring_rdata_alpha)
                            | ({32{ring_valid_q[1]}} & ring_rdata_beta)
                            | ({32{ring_valid_q[2]}} & ring_rdata_zero);

  wire request_error = window ? bus_write : ~aligned | (bus_write ? ~(full_strobe & write_allowed) : ~read_mapped);

  wire [2:0] ring_select = {bus_addr[14] & ~bus_addr[13], ~bus_addr[14] & bus_addr[13], ~bus_addr[14] & ~bus_addr[13]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_wait_q  <= 1'b0;
      ring_valid_q <= 3'd0;
      ack_q        <= 1'b0;
      error_q      <= 1'b0;
    end else begin
      if (ack_q) begin
        if (!bus_req)
          ack_q <= 1'b0;
      end else if (ring_wait_q) begin
        if (!bus_req | ring_complete) begin
          ring_wait_q  <= 1'b0;
          ring_valid_q <= 3'd0;
        end
        if (ring_complete) begin
          ack_q   <= 1'b1;
          error_q <= 1'b0;
        end
      end else if (bus_req) begin
        if (window_start) begin
          ring_wait_q  <= 1'b1;
          ring_valid_q <= ring_select;
        end else begin
          ack_q   <= 1'b1;
          error_q <= request_error;
        end
      end
    end
  end

  wire read_load = new_request | ring_complete;
  wire read_clk;

  twfl_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk or negedge rst_n) begin
    if (!rst_n)
      rdata_q <= 32'd0;
    else if (ring_complete)
      rdata_q <= ring_rdata;
    else if (new_request & ~bus_write & aligned)
      rdata_q <= read_value;
    else
      rdata_q <= 32'd0;
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign bus_ack         = ack_q;
  assign bus_error       = error_q;
  assign bus_rdata       = rdata_q;
  assign flag_mask       = flag_mask_q;
  assign arm             = arm_q;
  assign armed           = armed_q;
  assign pretrigger      = pretrigger_q;
  assign mode_enable     = enable_q;
  assign threshold_alpha = thr_alpha_q;
  assign threshold_beta  = thr_beta_q;
  assign threshold_zero  = thr_zero_q;
  assign trigger_mode    = trigger_mode_q;
  assign trigger_tod     = (trigger_mode_q == 2'd0) ? arrival_tod_alpha
                         : (trigger_mode_q == 2'd1) ? arrival_tod_beta : arrival_tod_zero;
  assign trigger_frac    = (trigger_mode_q == 2'd0) ? arrival_frac_alpha
                         : (trigger_mode_q == 2'd1) ? arrival_frac_beta : arrival_frac_zero;
  assign search_start    = start_q;
  assign trig_index      = trig_index_q;
  assign line_length     = line_length_q;
  assign velocity        = velocity_q;
  assign remote_time     = {remote_hi_q, remote_lo_q};
  assign de_start        = de_start_q;
  assign ring_valid      = ring_valid_q;
  assign ring_write      = bus_write;
  assign ring_word       = bus_addr[12:3];
  assign ring_half       = bus_addr[2];
  assign ring_wdata      = bus_wdata;

endmodule
