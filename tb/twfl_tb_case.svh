// ============================================================================
// twfl_tb_case.svh : case storage, sample driver and flag checks
// ============================================================================

  localparam int    MAX_SETS     = 4608;
  localparam int    QUIET_SETS   = 300;
  localparam int    RING_SAMPLES = 4096;
  localparam string CASE_FOLDER  = "tests/cases/";

  localparam logic [63:0] SEQUENCE_MASK = ~(64'hFFFF << 40);

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  config_words [0:10];
  logic [63:0]  expect_words [0:13];
  logic [111:0] stim_words   [0:MAX_SETS-1];
  logic [47:0]  mode_words   [0:MAX_SETS-1];
  logic [111:0] quiet_words  [0:QUIET_SETS-1];
  string        case_name = "";
  int           case_sets = 0;
  int           lanes     = 12;

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  int     spacing_min   = 29;
  int     spacing_max   = 29;
  int     next_spacing  = 29;
  longint last_set_edge = -1000;
  int     send_next     = 0;
  int     send_last     = -1;
  bit     filler_on     = 1'b0;
  int     filler_next   = 0;
  bit     junk_between  = 1'b1;
  bit     filler_after_case = 1'b1;
  int     smp_tag       = -1;

  always @(posedge clk) begin
    if (smp_valid) begin
      smp_valid <= 1'b0;
      smp_tag   <= -1;
      if (junk_between) begin
        smp_ia <= 16'(random32());
        smp_ib <= 16'(random32());
        smp_ic <= 16'(random32());
        tod_ns <= {random32(), random32()};
      end
    end else if (cycle - last_set_edge >= longint'(next_spacing)) begin
      if (send_next <= send_last) begin
        {smp_ia, smp_ib, smp_ic, tod_ns} <= stim_words[send_next];
        smp_valid     <= 1'b1;
        smp_tag       <= send_next;
        send_next     = send_next + 1;
        last_set_edge = cycle;
        next_spacing  = random_range(spacing_min, spacing_max);
      end else if (filler_on) begin
        {smp_ia, smp_ib, smp_ic, tod_ns} <= quiet_words[filler_next];
        smp_valid     <= 1'b1;
        smp_tag       <= -1;
        filler_next   = (filler_next + 1) % QUIET_SETS;
        last_set_edge = cycle;
        next_spacing  = random_range(spacing_min, spacing_max);
      end
    end
  end

  // Sets of the case as the design takes them at the port
  longint smp_seen_cycle [0:MAX_SETS-1];
  int     sets_seen = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_tag >= 0) begin
      smp_seen_cycle[smp_tag] = cycle;
      sets_seen = smp_tag + 1;
    end
  end

  // ==========================================================================
  // Trigger flags
  // ==========================================================================

  int         flag_sample [0:2] = '{-1, -1, -1};
  bit         flag_risen  [0:2] = '{1'b0, 1'b0, 1'b0};
  bit         case_live   = 1'b0;
  bit         arm_window  = 1'b0;
  bit         rise_open   = 1'b0;
  int         latency_max = 0;
  int         search_cycles_max = 0;
  logic [2:0] last_flags  = 3'b000;
  longint     latency     = 0;

  always @(posedge clk) begin
    if (!rst_n)
      case_live = 1'b0;

    for (int mode = 0; mode < 3; mode++) begin
      if (trig_flag[mode] && !last_flags[mode] && rst_n) begin
        if (!case_live || flag_sample[mode] < 0)
          fail($sformatf("trig_flag[%0d] rose with no counted crossing (case %s)", mode,
                         case_name));
        else if (flag_sample[mode] >= sets_seen)
          fail($sformatf("trig_flag[%0d] rose before sample set %0d reached the port", mode,
                         flag_sample[mode]));
        else begin
          latency = cycle - smp_seen_cycle[flag_sample[mode]];
          if (int'(latency) > latency_max)
            latency_max = int'(latency);
          if (latency != 7)
            fail($sformatf("trig_flag[%0d] rose %0d cycles after sample set %0d, expected 7",
                           mode, latency, flag_sample[mode]));
          else
            pass_check();
        end
        flag_risen[mode] = 1'b1;
      end

      if (!trig_flag[mode] && last_flags[mode] && !core_reset_window() && !arm_window)
        fail($sformatf("trig_flag[%0d] fell while the block was not being armed", mode));

      if (case_live && rst_n && !rise_open && !flag_risen[mode] && flag_sample[mode] >= 0 &&
          flag_sample[mode] < sets_seen &&
          cycle - smp_seen_cycle[flag_sample[mode]] > 9) begin
        fail($sformatf("trig_flag[%0d] not high 9 cycles after sample set %0d", mode,
                       flag_sample[mode]));
        flag_risen[mode] = 1'b1;
      end
    end

    last_flags <= trig_flag;
  end
