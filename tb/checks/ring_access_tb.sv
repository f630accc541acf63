// ============================================================================
// ring_access_tb.sv : record reads during capture and search
// ============================================================================

`timescale 1ns/1ps

module ring_access_tb;

  // ==========================================================================
  // Figures of the product
  // ==========================================================================

`ifdef TWFL_COMPACT
  localparam int SEARCH_CYCLES   = 12407;
  localparam int WAIT_LIMIT      = 12;
  localparam int TEMPLATE_READS  = 9;
  localparam int TEMPLATE_OFFSET [TEMPLATE_READS] = '{0, 2, 4, 6, 8, 12, 14, 16, 18};
`else
  localparam int SEARCH_CYCLES   = 12402;
  localparam int WAIT_LIMIT      = 16;
  localparam int TEMPLATE_READS  = 9;
  localparam int TEMPLATE_OFFSET [TEMPLATE_READS] = '{0, 2, 4, 6, 8, 10, 12, 14, 16};
`endif

  localparam int TEMPLATE_SPAN = 24;

  // ==========================================================================
  // Run options
  // ==========================================================================

  localparam string CASE_FOLDER  = "tests/cases/";
  localparam int    MAX_SETS     = 4608;
  localparam int    RING_SAMPLES = 4096;
  localparam int    RING_WORDS   = 1024;
  localparam int    SET_SPACING  = 29;

  // Capture reads fall on sets that the capture of ag_fault does not
  // overwrite before its freeze. Each read takes two to five sets.
  localparam string CAPTURE_CASE      = "ag_fault";
  localparam int    RELATIVE_LOW      = -15;
  localparam int    RELATIVE_HIGH     = 15;
  localparam int    CAPTURE_FIRST_SET = 1100;
  localparam int    CAPTURE_LAST_SET  = CAPTURE_FIRST_SET + 15 * (RELATIVE_HIGH - RELATIVE_LOW + 1);

  // Ring and offset of the first read of each placed search, counted from
  // the first search read at that ring. Offset -1 is the cycle before the
  // first template read, -2 meets the capture write of the freeze set, and
  // -3 puts that write into the cycle after the read.
  localparam int SEARCHES = 5;

  string search_cases [SEARCHES] = '{"directed/stream_t0", "directed/stream_t1",
                                     "directed/stream_t2", "directed/stream_t3",
                                     "directed/stream_t0"};
  int    first_ring   [SEARCHES] = '{0, 1, 0, 1, 0};
  int    first_offset [SEARCHES] = '{-1, -1, 0, -2, -3};

  real   period_ns = 7.69;

  initial
    void'($value$plusargs("period_ns=%f", period_ns));

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  initial begin
    #1;
    forever begin
      #(period_ns / 2.0);
      clk  = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk  = 1'b0;
    end
  end

  // A process woken by a clk edge reads the number of that edge from cycle
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_n     = 1'b0;
  logic         aresetn   = 1'b0;
  logic         smp_valid = 1'b0;
  logic [15:0]  smp_ia    = '0;
  logic [15:0]  smp_ib    = '0;
  logic [15:0]  smp_ic    = '0;
  logic [63:0]  tod_ns    = '0;
  wire  [2:0]   trig_flag;
  wire          evt_valid;
  wire          evt_last;
  wire  [63:0]  evt_data;

  logic [15:0]  s_axi_awaddr  = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata   = '0;
  logic [3:0]   s_axi_wstrb   = 4'hF;
  logic         s_axi_wvalid  = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic [15:0]  s_axi_araddr  = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  wire  [7:0]   scan_out;

  twfl dut (
    .smp_valid     (smp_valid),
    .smp_ia        (smp_ia),
    .smp_ib        (smp_ib),
    .smp_ic        (smp_ic),
    .tod_ns        (tod_ns),
    .trig_flag     (trig_flag),
    .clk           (clk),
    .rst_n         (rst_n),
    .evt_valid     (evt_valid),
    .evt_last      (evt_last),
    .evt_data      (evt_data),
    .evt_ready     (1'b1),
    .aclk          (aclk),
    .aresetn       (aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Ring probes
  // ==========================================================================

  // The bench reads the arbitration of each ring, which no port shows
  wire [2:0] ring_capture    = {dut.u_ring_zero.capture,    dut.u_ring_beta.capture,
                                dut.u_ring_alpha.capture};
  wire [2:0] ring_host_valid = {dut.u_ring_zero.host_valid, dut.u_ring_beta.host_valid,
                                dut.u_ring_alpha.host_valid};
  wire [2:0] ring_host_grant = {dut.u_ring_zero.host_grant, dut.u_ring_beta.host_grant,
                                dut.u_ring_alpha.host_grant};
  wire [1:0] ring_search     = {dut.u_ring_beta.search_rd,  dut.u_ring_alpha.search_rd};

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int fail_count  = 0;
  int check_count = 0;

  function automatic void fail(input string reason);
    fail_count++;
    $display("RING FAIL at cycle %0d: %s", cycle, reason);
    $error("%s", reason);
  endfunction

  function automatic void check_equal(input string what, input logic [63:0] seen,
                                      input logic [63:0] expected);
    if (seen !== expected)
      fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, expected, seen));
    else
      check_count++;
  endfunction

  always @(posedge clk) begin
    if (cycle == 2_000_000) begin
      fail("watchdog");
      $finish;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [31:0]  config_words [0:10];
  logic [63:0]  expect_words [0:13];
  logic [111:0] stim_words   [0:MAX_SETS-1];
  logic [47:0]  mode_words   [0:MAX_SETS-1];
  string        case_name;
  int           case_sets;

  task automatic load_case(input string name);
    case_name = name;
    $readmemh({CASE_FOLDER, name, ".cfg"}, config_words);
    $readmemh({CASE_FOLDER, name, ".exp"}, expect_words);
    case_sets = int'(config_words[10]);
    $readmemh({CASE_FOLDER, name, ".stim"}, stim_words, 0, case_sets - 1);
    $readmemh({CASE_FOLDER, name, ".modes"}, mode_words, 0, case_sets - 1);
  endtask

  function automatic int freeze_set();
    return int'(expect_words[1][31:16]);
  endfunction

  // Sample of the frozen record at a ring index
  function automatic logic [15:0] frozen_sample(input int ring, input int index);
    int last = freeze_set();
    int set  = last - ((last - index) % RING_SAMPLES + RING_SAMPLES) % RING_SAMPLES;
    return mode_words[set][16 * ring +: 16];
  endfunction

  // Value written into the capture read window before arming
  function automatic logic [15:0] fill_sample(input int ring, input int index);
    return {2'b10, 2'(ring), 12'(index)};
  endfunction

  // ==========================================================================
  // Sample driver
  // ==========================================================================

  int     send_next   = 0;
  int     send_last   = -1;
  longint next_edge   = 0;
  int     extra_set   = -1;
  int     extra_cycle = 0;
  longint set_edge [0:MAX_SETS-1];

  // Set s is taken by the design at edge set_edge[s]
  always @(posedge clk) begin
    smp_valid <= 1'b0;
    if (send_next <= send_last && cycle >= next_edge) begin
      {smp_ia, smp_ib, smp_ic, tod_ns} <= stim_words[send_next];
      smp_valid           <= 1'b1;
      set_edge[send_next]  = cycle + 1;
      next_edge            = cycle + SET_SPACING + (send_next + 1 == extra_set ? extra_cycle : 0);
      send_next++;
    end
  end

  // ==========================================================================
  // Event stream
  // ==========================================================================

  logic [63:0] event_words [$];
  longint      event_edges [$];

  bit searching = 1'b0;

  // The search ends with the first word of its fault record
  always @(posedge clk) begin
    if (evt_valid) begin
      event_words.push_back(evt_data);
      event_edges.push_back(cycle);
      searching = 1'b0;
    end
  end

  // ==========================================================================
  // Ring monitor
  // ==========================================================================

  longint search_first   [2];
  bit     search_seen    [2];
  bit     template_seen  [2][TEMPLATE_SPAN];

  bit     host_waiting   [3];
  bit     host_granted   [3];
  longint host_arrival   [3];
  longint host_grant     [3];
  int     grant_sets     [3];
  int     capture_count  [3];
  longint capture_edge   [3];
  int     wait_max       [3];
  int     wait_max_search[3];
  int     reads          [3];
  int     meet_count     [3][-3:3];

  // Longest wait by arrival offset from the first search read of the ring
  longint search_arrivals[2][$];
  int     search_waits   [2][$];
  int     offset_wait    [2][-4:TEMPLATE_SPAN];
  bit     offset_seen    [2][-4:TEMPLATE_SPAN];

  initial begin
    for (int ring = 0; ring < 3; ring++) begin
      host_waiting[ring]    = 1'b0;
      host_granted[ring]    = 1'b0;
      capture_count[ring]   = 0;
      capture_edge[ring]    = -100;
      host_grant[ring]      = -100;
      wait_max[ring]        = 0;
      wait_max_search[ring] = 0;
      reads[ring]           = 0;
      for (int meet = -3; meet <= 3; meet++)
        meet_count[ring][meet] = 0;
    end
    for (int ring = 0; ring < 2; ring++)
      for (int offset = -4; offset <= TEMPLATE_SPAN; offset++)
        offset_seen[ring][offset] = 1'b0;
  end

  always @(posedge clk) begin
    for (int ring = 0; ring < 2; ring++) begin
      if (searching && ring_search[ring]) begin
        if (!search_seen[ring]) begin
          search_seen[ring]  = 1'b1;
          search_first[ring] = cycle;
        end
        if (cycle - search_first[ring] < TEMPLATE_SPAN)
          template_seen[ring][cycle - search_first[ring]] = 1'b1;
      end
    end

    for (int ring = 0; ring < 3; ring++) begin
      if (ring_capture[ring]) begin
        capture_count[ring]++;
        capture_edge[ring] = cycle;
        if (cycle - host_grant[ring] >= 1 && cycle - host_grant[ring] <= 3)
          meet_count[ring][cycle - host_grant[ring]]++;
      end

      if (ring_host_valid[ring] && !host_waiting[ring] && !host_granted[ring]) begin
        host_waiting[ring] = 1'b1;
        host_arrival[ring] = cycle;
      end

      if (ring_host_grant[ring]) begin
        automatic int wait_cycles = int'(cycle - host_arrival[ring]);
        if (!host_waiting[ring])
          fail($sformatf("ring %0d granted a host access that did not arrive", ring));
        host_waiting[ring] = 1'b0;
        host_granted[ring] = 1'b1;
        host_grant[ring]   = cycle;
        grant_sets[ring]   = capture_count[ring] - (ring_capture[ring] ? 1 : 0);
        reads[ring]++;
        if (cycle - capture_edge[ring] >= 1 && cycle - capture_edge[ring] <= 3)
          meet_count[ring][-int'(cycle - capture_edge[ring])]++;
        if (wait_cycles > wait_max[ring])
          wait_max[ring] = wait_cycles;
        if (searching && wait_cycles > wait_max_search[ring])
          wait_max_search[ring] = wait_cycles;
        if (wait_cycles > WAIT_LIMIT)
          fail($sformatf("host read of ring %0d waited %0d cycles, limit %0d",
                         ring, wait_cycles, WAIT_LIMIT));
        if (searching && ring < 2) begin
          search_arrivals[ring].push_back(host_arrival[ring]);
          search_waits[ring].push_back(wait_cycles);
        end
      end

      if (!ring_host_valid[ring])
        host_granted[ring] = 1'b0;
    end
  end

  // ==========================================================================
  // AXI master
  // ==========================================================================

  // Each task starts at a rising aclk edge and ends at one
  task automatic bus_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    s_axi_awaddr  <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wvalid  <= 1'b1;
    fork
      begin
        do @(posedge aclk); while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge aclk); while (!s_axi_wready);
        s_axi_wvalid <= 1'b0;
      end
    join
    while (!s_axi_bvalid)
      @(posedge aclk);
    response = s_axi_bresp;
    @(posedge aclk);
  endtask

  longint handshake_edge;

  task automatic bus_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge aclk); while (!s_axi_arready);
    handshake_edge = cycle;
    s_axi_arvalid <= 1'b0;
    do @(posedge aclk); while (!s_axi_rvalid);
    data     = s_axi_rdata;
    response = s_axi_rresp;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    bus_write(address, data, response);
    check_equal($sformatf("response to a write of 0x%04h", address), 64'(response), 64'(0));
  endtask

  function automatic logic [15:0] record_address(input int ring, input int word, input int half);
    return 16'h8000 + 16'(ring * 16'h2000 + word * 8 + half * 4);
  endfunction

  // A task woken by clk may or may not see the aclk edge of the same time
  // step, so the bus is driven a little after the edge.
  task automatic wait_edge(input longint target);
    while (cycle < target)
      @(posedge clk);
    #0.1;
  endtask

  // An idle slave raises arready on every other aclk edge. The task returns
  // the next edge at which a raised arvalid would be taken.
  task automatic next_read_edge(output longint taken);
    @(posedge aclk);
    #0.1;
    taken = s_axi_arready ? cycle + 1 : cycle + 3;
  endtask

  // Reads whose handshake falls exactly on the given edge
  task automatic placed_read(input longint taken, input logic [15:0] address,
                             output logic [31:0] data, output logic [1:0] response);
    wait_edge(taken - 2);
    bus_read(address, data, response);
    if (handshake_edge != taken)
      fail($sformatf("read of 0x%04h taken at %0d, placed at %0d", address, handshake_edge, taken));
  endtask

  // ==========================================================================
  // Reads of the frozen record
  // ==========================================================================

  // Each read is checked against the frozen record of the case
  task automatic read_frozen(input int ring, input int word, input int half);
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] expected;

    expected = {frozen_sample(ring, 4 * word + 2 * half + 1), frozen_sample(ring, 4 * word + 2 * half)};
    bus_read(record_address(ring, word, half), data, response);
    check_equal($sformatf("%s ring %0d word %0d half %0d", case_name, ring, word, half),
                {response, data}, {2'b00, expected});
  endtask

  // ==========================================================================
  // Case steps
  // ==========================================================================

  task automatic configure_and_arm();
    write_register(16'h0010, config_words[1]);
    write_register(16'h0014, config_words[2]);
    write_register(16'h0018, config_words[3]);
    write_register(16'h001C, config_words[4]);
    write_register(16'h0020, config_words[5]);
    write_register(16'h0024, config_words[6]);
    write_register(16'h0008, config_words[0] | 32'h1);
    for (int ring = 0; ring < 3; ring++)
      capture_count[ring] = 0;
  endtask

  task automatic start_sets();
    send_next = 0;
    send_last = case_sets - 1;
    next_edge = cycle + 4;
    wait (send_next > 0);
    @(posedge clk);
  endtask

  task automatic check_fault_record();
    longint freeze_edge = set_edge[freeze_set()];
    longint search_cycles;

    while (event_words.size() < 4)
      @(posedge clk);
    search_cycles = event_edges[0] - freeze_edge;
    $display("case %s: search %0d cycles", case_name, search_cycles);
    check_equal($sformatf("search cycles of %s", case_name), search_cycles, SEARCH_CYCLES);
    for (int word = 0; word < 4; word++) begin
      logic [63:0] mask = word == 0 ? ~(64'hFFFF << 40) : '1;
      check_equal($sformatf("fault record word %0d of %s", word, case_name),
                  event_words[word] & mask, expect_words[2 + word] & mask);
    end
    event_words.delete();
    event_edges.delete();
    note_search_waits();
  endtask

  task automatic check_template_reads();
    for (int ring = 0; ring < 2; ring++) begin
      bit expected [TEMPLATE_SPAN];
      for (int offset = 0; offset < TEMPLATE_SPAN; offset++)
        expected[offset] = 1'b0;
      for (int read = 0; read < TEMPLATE_READS; read++)
        expected[TEMPLATE_OFFSET[read]] = 1'b1;
      if (!search_seen[ring]) begin
        fail($sformatf("no search read at ring %0d in %s", ring, case_name));
        continue;
      end
      for (int offset = 0; offset < TEMPLATE_SPAN; offset++)
        if (template_seen[ring][offset] !== expected[offset])
          fail($sformatf("search read at ring %0d offset %0d is %0b in %s, expected %0b",
                         ring, offset, template_seen[ring][offset], case_name, expected[offset]));
        else
          check_count++;
    end
  endtask

  task automatic note_search_waits();
    for (int ring = 0; ring < 2; ring++) begin
      while (search_arrivals[ring].size() != 0) begin
        longint offset = search_arrivals[ring].pop_front() - search_first[ring];
        int     wait_cycles = search_waits[ring].pop_front();
        if (offset < -4 || offset > TEMPLATE_SPAN)
          continue;
        if (!offset_seen[ring][offset] || wait_cycles > offset_wait[ring][offset])
          offset_wait[ring][offset] = wait_cycles;
        offset_seen[ring][offset] = 1'b1;
      end
    end
  endtask

  task automatic begin_search_watch();
    for (int ring = 0; ring < 2; ring++) begin
      search_arrivals[ring].delete();
      search_waits[ring].delete();
      search_seen[ring] = 1'b0;
      for (int offset = 0; offset < TEMPLATE_SPAN; offset++)
        template_seen[ring][offset] = 1'b0;
    end
    searching = 1'b1;
  endtask

  // ==========================================================================
  // Timing of a record read
  // ==========================================================================

  // Cycles from the handshake of a read to its arrival at the ring
  longint read_latency;
  // Cycles from the edge that takes a sample set to its capture at the rings
  longint capture_latency;
  // Cycles from the edge that takes the freeze set to the first search read
  longint search_latency;

  task automatic measure_read_latency();
    logic [31:0] data;
    logic [1:0]  response;

    @(posedge aclk);
    bus_read(record_address(2, 0, 0), data, response);
    read_latency = host_arrival[2] - handshake_edge;
    $display("read latency %0d cycles from the handshake to the ring", read_latency);
  endtask

  // ==========================================================================
  // Capture reads
  // ==========================================================================

  // One read of each ring at each offset of its arrival from the capture
  // write of a set, across a whole set period. Each read returns what the
  // ring held at its grant. The frozen record is then read back whole.
  task automatic capture_run();
    int reads_placed = 0;
    int set;

    load_case(CAPTURE_CASE);
    for (int ring = 0; ring < 3; ring++)
      for (int word = CAPTURE_FIRST_SET / 4; word <= CAPTURE_LAST_SET / 4; word++)
        for (int half = 0; half < 2; half++)
          write_register(record_address(ring, word, half),
                         {fill_sample(ring, 4 * word + 2 * half + 1), fill_sample(ring, 4 * word + 2 * half)});
    configure_and_arm();
    start_sets();

    wait (capture_count[0] == 1);
    capture_latency = capture_edge[0] - set_edge[0];
    $display("capture latency %0d cycles from smp_valid to the ring", capture_latency);

    set = CAPTURE_FIRST_SET;
    for (int relative = RELATIVE_LOW; relative <= RELATIVE_HIGH; relative++) begin
      for (int ring = 0; ring < 3; ring++) begin
        longint      arrival;
        longint      taken;
        int          index;
        int          half;
        logic [31:0] data;
        logic [1:0]  response;
        logic [31:0] expected;

        // One of four sets in a row lets the handshake fall on a taking edge,
        // since the set spacing is 1 modulo 4.
        next_read_edge(taken);
        for (int step = 0; step < 4; step++) begin
          arrival = set_edge[0] + longint'(SET_SPACING) * (set + step) + capture_latency + relative;
          if ((arrival - read_latency - taken) % 4 == 0) begin
            set += step;
            break;
          end
        end
        index = set % RING_SAMPLES;
        half  = (index % 4) / 2;
        placed_read(arrival - read_latency, record_address(ring, index / 4, half), data, response);
        if (host_arrival[ring] != arrival)
          fail($sformatf("capture read of ring %0d arrived at %0d, placed at %0d",
                         ring, host_arrival[ring], arrival));
        for (int lane = 0; lane < 2; lane++) begin
          int sample_index = 4 * (index / 4) + 2 * half + lane;
          expected[16 * lane +: 16] = sample_index < grant_sets[ring] ?
              mode_words[sample_index][16 * ring +: 16] : fill_sample(ring, sample_index);
        end
        check_equal($sformatf("capture read of ring %0d index %0d arriving %0d from the capture",
                              ring, index, relative), {response, data}, {2'b00, expected});
        reads_placed++;
        set += 2;
      end
    end
    $display("capture reads placed: %0d, last at set %0d", reads_placed, set);
    if (set > CAPTURE_LAST_SET)
      fail($sformatf("capture reads ran past set %0d", CAPTURE_LAST_SET));

    wait (send_next == freeze_set() + 1);
    begin_search_watch();
    for (int word = 0; word < RING_WORDS; word++)
      for (int ring = 0; ring < 3; ring++)
        for (int half = 0; half < 2; half++)
          read_frozen(ring, word, half);
    check_fault_record();
    check_template_reads();
    search_latency = search_first[0] - set_edge[freeze_set()];
    $display("search latency %0d cycles from the freeze set to the first search read", search_latency);

    for (int ring = 0; ring < 3; ring++) begin
      $display("ring %0d: %0d host accesses, longest wait %0d, in a search %0d, capture in the cycle after a grant %0d, 2 after %0d, 3 after %0d, one before %0d",
               ring, reads[ring], wait_max[ring], wait_max_search[ring], meet_count[ring][1],
               meet_count[ring][2], meet_count[ring][3], meet_count[ring][-1]);
      for (int meet = 1; meet <= 3; meet++)
        if (meet_count[ring][meet] == 0)
          fail($sformatf("no capture write %0d cycles after a host read of ring %0d", meet, ring));
      if (meet_count[ring][-1] == 0)
        fail($sformatf("no capture write in the cycle before a host read of ring %0d", ring));
    end
  endtask

  // ==========================================================================
  // Placed searches
  // ==========================================================================

  // The first read of a search arrives at a chosen offset from the first
  // search read of its ring, and reads follow back to back until the fault
  // record has been taken.
  task automatic search_run(input int index);
    int     ring   = first_ring[index];
    int     offset = first_offset[index];
    int     freeze;
    longint freeze_edge;
    longint taken;
    logic [31:0] data;
    logic [1:0]  response;
    int     word = 0;
    int     next_ring;

    load_case(search_cases[index]);
    freeze = freeze_set();
    configure_and_arm();
    extra_set   = freeze;
    extra_cycle = 0;
    start_sets();

    // The freeze set comes 0 to 3 cycles late, so that the first read is
    // taken on an edge of the idle slave.
    wait (send_next == freeze - 1);
    next_read_edge(taken);
    for (int extra = 0; extra < 4; extra++) begin
      freeze_edge = set_edge[0] + longint'(SET_SPACING) * freeze + extra;
      if ((freeze_edge + search_latency + offset - read_latency - taken) % 4 == 0) begin
        extra_cycle = extra;
        break;
      end
    end
    wait (send_next == freeze);
    begin_search_watch();

    next_ring = ring;
    while (event_words.size() < 4) begin
      if (word == 0 && next_ring == ring) begin
        placed_read(freeze_edge + search_latency + offset - read_latency,
                    record_address(ring, 0, 0), data, response);
        check_equal($sformatf("%s ring %0d word 0 half 0", case_name, ring), {response, data},
                    {2'b00, frozen_sample(ring, 1), frozen_sample(ring, 0)});
      end else
        read_frozen(next_ring, word, 0);
      if (word == 0 && next_ring == ring) begin
        if (host_arrival[ring] - search_first[ring] != offset)
          fail($sformatf("first read of %s arrived at offset %0d, placed at %0d",
                         case_name, host_arrival[ring] - search_first[ring], offset));
        else
          $display("case %s: first read of ring %0d at offset %0d waited %0d cycles",
                   case_name, ring, offset, host_grant[ring] - host_arrival[ring]);
      end
      next_ring = (next_ring + 1) % 3;
      word = (word + 7) % RING_WORDS;
    end
    if (set_edge[freeze] != freeze_edge)
      fail($sformatf("freeze set of %s taken at %0d, planned %0d", case_name,
                     set_edge[freeze], freeze_edge));
    check_fault_record();
    check_template_reads();
    extra_set = -1;

    // The last sets of the capture, which the search does not read
    for (int ring = 0; ring < 3; ring++)
      for (int index = freeze - 7; index <= freeze; index += 2)
        read_frozen(ring, (index % RING_SAMPLES) / 4, (index % 4) / 2);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    repeat (16) @(posedge clk);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    repeat (16) @(posedge clk);
    $display("period %0.3f ns, wait limit %0d, search %0d cycles", period_ns, WAIT_LIMIT, SEARCH_CYCLES);

    measure_read_latency();
    capture_run();
    for (int index = 0; index < SEARCHES; index++)
      search_run(index);

    for (int ring = 0; ring < 2; ring++) begin
      string line;
      line = "";
      for (int offset = -4; offset <= TEMPLATE_SPAN; offset++)
        if (offset_seen[ring][offset])
          line = {line, $sformatf(" %0d:%0d", offset, offset_wait[ring][offset])};
      $display("ring %0d waits by offset from the first search read:%s", ring, line);
    end
    for (int ring = 0; ring < 3; ring++)
      $display("FIGURE host_wait_max_ring_%0d %0d", ring, wait_max[ring]);

    $display("checks %0d, failures %0d, cycles %0d", check_count, fail_count, cycle);
    if (fail_count == 0 && check_count > 0)
      $display("RING PASS");
    else
      $display("RING FAIL %0d failures", fail_count);
    $finish;
  end

endmodule
