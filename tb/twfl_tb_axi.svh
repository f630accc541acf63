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

  int          read_state     = 0;
  int          read_waited;
  logic [15:0] read_address;
  logic [31:0] read_data;
  logic [1:0]  read_result;
  bit          read_aborted;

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
        write_state  = 2;
        write_waited = 0;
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
        read_state   = 2;
        read_waited  = 0;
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
  // Bus checks
  // ==========================================================================

  int axi_reset_age     = 0;
  int core_reset_age_ax = 0;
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

  always @(posedge aclk) begin
    core_reset_age_ax = rst_n ? 0 : core_reset_age_ax + 1;

    if (!aresetn) begin
      axi_reset_age++;
      aw_count = 0;
      w_count  = 0;
      b_count  = 0;
      ar_count = 0;
      r_count  = 0;
      if (axi_reset_age >= 4 &&
          (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid))
        fail("AXI valid or ready output high while aresetn is applied");
      last_bvalid <= 1'b0;
      last_rvalid <= 1'b0;
    end else begin
      axi_reset_age = 0;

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

      // Core reset holds the request channels
      if (core_reset_age_ax >= 4 && (s_axi_awready || s_axi_wready || s_axi_arready))
        fail("AXI request ready high while the core is in reset");

      last_bvalid <= s_axi_bvalid;
      last_bready <= s_axi_bready;
      last_bresp  <= s_axi_bresp;
      last_rvalid <= s_axi_rvalid;
      last_rready <= s_axi_rready;
      last_rresp  <= s_axi_rresp;
      last_rdata  <= s_axi_rdata;
    end
  end
