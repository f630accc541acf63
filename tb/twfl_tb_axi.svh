// ============================================================================
// twfl_tb_axi.svh : AXI4-Lite master, register helpers and bus checks
// ============================================================================

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [15:0] ADDR_ID              = 16'h0000;
  localparam logic [15:0] ADDR_LANES           = 16'h0004;
  localparam logic [15:0] ADDR_CTRL            = 16'h0008;
  localparam logic [15:0] ADDR_STATUS          = 16'h000C;
  localparam logic [15:0] ADDR_THRESHOLD_ALPHA = 16'h0010;
  localparam logic [15:0] ADDR_THRESHOLD_BETA  = 16'h0014;
  localparam logic [15:0] ADDR_THRESHOLD_ZERO  = 16'h0018;
  localparam logic [15:0] ADDR_PRETRIGGER      = 16'h001C;
  localparam logic [15:0] ADDR_LINE_LENGTH     = 16'h0020;
  localparam logic [15:0] ADDR_VELOCITY        = 16'h0024;
  localparam logic [15:0] ADDR_REMOTE_LO       = 16'h0028;
  localparam logic [15:0] ADDR_REMOTE_HI       = 16'h002C;
  localparam logic [15:0] ADDR_FLAG_MASK       = 16'h0030;
  localparam logic [15:0] ADDR_ARRIVAL         = 16'h0040;
  localparam logic [15:0] ADDR_RESULT_LAG      = 16'h0070;
  localparam logic [15:0] ADDR_SE_DISTANCE     = 16'h0074;
  localparam logic [15:0] ADDR_DE_DISTANCE     = 16'h0078;
  localparam logic [15:0] ADDR_BEST_CORR       = 16'h007C;
  localparam logic [15:0] ADDR_BEST_ENERGY     = 16'h0080;
  localparam logic [15:0] ADDR_RECORD          = 16'h8000;

  localparam logic [31:0] ID_VALUE = 32'h7477_666C;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam int STATUS_ARMED        = 0;
  localparam int STATUS_TRIGGERED    = 1;
  localparam int STATUS_FROZEN       = 2;
  localparam int STATUS_SEARCHING    = 3;
  localparam int STATUS_DONE         = 4;
  localparam int STATUS_FOUND        = 5;
  localparam int STATUS_STRONGER     = 6;
  localparam int STATUS_ARRIVAL      = 7;
  localparam int STATUS_DE_BUSY      = 8;
  localparam int STATUS_DE_DONE      = 9;
  localparam int STATUS_OUT_OF_LINE  = 10;

  localparam int AXI_TIMEOUT = 4000;

  function automatic logic [15:0] arrival_address(input int mode, input int field);
    return ADDR_ARRIVAL + 16'(16 * mode + 4 * field);
  endfunction

  function automatic logic [15:0] record_address(input int ring, input int word, input int half);
    return ADDR_RECORD + 16'(ring * 16'h2000 + word * 8 + half * 4);
  endfunction

  function automatic string register_name(input logic [15:0] address);
    case (address)
      ADDR_ID:              return "ID";
      ADDR_LANES:           return "LANES";
      ADDR_CTRL:            return "CTRL";
      ADDR_STATUS:          return "STATUS";
      ADDR_THRESHOLD_ALPHA: return "THRESHOLD_ALPHA";
      ADDR_THRESHOLD_BETA:  return "THRESHOLD_BETA";
      ADDR_THRESHOLD_ZERO:  return "THRESHOLD_ZERO";
      ADDR_PRETRIGGER:      return "PRETRIGGER";
      ADDR_LINE_LENGTH:     return "LINE_LENGTH";
      ADDR_VELOCITY:        return "VELOCITY";
      ADDR_REMOTE_LO:       return "REMOTE_LO";
      ADDR_REMOTE_HI:       return "REMOTE_HI";
      ADDR_FLAG_MASK:       return "FLAG_MASK";
      ADDR_RESULT_LAG:      return "RESULT_LAG";
      ADDR_SE_DISTANCE:     return "SE_DISTANCE";
      ADDR_DE_DISTANCE:     return "DE_DISTANCE";
      ADDR_BEST_CORR:       return "BEST_CORR";
      ADDR_BEST_ENERGY:     return "BEST_ENERGY";
      default: begin
        if (address >= ADDR_RECORD)
          return $sformatf("record 0x%04h", address);
        if (address >= ADDR_ARRIVAL && address < 16'h0070)
          return $sformatf("ARRIVAL 0x%04h", address);
        return $sformatf("0x%04h", address);
      end
    endcase
  endfunction

  // ==========================================================================
  // Ready drivers
  // ==========================================================================

  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;
  localparam int READY_ONCE   = 3;

  int bready_mode   = READY_HIGH;
  int rready_mode   = READY_HIGH;
  int ready_percent = 50;

  function automatic logic ready_value(input int mode);
    case (mode)
      READY_HIGH:   return 1'b1;
      READY_RANDOM: return random_percent(ready_percent);
      default:      return 1'b0;
    endcase
  endfunction

  always @(posedge aclk) begin
    s_axi_bready <= ready_value(bready_mode);
    s_axi_rready <= ready_value(rready_mode);
  end

  // ==========================================================================
  // Master
  // ==========================================================================

  // A transfer may start at any time. The channels run in their own
  // processes, and valids go low at once when aresetn is applied, which
  // ends the transfer as aborted.
  int          write_state    = 0;
  bit          write_address_done;
  bit          write_data_done;
  int          write_waited;
  logic [15:0] write_address;
  logic [1:0]  write_result;
  bit          write_aborted;
  longint      write_taken_cycle = -1;

  int          read_state     = 0;
  int          read_waited;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_result;
  bit          read_aborted;
  longint      read_taken_cycle = -1;

  always @(posedge aclk) begin
    if (write_state != 0 && !aresetn) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid  <= 1'b0;
      write_aborted  = 1'b1;
      write_state    = 0;
    end else if (write_state == 1) begin
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (write_address_done && write_data_done) begin
        write_state       = 2;
        write_waited      = 0;
        write_taken_cycle = cycle;
      end else if (++write_waited > AXI_TIMEOUT) begin
        fail($sformatf("write to %s not accepted in %0d aclk cycles",
                       register_name(write_address), AXI_TIMEOUT));
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid  <= 1'b0;
        write_aborted  = 1'b1;
        write_state    = 0;
      end
    end else if (write_state == 2) begin
      if (s_axi_bvalid && s_axi_bready) begin
        write_result = s_axi_bresp;
        write_state  = 0;
      end else if (++write_waited > AXI_TIMEOUT) begin
        fail($sformatf("no write response from %s in %0d aclk cycles",
                       register_name(write_address), AXI_TIMEOUT));
        write_aborted = 1'b1;
        write_state   = 0;
      end
    end
  end

  always @(posedge aclk) begin
    if (read_state != 0 && !aresetn) begin
      s_axi_arvalid <= 1'b0;
      read_aborted   = 1'b1;
      read_state     = 0;
    end else if (read_state == 1) begin
      if (s_axi_arvalid && s_axi_arready) begin
        s_axi_arvalid <= 1'b0;
        read_state       = 2;
        read_waited      = 0;
        read_taken_cycle = cycle;
      end else if (++read_waited > AXI_TIMEOUT) begin
        fail($sformatf("read of %s not accepted in %0d aclk cycles",
                       register_name(read_address), AXI_TIMEOUT));
        s_axi_arvalid <= 1'b0;
        read_aborted   = 1'b1;
        read_state     = 0;
      end
    end else if (read_state == 2) begin
      if (s_axi_rvalid && s_axi_rready) begin
        read_data   = s_axi_rdata;
        read_result = s_axi_rresp;
        read_state  = 0;
      end else if (++read_waited > AXI_TIMEOUT) begin
        fail($sformatf("no read data from %s in %0d aclk cycles",
                       register_name(read_address), AXI_TIMEOUT));
        read_aborted = 1'b1;
        read_state   = 0;
      end
    end
  end

  // ==========================================================================
  // AXI reset release
  // ==========================================================================

  // Edge A is the first aclk edge at which aresetn is high after it fell,
  // also after a pulse that spans no aclk edge. axi_release_age is 1 on A
  // and counts up from there, and is 0 from the fall until A.
  // axi_release_cycle is the clk edge index of A. The readies rise on A+4.
  realtime axi_fall_time     = 0.0;
  int      axi_release_age   = 0;
  longint  axi_release_cycle = 0;
  bit      axi_reset_failed  = 1'b0;

  always @(negedge aresetn) begin
    axi_fall_time    = $realtime;
    axi_release_age  = 0;
    axi_reset_failed = 1'b0;
  end

  // ==========================================================================
  // Core reset against the slave
  // ==========================================================================

  // The slave sees the core's reset request at the latest on the fourth clk
  // edge after edge S, the first at which rst_n is low, and may complete a
  // handshake on that edge. From edge S+5 every ready must be low, except
  // the one that takes the missing half of a write that is half accepted.
  // Edge R is the first at which rst_n is high again. The internal reset
  // asserts on edge S+5 at the earliest and releases on edge R+3, or two
  // cycles after it asserted when that is later, which matters for pulses
  // shorter than 4 cycles. The readies may rise on the first aclk edge after
  // the release plus one cycle (E, which is R+5 or R+6 by the aclk phase of R
  // when the reset asserted before R), so up to edge E they must still be low
  // when sampled. settle_flood checks that held valids are taken on E+2.
  int     core_reset_edges   = 0;
  int     core_release_edges = 0;
  int     core_reset_length  = 0;
  bit     core_reset_failed  = 1'b0;
  bit     release_on_aclk    = 1'b0;
  int     monitor_addresses  = 0;
  int     monitor_data       = 0;
  longint reset_edge_cycle   = 0;
  longint release_edge_cycle = 0;

  // rst_n never changes on a clk edge, so cycle is then the index of the
  // next edge
  always @(negedge rst_n)
    reset_edge_cycle = cycle;

  always @(posedge rst_n)
    release_edge_cycle = cycle;

  // Edge, counted from R, on which held valids are taken after the last
  // core reset when its internal reset asserted on edge S+assert_offset
  function automatic int held_take_edge(input int assert_offset);
    int release_edge     = assert_offset + 2 - core_reset_length;
    int axi_release_edge = int'(axi_release_cycle - release_edge_cycle);
    int ready_edge;

    if (release_edge < 3)
      release_edge = 3;
    ready_edge = release_edge + 2;
    if ((ready_edge % 2 == 0) != release_on_aclk)
      ready_edge++;

    // An AXI reset that ends by edge E holds the readies low up to A+4
    if (axi_release_edge <= ready_edge && axi_release_edge + 8 > ready_edge)
      ready_edge = axi_release_edge + 8;
    return ready_edge + 2;
  endfunction

  // The internal reset can assert up to edge S+32, after a short pulse has
  // already ended, so the core outputs may still fall until then
  function automatic bit core_reset_window();
    return !rst_n || cycle - reset_edge_cycle <= 33;
  endfunction

  always @(posedge clk) begin
    string when;
    string high;
    bit    readies_barred;

    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
      if (core_reset_edges == 1)
        core_reset_failed = 1'b0;
    end else begin
      if (core_reset_edges > 0)
        core_reset_length = core_reset_edges;
      core_reset_edges = 0;
      core_release_edges++;
      if (core_release_edges == 1)
        release_on_aclk = aclk;
    end

    if (aclk) begin
      if (!rst_n)
        readies_barred = core_reset_edges > 5;
      else
        readies_barred = core_reset_length > 0 && core_reset_length + core_release_edges > 5 &&
                         core_release_edges - 1 <= held_take_edge(5) - 2;
      high = "";
      if (s_axi_awready && monitor_addresses >= monitor_data)
        high = "s_axi_awready";
      if (s_axi_wready && monitor_data >= monitor_addresses)
        high = {high, high == "" ? "" : " and ", "s_axi_wready"};
      if (s_axi_arready)
        high = {high, high == "" ? "" : " and ", "s_axi_arready"};
      if (!rst_n)
        when = $sformatf("edge S+%0d of the core reset", core_reset_edges - 1);
      else
        when = $sformatf("edge R+%0d after the core reset", core_release_edges - 1);
      if (aresetn && readies_barred && high != "" && !core_reset_failed) begin
        fail({high, " high at ", when});
        core_reset_failed = 1'b1;
      end

      if (!aresetn) begin
        monitor_addresses = 0;
        monitor_data      = 0;
      end else begin
        monitor_addresses += int'(s_axi_awvalid && s_axi_awready);
        monitor_data      += int'(s_axi_wvalid && s_axi_wready);
      end
    end
  end

  // ==========================================================================
  // Held valids
  // ==========================================================================

  // While flood_on is set, awvalid, wvalid and arvalid never fall: a new
  // transfer is raised in the cycle of each handshake. The first
  // flood_arm_writes writes store flood_arm_value in CTRL and the rest go to
  // flood_write_address. Reads alternate between ID and CTRL. After
  // flood_stop a channel lowers its valid at its next handshake.
  bit          flood_on            = 1'b0;
  bit          flood_stop          = 1'b0;
  bit          flood_after_reset   = 1'b0;
  longint      flood_start_cycle   = 0;
  int          flood_arm_writes    = 0;
  logic [31:0] flood_arm_value     = '0;
  logic [15:0] flood_write_address = ADDR_THRESHOLD_ALPHA;
  logic [31:0] flood_write_data    = 32'hFFFF;
  logic [31:0] flood_ctrl_value    = '0;
  int          flood_writes        = 0;
  int          flood_reads         = 0;
  int          flood_outstanding   = 0;
  bit          flood_arm_late      = 1'b0;
  longint      flood_first_late    = -1;
  int          flood_okay          = 0;
  int          flood_slverr        = 0;
  bit          flood_address_done;
  bit          flood_data_done;

  // Accepted transfers in order: acceptance cycle, first in line (nothing
  // outstanding when it was taken and no write taken just after a read),
  // accepted after the reset
  logic [15:0] flood_read_address [$];
  longint      flood_read_cycle   [$];
  bit          flood_read_first   [$];
  bit          flood_read_late    [$];
  longint      flood_write_cycle  [$];
  bit          flood_write_first  [$];
  bit          flood_write_late   [$];

  function automatic void flood_raise_write();
    bit arm = flood_writes < flood_arm_writes;

    s_axi_awaddr  <= arm ? ADDR_CTRL : flood_write_address;
    s_axi_wdata   <= arm ? flood_arm_value : flood_write_data;
    s_axi_wstrb   <= 4'hF;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    flood_address_done = 1'b0;
    flood_data_done    = 1'b0;
  endfunction

  function automatic void flood_raise_read();
    s_axi_araddr  <= flood_reads % 2 == 0 ? ADDR_ID : ADDR_CTRL;
    s_axi_arvalid <= 1'b1;
  endfunction

  // Every held transfer gets one response, OKAY or SLVERR, and one accepted
  // after the reset is served normally. flood_refused lists the acceptance
  // edges of the refused ones.
  string flood_refused = "";

  function automatic void flood_response(input string what, input logic [1:0] response,
                                         input longint accepted, input bit first,
                                         input bit late);
    bit    reset_seen = reset_edge_cycle >= flood_start_cycle;
    string when;

    if (late)
      when = "after the core reset";
    else if (!reset_seen)
      when = "before the core reset";
    else if (accepted < reset_edge_cycle)
      when = $sformatf("S-%0d", reset_edge_cycle - accepted);
    else
      when = $sformatf("S+%0d", accepted - reset_edge_cycle);
    when = {when, first ? "" : " behind another"};

    if (response === OKAY) begin
      flood_okay++;
    end else if (response === SLVERR && !late && reset_seen) begin
      flood_slverr++;
      flood_refused = {flood_refused, flood_refused == "" ? "" : ", ", what, " at ", when};
    end else begin
      fail($sformatf("%s accepted %s: response %0d", what, when, response));
    end
  endfunction

  always @(posedge aclk) begin
    logic [15:0] address;

    if (flood_on && aresetn) begin
      if (flood_after_reset && flood_first_late < 0 &&
          ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready) ||
           (s_axi_arvalid && s_axi_arready)))
        flood_first_late = cycle;

      // Responses
      if (s_axi_bvalid && s_axi_bready) begin
        if (flood_write_cycle.size() == 0) begin
          fail("write response without a held write");
        end else begin
          flood_response("write", s_axi_bresp, flood_write_cycle.pop_front(),
                         flood_write_first.pop_front(), flood_write_late.pop_front());
          flood_outstanding--;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (flood_read_cycle.size() == 0) begin
          fail("read response without a held read");
        end else begin
          address = flood_read_address.pop_front();
          flood_response($sformatf("read of %s", register_name(address)), s_axi_rresp,
                         flood_read_cycle.pop_front(), flood_read_first.pop_front(),
                         flood_read_late.pop_front());
          flood_outstanding--;
          if (s_axi_rresp === SLVERR && s_axi_rdata !== 32'h0)
            fail($sformatf("held read of %s: SLVERR with data 0x%08h", register_name(address),
                           s_axi_rdata));
          else if (s_axi_rresp === OKAY && address == ADDR_ID && s_axi_rdata !== ID_VALUE)
            fail($sformatf("held read of ID: OKAY with data 0x%08h", s_axi_rdata));
          else if (s_axi_rresp === OKAY && address == ADDR_CTRL && s_axi_rdata !== 32'h0 &&
                   (flood_after_reset || s_axi_rdata !== flood_ctrl_value))
            fail($sformatf("held read of CTRL: OKAY with data 0x%08h", s_axi_rdata));
        end
      end

      // Write acceptance
      if (s_axi_awvalid && s_axi_awready) begin
        flood_address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        flood_data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
      if (flood_address_done && flood_data_done) begin
        // A read taken on the previous aclk edge may still wait, and the
        // write then goes first
        foreach (flood_read_cycle[index])
          if (flood_read_cycle[index] >= cycle - 2)
            flood_read_first[index] = 1'b0;
        flood_write_cycle.push_back(cycle);
        flood_write_first.push_back(flood_outstanding == 0);
        flood_write_late.push_back(flood_after_reset);
        if (flood_writes < flood_arm_writes)
          flood_arm_late = flood_after_reset;
        flood_outstanding++;
        flood_writes++;
        flood_address_done = 1'b0;
        flood_data_done    = 1'b0;
        if (!flood_stop)
          flood_raise_write();
      end

      // Read acceptance, queued behind a write taken on the same edge
      if (s_axi_arvalid && s_axi_arready) begin
        flood_read_address.push_back(s_axi_araddr);
        flood_read_cycle.push_back(cycle);
        flood_read_first.push_back(flood_outstanding == 0);
        flood_read_late.push_back(flood_after_reset);
        flood_outstanding++;
        flood_reads++;
        s_axi_arvalid <= 1'b0;
        if (!flood_stop)
          flood_raise_read();
      end
    end
  end

  // ==========================================================================
  // Bus checks
  // ==========================================================================

  int axi_reset_age     = 0;
  int aw_count          = 0;
  int w_count           = 0;
  int b_count           = 0;
  int ar_count          = 0;
  int r_count           = 0;
  bit outputs_checked   = 1'b0;

  logic       last_bvalid = 1'b0;
  logic       last_bready = 1'b0;
  logic [1:0] last_bresp  = '0;
  logic       last_rvalid = 1'b0;
  logic       last_rready = 1'b0;
  logic [1:0] last_rresp  = '0;
  logic [31:0] last_rdata = '0;

  // Names of the AXI valid and ready outputs that are high
  function automatic string add_name(input string names, input string name);
    return names == "" ? name : {names, ", ", name};
  endfunction

  function automatic string axi_outputs_high();
    string high = "";

    if (s_axi_awready)
      high = add_name(high, "s_axi_awready");
    if (s_axi_wready)
      high = add_name(high, "s_axi_wready");
    if (s_axi_arready)
      high = add_name(high, "s_axi_arready");
    if (s_axi_bvalid)
      high = add_name(high, "s_axi_bvalid");
    if (s_axi_rvalid)
      high = add_name(high, "s_axi_rvalid");
    return high;
  endfunction

  // The five outputs must be low 3 ns after aresetn falls, and on every
  // aclk edge from the first that comes 3 ns or more after the fall up to
  // edge A+4
  always @(negedge aresetn) begin
    string high;

    #(3.0);
    high = axi_outputs_high();
    if (high != "")
      fail({high, " high 3 ns after aresetn fell"});
  end

  // Event times are whole picoseconds, but their difference in real
  // nanoseconds can round just below 3.0, so half a picosecond is allowed
  // to keep an edge exactly 3 ns after the fall in the check.
  function automatic bit axi_fall_bound_passed(input realtime fall_time);
    return $realtime - fall_time >= 2.9995;
  endfunction

  always @(posedge aclk) begin
    string high;
    string when;
    bit    reset_seen;

    reset_seen = !aresetn || axi_release_age == 0;
    if (!aresetn) begin
      axi_reset_age++;
      axi_release_age = 0;
      when = $sformatf("aclk edge %0d of the AXI reset", axi_reset_age);
    end else begin
      axi_reset_age = 0;
      if (axi_release_age < 1000)
        axi_release_age++;
      if (axi_release_age == 1)
        axi_release_cycle = cycle;
      when = $sformatf("edge A+%0d after the AXI reset", axi_release_age - 1);
    end
    high = axi_outputs_high();
    if ((!aresetn || axi_release_age <= 5) && axi_fall_bound_passed(axi_fall_time) &&
        high != "" && !axi_reset_failed) begin
      fail({high, " high at ", when});
      axi_reset_failed = 1'b1;
    end

    if (reset_seen) begin
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      last_bvalid <= 1'b0;
      last_rvalid <= 1'b0;
    end else begin
      if (outputs_checked &&
          $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp,
                      s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp}))
        fail("unknown value on an AXI output");

      // Stable responses
      if (last_bvalid && !last_bready) begin
        if (!s_axi_bvalid)
          fail("s_axi_bvalid fell before s_axi_bready");
        else if (s_axi_bresp !== last_bresp)
          fail("s_axi_bresp changed while s_axi_bready was low");
      end
      if (last_rvalid && !last_rready) begin
        if (!s_axi_rvalid)
          fail("s_axi_rvalid fell before s_axi_rready");
        else if (s_axi_rresp !== last_rresp || s_axi_rdata !== last_rdata)
          fail("read response changed while s_axi_rready was low");
      end

      // One response per request
      if (s_axi_awvalid && s_axi_awready) aw_count++;
      if (s_axi_wvalid && s_axi_wready)   w_count++;
      if (s_axi_arvalid && s_axi_arready) ar_count++;
      if (s_axi_bvalid && s_axi_bready) begin
        b_count++;
        if (b_count > aw_count || b_count > w_count)
          fail("write response without an outstanding write");
      end
      if (s_axi_rvalid && s_axi_rready) begin
        r_count++;
        if (r_count > ar_count)
          fail("read response without an outstanding read");
      end

      last_bvalid <= s_axi_bvalid;
      last_bready <= s_axi_bready;
      last_bresp  <= s_axi_bresp;
      last_rvalid <= s_axi_rvalid;
      last_rready <= s_axi_rready;
      last_rresp  <= s_axi_rresp;
      last_rdata  <= s_axi_rdata;
    end
  end
