// ============================================================================
// twfl_tb_tests.svh : test sequences of the runs
// ============================================================================

  // ==========================================================================
  // Common steps
  // ==========================================================================

  // Literals of unequal length in a conditional are padded with spaces, so
  // text is chosen through string arguments
  static function string choose(input bit condition, input string when_true,
                                input string when_false);
    return condition ? when_true : when_false;
  endfunction

  static task initial_reset();
    rst_n   = 1'b0;
    aresetn = 1'b0;
    repeat (16) @(posedge clk);
    #(period_ns / 2.0);
    aresetn = 1'b1;
    rst_n   = 1'b1;
    repeat (8) @(posedge clk);
    outputs_checked = 1'b1;
  endtask

  static task read_lanes();
    logic [31:0] value;

    read_register(ADDR_LANES, value);
    if (value < 8 || value > 16)
      fail($sformatf("LANES reads %0d, outside 8 to 16", value));
    else
      pass_check();
    lanes = int'(value);
  endtask

  // Moves to a point of the aclk cycle: 0 just after an aclk edge, 1 just
  // before the clk edge inside the aclk cycle, 2 just after it, 3 just
  // before the next aclk edge.
  static function real phase_delay(input int phase);
    case (phase % 4)
      0: return 0.2;
      1: return period_ns - 0.2;
      2: return period_ns + 0.2;
      default: return 2.0 * period_ns - 0.2;
    endcase
  endfunction

  static task go_to_phase(input int phase);
    @(posedge aclk);
    #(phase_delay(phase));
  endtask

  static task check_reset_values(input string context_text);
    check_register(ADDR_ID, ID_VALUE, context_text);
    check_register(ADDR_LANES, 32'(lanes), context_text);
    check_register(ADDR_CTRL, 32'h0, context_text);
    check_register(ADDR_STATUS, 32'h0, context_text);
    check_register(ADDR_THRESHOLD_ALPHA, 32'hFFFF, context_text);
    check_register(ADDR_THRESHOLD_BETA, 32'hFFFF, context_text);
    check_register(ADDR_THRESHOLD_ZERO, 32'hFFFF, context_text);
    check_register(ADDR_PRETRIGGER, 32'd64, context_text);
    check_register(ADDR_LINE_LENGTH, 32'h0, context_text);
    check_register(ADDR_VELOCITY, 32'h0, context_text);
    check_register(ADDR_REMOTE_LO, 32'h0, context_text);
    check_register(ADDR_REMOTE_HI, 32'h0, context_text);
    check_results_cleared(context_text);
  endtask

  static task check_results_cleared(input string context_text);
    for (int mode = 0; mode < 3; mode++)
      for (int field = 0; field < 3; field++)
        check_register(arrival_address(mode, field), 32'h0, context_text);
    check_register(ADDR_RESULT_LAG, 32'h0, context_text);
    check_register(ADDR_SE_DISTANCE, 32'h0, context_text);
    check_register(ADDR_DE_DISTANCE, 32'h0, context_text);
    check_register(ADDR_BEST_CORR, 32'h0, context_text);
    check_register(ADDR_BEST_ENERGY, 32'h0, context_text);
  endtask

  // Status while armed after the last crossing of a case, before the freeze
  static function logic [31:0] armed_status();
    logic [31:0] status = '0;

    status[STATUS_ARMED]     = 1'b1;
    status[STATUS_TRIGGERED] = 1'b1;
    status[STATUS_ARRIVAL]   = 1'b1;
    status[13:11]            = crossed_modes();
    status[15:14]            = 2'(trigger_mode());
    return status;
  endfunction

  static function int last_crossing();
    int last = -1;

    for (int mode = 0; mode < 3; mode++)
      if (crossing_sample(mode) > last)
        last = crossing_sample(mode);
    return last;
  endfunction

  static task wait_status_bit(input int bit_index, input logic value, input int limit,
                              output bit reached);
    logic [31:0] status;
    longint      deadline = cycle + limit;

    reached = 1'b0;
    while (cycle < deadline) begin
      read_status(status);
      if (status[bit_index] === value) begin
        reached = 1'b1;
        return;
      end
    end
  endtask

  // Write and read issued in the same aclk cycle
  static task write_and_read(input logic [15:0] write_address, input logic [31:0] data,
                             input logic [3:0] strobes, input logic [15:0] read_address,
                             output logic [1:0] write_response, output logic [31:0] read_data,
                             output logic [1:0] read_response);
    bit write_aborted;
    bit read_aborted;

    fork
      axi_write(write_address, data, strobes, write_response, write_aborted);
      axi_read(read_address, read_data, read_response, read_aborted);
    join
    if (write_aborted || read_aborted)
      fail("write and read in one cycle aborted");
  endtask

  static task check_write_then_read(input logic [15:0] address, input logic [31:0] data,
                                    input logic [31:0] expected,
                                    input logic [1:0] expected_write = OKAY);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;

    write_and_read(address, data, 4'hF, address, write_response, read_data, read_response);
    check_equal($sformatf("write response, %s written and read in one cycle",
                          register_name(address)), 64'(write_response), 64'(expected_write));
    check_equal($sformatf("read response, %s written and read in one cycle",
                          register_name(address)), 64'(read_response), 64'(OKAY));
    check_equal($sformatf("%s written and read in one cycle", register_name(address)),
                64'(read_data), 64'(expected));
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================

  static task test_workload();
    watchdog_cycles = 800000;
    junk_between = 1'b0;
    filler_on    = 1'b1;

    run_case("ag_fault");
    run_case("abc_fault");
    repeat (200) @(posedge clk);

    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    $display("FIGURE search_cycles %0d", search_cycles_max);
    $display("FIGURE lanes %0d", lanes);
  endtask

  // ==========================================================================
  // Fault cases and searches
  // ==========================================================================

  static task run_cases(input string names [$]);
    foreach (names[index]) begin
      run_case(names[index]);
    end
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
  endtask

  // LINE_LENGTH written just after REMOTE_HI lands while the computation
  // runs and must apply to the next computation only. The remote time puts
  // the fault between the new and the old length, so that a clamp with the
  // new length would show as an out-of-line result.
  static task check_length_during_double_ended();
    logic [19:0] old_length = config_words[5][19:0];
    logic [19:0] new_length = old_length - old_length / 20'd4;
    longint      travel     = (longint'(old_length) * 5 / 8) <<< 28;
    logic [63:0] remote     = remote_for(travel / longint'(config_words[6][19:0]));
    logic [63:0] word0;
    logic [63:0] word1;

    for (int wait_cycles = 0; wait_cycles < 4; wait_cycles++) begin
      write_remote(remote);
      repeat (wait_cycles) @(posedge aclk);
      write_register(ADDR_LINE_LENGTH, 32'(new_length));
      check_double_ended_record(remote, $sformatf("double-ended, LINE_LENGTH %0d aclk later",
                                                  wait_cycles), old_length);
      write_register(ADDR_LINE_LENGTH, 32'(old_length));
    end

    // The next computation takes the new length
    write_register(ADDR_LINE_LENGTH, 32'(new_length));
    write_register(ADDR_REMOTE_HI, remote[63:32]);
    check_double_ended_record(remote, "double-ended, after the LINE_LENGTH write", new_length);
    double_ended_expect(remote, new_length, word0, word1);
    check_register(ADDR_DE_DISTANCE, {word0[32], 11'd0, word0[19:0]},
                   "after the LINE_LENGTH write");
    write_register(ADDR_LINE_LENGTH, 32'(old_length));
  endtask

  // A remote time stored before the fault starts nothing, and neither does
  // REMOTE_LO alone after it. The stale time differs in both halves.
  static task run_remote_before_fault(input string name);
    logic [63:0] remote;
    logic [63:0] stale;
    logic [63:0] word0;
    logic [63:0] word1;

    load_case(name);
    remote = {config_words[8], config_words[7]};
    stale  = remote + 64'h0000_0007_0000_1000;
    configure_case();
    write_remote(stale);
    expect_no_record(200, "after a remote time written before arming");
    arm_case();
    start_sets(0, case_sets - 1);
    filler_on = 1'b1;
    wait_sets(crossing_sample(trigger_mode()) / 2);
    write_register(ADDR_REMOTE_HI, stale[63:32]);
    check_register(ADDR_REMOTE_LO, stale[31:0], "while armed");
    check_register(ADDR_REMOTE_HI, stale[63:32], "while armed");

    check_fault_record(1'b1);
    wait_sets(case_sets);
    expect_no_record(2000, "after the fault with a remote time written before it");
    check_results(1'b0);

    write_register(ADDR_REMOTE_LO, remote[31:0]);
    expect_no_record(1000, "after REMOTE_LO alone");
    check_register(ADDR_STATUS, expected_status(1'b0), "after REMOTE_LO alone");
    check_register(ADDR_DE_DISTANCE, 32'h0, "after REMOTE_LO alone");

    double_ended_expect(remote, config_words[5][19:0], word0, word1);
    check_equal($sformatf("bench double-ended word 0 against %s.exp", case_name),
                word0 & SEQUENCE_MASK, expect_words[6] & SEQUENCE_MASK);
    check_equal($sformatf("bench double-ended word 1 against %s.exp", case_name), word1,
                expect_words[7]);
    write_register(ADDR_REMOTE_HI, remote[63:32]);
    check_double_ended_record(remote, $sformatf("double-ended after REMOTE_HI (%s)", case_name),
                              config_words[5][19:0]);
    check_register(ADDR_STATUS, expected_status(1'b1), {case_name, " after REMOTE_HI"});
    check_register(ADDR_DE_DISTANCE,
                   {expect_words[12][54], 11'd0, expect_words[12][53:34]}, case_name);
  endtask

  // Between the common trigger and the freeze, arming and PRETRIGGER writes
  // are refused. During the search every CTRL write is refused. Arming
  // afresh and disarming before the trigger are answered OKAY.
  static task run_ctrl_after_trigger(input string name);
    logic [31:0] armed;
    logic [31:0] other;
    bit          reached;
    int          trigger;

    load_case(name);
    trigger = trigger_sample();
    armed   = config_words[0] | 32'h1;
    other   = (config_words[0] ^ 32'h30) | 32'h1;
    configure_case();

    // Before the trigger
    arm_case();
    start_sets(0, config_words[4] - 10);
    wait_sets(config_words[4] - 9);
    arm_case();
    start_sets(0, 30);
    wait_sets(31);
    disarm();
    check_register(ADDR_CTRL, config_words[0], "after disarming before the trigger");
    check_register(ADDR_STATUS, 32'h0, "after disarming before the trigger");

    // Post-trigger capture
    arm_case();
    start_sets(0, case_sets - 1);
    filler_on = 1'b1;
    wait_sets(trigger + 2);
    write_register(ADDR_PRETRIGGER, 32'd8, SLVERR);
    write_register(ADDR_PRETRIGGER, config_words[4] + 32'd1, SLVERR);
    check_register(ADDR_PRETRIGGER, config_words[4], "after writes in the post-trigger capture");
    write_register(ADDR_CTRL, armed, SLVERR);
    write_register(ADDR_CTRL, other, SLVERR);
    check_register(ADDR_CTRL, armed, "after writes in the post-trigger capture");
    wait_sets(last_crossing() + 4);
    check_register(ADDR_STATUS, armed_status(), "after writes in the post-trigger capture");
    wait_sets(freeze_sample() - 3);
    write_register(ADDR_CTRL, armed, SLVERR);
    write_register(ADDR_PRETRIGGER, 32'd500, SLVERR);

    // Search
    wait_sets(freeze_sample() + 1);
    wait_status_bit(STATUS_SEARCHING, 1'b1, 200, reached);
    if (!reached)
      fail("STATUS SEARCHING not seen after the freeze");
    write_register(ADDR_CTRL, config_words[0], SLVERR);
    write_register(ADDR_CTRL, other, SLVERR);
    check_register(ADDR_CTRL, config_words[0], "after writes during the search");
    finish_case(1'b1);
    check_register(ADDR_PRETRIGGER, config_words[4], "after the case");
  endtask

  static task test_faults();
    watchdog_cycles = 1200000;
    run_case("filter_limit");
    run_remote_before_fault("bc_fault");
    run_ctrl_after_trigger("second_crossing");
    run_case("zero_trigger");
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    check_length_during_double_ended();
  endtask

  static task test_ties();
    watchdog_cycles = 1400000;
    run_cases('{"tie_flat", "peak_neighbour", "no_reflection", "scaled_tie", "common_mode"});
  endtask

  // early_after_arm follows pretrig_969, so the rings still hold that record
  // when it is armed. Every ring word must then hold the new capture.
  static task test_pretrigger();
    watchdog_cycles = 1300000;
    run_ctrl_at_trigger("pretrig_8");
    run_cases('{"pretrig_969", "early_after_arm"});
    check_equal("freeze sample of early_after_arm covers the ring",
                64'(freeze_sample() >= RING_SAMPLES - 1), 64'(1));
    for (int ring = 0; ring < 3; ring++)
      check_ring_words(ring, 0, RING_SAMPLES / 4, 1, freeze_sample());
  endtask

  static task test_lanes();
    string names [$];

    watchdog_cycles = 2400000;
    if (group == 1) begin
      evt_ready_mode    = READY_RANDOM;
      evt_ready_percent = 60;
    end else begin
      set_axi_ready(READY_RANDOM);
    end
    for (int index = 8 * group; index < 8 * group + 8; index++)
      names.push_back($sformatf("lane_pos_%02d", index));
    foreach (names[index])
      run_case_at_queue(names[index], index);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    check_queue_sweep();
  endtask

  // ==========================================================================
  // Transfers placed against a core event
  // ==========================================================================

  // An offset is the number of cycles from the aclk edge that takes a
  // transfer to a cycle seen at the ports: the first cycle of a flag, or the
  // first cycle of a fault record on evt_data. A read and a write whose last
  // handshake falls on the same edge pass the one request path of the slave
  // alike and reach the core in the same cycle, so the STATUS reads of a
  // sweep tell which core cycle a write at the same offset met.
  static int sweep_offsets [$];
  static int sweep_results [$];
  static bit sweep_writes  [$];
  static int queue_search  = -1;
  static int queue_low     = -1000;
  static int queue_high    = 1000;
  static int queue_writes  = 0;

  // Takes a write (of CTRL unless write_address names another register) or a
  // STATUS read offset cycles before a cycle that lies delay cycles after
  // sample set index at the port. The set is sent 29 to 32 cycles after the
  // one before it, so that the transfer can meet an aclk edge on which the
  // idle slave's ready is high. The slave may still take it elsewhere, so
  // callers use taken.
  static task place_transfer(input int index, input longint delay, input int offset,
                             input bit write, input logic [31:0] data,
                             output logic [1:0] response, output logic [31:0] read_data,
                             output longint taken,
                             input logic [15:0] write_address = ADDR_CTRL);
    longint handshake;
    longint ready_edge;
    int     extra;
    bit     aborted;

    wait_sets(index);
    @(posedge aclk);
    #(0.2);
    ready_edge   = (write ? s_axi_awready : s_axi_arready) ? cycle + 1 : cycle + 3;
    handshake    = smp_seen_cycle[index - 1] + 29 + delay - longint'(offset);
    extra        = int'(((ready_edge - handshake) % 4 + 4) % 4);
    next_spacing = 29 + extra;
    handshake   += longint'(extra);

    while (cycle < handshake - 1) begin
      @(posedge clk);
      #(0.2);
    end
    if (write) begin
      axi_write(write_address, data, 4'hF, response, aborted);
      taken = write_taken_cycle;
    end else begin
      axi_read(ADDR_STATUS, read_data, response, aborted);
      taken = read_taken_cycle;
    end
    if (aborted)
      fail($sformatf("placed %s aborted",
                     choose(write, {register_name(write_address), " write"}, "STATUS read")));
  endtask

  static function void sweep_add(input bit write, input int offset, input int result,
                                 input string event_name, input string result_name);
    sweep_writes.push_back(write);
    sweep_offsets.push_back(offset);
    sweep_results.push_back(result);
    $display("%s taken %0d cycles before the %s: %s", choose(write, "CTRL write", "STATUS read"),
             offset, event_name, result_name);
  endfunction

  static function bit sweep_has(input bit write, input int offset);
    foreach (sweep_offsets[index])
      if (sweep_writes[index] == write && sweep_offsets[index] == offset)
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // CTRL written in the cycle of the common trigger
  // ==========================================================================

  // Read classes: 0 nothing crossed, 1 a mode crossed but TRIGGERED is still
  // clear, which is the cycle in which the trigger is taken, 2 triggered.
  // Write results: 0 accepted, 1 refused.
  static function int trigger_class(input logic [31:0] status);
    if (status[STATUS_TRIGGERED])
      return 2;
    return status[13:11] != 3'b000 ? 1 : 0;
  endfunction

  static function string trigger_class_name(input int result);
    case (result)
      0:       return "nothing crossed";
      1:       return "crossed, not yet triggered";
      default: return "triggered";
    endcase
  endfunction

  static task trigger_read(input int set, input int offset, output int result,
                           output int taken_offset);
    logic [1:0]  response;
    logic [31:0] status;
    longint      taken;

    arm_case();
    start_sets(0, set + 4);
    place_transfer(set, 7, offset, 1'b0, 32'h0, response, status, taken);
    wait_sets(set + 1);
    taken_offset = int'(smp_seen_cycle[set] + 7 - taken);
    result       = trigger_class(status);
    check_equal($sformatf("response of a STATUS read %0d cycles before the flag", taken_offset),
                64'(response), 64'(OKAY));
    sweep_add(1'b0, taken_offset, result, "flag", trigger_class_name(result));
    wait_sets(set + 5);
    disarm();
    case_live = 1'b0;
  endtask

  // An accepted write arms afresh. A refused one leaves the capture that took
  // the trigger, with its flag and arrival. With whole_case the capture runs
  // on and the case is checked to its end.
  static task trigger_write(input int set, input int offset, input int trigger_offset,
                            input bit whole_case);
    logic [1:0]  response;
    logic [31:0] unused;
    logic [31:0] status;
    logic [31:0] armed;
    logic [31:0] other;
    longint      taken;
    int          mode;
    int          taken_offset;
    string       context_text;

    armed = config_words[0] | 32'h1;
    other = (config_words[0] ^ 32'h30) | 32'h1;
    mode  = trigger_mode();
    arm_case();
    if (whole_case) begin
      start_sets(0, case_sets - 1);
      filler_on = filler_after_case;
    end else begin
      start_sets(0, set + 4);
      rise_open  = 1'b1;
      arm_window = 1'b1;
    end
    place_transfer(set, 7, offset, 1'b1, other, response, unused, taken);
    wait_sets(set + 1);
    taken_offset = int'(smp_seen_cycle[set] + 7 - taken);
    context_text = $sformatf("CTRL write %0d cycles before the flag", taken_offset);
    sweep_add(1'b1, taken_offset, int'(response === SLVERR), "flag",
              choose(response === SLVERR, "SLVERR", "OKAY"));
    check_equal({"response of a ", context_text}, 64'(response),
                64'(taken_offset <= trigger_offset ? SLVERR : OKAY));

    if (whole_case) begin
      check_equal("offset of the CTRL write in the trigger cycle", 64'(taken_offset),
                  64'(trigger_offset));
      check_register(ADDR_CTRL, armed, {"after a ", context_text});
      finish_case(1'b1);
      return;
    end

    wait_sets(set + 5);
    repeat (40) @(posedge clk);
    arm_window = 1'b0;
    rise_open  = 1'b0;
    case_live  = 1'b0;
    if (response === OKAY) begin
      check_equal({"trig_flag after an accepted ", context_text}, 64'(trig_flag), 64'(0));
      check_register(ADDR_STATUS, 32'h1, {"after an accepted ", context_text});
      check_register(ADDR_CTRL, other, {"after an accepted ", context_text});
      check_results_cleared({"after an accepted ", context_text});
    end else begin
      status = '0;
      status[STATUS_ARMED]     = 1'b1;
      status[STATUS_TRIGGERED] = 1'b1;
      status[STATUS_ARRIVAL]   = 1'b1;
      status[11 + mode]        = 1'b1;
      status[15:14]            = 2'(mode);
      check_equal({"trig_flag after a refused ", context_text}, 64'(trig_flag),
                  64'(1 << mode));
      check_register(ADDR_STATUS, status, {"after a refused ", context_text});
      check_register(ADDR_CTRL, armed, {"after a refused ", context_text});
      check_register(arrival_address(mode, 0), expect_words[8 + mode][31:0], context_text);
      check_register(arrival_address(mode, 1), expect_words[8 + mode][63:32], context_text);
      check_register(arrival_address(mode, 2), frac_register(mode), context_text);
    end
    disarm();
  endtask

  // A stream of STATUS reads across the trigger bounds the trigger cycle,
  // and single reads then find it. CTRL writes with ARM set and other mode
  // enables follow, three cycles either side of it and last in it, and that
  // last capture runs to the end of the case.
  static task run_ctrl_at_trigger(input string name);
    int          around [5] = '{3, 2, 1, -1, -2};
    logic [31:0] status;
    longint      flag_cycle;
    longint      deadline;
    longint      taken [$];
    logic [31:0] seen [$];
    int          set;
    int          result;
    int          offset;
    int          expected;
    int          low;
    int          high;
    int          trigger_offset;

    load_case(name);
    set            = trigger_sample();
    low            = -1000;
    high           = 1000;
    trigger_offset = -1000;
    sweep_offsets  = {};
    sweep_results  = {};
    sweep_writes   = {};
    configure_case();

    // Bounds from a stream of reads
    arm_case();
    start_sets(0, set + 4);
    wait_sets(set - 1);
    deadline = cycle + 200;
    do begin
      read_status(status);
      taken.push_back(read_taken_cycle);
      seen.push_back(status);
    end while (!status[STATUS_TRIGGERED] && cycle < deadline);
    wait_sets(set + 1);
    flag_cycle = smp_seen_cycle[set] + 7;
    foreach (taken[index]) begin
      offset = int'(flag_cycle - taken[index]);
      result = trigger_class(seen[index]);
      sweep_add(1'b0, offset, result, "flag", trigger_class_name(result));
      if (result == 0 && offset < high)
        high = offset;
      if (result != 0 && offset > low)
        low = offset;
      if (result == 1)
        trigger_offset = offset;
    end
    wait_sets(set + 5);
    disarm();
    case_live = 1'b0;

    // Trigger cycle
    for (int planned = high - 1; planned > low && trigger_offset == -1000; planned--) begin
      trigger_read(set, planned, result, offset);
      if (result == 1)
        trigger_offset = offset;
    end
    if (trigger_offset == -1000) begin
      fail($sformatf("no STATUS read %0d to %0d cycles before the flag fell in the trigger cycle",
                     low, high));
      return;
    end

    // Writes around the trigger cycle, then in it
    foreach (around[index])
      trigger_write(set, trigger_offset + around[index], trigger_offset, 1'b0);
    trigger_write(set, trigger_offset, trigger_offset, 1'b1);

    // Whole sweep against the trigger cycle
    foreach (sweep_offsets[index]) begin
      offset = sweep_offsets[index];
      if (sweep_writes[index])
        expected = offset <= trigger_offset ? 1 : 0;
      else
        expected = offset > trigger_offset ? 0 : (offset == trigger_offset ? 1 : 2);
      check_equal($sformatf("%s %0d cycles before the flag",
                            choose(sweep_writes[index], "CTRL write", "STATUS read"), offset),
                  64'(sweep_results[index]), 64'(expected));
    end
    check_equal("CTRL writes in the trigger cycle and in the one before",
                64'({sweep_has(1'b1, trigger_offset), sweep_has(1'b1, trigger_offset + 1)}),
                64'b11);
  endtask

  // ==========================================================================
  // CTRL written in the cycle in which the fault record is queued
  // ==========================================================================

  // Each case of a lanes run takes one placed transfer at the end of its
  // search. The first polls STATUS, which bounds the cycle in which
  // SEARCHING clears and measures the search. Single STATUS reads then find
  // the smallest offset that still sees SEARCHING (queue_high) and the
  // largest that sees DONE (queue_low). CTRL writes with ARM clear and other
  // mode enables follow at both and one cycle beyond each. A write up to the
  // queueing cycle must be refused with nothing changed, and one after it
  // accepted.
  static task run_case_at_queue(input string name, input int step);
    logic [1:0]  response;
    logic [31:0] status;
    logic [31:0] other;
    longint      taken [$];
    logic [31:0] seen [$];
    longint      taken_one;
    longint      shown;
    longint      deadline;
    int          freeze;
    int          offset;
    int          result;
    int          planned;
    longint      lane_work;
    bit          polled;
    bit          write;

    load_case(name);
    other  = (config_words[0] ^ 32'h30) & ~32'h1;
    polled = step == 0 || queue_search < 0;
    write  = 1'b0;
    configure_case();
    arm_case();
    start_sets(0, case_sets - 1);
    filler_on = filler_after_case;
    freeze    = freeze_sample();

    if (polled) begin
      wait_sets(freeze + 1);
      lane_work = 98304 / longint'(lanes);
      while (cycle < smp_seen_cycle[freeze] + lane_work - 100)
        @(posedge clk);
      deadline = cycle + 2000;
      do begin
        read_status(status);
        taken.push_back(read_taken_cycle);
        seen.push_back(status);
      end while (!status[STATUS_DONE] && cycle < deadline);
    end else begin
      // Reads halve the bounds, then writes go to them
      write   = queue_high - queue_low <= 1;
      planned = (queue_high + queue_low) / 2;
      if (write)
        case (queue_writes++ % 4)
          0: planned = queue_high;
          1: planned = queue_low;
          2: planned = queue_high + 1;
          default: planned = queue_low - 1;
        endcase
      place_transfer(freeze, longint'(queue_search), planned, write, other, response, status,
                     taken_one);
      check_equal($sformatf("response of a placed %s", choose(write, "CTRL write", "STATUS read")),
                  64'(write ? response === OKAY || response === SLVERR : response === OKAY),
                  64'(1));
      taken.push_back(taken_one);
      seen.push_back(status);
    end

    lane_work = 98304 / longint'(lanes);
    deadline  = cycle + lane_work + 4000;
    while (record_words.size() == 0 && cycle < deadline)
      @(posedge clk);
    if (record_words.size() == 0) begin
      fail($sformatf("no fault record of case %s", name));
      return;
    end
    shown = record_first_cycles[0];
    if (polled)
      queue_search = int'(shown - smp_seen_cycle[freeze]);

    foreach (taken[index]) begin
      offset = int'(shown - taken[index]);
      if (write) begin
        result = int'(response === SLVERR);
        sweep_add(1'b1, offset, result, "fault record", choose(result != 0, "SLVERR", "OKAY"));
        if (result == 1) begin
          check_register(ADDR_CTRL, config_words[0], "after a refused write at the queueing");
        end else begin
          check_register(ADDR_CTRL, other, "after an accepted write at the queueing");
          write_register(ADDR_CTRL, config_words[0]);
        end
      end else begin
        status = seen[index];
        result = int'(status[STATUS_SEARCHING]);
        if (status[STATUS_SEARCHING] == status[STATUS_DONE])
          fail($sformatf("STATUS 0x%04h %0d cycles before the fault record", status[15:0],
                         offset));
        sweep_add(1'b0, offset, result, "fault record", choose(result != 0, "SEARCHING", "DONE"));
        if (result == 1 && offset < queue_high)
          queue_high = offset;
        if (result == 0 && offset > queue_low)
          queue_low = offset;
      end
    end
    finish_case(1'b1);
  endtask

  static task check_queue_sweep();
    $display("STATUS shows SEARCHING to a read taken %0d cycles before the fault record",
             queue_high);
    if (queue_high - queue_low != 1)
      fail($sformatf("STATUS reads did not find the queueing cycle (%0d to %0d cycles)",
                     queue_low, queue_high));
    foreach (sweep_offsets[index])
      check_equal($sformatf("%s %0d cycles before the fault record",
                            choose(sweep_writes[index], "refusal of a CTRL write",
                                   "SEARCHING of a STATUS read"),
                            sweep_offsets[index]),
                  64'(sweep_results[index]), 64'(sweep_offsets[index] >= queue_high));
    check_equal("CTRL writes in the queueing cycle and in the one after",
                64'({sweep_has(1'b1, queue_high), sweep_has(1'b1, queue_low)}), 64'b11);
  endtask

  // ==========================================================================
  // Back-pressure
  // ==========================================================================

  // Remote times for the bench's own double-ended checks, as offsets from
  // the local arrival in 1/256 ns
  static function logic [63:0] remote_for(input longint delta);
    return trigger_local_time() - 64'(delta);
  endfunction

  static task test_backpressure();
    longint      deltas [10] = '{0, 1000000, -1000000, 40000000, -51000000, 60000000,
                                 -60000000, 64'sd1 <<< 41, -(64'sd1 <<< 41) - 5, 12345};
    logic [63:0] remotes [$];
    logic [63:0] remote;
    logic [31:0] status;
    bit          reached;
    int          trigger;

    watchdog_cycles = 800000;
    set_axi_ready(READY_RANDOM);
    ready_percent     = 40;
    evt_ready_mode    = READY_RANDOM;
    evt_ready_percent = 30;
    spacing_min       = 29;
    spacing_max       = 34;

    // Same-cycle write and read under random ready
    load_case("de_out_of_line");
    for (int index = 0; index < 8; index++) begin
      logic [31:0] value = random32();
      check_write_then_read(ADDR_REMOTE_LO, value, value);
    end
    configure_case();
    arm_case();
    trigger = trigger_sample();
    start_sets(0, case_sets - 1);

    // Fill the FIFO with double-ended records while the capture goes on
    wait_sets(last_crossing() + 4);
    check_register(ADDR_STATUS, armed_status(), "before the double-ended records");
    evt_ready_mode = READY_LOW;
    for (int index = 0; index < 8; index++) begin
      remotes.push_back(remote_for(deltas[index]));
      write_remote(remotes[index]);
      repeat (20) @(posedge clk);
      wait_status_bit(STATUS_DE_BUSY, 1'b0, 20000, reached);
      if (!reached)
        fail($sformatf("double-ended computation %0d still busy", index));
    end

    // The search ends with a full FIFO, so its record must wait
    wait_sets(freeze_sample() + 1);
    repeat (98304 / lanes + 2000) @(posedge clk);
    check_equal("evt_valid with a full FIFO", 64'(evt_valid), 64'(1));
    check_equal("words taken while evt_ready was low", 64'(stream_position), 64'(0));
    evt_ready_mode = READY_RANDOM;
    foreach (remotes[index])
      check_double_ended_record(remotes[index], $sformatf("double-ended %0d", index),
                                config_words[5][19:0]);
    check_fault_record(1'b0);
    wait_sets(case_sets);
    run_double_ended();
    check_results(1'b1);

    // Two REMOTE_HI writes in quick succession give two records in order
    remotes = {};
    remote  = remote_for(deltas[8]);
    remotes.push_back(remote);
    remotes.push_back({remote[63:32] + 32'd3, remote[31:0]});
    write_register(ADDR_REMOTE_LO, remotes[0][31:0]);
    write_register(ADDR_REMOTE_HI, remotes[0][63:32]);
    write_register(ADDR_REMOTE_HI, remotes[1][63:32]);
    check_double_ended_record(remotes[0], "double-ended, first of two",
                              config_words[5][19:0]);
    check_double_ended_record(remotes[1], "double-ended, second of two",
                              config_words[5][19:0]);
    read_status(status);
    check_equal("STATUS DE_DONE after two computations", 64'(status[STATUS_DE_DONE]), 64'(1));

    set_axi_ready(READY_HIGH);
    evt_ready_mode = READY_HIGH;
    expect_no_record(500, "after the last double-ended record");
  endtask

  // ==========================================================================
  // Core reset alone
  // ==========================================================================

  static task core_reset_in_traffic(input int phase);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    bit          write_aborted;
    bit          read_aborted;
    bit          write_done = 1'b0;
    bit          read_done  = 1'b0;
    logic [31:0] beta_value = 32'h0BE0 + 32'(phase);

    write_register(ADDR_THRESHOLD_BETA, beta_value);
    set_axi_ready(READY_LOW);
    fork
      begin
        axi_write(ADDR_THRESHOLD_ALPHA, 32'h1230 + 32'(phase), 4'hF, write_response,
                  write_aborted);
        write_done = 1'b1;
      end
      begin
        axi_read(ADDR_THRESHOLD_BETA, read_data, read_response, read_aborted);
        read_done = 1'b1;
      end
      begin
        repeat (1 + phase) @(posedge aclk);
        go_to_phase(phase);
        rst_n = 1'b0;
        repeat (8) @(posedge aclk);
        set_axi_ready(READY_HIGH);
        repeat (20) @(posedge aclk);
        if (!write_done || !read_done)
          fail($sformatf("AXI transfer accepted before the core reset not answered (phase %0d)",
                         phase));
        go_to_phase(phase + 1);
        rst_n = 1'b1;
        check_first_access(phase, 32'hFFFF, 32'h0);
      end
    join

    // Accepted transfers end either before the reset or with SLVERR
    $display("core reset at phase %0d: write response %0d, read response %0d", phase,
             write_response, read_response);
    if (write_response !== OKAY && write_response !== SLVERR)
      fail($sformatf("write across the core reset: response %0d", write_response));
    if (read_response === OKAY)
      check_equal("read across the core reset", 64'(read_data), 64'(beta_value));
    else if (read_response === SLVERR)
      check_equal("read data with SLVERR across the core reset", 64'(read_data), 64'(0));
    else
      fail($sformatf("read across the core reset: response %0d", read_response));
  endtask

  // First access after a reset, issued in the first aclk cycle after it ends
  static task check_first_access(input int phase, input logic [31:0] zero_threshold,
                                 input logic [31:0] line_length);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;

    case (phase % 3)
      0: begin
        check_register(ADDR_ID, ID_VALUE, "first access after a reset");
      end
      1: begin
        write_and_read(ADDR_THRESHOLD_ZERO, 32'h0321, 4'hF, ADDR_ID, write_response, read_data,
                       read_response);
        check_equal("first write after a reset, response", 64'(write_response), 64'(OKAY));
        check_equal("first read after a reset, response", 64'(read_response), 64'(OKAY));
        check_equal("first read after a reset", 64'(read_data), 64'(ID_VALUE));
        check_register(ADDR_THRESHOLD_ZERO, 32'h0321, "after the first write after a reset");
        write_register(ADDR_THRESHOLD_ZERO, zero_threshold);
      end
      default: begin
        check_write_then_read(ADDR_LINE_LENGTH, 32'h1_2345, 32'h1_2345);
        write_register(ADDR_LINE_LENGTH, line_length);
      end
    endcase
  endtask

  // ==========================================================================
  // Core reset against held AXI valids
  // ==========================================================================

  // The first arm_writes writes store ctrl_value in CTRL, the rest store data
  // at address. CTRL may read 0 or ctrl_value until the reset. The caller
  // sets flood_start_cycle before rst_n falls.
  static task start_flood(input int arm_writes, input logic [31:0] ctrl_value,
                          input logic [15:0] address, input logic [31:0] data);
    set_axi_ready(READY_HIGH);
    flood_arm_writes    = arm_writes;
    flood_arm_value     = ctrl_value;
    flood_ctrl_value    = ctrl_value;
    flood_write_address = address;
    flood_write_data    = data;
    flood_writes        = 0;
    flood_reads         = 0;
    flood_outstanding   = 0;
    flood_arm_late      = 1'b0;
    flood_first_late    = -1;
    flood_okay          = 0;
    flood_slverr        = 0;
    flood_refused       = "";
    flood_stop          = 1'b0;
    flood_after_reset   = 1'b0;
    flood_raise_write();
    flood_raise_read();
    flood_on = 1'b1;
  endtask

  // Ends the core reset with the valids still high. The held transfers are
  // the first accesses after the reset and must be served normally.
  static task release_flood(input int phase, input string context_text);
    go_to_phase(phase);
    flood_stop        = 1'b1;
    flood_after_reset = 1'b1;
    rst_n             = 1'b1;
    settle_flood(context_text, 5, 5);
  endtask

  // Waits for the held transfers after the reset. The first must be taken on
  // the edge that held_take_edge gives for an internal reset asserted on
  // edge S+first_assert to S+last_assert.
  static task settle_flood(input string context_text, input int first_assert,
                           input int last_assert);
    longint deadline = cycle + 2000;
    int     take_edge;
    int     latest_edge;
    int     late_edge;
    string  allowed;

    while ((s_axi_awvalid || s_axi_wvalid || s_axi_arvalid || flood_outstanding != 0) &&
           cycle < deadline)
      @(posedge clk);
    repeat (4) @(posedge aclk);
    flood_on = 1'b0;
    if (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid)
      fail($sformatf("held transfers not accepted after the core reset (%s)", context_text));
    // The readies rise on edge E, the first aclk edge after the release plus
    // one cycle, or on A+4 after an AXI reset that ends later, and the held
    // valids meet them on the next aclk edge
    take_edge   = held_take_edge(first_assert);
    latest_edge = held_take_edge(last_assert);
    late_edge   = int'(flood_first_late - release_edge_cycle);
    allowed     = take_edge == latest_edge ? $sformatf("R+%0d", take_edge) :
                                             $sformatf("R+%0d to R+%0d", take_edge, latest_edge);
    if (flood_first_late < 0)
      fail($sformatf("no held transfer taken after the core reset (%s)", context_text));
    else if (late_edge < take_edge || late_edge > latest_edge)
      fail($sformatf("first held transfer taken on edge R+%0d after the core reset, not %s (%s)",
                     late_edge, allowed, context_text));
    else
      pass_check();
    check_equal($sformatf("write address handshakes against responses (%s)", context_text),
                64'(aw_count), 64'(b_count));
    check_equal($sformatf("write data handshakes against responses (%s)", context_text),
                64'(w_count), 64'(b_count));
    check_equal($sformatf("read handshakes against responses (%s)", context_text),
                64'(ar_count), 64'(r_count));
    $display("core reset %s: %0d writes, %0d reads, %0d OKAY, %0d SLVERR (%s), first late at R+%0d",
             context_text, flood_writes, flood_reads, flood_okay, flood_slverr, flood_refused,
             flood_first_late - release_edge_cycle);
  endtask

  // The held valids rise just after an aclk edge A, so an idle slave can
  // take the ARM write on edge A+1 (counted in aclk edges). rst_n falls at
  // one of 32 points from four aclk cycles before A+1 to four after it.
  static task core_reset_around_arm_write(input int offset);
    real   fall  = 2.0 * period_ns * real'(offset / 4) + phase_delay(offset % 4);
    real   start = 6.0 * period_ns + 0.2;
    string context_text = $sformatf("%0d aclk cycles and phase %0d from the ARM write",
                                    offset / 4 - 4, offset % 4);

    @(posedge aclk);
    flood_start_cycle = cycle;
    fork
      begin
        #(fall);
        rst_n = 1'b0;
      end
      begin
        #(start);
        start_flood(1, 32'h71, ADDR_THRESHOLD_ALPHA, 32'hFFFF);
      end
    join
    repeat (48) @(posedge clk);
    release_flood(offset + 1, context_text);
    check_equal($sformatf("trig_flag after a core reset %s", context_text), 64'(trig_flag),
                64'(0));

    // An ARM write held until after the reset arms the block
    if (flood_arm_late) begin
      check_register(ADDR_STATUS, 32'h1, {"after an ARM write held across a core reset ",
                                         context_text});
      arm_window = 1'b1;
      write_register(ADDR_CTRL, 32'h0);
      repeat (4) @(posedge clk);
      arm_window = 1'b0;
    end
    check_reset_values($sformatf("after a core reset %s", context_text));
  endtask

  // A write with one half taken before the core reset takes its other half
  // during the reset and is answered with SLVERR, and CTRL keeps its reset
  // value.
  static task core_reset_with_half_write(input bit data_first);
    logic [1:0] response;
    bit         aborted;
    string      context_text = data_first ? "with only the write data taken" :
                                            "with only the write address taken";

    go_to_phase(0);
    fork
      axi_write_skewed(ADDR_CTRL, 32'h71, data_first ? 40 : 0, data_first ? 0 : 40, response,
                       aborted);
      begin
        repeat (4) @(posedge aclk);
        go_to_phase(1);
        rst_n = 1'b0;
        repeat (100) @(posedge clk);
        go_to_phase(2);
        rst_n = 1'b1;
      end
    join
    check_equal($sformatf("response of a write across the core reset %s", context_text),
                64'({aborted, response}), 64'(SLVERR));
    check_reset_values($sformatf("after a core reset %s", context_text));
  endtask

  // Flags and a waiting double-ended record show when the internal reset
  // asserts.
  static task core_reset_with_outputs_high(input int phase);
    string  context_text = $sformatf("at phase %0d with a record waiting", phase);
    longint deadline;

    load_case("pretrig_8");
    configure_case();
    arm_case();
    start_sets(0, last_crossing() + 4);
    wait_sets(last_crossing() + 5);
    repeat (40) @(posedge clk);
    evt_ready_mode = READY_LOW;
    write_remote(remote_for(0));
    deadline = cycle + 2000;
    while (!evt_valid && cycle < deadline)
      @(posedge clk);
    check_equal("evt_valid before the core reset", 64'(evt_valid), 64'(1));

    go_to_phase(0);
    flood_start_cycle = cycle;
    start_flood(0, config_words[0] | 32'h1, ADDR_THRESHOLD_ZERO, 32'hFFFF);
    wait (flood_writes == 1);
    go_to_phase(phase);
    rst_n = 1'b0;
    repeat (48) @(posedge clk);
    release_flood(phase + 2, context_text);
    check_internal_reset(context_text);
    evt_ready_mode = READY_HIGH;
    expect_no_record(200, {"after a core reset ", context_text});
    check_reset_values({"after a core reset ", context_text});
  endtask

  // rst_n low on width clk edges only, with edge S on an aclk edge or between
  // two. The request stands until the internal reset asserts, so the core is
  // reset as after a long pulse. With held the valids stay high through the
  // pulse. Otherwise the slave is idle at S, so the internal reset asserts on
  // edge S+5, and a CTRL write with ARM set and a read raised after edge S+6
  // must be taken exactly two aclk edges after the readies may rise.
  static task core_reset_short(input int width, input bit on_aclk, input bit held);
    string  context_text = $sformatf("pulse of %0d cycles from %s aclk edge%s, %s", width,
                                     choose(on_aclk, "an", "between"), choose(on_aclk, "", "s"),
                                     choose(held, "with valids held", "with the slave idle"));
    longint deadline;

    load_case("pretrig_8");
    configure_case();
    arm_case();
    start_sets(0, last_crossing() + 4);
    wait_sets(last_crossing() + 5);
    repeat (40) @(posedge clk);
    evt_ready_mode = READY_LOW;
    write_remote(remote_for(0));
    deadline = cycle + 2000;
    while (!evt_valid && cycle < deadline)
      @(posedge clk);
    check_equal("evt_valid before the core reset", 64'(evt_valid), 64'(1));

    go_to_phase(0);
    flood_start_cycle = cycle;
    if (held) begin
      start_flood(0, config_words[0] | 32'h1, ADDR_THRESHOLD_ZERO, 32'hFFFF);
      wait (flood_writes == 1);
    end
    go_to_phase(on_aclk ? 2 : 0);
    rst_n = 1'b0;
    repeat (width) @(posedge clk);
    #(0.2);
    rst_n = 1'b1;

    // Transfers taken from edge S+6 on come after the reset
    while (cycle < reset_edge_cycle + 7) begin
      @(posedge clk);
      #(0.2);
    end
    if (!held)
      start_flood(1, 32'h71, ADDR_THRESHOLD_ALPHA, 32'hFFFF);
    flood_stop        = 1'b1;
    flood_after_reset = 1'b1;
    @(posedge clk);
    settle_flood(context_text, 5, held ? 32 : 5);
    check_internal_reset(context_text);
    check_equal({"trig_flag after a core reset ", context_text}, 64'(trig_flag), 64'(0));
    evt_ready_mode = READY_HIGH;
    expect_no_record(200, {"after a core reset ", context_text});

    // An ARM write held until after the reset arms the block
    if (flood_arm_late) begin
      check_register(ADDR_STATUS, 32'h1, {"after an ARM write held across a core reset ",
                                         context_text});
      arm_window = 1'b1;
      write_register(ADDR_CTRL, 32'h0);
      repeat (4) @(posedge clk);
      arm_window = 1'b0;
    end
    check_reset_values({"after a core reset ", context_text});
  endtask

  static task check_internal_reset(input string context_text);
    $display("core reset %s: outputs low %0d cycles after edge S", context_text,
             reset_fall_cycles);
    if (reset_fall_cycles < 0)
      fail($sformatf("evt_valid and trig_flag never fell in the core reset %s", context_text));
    else
      pass_check();
  endtask

  static task test_reset_core();
    logic [31:0] status;
    logic [31:0] read_data;
    logic [31:0] ring_sample;
    logic [1:0]  read_response;
    bit          read_aborted;
    bit          reached;
    int          trigger;
    int          searched;

    watchdog_cycles = 1200000;
    spacing_min = 29;
    spacing_max = 31;

    // Register and sample traffic
    load_case("quiet");
    filler_on = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      configure_case();
      core_reset_in_traffic(phase);
      check_equal("trig_flag after a core reset", 64'(trig_flag), 64'(0));
      check_reset_values($sformatf("after core reset, phase %0d", phase));
    end

    // Held valids
    for (int offset = 0; offset < 32; offset++)
      core_reset_around_arm_write(offset);
    core_reset_with_half_write(1'b0);
    core_reset_with_half_write(1'b1);
    for (int phase = 0; phase < 4; phase++)
      core_reset_with_outputs_high(phase);

    // Pulses shorter than the reset sequence
    for (int width = 1; width <= 5; width++)
      for (int variant = 0; variant < 4; variant++)
        core_reset_short(width, variant % 2 == 1, variant >= 2);

    // Crossing set in the pipeline
    load_case("ag_fault");
    trigger = trigger_sample();
    configure_case();
    arm_case();
    start_sets(0, trigger + 6);
    wait_sets(trigger + 1);
    repeat (3) @(posedge clk);
    go_to_phase(1);
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    go_to_phase(2);
    rst_n = 1'b1;
    check_register(ADDR_STATUS, 32'h0, "after a core reset with a crossing in the pipeline");
    wait_sets(trigger + 7);
    repeat (20) @(posedge clk);
    check_equal("trig_flag after a core reset with a crossing in the pipeline", 64'(trig_flag),
                64'(0));
    check_results_cleared("after a core reset with a crossing in the pipeline");

    // The same crossings after the reset
    configure_case();
    arm_case();
    start_sets(0, last_crossing() + 4);
    wait_sets(last_crossing() + 5);
    repeat (40) @(posedge clk);
    check_register(ADDR_STATUS, armed_status(), "ag_fault crossings after a core reset");
    check_arrivals();

    // Disarming after the trigger abandons the capture and keeps the arrivals
    write_register(ADDR_CTRL, config_words[0]);
    check_register(ADDR_STATUS, armed_status() & ~32'h1, "after disarming after the trigger");
    check_arrivals();
    write_remote(remote_for(0));
    check_double_ended_record(remote_for(0), "double-ended after disarming",
                              config_words[5][19:0]);

    // Search running, with a read of the searched ring passed to the core
    load_case("pretrig_8");
    searched = search_stronger();
    configure_case();
    arm_case();
    start_sets(0, case_sets - 1);
    wait_sets(freeze_sample() + 1);
    repeat (1500) @(posedge clk);
    read_status(status);
    check_equal("STATUS SEARCHING before the core reset", 64'(status[STATUS_SEARCHING]),
                64'(1));
    // rst_n falls just after the aclk edge that takes the read, with nothing
    // ahead of it, so the slave has passed it on before it can see the reset
    // request and must serve it
    fork
      axi_read(record_address(searched, 100, 1), read_data, read_response, read_aborted);
      begin
        wait (read_state == 2);
        #(0.2);
        rst_n = 1'b0;
      end
    join
    void'(ring_expect(searched, 402, freeze_sample(), ring_sample[15:0]));
    void'(ring_expect(searched, 403, freeze_sample(), ring_sample[31:16]));
    if (read_aborted || read_response !== OKAY)
      fail($sformatf("ring read passed to the core before the reset request: response %0d",
                     read_response));
    else
      check_equal("ring read passed to the core before the reset request", 64'(read_data),
                  64'(ring_sample));
    repeat (48) @(posedge clk);
    check_internal_reset("with a ring read outstanding");
    go_to_phase(0);
    rst_n = 1'b1;
    check_first_access(0, 32'hFFFF, 32'h0);
    check_register(ADDR_STATUS, 32'h0, "after a core reset during the search");
    expect_no_record(98304 / lanes + 1000, "after a core reset during the search");
    check_reset_values("after a core reset during the search");

    // Ring contents are kept
    for (int ring = 0; ring < 3; ring++)
      check_ring_words(ring, ring, 40, 25, freeze_sample());

    // Event record half sent
    filler_on = 1'b1;
    run_case("bc_fault");
    evt_ready_mode = READY_LOW;
    write_remote({config_words[8], config_words[7]} + 64'd77);
    while (!evt_valid)
      @(posedge clk);
    evt_ready_mode = READY_ONCE;
    repeat (6) @(posedge clk);
    check_equal("words taken of the half-sent record", 64'(stream_position), 64'(1));
    go_to_phase(2);
    rst_n = 1'b0;
    repeat (7) @(posedge clk);
    go_to_phase(3);
    rst_n = 1'b1;
    check_first_access(1, 32'hFFFF, 32'h0);
    evt_ready_mode = READY_HIGH;
    expect_no_record(300, "after a core reset with a record half sent");
    check_equal("evt_valid after a core reset", 64'(evt_valid), 64'(0));
    check_reset_values("after a core reset with a record half sent");
  endtask

  // ==========================================================================
  // AXI reset alone
  // ==========================================================================

  static task axi_reset_in_traffic(input int phase);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    logic [31:0] value;
    bit          write_aborted;
    bit          read_aborted;
    logic [31:0] old_value = 32'h5555_0000 + 32'(phase);
    logic [31:0] new_value = 32'hAAAA_0000 + 32'(phase);

    write_register(ADDR_REMOTE_LO, old_value);
    set_axi_ready(phase < 2 ? READY_LOW : READY_RANDOM);
    fork
      axi_write(ADDR_REMOTE_LO, new_value, 4'hF, write_response, write_aborted);
      axi_read(ADDR_THRESHOLD_ALPHA, read_data, read_response, read_aborted);
      begin
        repeat (phase) @(posedge aclk);
        go_to_phase(phase);
        aresetn = 1'b0;
        repeat (6) @(posedge aclk);
        go_to_phase(phase + 2);
        aresetn = 1'b1;
        set_axi_ready(READY_HIGH);
      end
    join
    check_first_access(phase, config_words[3], config_words[5]);

    // A write cut off by the reset is either done or abandoned
    read_register(ADDR_REMOTE_LO, value);
    $display("AXI reset at phase %0d: write %0s, read %0s, REMOTE_LO %0s", phase,
             write_aborted ? "cut off" : "answered", read_aborted ? "cut off" : "answered",
             value === new_value ? "written" : "kept");
    if (value !== old_value && value !== new_value)
      fail($sformatf("REMOTE_LO after an AXI reset: 0x%08h, neither 0x%08h nor 0x%08h", value,
                     old_value, new_value));
    else
      pass_check();
    check_register(ADDR_THRESHOLD_ALPHA, config_words[1], "after an AXI reset");
    check_register(ADDR_PRETRIGGER, config_words[4], "after an AXI reset");
  endtask

  // ==========================================================================
  // AXI reset at the ports
  // ==========================================================================

  static function string pending_name(input int kind);
    case (kind)
      0:       return "a write response";
      1:       return "a read response";
      default: return "a write and a read response";
    endcase
  endfunction

  static function string taken_text(input int edge_count);
    return edge_count < 0 ? "not taken" : $sformatf("taken on A+%0d", edge_count);
  endfunction

  // A write response (kind 0), a read response (1) or both (2) wait with
  // their readies low when aresetn falls between two aclk edges. The valids
  // must be low 3 ns after the pin, and the response is dropped.
  static task axi_reset_with_response(input int kind, input int phase);
    string       context_text = $sformatf("an AXI reset at phase %0d with %s pending", phase,
                                          pending_name(kind));
    bit          write_on     = kind != 1;
    bit          read_on      = kind != 0;
    logic [31:0] value        = 32'h3C00_0000 + 32'(16 * kind + phase);
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    bit          write_aborted;
    bit          read_aborted;
    bit          pending      = 1'b0;

    set_axi_ready(READY_LOW);
    @(posedge aclk);
    fork
      begin
        if (write_on)
          axi_write(ADDR_REMOTE_LO, value, 4'hF, write_response, write_aborted);
      end
      begin
        if (read_on)
          axi_read(ADDR_ID, read_data, read_response, read_aborted);
      end
      begin
        for (int edge_count = 0; edge_count < 200 && !pending; edge_count++) begin
          @(posedge aclk);
          pending = (s_axi_bvalid || !write_on) && (s_axi_rvalid || !read_on);
        end
        if (!pending)
          fail($sformatf("no pending response for %s", context_text));
        go_to_phase(phase);
        aresetn = 1'b0;
        fork
          begin
            #(3.0);
            check_equal({"s_axi_bvalid and s_axi_rvalid 3 ns after ", context_text},
                        64'({s_axi_bvalid, s_axi_rvalid}), 64'(0));
            @(posedge aclk);
            check_equal({"s_axi_bvalid and s_axi_rvalid on the first aclk edge 3 ns or more after ",
                         context_text}, 64'({s_axi_bvalid, s_axi_rvalid}), 64'(0));
          end
          repeat (4) @(posedge aclk);
        join
        go_to_phase(phase + 2);
        aresetn = 1'b1;
        set_axi_ready(READY_HIGH);
      end
    join

    // A new response can only follow a new beat, so until one is taken
    // neither response valid may rise
    fork
      check_first_access(phase, 32'hFFFF, 32'h0);
      begin
        bit taken = 1'b0;
        bit shown = 1'b0;

        for (int edge_count = 0; edge_count < 20 && !taken && !shown; edge_count++) begin
          @(posedge aclk);
          shown = s_axi_bvalid || s_axi_rvalid;
          taken = (s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
                  (s_axi_arvalid && s_axi_arready);
        end
        if (shown)
          fail($sformatf("response shown after %s before a new transfer was taken",
                         context_text));
        else
          pass_check();
      end
    join

    // The write was answered, so it was done
    if (write_on)
      check_register(ADDR_REMOTE_LO, value, {"after ", context_text});
  endtask

  // Follows held valids from edge A, the first aclk edge at which aresetn is
  // high again. The readies rise on A+4, so a beat still held must be taken
  // on A+5, and no response may come before its beat. With release_held set
  // a write of held_value and a read of REMOTE_LO are held, and the read must
  // return the new value because the write goes first. Otherwise nothing may
  // be taken and REMOTE_LO keeps old_value.
  static task check_held_release(input string context_text, input bit release_held,
                                 input logic [31:0] old_value, input logic [31:0] held_value);
    string       early           = "";
    string       stale           = "";
    int          taken_edge [3]  = '{-1, -1, -1};
    int          write_responses = 0;
    int          read_responses  = 0;
    logic [1:0]  write_response  = 2'bxx;
    logic [1:0]  read_response   = 2'bxx;
    logic [31:0] read_data       = 'x;

    for (int edge_count = 0; edge_count < 40; edge_count++) begin
      @(posedge aclk);
      if (edge_count < 5 && (s_axi_awready || s_axi_wready || s_axi_arready))
        early = add_name(early, $sformatf("A+%0d", edge_count));
      if (s_axi_bvalid && (taken_edge[0] < 0 || taken_edge[1] < 0))
        stale = add_name(stale, $sformatf("s_axi_bvalid on A+%0d", edge_count));
      if (s_axi_rvalid && taken_edge[2] < 0)
        stale = add_name(stale, $sformatf("s_axi_rvalid on A+%0d", edge_count));
      if (s_axi_awvalid && s_axi_awready) begin
        taken_edge[0] = edge_count;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        taken_edge[1] = edge_count;
        s_axi_wvalid <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        taken_edge[2] = edge_count;
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_bvalid && s_axi_bready) begin
        write_responses++;
        write_response = s_axi_bresp;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        read_responses++;
        read_data     = s_axi_rdata;
        read_response = s_axi_rresp;
      end
    end
    if (early != "")
      fail($sformatf("AXI ready high on edge %s after %s", early, context_text));
    else
      pass_check();
    if (stale != "")
      fail($sformatf("%s before a new transfer was taken after %s", stale, context_text));
    else
      pass_check();

    $display("%s: write address %0s, write data %0s, read address %0s, responses %0d and %0d",
             context_text, taken_text(taken_edge[0]), taken_text(taken_edge[1]),
             taken_text(taken_edge[2]), write_responses, read_responses);
    if (release_held) begin
      check_equal({"write address, write data and read address taken on A+5 after ",
                   context_text}, 64'({8'(taken_edge[0]), 8'(taken_edge[1]), 8'(taken_edge[2])}),
                  64'({8'd5, 8'd5, 8'd5}));
      check_equal({"write response after ", context_text},
                  64'({4'(write_responses), write_response}), 64'({4'd1, OKAY}));
      check_equal({"read response after ", context_text},
                  64'({4'(read_responses), read_response}), 64'({4'd1, OKAY}));
      check_equal({"REMOTE_LO read with the held write after ", context_text}, 64'(read_data),
                  64'(held_value));
      check_register(ADDR_REMOTE_LO, held_value, {"after ", context_text});
    end else begin
      check_equal({"responses after ", context_text}, 64'({write_responses, read_responses}),
                  64'(0));
      check_register(ADDR_REMOTE_LO, old_value, {"after ", context_text});
    end
  endtask

  // awvalid, wvalid and arvalid rise as aresetn falls between two aclk edges
  // and stay high, as from a master that ignores the reset. Nothing may be
  // taken or answered while aresetn is low. An aclk edge less than 3 ns after
  // the fall is left out, because the readies may still be falling. With
  // release_held clear the valids fall before aresetn rises.
  static task axi_reset_with_held_valids(input int phase, input bit release_held);
    string       context_text = $sformatf("an AXI reset at phase %0d with held valids %s", phase,
                                          choose(release_held, "released high",
                                                 "dropped in the reset"));
    logic [31:0] old_value    = 32'h5A00_0000 + 32'(phase);
    logic [31:0] held_value   = 32'hA500_0000 + 32'(phase);
    string       taken        = "";
    realtime     fall_time;

    write_register(ADDR_REMOTE_LO, old_value);
    set_axi_ready(READY_HIGH);
    go_to_phase(phase);
    s_axi_awaddr  <= ADDR_REMOTE_LO;
    s_axi_wdata   <= held_value;
    s_axi_wstrb   <= 4'hF;
    s_axi_araddr  <= ADDR_REMOTE_LO;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    s_axi_arvalid <= 1'b1;
    aresetn = 1'b0;
    fall_time = $realtime;

    // Nothing taken in the reset
    fork
      begin
        #(3.0);
        check_equal({"readies and response valids 3 ns after ", context_text},
                    64'({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid,
                         s_axi_rvalid}), 64'(0));
      end
      for (int edge_count = 1; edge_count <= 5; edge_count++) begin
        @(posedge aclk);
        if (!axi_fall_bound_passed(fall_time))
          continue;
        if (s_axi_awready)
          taken = add_name(taken, $sformatf("write address on edge %0d", edge_count));
        if (s_axi_wready)
          taken = add_name(taken, $sformatf("write data on edge %0d", edge_count));
        if (s_axi_arready)
          taken = add_name(taken, $sformatf("read address on edge %0d", edge_count));
        if (s_axi_bvalid || s_axi_rvalid)
          taken = add_name(taken, $sformatf("response on edge %0d", edge_count));
      end
    join
    if (taken != "")
      fail($sformatf("%s taken or shown in %s", taken, context_text));
    else
      pass_check();

    if (!release_held) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      s_axi_arvalid <= 1'b0;
    end
    #(phase_delay(phase + 1));
    aresetn = 1'b1;
    check_held_release(context_text, release_held, old_value, held_value);
  endtask

  // aresetn low for 3 ns between two aclk edges, with a write response
  // waiting for s_axi_bready. The pulse spans no aclk edge, yet the response
  // must be dropped and the slave reset as by a long reset. A write and a
  // read raised with the pulse are the first accesses after it.
  static task axi_reset_pulse_with_response();
    string       context_text  = "a 3 ns aresetn pulse with a write response pending";
    logic [31:0] pending_value = 32'h3C5A_0003;
    logic [31:0] held_value    = 32'hA55A_0003;

    set_axi_ready(READY_LOW);
    go_to_phase(0);
    s_axi_awaddr  <= ADDR_REMOTE_LO;
    s_axi_wdata   <= pending_value;
    s_axi_wstrb   <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    for (int edge_count = 0; edge_count < 200 && !s_axi_bvalid; edge_count++) begin
      @(posedge aclk);
      if (s_axi_awready)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready)
        s_axi_wvalid <= 1'b0;
    end
    check_equal({"s_axi_bvalid before ", context_text}, 64'(s_axi_bvalid), 64'(1));

    go_to_phase(2);
    s_axi_wdata   <= held_value;
    s_axi_araddr  <= ADDR_REMOTE_LO;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    s_axi_arvalid <= 1'b1;
    aresetn = 1'b0;
    #(3.0);
    check_equal({"readies and response valids at the end of ", context_text},
                64'({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}),
                64'(0));
    aresetn = 1'b1;
    set_axi_ready(READY_HIGH);
    check_held_release(context_text, 1'b1, pending_value, held_value);
  endtask

  // aresetn applied during a core reset and released while the core is
  // still in reset, release_gap core cycles before edge R (a negative gap
  // lies after R, before the internal reset releases on R+3). The readies
  // must stay low until edge E and until edge A+4, whichever is later. A
  // CTRL write with ARM set and a read raised on edge A are the first
  // accesses after both resets. They must be served, and taken on the next
  // aclk edge after the later of the two.
  static task axi_reset_in_core_reset(input int release_gap, input bit on_aclk);
    string  context_text = $sformatf("with aresetn released on edge R%s%0d, R %s",
                                     choose(release_gap > 0, "-", "+"),
                                     release_gap < 0 ? -release_gap : release_gap,
                                     choose(on_aclk, "on an aclk edge", "between aclk edges"));
    longint release_edge;
    int     aclk_parity;

    go_to_phase(0);
    aclk_parity       = int'((cycle - 1) % 2);
    flood_start_cycle = cycle;
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(0.2);
    aresetn = 1'b0;

    // Edge R 40 cycles after S, on the chosen aclk phase
    release_edge = reset_edge_cycle + 40;
    if ((int'(release_edge % 2) == aclk_parity) != on_aclk)
      release_edge++;
    fork
      begin
        while (cycle < release_edge) begin
          @(posedge clk);
          #(0.2);
        end
        rst_n = 1'b1;
      end
      begin
        while (cycle < release_edge - longint'(release_gap)) begin
          @(posedge clk);
          #(0.2);
        end
        aresetn = 1'b1;
        @(posedge aclk);
        #(0.2);
        start_flood(1, 32'h71, ADDR_THRESHOLD_ALPHA, 32'hFFFF);
        flood_stop        = 1'b1;
        flood_after_reset = 1'b1;
      end
    join
    @(posedge clk);
    settle_flood(context_text, 5, 5);

    check_register(ADDR_STATUS, 32'h1, {"after an ARM write held across both resets ",
                                       context_text});
    arm_window = 1'b1;
    write_register(ADDR_CTRL, 32'h0);
    repeat (4) @(posedge clk);
    arm_window = 1'b0;
    check_reset_values({"after both resets ", context_text});
  endtask

  static task test_reset_axi();
    int          gaps [4] = '{12, 1, 0, -2};
    logic [31:0] status;
    bit          reached;

    watchdog_cycles = 800000;

    // Responses and held valids at the reset
    for (int phase = 0; phase < 4; phase++)
      for (int kind = 0; kind < 3; kind++)
        axi_reset_with_response(kind, phase);
    for (int phase = 0; phase < 4; phase++) begin
      axi_reset_with_held_valids(phase, 1'b0);
      axi_reset_with_held_valids(phase, 1'b1);
    end
    axi_reset_pulse_with_response();

    // Register traffic while the core captures
    load_case("quiet");
    configure_case();
    arm_case();
    filler_on = 1'b1;
    for (int phase = 0; phase < 4; phase++) begin
      axi_reset_in_traffic(phase);
      read_status(status);
      check_equal("STATUS ARMED after an AXI reset", 64'(status[STATUS_ARMED]), 64'(1));
    end
    disarm();

    // A whole case with AXI resets during capture, search and record
    load_case("de_clamp");
    configure_case();
    arm_case();
    start_sets(0, case_sets - 1);
    wait_sets(last_crossing() + 4);
    axi_reset_in_traffic(1);
    check_register(ADDR_STATUS, armed_status(), "after an AXI reset during capture");
    wait_sets(2000);
    axi_reset_in_traffic(3);
    wait_sets(freeze_sample() + 1);
    repeat (300) @(posedge clk);
    evt_ready_mode = READY_LOW;
    axi_reset_in_traffic(2);
    while (!evt_valid)
      @(posedge clk);
    evt_ready_mode = READY_ONCE;
    repeat (4) @(posedge clk);
    go_to_phase(1);
    aresetn = 1'b0;
    repeat (8) @(posedge clk);
    go_to_phase(0);
    aresetn = 1'b1;
    check_first_access(2, config_words[3], config_words[5]);
    evt_ready_mode = READY_HIGH;
    check_fault_record(1'b0);
    wait_sets(case_sets);
    check_results(1'b0);
    run_double_ended();

    // AXI reset released while the core is in reset
    foreach (gaps[index])
      for (int on_aclk = 0; on_aclk < 2; on_aclk++)
        axi_reset_in_core_reset(gaps[index], on_aclk == 1);
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  // Write address and write data apart by 1 to 6 aclk cycles, in both
  // orders, and a read of the same register while the write waits for its
  // second half
  static task check_skewed_writes();
    int          gaps [4] = '{1, 2, 3, 6};
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] value;
    logic [31:0] read_data;
    bit          write_aborted;
    bit          read_aborted;

    foreach (gaps[index]) begin
      value = random32();
      axi_write_skewed(ADDR_REMOTE_LO, value, 0, gaps[index], write_response, write_aborted);
      check_equal($sformatf("response, address %0d aclk cycles before the data", gaps[index]),
                  64'({write_aborted, write_response}), 64'(OKAY));
      check_register(ADDR_REMOTE_LO, value, "written with the address first");

      value = random32();
      axi_write_skewed(ADDR_REMOTE_LO, value, gaps[index], 0, write_response, write_aborted);
      check_equal($sformatf("response, data %0d aclk cycles before the address", gaps[index]),
                  64'({write_aborted, write_response}), 64'(OKAY));
      check_register(ADDR_REMOTE_LO, value, "written with the data first");
    end

    for (int data_first = 0; data_first < 2; data_first++) begin
      value = random32() & 32'h000F_FFFF;
      fork
        axi_write_skewed(ADDR_LINE_LENGTH, value, data_first ? 6 : 0, data_first ? 0 : 6,
                         write_response, write_aborted);
        begin
          repeat (2) @(posedge aclk);
          axi_read(ADDR_LINE_LENGTH, read_data, read_response, read_aborted);
        end
      join
      check_equal("response of the write that a read waited for",
                  64'({write_aborted, write_response}), 64'(OKAY));
      check_equal("response of a read behind a waiting write",
                  64'({read_aborted, read_response}), 64'(OKAY));
      check_equal("read behind a write that waits for its second half", 64'(read_data),
                  64'(value));
    end
  endtask

  static task test_registers();
    logic [15:0] read_only [$];
    logic [15:0] unmapped [$] = '{16'h0034, 16'h0038, 16'h003C, 16'h004C, 16'h005C, 16'h006C,
                                  16'h0084, 16'h0088, 16'h00FC, 16'h0100, 16'h1000, 16'h4000,
                                  16'h7FFC, 16'hE000, 16'hE008, 16'hFFFC};
    logic [3:0]  strobes [$] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};
    logic [31:0] data;
    logic [31:0] status;

    watchdog_cycles = 400000;
    check_reset_values("at reset");
    check_register(ADDR_FLAG_MASK, 32'h0, "at reset");

    // Read-write fields and reserved bits
    write_register(ADDR_THRESHOLD_ALPHA, 32'hFFFF_1234);
    check_register(ADDR_THRESHOLD_ALPHA, 32'h0000_1234);
    write_register(ADDR_THRESHOLD_BETA, 32'h0000_8001);
    check_register(ADDR_THRESHOLD_BETA, 32'h0000_8001);
    write_register(ADDR_THRESHOLD_ZERO, 32'hA5A5_5A5A);
    check_register(ADDR_THRESHOLD_ZERO, 32'h0000_5A5A);
    write_register(ADDR_LINE_LENGTH, 32'hFFFF_FFFF);
    check_register(ADDR_LINE_LENGTH, 32'h000F_FFFF);
    write_register(ADDR_VELOCITY, 32'hA5A5_A5A5);
    check_register(ADDR_VELOCITY, 32'h0005_A5A5);
    write_register(ADDR_REMOTE_LO, 32'hFFFF_FFFF);
    check_register(ADDR_REMOTE_LO, 32'hFFFF_FFFF);
    write_register(ADDR_REMOTE_LO, 32'h5A5A_A5A5);
    check_register(ADDR_REMOTE_LO, 32'h5A5A_A5A5);
    write_register(ADDR_CTRL, 32'hFFFF_FFFE);
    check_register(ADDR_CTRL, 32'h0000_0070);
    write_register(ADDR_CTRL, 32'h0000_0020);
    check_register(ADDR_CTRL, 32'h0000_0020);
    write_register(ADDR_FLAG_MASK, 32'hFFFF_FFFF);
    check_register(ADDR_FLAG_MASK, 32'h0000_0007);
    write_register(ADDR_FLAG_MASK, 32'h0000_0000);
    check_register(ADDR_FLAG_MASK, 32'h0000_0000);

    // REMOTE_HI without a held arrival only stores its value
    write_register(ADDR_REMOTE_HI, 32'hC3C3_3C3C);
    check_register(ADDR_REMOTE_HI, 32'hC3C3_3C3C);
    expect_no_record(2000, "after REMOTE_HI without an arrival");
    check_register(ADDR_STATUS, 32'h0, "after REMOTE_HI without an arrival");
    check_register(ADDR_DE_DISTANCE, 32'h0, "after REMOTE_HI without an arrival");

    // Strobes
    foreach (strobes[index]) begin
      write_register(ADDR_THRESHOLD_ALPHA, 32'h0000_0F0F, SLVERR, strobes[index]);
      write_register(ADDR_REMOTE_LO, 32'h0F0F_0F0F, SLVERR, strobes[index]);
      write_register(ADDR_CTRL, 32'h0000_0051, SLVERR, strobes[index]);
    end
    check_register(ADDR_THRESHOLD_ALPHA, 32'h0000_1234, "after writes with a strobe clear");
    check_register(ADDR_REMOTE_LO, 32'h5A5A_A5A5, "after writes with a strobe clear");
    check_register(ADDR_CTRL, 32'h0000_0020, "after writes with a strobe clear");
    check_register(ADDR_STATUS, 32'h0, "after writes with a strobe clear");

    // Read-only registers
    read_only = '{ADDR_ID, ADDR_LANES, ADDR_STATUS, ADDR_RESULT_LAG, ADDR_SE_DISTANCE,
                  ADDR_DE_DISTANCE, ADDR_BEST_CORR, ADDR_BEST_ENERGY};
    for (int mode = 0; mode < 3; mode++)
      for (int field = 0; field < 3; field++)
        read_only.push_back(arrival_address(mode, field));
    foreach (read_only[index])
      write_register(read_only[index], 32'hFFFF_FFFF, SLVERR);
    check_register(ADDR_ID, ID_VALUE, "after a write");
    check_register(ADDR_LANES, 32'(lanes), "after a write");
    check_register(ADDR_STATUS, 32'h0, "after a write");
    check_results_cleared("after writes to read-only registers");

    // Unmapped addresses
    foreach (unmapped[index]) begin
      read_register(unmapped[index], data, SLVERR);
      check_equal($sformatf("read of unmapped 0x%04h", unmapped[index]), 64'(data), 64'(0));
      write_register(unmapped[index], 32'h1234_5678, SLVERR);
    end

    // Pre-trigger range
    write_register(ADDR_PRETRIGGER, 32'd7, SLVERR);
    check_register(ADDR_PRETRIGGER, 32'd64, "after writing 7");
    write_register(ADDR_PRETRIGGER, 32'd8);
    check_register(ADDR_PRETRIGGER, 32'd8);
    write_register(ADDR_PRETRIGGER, 32'd0, SLVERR);
    check_register(ADDR_PRETRIGGER, 32'd8, "after writing 0");
    write_register(ADDR_PRETRIGGER, 32'd969);
    check_register(ADDR_PRETRIGGER, 32'd969);
    write_register(ADDR_PRETRIGGER, 32'd970, SLVERR);
    check_register(ADDR_PRETRIGGER, 32'd969, "after writing 970");
    write_register(ADDR_PRETRIGGER, 32'd1023, SLVERR);
    check_register(ADDR_PRETRIGGER, 32'd969, "after writing 1023");
    write_register(ADDR_PRETRIGGER, 32'd512);
    check_register(ADDR_PRETRIGGER, 32'd512);

    // Write and read of one register in one cycle
    check_write_then_read(ADDR_THRESHOLD_ALPHA, 32'h0000_4321, 32'h0000_4321);
    check_write_then_read(ADDR_REMOTE_HI, 32'h8765_4321, 32'h8765_4321);
    check_write_then_read(ADDR_PRETRIGGER, 32'd200, 32'd200);
    check_write_then_read(ADDR_PRETRIGGER, 32'd5, 32'd200, SLVERR);
    set_axi_ready(READY_RANDOM);
    for (int index = 0; index < 6; index++) begin
      logic [31:0] value = random32() & 32'h000F_FFFF;
      check_write_then_read(ADDR_LINE_LENGTH, value, value);
    end
    set_axi_ready(READY_HIGH);
    check_skewed_writes();

    // Arming, pre-trigger while armed, disarming
    load_case("quiet");
    configure_case();
    arm_case();
    check_register(ADDR_CTRL, config_words[0] | 32'h1, "while armed");
    write_register(ADDR_PRETRIGGER, 32'd100, SLVERR);
    check_register(ADDR_PRETRIGGER, config_words[4], "after a write while armed");
    start_sets(0, case_sets - 1);
    wait_sets(case_sets);
    repeat (20) @(posedge clk);
    check_register(ADDR_STATUS, 32'h1, "after the quiet sets");
    check_equal("trig_flag after the quiet sets", 64'(trig_flag), 64'(0));
    disarm();
    check_register(ADDR_CTRL, config_words[0], "after disarming");
    check_register(ADDR_STATUS, 32'h0, "after disarming");
    write_register(ADDR_PRETRIGGER, 32'd100);
    check_register(ADDR_PRETRIGGER, 32'd100, "after disarming");
    expect_no_record(100, "in the register run");
  endtask

  // ==========================================================================
  // Record upload and memory test
  // ==========================================================================

  static function logic [31:0] test_pattern(input int ring, input int word, input int half,
                                            input bit invert);
    logic [31:0] value = 32'(word) * 32'h9E37_79B1 ^ {30'(ring), 2'(half)} << 20 ^ 32'(half);
    return invert ? ~value : value;
  endfunction

  static task memory_pass(input bit invert, input int step);
    for (int ring = 0; ring < 3; ring++)
      for (int word = 0; word < 1024; word += step)
        for (int half = 0; half < 2; half++)
          write_register(record_address(ring, word, half), test_pattern(ring, word, half, invert));
    for (int ring = 0; ring < 3; ring++)
      for (int word = 0; word < 1024; word += step)
        for (int half = 0; half < 2; half++)
          check_register(record_address(ring, word, half), test_pattern(ring, word, half, invert),
                         "memory test");
  endtask

  static task test_upload();
    logic [31:0] status;
    bit          reached;
    int          searched;

    watchdog_cycles = 1200000;

    // Memory test on idle rings
    memory_pass(1'b1, 7);
    memory_pass(1'b0, 1);

    // Host writes to capturing rings are refused
    load_case("quiet");
    configure_case();
    arm_case();
    start_sets(0, case_sets - 1);
    wait_sets(40);
    for (int ring = 0; ring < 3; ring++) begin
      write_register(record_address(ring, 500, 0), 32'hDEAD_BEEF, SLVERR);
      write_register(record_address(ring, 1000, 1), 32'hDEAD_BEEF, SLVERR);
    end
    wait_sets(case_sets);
    disarm();
    for (int ring = 0; ring < 3; ring++) begin
      check_register(record_address(ring, 500, 0), test_pattern(ring, 500, 0, 1'b0),
                     "after a write to a capturing ring");
      check_register(record_address(ring, 1000, 1), test_pattern(ring, 1000, 1, 1'b0),
                     "after a write to a capturing ring");
      check_ring_words(ring, 0, QUIET_SETS / 4, 1, QUIET_SETS - 1);
      check_register(record_address(ring, QUIET_SETS / 4, 0),
                     test_pattern(ring, QUIET_SETS / 4, 0, 1'b0), "beyond the quiet record");
    end

    // Host writes to the ring under search are refused, reads are served
    load_case("abc_fault");
    searched = search_stronger();
    configure_case();
    arm_case();
    start_sets(0, case_sets - 1);
    wait_sets(freeze_sample() + 1);
    wait_status_bit(STATUS_SEARCHING, 1'b1, 200, reached);
    if (!reached)
      fail("STATUS SEARCHING not seen after the freeze");
    write_register(record_address(searched, 3, 0), 32'hDEAD_BEEF, SLVERR);
    write_register(record_address(searched, 700, 1), 32'hDEAD_BEEF, SLVERR);
    write_register(ADDR_CTRL, config_words[0] | 32'h1, SLVERR);
    write_register(ADDR_PRETRIGGER, 32'd100, SLVERR);
    check_ring_words(searched, 600, 24, 1, freeze_sample());
    read_status(status);
    check_equal("STATUS SEARCHING after the refused writes", 64'(status[STATUS_SEARCHING]),
                64'(1));
    check_equal("STATUS ARMED, TRIGGERED, FROZEN and DONE during the search",
                64'({status[STATUS_DONE], status[STATUS_FROZEN], status[STATUS_TRIGGERED],
                     status[STATUS_ARMED]}), 64'b0110);
    check_equal("STATUS CROSSED and TRIGGER_MODE during the search", 64'(status[15:11]),
                64'({2'(trigger_mode()), crossed_modes()}));
    check_register(ADDR_CTRL, config_words[0], "during the search");
    check_fault_record(1'b1);
    wait_sets(case_sets);
    check_results(1'b0);
    check_register(ADDR_PRETRIGGER, config_words[4], "after a write during the search");

    // Whole record upload
    for (int ring = 0; ring < 3; ring++)
      check_ring_words(ring, 0, 1024, 1, freeze_sample());

    // The idle ring takes writes again
    write_register(record_address(searched, 3, 0), 32'h1357_9BDF);
    check_register(record_address(searched, 3, 0), 32'h1357_9BDF, "after the search");
  endtask

  // ==========================================================================
  // Trip flag mask
  // ==========================================================================

  // Flags that the loaded case has set in the core by now
  static function logic [2:0] flags_set();
    logic [2:0] flags = '0;

    for (int mode = 0; mode < 3; mode++)
      if (crossing_sample(mode) >= 0 && crossing_sample(mode) < sets_seen &&
          cycle - smp_seen_cycle[crossing_sample(mode)] >= 7)
        flags[mode] = 1'b1;
    return flags;
  endfunction

  // From the response on, trig_flag must show core_flags through the new mask
  static task write_mask(input logic [2:0] value, input logic [2:0] core_flags,
                         input string context_text);
    logic [2:0] shown = core_flags & ~value;

    write_register(ADDR_FLAG_MASK, 32'(value));
    check_equal($sformatf("trig_flag after FLAG_MASK 0x%0h %s", value, context_text),
                64'(trig_flag), 64'(shown));
  endtask

  static task check_mask_register();
    logic [3:0] strobes [$] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};

    check_register(ADDR_FLAG_MASK, 32'h0, "at reset");
    write_register(ADDR_FLAG_MASK, 32'hFFFF_FFFF);
    check_register(ADDR_FLAG_MASK, 32'h7, "after writing all ones");
    write_register(ADDR_FLAG_MASK, 32'hFFFF_FFF8);
    check_register(ADDR_FLAG_MASK, 32'h0, "after writing the reserved bits");
    write_register(ADDR_FLAG_MASK, 32'h5);
    foreach (strobes[index])
      write_register(ADDR_FLAG_MASK, 32'h2, SLVERR, strobes[index]);
    check_register(ADDR_FLAG_MASK, 32'h5, "after writes with a strobe clear");
    check_write_then_read(ADDR_FLAG_MASK, 32'h3, 32'h3);
    write_register(ADDR_FLAG_MASK, 32'h0);
  endtask

  // The trigger mode is masked before arming, cleared and masked again while
  // armed, and shown and hidden while its flag is set, in the capture, in
  // the search and after the case. It must still trigger, and every record
  // and result must match the case files.
  static task run_masked_case(input string name);
    logic [2:0]  left = flags_set();
    logic [2:0]  own;
    logic [2:0]  shown;
    logic [31:0] status;
    int          mode;
    int          crossing;
    bit          reached;

    load_case(name);
    mode     = trigger_mode();
    own      = 3'(1 << mode);
    crossing = crossing_sample(mode);
    configure_case();

    // Before arming
    write_mask(3'b000, left, {"before arming for ", name});
    write_mask(own, left, {"before arming for ", name});
    arm_case();
    check_register(ADDR_FLAG_MASK, 32'(own), {"after arming for ", name});

    // Armed, before the crossing
    start_sets(0, case_sets - 1);
    filler_on = 1'b1;
    wait_sets(crossing / 2);
    write_mask(3'b000, 3'b000, {"while armed for ", name});
    write_mask(own, 3'b000, {"while armed for ", name});

    // Crossing behind the mask
    wait_sets(crossing + 2);
    check_equal($sformatf("trig_flag[%0d] after its crossing behind the mask (%s)", mode, name),
                64'(trig_flag[mode]), 64'(0));
    read_status(status);
    check_equal($sformatf("STATUS ARMED, TRIGGERED and CROSSED of the masked mode (%s)", name),
                64'({status[11 + mode], status[STATUS_TRIGGERED], status[STATUS_ARMED]}),
                64'b111);
    check_equal($sformatf("STATUS TRIGGER_MODE with the mode masked (%s)", name),
                64'(status[15:14]), 64'(mode));

    // Capture with the flag set
    write_mask(3'b000, flags_set(), {"in the capture of ", name});
    write_mask(own, flags_set(), {"in the capture of ", name});
    write_register(ADDR_FLAG_MASK, 32'h0, SLVERR, 4'h7);
    shown = flags_set() & ~own;
    check_equal($sformatf("trig_flag after a refused FLAG_MASK write (%s)", name),
                64'(trig_flag), 64'(shown));
    write_mask(3'b000, flags_set(), {"in the capture of ", name});
    write_mask(own, flags_set(), {"in the capture of ", name});

    // Search
    wait_sets(freeze_sample() + 1);
    wait_status_bit(STATUS_SEARCHING, 1'b1, 200, reached);
    if (!reached)
      fail($sformatf("STATUS SEARCHING not seen after the freeze (%s)", name));
    write_mask(3'b111, flags_set(), {"during the search of ", name});
    write_mask(own, flags_set(), {"during the search of ", name});
    check_register(ADDR_FLAG_MASK, 32'(own), {"during the search of ", name});
    finish_case(1'b1);

    // The flag stays set until the next arming
    write_mask(3'b000, crossed_modes(), {"after ", name});
  endtask

  // A write that sets the trigger mode's mask is placed against the rise of
  // its flag. One taken after the rise gives the delay from the taking edge
  // to the port. The next are placed so that the mask changes one cycle
  // before the rise, with it and one cycle after it, and the flag must show
  // for 0, 0 and 1 cycles. The trigger is taken as usual every time.
  static task run_mask_at_flag(input string name);
    logic [1:0]  response;
    logic [31:0] unused;
    logic [31:0] status;
    logic [2:0]  own;
    longint      taken;
    longint      flag_cycle;
    int          set;
    int          mode;
    int          delay;
    int          offset;
    int          shown;
    int          expected_shown;
    bit          met;

    load_case(name);
    set   = trigger_sample();
    mode  = trigger_mode();
    own   = 3'(1 << mode);
    delay = 0;
    met   = 1'b0;
    configure_case();

    for (int step = 0; step < 4; step++) begin
      arm_case();
      start_sets(0, set + 4);
      place_transfer(set, 7, step == 0 ? -4 : delay + 2 - step, 1'b1, 32'(own), response, unused,
                     taken, ADDR_FLAG_MASK);
      wait_sets(set + 5);
      flag_cycle = smp_seen_cycle[set] + 7;
      offset     = int'(flag_cycle - taken);
      shown      = flag_shown_cycle[mode] >= flag_cycle ? int'(mask_new_seen - flag_cycle) : 0;
      $display("FLAG_MASK write taken %0d cycles before the flag, answered after %0d cycles, %s",
               offset, mask_answer - taken, $sformatf("flag shown for %0d cycles", shown));
      check_equal($sformatf("response of FLAG_MASK written %0d cycles before the flag", offset),
                  64'(response), 64'(OKAY));

      if (step == 0) begin
        delay = int'(mask_new_seen - taken);
        check_equal("flag shown up to the mask change after it",
                    64'({flag_shown_cycle[mode] == flag_cycle, mask_old_seen == mask_new_seen - 1}),
                    64'b11);
        $display("FLAG_MASK reaches trig_flag %0d cycles after the edge that takes the write",
                 delay);
        if (mask_new_seen < taken || delay > 40) begin
          fail("no change of trig_flag seen after a FLAG_MASK write, so no write can be placed");
          disarm();
          return;
        end
      end else begin
        expected_shown = offset < delay ? delay - offset : 0;
        check_equal($sformatf("cycles of the flag with FLAG_MASK written %0d cycles before it",
                              offset), 64'(shown), 64'(expected_shown));
        met |= offset == delay;
      end

      status = '0;
      status[STATUS_ARMED]     = 1'b1;
      status[STATUS_TRIGGERED] = 1'b1;
      status[STATUS_ARRIVAL]   = 1'b1;
      status[11 + mode]        = 1'b1;
      status[15:14]            = 2'(mode);
      check_register(ADDR_STATUS, status,
                     $sformatf("with FLAG_MASK written %0d cycles before the flag", offset));
      check_register(arrival_address(mode, 0), expect_words[8 + mode][31:0], case_name);
      check_register(arrival_address(mode, 1), expect_words[8 + mode][63:32], case_name);
      check_register(arrival_address(mode, 2), frac_register(mode), case_name);
      disarm();
      write_mask(3'b000, own, "after disarming");
    end
    check_equal("FLAG_MASK write that changes the mask with the rise of the flag", 64'(met),
                64'(1));
  endtask

  // A core reset clears FLAG_MASK with the flags, and the next crossings
  // show at the port again. An AXI reset leaves the mask as it is.
  static task run_mask_over_resets(input string name);
    logic [2:0] shown;
    int         last;

    load_case(name);
    configure_case();
    arm_case();
    start_sets(0, trigger_sample() + 4);
    wait_sets(trigger_sample() + 5);
    write_mask(3'b111, flags_set(), "before a core reset");

    go_to_phase(0);
    rst_n = 1'b0;
    repeat (24) @(posedge aclk);
    go_to_phase(2);
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
    check_equal("trig_flag after a core reset with the flags masked", 64'(trig_flag), 64'(0));
    check_register(ADDR_FLAG_MASK, 32'h0, "after a core reset");
    check_register(ADDR_STATUS, 32'h0, "after a core reset with the flags masked");

    configure_case();
    arm_case();
    last = last_crossing();
    start_sets(0, last + 4);
    wait_sets(last + 5);
    check_equal("trig_flag at the crossings after a core reset", 64'(trig_flag),
                64'(crossed_modes()));

    write_mask(3'b010, crossed_modes(), "before an AXI reset");
    go_to_phase(0);
    aresetn = 1'b0;
    repeat (5) @(posedge aclk);
    go_to_phase(1);
    aresetn = 1'b1;
    repeat (8) @(posedge aclk);
    check_register(ADDR_FLAG_MASK, 32'h2, "after an AXI reset");
    shown = crossed_modes() & 3'b101;
    check_equal("trig_flag after an AXI reset", 64'(trig_flag), 64'(shown));
    write_mask(3'b000, crossed_modes(), "after an AXI reset");
    disarm();
  endtask

  static task test_flag_mask();
    watchdog_cycles = 700000;
    check_mask_register();
    run_masked_case("ag_fault");
    run_masked_case("bc_fault");
    run_masked_case("zero_trigger");
    run_mask_at_flag("pretrig_8");
    run_mask_over_resets("pretrig_8");
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  static task run();
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    load_quiet();
    initial_reset();
    read_lanes();
    $display("run %s, period %0.3f ns, LANES %0d", test_name, period_ns, lanes);

    case (test_name)
      "workload":     test_workload();
      "faults":       test_faults();
      "ties":         test_ties();
      "pretrigger":   test_pretrigger();
      "lanes":        test_lanes();
      "backpressure": test_backpressure();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "registers":    test_registers();
      "upload":       test_upload();
      "flag_mask":    test_flag_mask();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // The reset scramble check ends the reset runs with a whole case
    begin : final_case
      string name;
      if ($value$plusargs("final_case=%s", name))
        run_case(name);
    end

    finish_run();
  endtask
