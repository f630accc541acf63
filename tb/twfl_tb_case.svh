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
  // Trip flag mask
  // ==========================================================================

  // FLAG_MASK as the bus shows it. A write is taken on the clk edge of its
  // last handshake, edge T. The core registers every input before any logic,
  // so the new value cannot reach trig_flag before edge T+2, and it must be
  // there from edge B, the first at which s_axi_bvalid is high for the write.
  // From T+2 to B either value may show, but the port changes over only once,
  // and a refused write must not move it at all.
  logic [15:0] bus_write_addresses [$];
  logic [35:0] bus_write_payloads  [$];
  logic [15:0] bus_taken_addresses [$];
  logic [35:0] bus_taken_payloads  [$];
  bit          bus_response_seen = 1'b0;

  logic [2:0]  mask_value    = 3'b000;
  logic [2:0]  mask_loose    = 3'b000;
  bit          mask_pending  = 1'b0;
  logic [2:0]  mask_new      = 3'b000;
  bit          mask_switched = 1'b0;
  longint      mask_taken    = -1;
  longint      mask_answer   = -1;
  longint      mask_old_seen = -1;
  longint      mask_new_seen = -1;
  bit          mask_failed [0:2] = '{1'b0, 1'b0, 1'b0};

  // Set while the bench holds a mode's flag high in the core and the mask
  // keeps it from the port
  bit          flag_hidden [0:2] = '{1'b0, 1'b0, 1'b0};

  // A write that the core may or may not have taken before an AXI reset
  // leaves the bits that it would change open until the next write
  always @(negedge aresetn) begin
    if (mask_pending)
      mask_loose |= mask_value ^ mask_new;
    mask_pending      = 1'b0;
    bus_response_seen = 1'b0;
    bus_write_addresses.delete();
    bus_write_payloads.delete();
    bus_taken_addresses.delete();
    bus_taken_payloads.delete();
  end

  function automatic bit mask_may(input int mode, input bit value);
    if (mask_loose[mode])
      return 1'b1;
    if (mask_pending && cycle >= mask_taken + 2 && mask_new[mode] != mask_value[mode])
      return !mask_switched || value == mask_new[mode];
    return value == mask_value[mode];
  endfunction

  // Response to the oldest write, then the handshakes of this edge
  function automatic void track_mask();
    logic [15:0] address;
    logic [35:0] payload;

    // The core reset clears the register, and an OKAY given before the
    // internal reset asserted is undone by it. One given later in the
    // window may stand or not.
    if (!rst_n) begin
      mask_value  = 3'b000;
      mask_loose  = 3'b000;
      flag_hidden = '{1'b0, 1'b0, 1'b0};
    end

    if (s_axi_bvalid && aresetn && !bus_response_seen && bus_taken_addresses.size() != 0) begin
      bus_response_seen = 1'b1;
      address = bus_taken_addresses[0];
      payload = bus_taken_payloads[0];
      if (address == ADDR_FLAG_MASK && mask_pending) begin
        mask_answer = cycle;
        if (s_axi_bresp !== OKAY) begin
          if (mask_switched)
            fail($sformatf("trig_flag followed FLAG_MASK 0x%0h of a refused write", mask_new));
        end else if (!rst_n) begin
          mask_value = 3'b000;
        end else if (core_reset_window()) begin
          mask_loose |= mask_new;
        end else begin
          mask_value = mask_new;
          mask_loose = 3'b000;
        end
        mask_pending = 1'b0;
      end else if (address == ADDR_CTRL && payload[0] && s_axi_bresp === OKAY) begin
        flag_hidden = '{1'b0, 1'b0, 1'b0};
      end
    end

    if (!aclk || !aresetn)
      return;

    if (s_axi_bvalid && s_axi_bready && bus_taken_addresses.size() != 0) begin
      void'(bus_taken_addresses.pop_front());
      void'(bus_taken_payloads.pop_front());
      bus_response_seen = 1'b0;
    end

    if (s_axi_awvalid && s_axi_awready)
      bus_write_addresses.push_back(s_axi_awaddr);
    if (s_axi_wvalid && s_axi_wready)
      bus_write_payloads.push_back({s_axi_wstrb, s_axi_wdata});
    while (bus_write_addresses.size() != 0 && bus_write_payloads.size() != 0) begin
      address = bus_write_addresses.pop_front();
      payload = bus_write_payloads.pop_front();
      bus_taken_addresses.push_back(address);
      bus_taken_payloads.push_back(payload);
      if (address != ADDR_FLAG_MASK)
        continue;
      if (mask_pending)
        fail("flag monitor: a second FLAG_MASK write taken while one is unanswered");
      mask_pending  = 1'b1;
      mask_new      = payload[2:0];
      mask_taken    = cycle;
      mask_switched = 1'b0;
      mask_old_seen = -1;
      mask_new_seen = -1;
    end
  endfunction

  // What the port shows of the mask while the flag is known to be high
  function automatic void observe_mask(input int mode, input bit value);
    if (!mask_may(mode, value)) begin
      if (!mask_failed[mode]) begin
        if (value)
          fail($sformatf("trig_flag[%0d] low while its flag is set and FLAG_MASK[%0d] is clear",
                         mode, mode));
        else
          fail($sformatf("trig_flag[%0d] high while FLAG_MASK[%0d] is set", mode, mode));
      end
      mask_failed[mode] = 1'b1;
      return;
    end
    mask_failed[mode] = 1'b0;
    if (!mask_pending || mask_loose[mode] || mask_new[mode] == mask_value[mode] ||
        cycle < mask_taken + 2)
      return;
    if (value == mask_new[mode]) begin
      if (!mask_switched)
        mask_new_seen = cycle;
      mask_switched = 1'b1;
    end else begin
      mask_old_seen = cycle;
    end
  endfunction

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
  longint     flag_shown_cycle [0:2] = '{-1, -1, -1};

  // The flag of a counted crossing is set in the core exactly 7 cycles after
  // its set. The port shows it through the mask, so a rise may also come from
  // a mask bit cleared while the flag is set, and a fall from one set.
  always @(posedge clk) begin
    bit rose;
    bit fell;

    if (!rst_n)
      case_live = 1'b0;
    track_mask();

    for (int mode = 0; mode < 3; mode++) begin
      rose = trig_flag[mode] && !last_flags[mode];
      fell = !trig_flag[mode] && last_flags[mode];

      if (rose && rst_n)
        flag_shown_cycle[mode] = cycle;

      if (rose && rst_n && flag_hidden[mode]) begin
        flag_hidden[mode] = 1'b0;
      end else if (rose && rst_n) begin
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

      if (fell && !core_reset_window() && !arm_window) begin
        if (mask_may(mode, 1'b1))
          flag_hidden[mode] = 1'b1;
        else
          fail($sformatf("trig_flag[%0d] fell while the block was not being armed", mode));
      end

      // Set in the core behind the mask
      if (case_live && rst_n && !rise_open && !flag_risen[mode] && !trig_flag[mode] &&
          flag_sample[mode] >= 0 && flag_sample[mode] < sets_seen &&
          cycle - smp_seen_cycle[flag_sample[mode]] == 7 && mask_may(mode, 1'b1)) begin
        flag_risen[mode]  = 1'b1;
        flag_hidden[mode] = 1'b1;
        pass_check();
      end

      if (case_live && rst_n && !rise_open && !flag_risen[mode] && flag_sample[mode] >= 0 &&
          flag_sample[mode] < sets_seen &&
          cycle - smp_seen_cycle[flag_sample[mode]] > 9) begin
        fail($sformatf("trig_flag[%0d] not high 9 cycles after sample set %0d", mode,
                       flag_sample[mode]));
        flag_risen[mode] = 1'b1;
      end

      if (rst_n && trig_flag[mode])
        observe_mask(mode, 1'b0);
      else if (rst_n && flag_hidden[mode])
        observe_mask(mode, 1'b1);
    end

    last_flags <= trig_flag;
  end
