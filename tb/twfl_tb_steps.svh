// ============================================================================
// twfl_tb_steps.svh : bench procedures shared by the runs
// ============================================================================

  // ==========================================================================
  // Checks
  // ==========================================================================

  static function void check_equal(input string what, input logic [63:0] seen,
                                   input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    else
      pass_check();
  endfunction

  static task finish_run();
    if (fail_count == 0)
      check_records_drained();
    $display("checks %0d, failures %0d, cycles %0d", check_count, fail_count, cycle);
    if (fail_count == 0 && check_count > 0)
      $display("BENCH PASS");
    else if (fail_count == 0)
      $display("BENCH FAIL no check ran");
    else
      $display("BENCH FAIL %0d failures", fail_count);
    $finish;
  endtask

  // ==========================================================================
  // Ready drivers
  // ==========================================================================

  static task set_axi_ready(input int mode);
    bready_mode = mode;
    rready_mode = mode;
  endtask

  // ==========================================================================
  // Master
  // ==========================================================================

  static task axi_write(input logic [15:0] address, input logic [31:0] data,
                        input logic [3:0] strobes, output logic [1:0] response,
                        output bit aborted);
    write_address      = address;
    write_address_done = 1'b0;
    write_data_done    = 1'b0;
    write_waited       = 0;
    write_aborted      = 1'b0;
    write_result       = 2'bxx;
    s_axi_awaddr  <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= strobes;
    s_axi_wvalid  <= 1'b1;
    write_state = 1;
    wait (write_state == 0);
    response = write_result;
    aborted  = write_aborted;
  endtask

  // Address and data raised on their own aclk edges, so that either may come
  // first
  static task axi_write_skewed(input logic [15:0] address, input logic [31:0] data,
                               input int address_wait, input int data_wait,
                               output logic [1:0] response, output bit aborted);
    write_address      = address;
    write_address_done = 1'b0;
    write_data_done    = 1'b0;
    write_waited       = 0;
    write_aborted      = 1'b0;
    write_result       = 2'bxx;
    s_axi_awaddr <= address;
    s_axi_wdata  <= data;
    s_axi_wstrb  <= 4'hF;
    write_state = 1;
    fork
      begin
        repeat (address_wait) @(posedge aclk);
        s_axi_awvalid <= 1'b1;
      end
      begin
        repeat (data_wait) @(posedge aclk);
        s_axi_wvalid <= 1'b1;
      end
    join
    wait (write_state == 0);
    response = write_result;
    aborted  = write_aborted;
  endtask

  static task axi_read(input logic [15:0] address, output logic [31:0] data,
                       output logic [1:0] response, output bit aborted);
    read_address  = address;
    read_waited   = 0;
    read_aborted  = 1'b0;
    read_data     = 'x;
    read_result   = 2'bxx;
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    read_state = 1;
    wait (read_state == 0);
    data     = read_data;
    response = read_result;
    aborted  = read_aborted;
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================

  static task write_register(input logic [15:0] address, input logic [31:0] data,
                             input logic [1:0] expected = OKAY,
                             input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    bit         aborted;

    axi_write(address, data, strobes, response, aborted);
    if (aborted)
      fail($sformatf("write of 0x%08h to %s aborted", data, register_name(address)));
    else if (response !== expected)
      fail($sformatf("write of 0x%08h to %s (strobes %b): response %0d, expected %0d",
                     data, register_name(address), strobes, response, expected));
    else
      pass_check();
  endtask

  static task read_register(input logic [15:0] address, output logic [31:0] data,
                            input logic [1:0] expected = OKAY);
    logic [1:0] response;
    bit         aborted;

    axi_read(address, data, response, aborted);
    if (aborted)
      fail($sformatf("read of %s aborted", register_name(address)));
    else if (response !== expected)
      fail($sformatf("read of %s: response %0d, expected %0d",
                     register_name(address), response, expected));
    else
      pass_check();
  endtask

  static task check_register(input logic [15:0] address, input logic [31:0] expected,
                             input string context_text = "");
    logic [31:0] data;

    read_register(address, data);
    check_equal($sformatf("%s%s%s", register_name(address),
                          context_text == "" ? "" : " ", context_text), data, expected);
  endtask

  static task read_status(output logic [31:0] status);
    read_register(ADDR_STATUS, status);
  endtask

  // ==========================================================================
  // Record queue
  // ==========================================================================

  static task wait_record(input longint limit_cycles, input string what,
                          output logic [255:0] words, output int length,
                          output longint shown_cycle, output bit arrived);
    longint deadline = cycle + limit_cycles;

    arrived = 1'b0;
    while (record_words.size() == 0 && cycle < deadline)
      @(posedge clk);
    if (record_words.size() == 0) begin
      fail($sformatf("no %s record within %0d cycles", what, limit_cycles));
      return;
    end
    words       = record_words.pop_front();
    length      = record_lengths.pop_front();
    shown_cycle = record_first_cycles.pop_front();
    arrived     = 1'b1;
  endtask

  static task check_records_drained();
    while (record_words.size() != 0) begin
      logic [255:0] words;
      words = record_words.pop_front();
      void'(record_lengths.pop_front());
      void'(record_first_cycles.pop_front());
      fail($sformatf("unexpected record, word 0 0x%016h", words[63:0]));
    end
  endtask

  static task expect_no_record(input longint cycles_to_wait, input string what);
    repeat (cycles_to_wait) @(posedge clk);
    if (record_words.size() != 0 || stream_position != 0 || first_shown)
      fail($sformatf("record on the event stream %s", what));
    else
      pass_check();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  static task load_case(input string name);
    case_name = name;
    $readmemh({CASE_FOLDER, name, ".cfg"}, config_words);
    $readmemh({CASE_FOLDER, name, ".exp"}, expect_words);
    case_sets = int'(config_words[10]);
    if (case_sets < 1 || case_sets > MAX_SETS) begin
      fail($sformatf("case %s has %0d sample sets", name, case_sets));
      case_sets = 1;
    end
    $readmemh({CASE_FOLDER, name, ".stim"}, stim_words, 0, case_sets - 1);
    $readmemh({CASE_FOLDER, name, ".modes"}, mode_words, 0, case_sets - 1);
  endtask

  static task load_quiet();
    $readmemh({CASE_FOLDER, "quiet.stim"}, quiet_words, 0, QUIET_SETS - 1);
  endtask

  // Fields of the expected results
  static function int crossing_sample(input int mode);
    logic [15:0] field = expect_words[0][16 * mode +: 16];
    return field == 16'hFFFF ? -1 : int'(field);
  endfunction

  static function int trigger_sample();
    return expect_words[1][15:0] == 16'hFFFF ? -1 : int'(expect_words[1][15:0]);
  endfunction

  static function int freeze_sample();
    return expect_words[1][31:16] == 16'hFFFF ? -1 : int'(expect_words[1][31:16]);
  endfunction

  static function int trigger_mode();
    return int'(expect_words[1][33:32]);
  endfunction

  static function logic [2:0] crossed_modes();
    return expect_words[1][36:34];
  endfunction

  static function logic [31:0] frac_register(input int mode);
    return {{23{expect_words[11][16 * mode + 8]}}, expect_words[11][16 * mode +: 9]};
  endfunction

  static function bit search_found();
    return expect_words[12][0];
  endfunction

  static function bit search_stronger();
    return expect_words[12][1];
  endfunction

  static function bit double_ended_case();
    return config_words[9][0];
  endfunction

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  static task start_sets(input int first, input int last);
    send_next = first;
    send_last = last;
  endtask

  static task wait_sets(input int count);
    while (sets_seen < count)
      @(posedge clk);
  endtask

  static task stop_filler();
    filler_on = 1'b0;
    repeat (3) @(posedge clk);
  endtask

  // ==========================================================================
  // Configuration and arming
  // ==========================================================================

  static task configure_case();
    write_register(ADDR_THRESHOLD_ALPHA, config_words[1]);
    write_register(ADDR_THRESHOLD_BETA,  config_words[2]);
    write_register(ADDR_THRESHOLD_ZERO,  config_words[3]);
    write_register(ADDR_PRETRIGGER,      config_words[4]);
    write_register(ADDR_LINE_LENGTH,     config_words[5]);
    write_register(ADDR_VELOCITY,        config_words[6]);
  endtask

  // The sample driver must be idle, so that set 0 of the case is the first
  // set after arming.
  static task arm_case(input bit check_status = 1'b1);
    logic [31:0] status;

    stop_filler();
    arm_window = 1'b1;
    case_live  = 1'b0;
    sets_seen  = 0;
    for (int mode = 0; mode < 3; mode++) begin
      flag_sample[mode] = crossing_sample(mode);
      flag_risen[mode]  = 1'b0;
    end
    write_register(ADDR_CTRL, config_words[0] | 32'h1);
    repeat (8) @(posedge clk);
    check_equal("trig_flag after arming", 64'(trig_flag), 64'(0));
    arm_window = 1'b0;
    case_live  = 1'b1;
    if (check_status) begin
      read_status(status);
      check_equal($sformatf("STATUS after arming (%s)", case_name), 64'(status), 64'h1);
      check_results_cleared({"after arming for ", case_name});
    end
  endtask

  static task disarm();
    arm_window = 1'b1;
    write_register(ADDR_CTRL, config_words[0] & ~32'h1);
    repeat (4) @(posedge clk);
    arm_window = 1'b0;
  endtask

  // ==========================================================================
  // Expected values
  // ==========================================================================

  static function logic [63:0] trigger_local_time();
    int          mode = trigger_mode();
    logic [63:0] tod  = expect_words[8 + mode];
    logic [63:0] frac = {{55{expect_words[11][16 * mode + 8]}}, expect_words[11][16 * mode +: 9]};
    return tod * 64'd256 + frac * 64'd250;
  endfunction

  // Double-ended distance, written from the arithmetic section of the
  // specification so that the bench can check remote times of its own.
  static function void double_ended_expect(input logic [63:0] remote,
                                           input logic [19:0] length,
                                           output logic [63:0] word0,
                                           output logic [63:0] word1);
    longint     limit       = 64'sd1 <<< 40;
    longint     line_length = longint'(length);
    longint     velocity    = longint'(config_words[6][19:0]);
    longint     delta       = longint'(trigger_local_time() - remote);
    longint     position;
    logic [19:0] distance;
    bit          out_of_line;

    if (delta < -limit)
      delta = -limit;
    else if (delta > limit)
      delta = limit;
    position = (line_length <<< 28) + velocity * delta;
    position = (position + (64'sd1 <<< 28) - (position < 0 ? 64'sd1 : 64'sd0)) >>> 29;
    if (position < 0) begin
      distance    = 20'd0;
      out_of_line = 1'b1;
    end else if (position > line_length) begin
      distance    = line_length[19:0];
      out_of_line = 1'b1;
    end else begin
      distance    = position[19:0];
      out_of_line = 1'b0;
    end
    word0 = {TYPE_DOUBLE, 16'd0, 7'd0, out_of_line, 12'd0, distance};
    word1 = delta;
  endfunction

  // Sample held at a ring index once set last_set was written
  static function bit ring_expect(input int ring, input int index, input int last_set,
                                  output logic [15:0] sample);
    int set = last_set - ((last_set - index) % RING_SAMPLES + RING_SAMPLES) % RING_SAMPLES;
    sample = '0;
    if (set < 0)
      return 1'b0;
    sample = mode_words[set][16 * ring +: 16];
    return 1'b1;
  endfunction

  // ==========================================================================
  // Record and result checks
  // ==========================================================================

  static function void check_record_words(input string what, input logic [255:0] seen,
                                          input int length, input logic [63:0] expected [4],
                                          input int expected_length);
    bit good = (length == expected_length);

    for (int word = 0; word < expected_length; word++) begin
      logic [63:0] mask = word == 0 ? SEQUENCE_MASK : '1;
      if ((seen[64 * word +: 64] & mask) !== (expected[word] & mask))
        good = 1'b0;
    end
    if (good) begin
      pass_check();
      return;
    end
    for (int word = 0; word < expected_length; word++)
      $display("  %s word %0d: expected 0x%016h, seen 0x%016h", what, word, expected[word],
               seen[64 * word +: 64]);
    fail($sformatf("%s record of case %s differs (length %0d)", what, case_name, length));
  endfunction

  static task check_fault_record(input bit measure);
    logic [255:0] words;
    logic [63:0]  expected [4];
    int           length;
    longint       shown;
    bit           arrived;
    int           freeze   = freeze_sample();
    longint       limit    = 98304 / lanes + 208;
    longint       deadline;

    wait_sets(freeze + 1);
    deadline = limit + 4000 - (cycle - smp_seen_cycle[freeze]);
    if (deadline < 2000)
      deadline = 2000;
    wait_record(deadline, $sformatf("fault (%s)", case_name), words, length, shown, arrived);
    if (!arrived)
      return;
    for (int word = 0; word < 4; word++)
      expected[word] = expect_words[2 + word];
    check_record_words("fault", words, length, expected, 4);

    if (measure) begin
      longint search = shown - smp_seen_cycle[freeze];
      $display("case %s: search %0d cycles, limit %0d", case_name, search, limit);
      if (int'(search) > search_cycles_max)
        search_cycles_max = int'(search);
      if (search > limit)
        fail($sformatf("search of case %s took %0d cycles, limit %0d", case_name, search,
                       limit));
      else
        pass_check();
    end
  endtask

  static task check_arrivals();
    for (int mode = 0; mode < 3; mode++) begin
      check_register(arrival_address(mode, 0), expect_words[8 + mode][31:0], case_name);
      check_register(arrival_address(mode, 1), expect_words[8 + mode][63:32], case_name);
      check_register(arrival_address(mode, 2), frac_register(mode), case_name);
    end
  endtask

  static function logic [31:0] expected_status(input bit double_ended);
    logic [31:0] status = '0;
    bit          triggered = trigger_sample() >= 0;

    status[STATUS_TRIGGERED]   = triggered;
    status[STATUS_FROZEN]      = triggered;
    status[STATUS_DONE]        = triggered;
    status[STATUS_FOUND]       = triggered && search_found();
    status[STATUS_STRONGER]    = triggered && search_stronger();
    status[STATUS_ARRIVAL]     = triggered;
    status[STATUS_DE_DONE]     = double_ended;
    status[STATUS_OUT_OF_LINE] = double_ended && expect_words[12][54];
    status[13:11]              = crossed_modes();
    status[15:14]              = triggered ? 2'(trigger_mode()) : 2'd0;
    return status;
  endfunction

  static task check_results(input bit double_ended);
    logic [31:0] de_value = double_ended ?
        {expect_words[12][54], 11'd0, expect_words[12][53:34]} : 32'd0;

    check_register(ADDR_STATUS, expected_status(double_ended), case_name);
    check_register(ADDR_CTRL, config_words[0] & ~32'h1, case_name);
    check_arrivals();
    check_register(ADDR_RESULT_LAG, {20'd0, expect_words[12][13:2]}, case_name);
    check_register(ADDR_SE_DISTANCE, {12'd0, expect_words[12][33:14]}, case_name);
    check_register(ADDR_DE_DISTANCE, de_value, case_name);
    check_register(ADDR_BEST_CORR, {{3{expect_words[13][28]}}, expect_words[13][28:0]},
                   case_name);
    check_register(ADDR_BEST_ENERGY, {4'd0, expect_words[13][59:32]}, case_name);
  endtask

  static task check_double_ended_record(input logic [63:0] remote, input string what,
                                         input logic [19:0] line_length);
    logic [255:0] words;
    logic [63:0]  expected [4];
    int           length;
    longint       shown;
    bit           arrived;

    double_ended_expect(remote, line_length, expected[0], expected[1]);
    expected[2] = '0;
    expected[3] = '0;
    wait_record(20000, what, words, length, shown, arrived);
    if (arrived)
      check_record_words(what, words, length, expected, 2);
  endtask

  static task write_remote(input logic [63:0] remote);
    write_register(ADDR_REMOTE_LO, remote[31:0]);
    write_register(ADDR_REMOTE_HI, remote[63:32]);
  endtask

  static task run_double_ended();
    logic [63:0] remote = {config_words[8], config_words[7]};
    logic [63:0] word0;
    logic [63:0] word1;

    if (!double_ended_case())
      return;

    // Bench arithmetic against the case file
    double_ended_expect(remote, config_words[5][19:0], word0, word1);
    check_equal($sformatf("bench double-ended word 0 against %s.exp", case_name),
                word0 & SEQUENCE_MASK, expect_words[6] & SEQUENCE_MASK);
    check_equal($sformatf("bench double-ended word 1 against %s.exp", case_name), word1,
                expect_words[7]);

    write_remote(remote);
    check_double_ended_record(remote, $sformatf("double-ended (%s)", case_name),
                              config_words[5][19:0]);
    check_register(ADDR_STATUS, expected_status(1'b1), {case_name, " after REMOTE_HI"});
    check_register(ADDR_DE_DISTANCE,
                   {expect_words[12][54], 11'd0, expect_words[12][53:34]}, case_name);
  endtask

  // ==========================================================================
  // Record upload
  // ==========================================================================

  static task check_ring_words(input int ring, input int first_word, input int words,
                               input int step, input int last_set);
    for (int word = first_word; word < first_word + words * step; word += step) begin
      logic [63:0] expected;
      logic [63:0] seen;
      bit          known = 1'b1;

      for (int lane = 0; lane < 4; lane++) begin
        logic [15:0] sample;
        known &= ring_expect(ring, 4 * word + lane, last_set, sample);
        expected[16 * lane +: 16] = sample;
      end
      if (!known)
        continue;
      read_register(record_address(ring, word, 0), seen[31:0]);
      read_register(record_address(ring, word, 1), seen[63:32]);
      check_equal($sformatf("ring %0d word %0d (%s)", ring, word, case_name), seen, expected);
    end
  endtask

  // ==========================================================================
  // Whole case
  // ==========================================================================

  static task finish_case(input bit measure);
    logic [2:0] shown;

    if (trigger_sample() < 0) begin
      wait_sets(case_sets);
      repeat (12) @(posedge clk);
      check_register(ADDR_STATUS, 32'h1, {case_name, " without a trigger"});
      disarm();
      return;
    end
    check_fault_record(measure);
    wait_sets(case_sets);
    shown = crossed_modes() & ~mask_value;
    check_equal($sformatf("trig_flag after the search (%s)", case_name), 64'(trig_flag),
                64'(shown));
    check_results(1'b0);
    run_double_ended();
  endtask

  static task run_case(input string name, input bit measure = 1'b1);
    load_case(name);
    configure_case();
    arm_case();
    start_sets(0, case_sets - 1);
    filler_on = filler_after_case;
    finish_case(measure);
  endtask
