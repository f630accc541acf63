crossings.patch : RTL, model and testbench of the threshold crossing counters

The change of release 3.1, applied by make to a copy of the tree in
build/crossings/tree (patch -p1). The tree itself keeps the start design.

diff --git a/model/twfl_model.py b/model/twfl_model.py
index 119266a..358219e 100644
--- a/model/twfl_model.py
+++ b/model/twfl_model.py
@@ -78,9 +78,10 @@ def clarke(ia, ib, ic):
 # ------------------------------------------------------------------------------
 
 def highpass(samples):
-    # The history before sample set 0 is taken as zero. It only reaches y[0]
-    # to y[2], which neither a counted crossing nor a fit can use, because
-    # both start at PRETRIGGER (8 or more) minus one.
+    # The history before sample set 0 is zero, as after a core reset. A case
+    # that follows other sample sets differs only in y[0] to y[2], which
+    # neither a counted crossing nor a fit can use, because both start at
+    # PRETRIGGER (8 or more) minus one.
     history = [0, 0, 0]
     magnitudes = []
     for x in samples:
@@ -293,6 +294,51 @@ def port_flags(flags, flag_mask):
     return flags & ~flag_mask & FLAG_MASK_BITS
 
 
+# ------------------------------------------------------------------------------
+# Threshold crossing counters (release 3.1)
+# ------------------------------------------------------------------------------
+
+COUNT_MAX = 0xFFFF
+
+
+@dataclass
+class CrossingCounters:
+    counts: list = field(default_factory=lambda: [0, 0, 0])
+
+    # One sample set at the threshold compare. Armed or not, enabled or
+    # masked, every set counts. A clear taken at the same clk edge wins, and
+    # that set is lost.
+    def compare(self, magnitudes, thresholds, clears=0):
+        for m in range(3):
+            if (clears >> m) & 1:
+                self.counts[m] = 0
+            elif magnitudes[m] >= thresholds[m]:
+                self.counts[m] = min(self.counts[m] + 1, COUNT_MAX)
+
+    def clear(self, mode):
+        self.counts[mode] = 0
+
+    # CROSSINGS_m, bits 31:16 read 0
+    def read(self, mode):
+        return self.counts[mode] & COUNT_MAX
+
+
+def crossing_counts(samples, thresholds, first=0):
+    # samples holds every sample set since the core reset, in order, as
+    # (ia, ib, ic) or (ia, ib, ic, tod). thresholds is one triple, or one
+    # triple per sample set for thresholds written between sets. Sets before
+    # first feed the high-pass history only, as sets before a clear do.
+    if len(thresholds) == 3 and not isinstance(thresholds[0], (tuple, list)):
+        thresholds = [thresholds] * len(samples)
+    assert len(thresholds) == len(samples)
+    modes = [clarke(*sample[:3]) for sample in samples]
+    magnitudes = [highpass([row[m] for row in modes]) for m in range(3)]
+    counters = CrossingCounters()
+    for n in range(first, len(samples)):
+        counters.compare([magnitudes[m][n] for m in range(3)], thresholds[n])
+    return counters.counts
+
+
 @dataclass
 class Arrival:
     crossing: int
diff --git a/rtl/twfl.v b/rtl/twfl.v
index 7e237d0..f60bd9e 100644
--- a/rtl/twfl.v
+++ b/rtl/twfl.v
@@ -105,6 +105,10 @@ module twfl #(
   wire        eligible;
 
   wire [2:0]  flags;
+  wire [2:0]  level_valid;
+  wire [15:0] level_alpha;
+  wire [15:0] level_beta;
+  wire [15:0] level_zero;
   wire [2:0]  flag_mask;
   wire [2:0]  fit_done;
   wire [63:0] arrival_tod_alpha;
@@ -209,6 +213,8 @@ module twfl #(
     .threshold    (threshold_alpha),
     .sample_tod   (sample_tod),
     .trig_flag    (flags[0]),
+    .level_valid  (level_valid[0]),
+    .level        (level_alpha),
     .fit_done     (fit_done[0]),
     .arrival_tod  (arrival_tod_alpha),
     .arrival_frac (arrival_frac_alpha)
@@ -227,6 +233,8 @@ module twfl #(
     .threshold    (threshold_beta),
     .sample_tod   (sample_tod),
     .trig_flag    (flags[1]),
+    .level_valid  (level_valid[1]),
+    .level        (level_beta),
     .fit_done     (fit_done[1]),
     .arrival_tod  (arrival_tod_beta),
     .arrival_frac (arrival_frac_beta)
@@ -245,6 +253,8 @@ module twfl #(
     .threshold    (threshold_zero),
     .sample_tod   (sample_tod),
     .trig_flag    (flags[2]),
+    .level_valid  (level_valid[2]),
+    .level        (level_zero),
     .fit_done     (fit_done[2]),
     .arrival_tod  (arrival_tod_zero),
     .arrival_frac (arrival_frac_zero)
@@ -514,7 +524,11 @@ module twfl #(
     .ring_rdata_alpha   (ring_rdata_alpha),
     .ring_rdata_beta    (ring_rdata_beta),
     .ring_rdata_zero    (ring_rdata_zero),
-    .flag_mask          (flag_mask)
+    .flag_mask          (flag_mask),
+    .level_valid        (level_valid),
+    .level_alpha        (level_alpha),
+    .level_beta         (level_beta),
+    .level_zero         (level_zero)
   );
 
   // ==========================================================================
diff --git a/rtl/twfl_crossings.v b/rtl/twfl_crossings.v
new file mode 100644
index 0000000..be3b8ba
--- /dev/null
+++ b/rtl/twfl_crossings.v
@@ -0,0 +1,107 @@
+// ============================================================================
+// twfl_crossings.v : threshold crossing counters and their registers
+// ============================================================================
+
+module twfl_crossings (
+  input  wire        clk,
+  input  wire        rst_n,
+  input  wire        scan_en,
+  input  wire [2:0]  level_valid,
+  input  wire [15:0] level_alpha,
+  input  wire [15:0] level_beta,
+  input  wire [15:0] level_zero,
+  input  wire [15:0] threshold_alpha,
+  input  wire [15:0] threshold_beta,
+  input  wire [15:0] threshold_zero,
+  input  wire        request,
+  input  wire        write,
+  input  wire [15:0] addr,
+  input  wire [3:0]  strb,
+  output wire        taken,
+  output wire [15:0] read_data
+);
+
+  // ==========================================================================
+  // Register decode
+  // ==========================================================================
+
+  localparam [13:0] ADDR_CROSS_ALPHA = 14'h0d;
+  localparam [13:0] ADDR_CROSS_BETA  = 14'h0e;
+  localparam [13:0] ADDR_CROSS_ZERO  = 14'h0f;
+
+  wire [13:0] word_addr = addr[15:2];
+  wire        aligned   = (addr[1:0] == 2'b00);
+
+  wire [2:0] select = {word_addr == ADDR_CROSS_ZERO,
+                       word_addr == ADDR_CROSS_BETA,
+                       word_addr == ADDR_CROSS_ALPHA};
+
+  // A write clears its counter only with all four strobes. Every other
+  // write to these words is refused.
+  wire       hit   = request & aligned & (|select);
+  wire       read  = hit & ~write;
+  wire [2:0] clear = {3{request & aligned & write & (&strb)}} & select;
+
+  assign taken = hit & (~write | (&strb));
+
+  // ==========================================================================
+  // Counters
+  // ==========================================================================
+
+  reg [15:0] alpha_q;
+  reg [15:0] beta_q;
+  reg [15:0] zero_q;
+
+  // A count stops at its largest value
+  wire [2:0] above = level_valid & {level_zero >= threshold_zero,
+                                    level_beta >= threshold_beta,
+                                    level_alpha >= threshold_alpha};
+  wire [2:0] step  = above & {~&zero_q, ~&beta_q, ~&alpha_q};
+
+  wire counters_clk;
+
+  // Gates in front of registers with a reset value stay open while reset is
+  // asserted, so that the value also loads on a clock edge when a simulator
+  // sees no reset edge.
+  twfl_clock_gate u_gate_counters (
+    .clk         (clk),
+    .enable      ((|step) | (|clear) | ~rst_n),
+    .test_enable (scan_en),
+    .gated_clk   (counters_clk)
+  );
+
+  // A clear wins over a count at the same edge
+  always @(posedge counters_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      alpha_q <= 16'd0;
+      beta_q  <= 16'd0;
+      zero_q  <= 16'd0;
+    end else begin
+      if (clear[0])
+        alpha_q <= 16'd0;
+      else if (step[0])
+        alpha_q <= alpha_q + 16'd1;
+
+      if (clear[1])
+        beta_q <= 16'd0;
+      else if (step[1])
+        beta_q <= beta_q + 16'd1;
+
+      if (clear[2])
+        zero_q <= 16'd0;
+      else if (step[2])
+        zero_q <= zero_q + 16'd1;
+    end
+  end
+
+  // ==========================================================================
+  // Read data
+  // ==========================================================================
+
+  // Zero unless this request reads a counter, so that the register map can
+  // take it in its default branch
+  assign read_data = ({16{read & select[0]}} & alpha_q)
+                   | ({16{read & select[1]}} & beta_q)
+                   | ({16{read & select[2]}} & zero_q);
+
+endmodule
diff --git a/rtl/twfl_detector.v b/rtl/twfl_detector.v
index 608917c..4bff431 100644
--- a/rtl/twfl_detector.v
+++ b/rtl/twfl_detector.v
@@ -15,6 +15,8 @@ module twfl_detector (
   input  wire [15:0] threshold,
   input  wire [63:0] sample_tod,
   output wire        trig_flag,
+  output wire        level_valid,
+  output wire [15:0] level,
   output wire        fit_done,
   output wire [63:0] arrival_tod,
   output wire [8:0]  arrival_frac
@@ -316,6 +318,8 @@ module twfl_detector (
   // Outputs
   // ==========================================================================
 
+  assign level_valid  = compare_valid_q;
+  assign level        = level_q;
   assign trig_flag    = flag_q;
   assign fit_done     = fit_done_q;
   assign arrival_tod  = arrival_tod_q;
diff --git a/rtl/twfl_regs.v b/rtl/twfl_regs.v
index eb0c93d..1a73c70 100644
--- a/rtl/twfl_regs.v
+++ b/rtl/twfl_regs.v
@@ -62,7 +62,11 @@ module twfl_regs #(
   input  wire [31:0] ring_rdata_alpha,
   input  wire [31:0] ring_rdata_beta,
   input  wire [31:0] ring_rdata_zero,
-  output wire [2:0]  flag_mask
+  output wire [2:0]  flag_mask,
+  input  wire [2:0]  level_valid,
+  input  wire [15:0] level_alpha,
+  input  wire [15:0] level_beta,
+  input  wire [15:0] level_zero
 );
 
   // ==========================================================================
@@ -124,6 +128,10 @@ module twfl_regs #(
 
   wire new_request = bus_req & ~ring_wait_q & ~ack_q;
 
+  // The crossing counters decode their own words (release 3.1)
+  wire        crossings_taken;
+  wire [15:0] crossings_read;
+
   // A captured fault is kept, so arming is refused from the trigger until the
   // fault record is queued. Disarming still ends a capture that waits for
   // samples, and only a search that has started cannot be stopped.
@@ -143,7 +151,7 @@ module twfl_regs #(
       ADDR_REMOTE_LO:   write_allowed = 1'b1;
       ADDR_REMOTE_HI:   write_allowed = 1'b1;
       ADDR_FLAG_MASK:   write_allowed = 1'b1;
-      default:          write_allowed = 1'b0;
+      default:          write_allowed = crossings_taken;
     endcase
   end
 
@@ -317,6 +325,29 @@ module twfl_regs #(
       flag_mask_q <= bus_wdata[2:0];
   end
 
+  // ==========================================================================
+  // Threshold crossing counters
+  // ==========================================================================
+
+  twfl_crossings u_crossings (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (scan_en),
+    .level_valid     (level_valid),
+    .level_alpha     (level_alpha),
+    .level_beta      (level_beta),
+    .level_zero      (level_zero),
+    .threshold_alpha (thr_alpha_q),
+    .threshold_beta  (thr_beta_q),
+    .threshold_zero  (thr_zero_q),
+    .request         (new_request),
+    .write           (bus_write),
+    .addr            (bus_addr),
+    .strb            (bus_strb),
+    .taken           (crossings_taken),
+    .read_data       (crossings_read)
+  );
+
   // ==========================================================================
   // Arming, common trigger and freeze
   // ==========================================================================
@@ -457,8 +488,8 @@ module twfl_regs #(
       ADDR_BEST_CORR:   read_value = done_q ? {{3{best_corr[28]}}, best_corr} : 32'd0;
       ADDR_BEST_ENERGY: read_value = done_q ? {4'd0, best_energy} : 32'd0;
       default: begin
-        read_value  = 32'd0;
-        read_mapped = 1'b0;
+        read_value  = {16'd0, crossings_read};
+        read_mapped = crossings_taken;
       end
     endcase
   end
diff --git a/tb/checks/crossings_saturation.sv b/tb/checks/crossings_saturation.sv
new file mode 100644
index 0000000..234f98c
--- /dev/null
+++ b/tb/checks/crossings_saturation.sv
@@ -0,0 +1,263 @@
+// ============================================================================
+// crossings_saturation.sv : crossing counters held at 65,535
+// ============================================================================
+
+`timescale 1ns/1ps
+
+module crossings_saturation;
+
+  localparam int     SET_SPACING = 29;
+  localparam int     COUNT_MAX   = 65535;
+  localparam longint WATCHDOG    = 2_100_000;
+
+  localparam logic [15:0] ADDR_THRESHOLD_ALPHA = 16'h0010;
+  localparam logic [15:0] ADDR_CROSSINGS_ALPHA = 16'h0034;
+
+  real period_ns = 7.69;
+
+  initial
+    void'($value$plusargs("period_ns=%f", period_ns));
+
+  // ==========================================================================
+  // Clocks
+  // ==========================================================================
+
+  logic clk  = 1'b0;
+  logic aclk = 1'b0;
+
+  initial begin
+    #1;
+    forever begin
+      #(period_ns / 2.0);
+      clk  = 1'b1;
+      aclk = ~aclk;
+      #(period_ns / 2.0);
+      clk  = 1'b0;
+    end
+  end
+
+  longint cycle = 0;
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  // ==========================================================================
+  // Design under test
+  // ==========================================================================
+
+  logic         rst_n     = 1'b0;
+  logic         aresetn   = 1'b0;
+  logic         smp_valid = 1'b0;
+  logic [63:0]  tod_ns    = '0;
+  wire  [2:0]   trig_flag;
+  wire          evt_valid;
+  wire          evt_last;
+  wire  [63:0]  evt_data;
+
+  logic [15:0]  s_axi_awaddr  = '0;
+  logic         s_axi_awvalid = 1'b0;
+  wire          s_axi_awready;
+  logic [31:0]  s_axi_wdata   = '0;
+  logic         s_axi_wvalid  = 1'b0;
+  wire          s_axi_wready;
+  wire  [1:0]   s_axi_bresp;
+  wire          s_axi_bvalid;
+  logic [15:0]  s_axi_araddr  = '0;
+  logic         s_axi_arvalid = 1'b0;
+  wire          s_axi_arready;
+  wire  [31:0]  s_axi_rdata;
+  wire  [1:0]   s_axi_rresp;
+  wire          s_axi_rvalid;
+  wire  [7:0]   scan_out;
+
+  // Every set is zero, so every magnitude is 0 and meets a threshold of 0
+  twfl dut (
+    .smp_valid     (smp_valid),
+    .smp_ia        (16'd0),
+    .smp_ib        (16'd0),
+    .smp_ic        (16'd0),
+    .tod_ns        (tod_ns),
+    .trig_flag     (trig_flag),
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .evt_valid     (evt_valid),
+    .evt_last      (evt_last),
+    .evt_data      (evt_data),
+    .evt_ready     (1'b1),
+    .aclk          (aclk),
+    .aresetn       (aresetn),
+    .s_axi_awaddr  (s_axi_awaddr),
+    .s_axi_awvalid (s_axi_awvalid),
+    .s_axi_awready (s_axi_awready),
+    .s_axi_wdata   (s_axi_wdata),
+    .s_axi_wstrb   (4'hF),
+    .s_axi_wvalid  (s_axi_wvalid),
+    .s_axi_wready  (s_axi_wready),
+    .s_axi_bresp   (s_axi_bresp),
+    .s_axi_bvalid  (s_axi_bvalid),
+    .s_axi_bready  (1'b1),
+    .s_axi_araddr  (s_axi_araddr),
+    .s_axi_arvalid (s_axi_arvalid),
+    .s_axi_arready (s_axi_arready),
+    .s_axi_rdata   (s_axi_rdata),
+    .s_axi_rresp   (s_axi_rresp),
+    .s_axi_rvalid  (s_axi_rvalid),
+    .s_axi_rready  (1'b1),
+    .scan_en       (1'b0),
+    .test_mode     (1'b0),
+    .scan_in       (8'd0),
+    .scan_out      (scan_out)
+  );
+
+  // ==========================================================================
+  // Verdict
+  // ==========================================================================
+
+  int fail_count  = 0;
+  int check_count = 0;
+
+  function automatic void fail(input string reason);
+    fail_count++;
+    $display("CROSSINGS FAIL at cycle %0d: %s", cycle, reason);
+    $error("%s", reason);
+  endfunction
+
+  function automatic void check_equal(input string what, input logic [63:0] seen,
+                                      input logic [63:0] expected);
+    if (seen !== expected)
+      fail($sformatf("%s: expected %0d, seen %0d", what, expected, seen));
+    else
+      check_count++;
+  endfunction
+
+  always @(posedge clk) begin
+    if (cycle == WATCHDOG) begin
+      fail("watchdog");
+      $display("CROSSINGS FAIL %0d failures", fail_count);
+      $finish;
+    end
+  end
+
+  // ==========================================================================
+  // Sample driver
+  // ==========================================================================
+
+  int     sets_sent = 0;
+  int     send_last = 0;
+  longint next_edge = 0;
+
+  always @(posedge clk) begin
+    smp_valid <= 1'b0;
+    if (sets_sent < send_last && cycle >= next_edge) begin
+      smp_valid <= 1'b1;
+      tod_ns    <= tod_ns + 64'd250;
+      next_edge  = cycle + SET_SPACING;
+      sets_sent++;
+    end
+  end
+
+  // Sends sets up to total and waits until the last one has been counted
+  task automatic send_sets(input int total);
+    send_last = total;
+    wait (sets_sent == total);
+    repeat (12) @(posedge clk);
+  endtask
+
+  // ==========================================================================
+  // AXI master
+  // ==========================================================================
+
+  // Each task starts at a rising aclk edge and ends at one
+  task automatic bus_write(input logic [15:0] address, input logic [31:0] data,
+                           output logic [1:0] response);
+    s_axi_awaddr  <= address;
+    s_axi_awvalid <= 1'b1;
+    s_axi_wdata   <= data;
+    s_axi_wvalid  <= 1'b1;
+    fork
+      begin
+        do @(posedge aclk); while (!s_axi_awready);
+        s_axi_awvalid <= 1'b0;
+      end
+      begin
+        do @(posedge aclk); while (!s_axi_wready);
+        s_axi_wvalid <= 1'b0;
+      end
+    join
+    while (!s_axi_bvalid)
+      @(posedge aclk);
+    response = s_axi_bresp;
+    @(posedge aclk);
+  endtask
+
+  task automatic bus_read(input logic [15:0] address, output logic [31:0] data,
+                          output logic [1:0] response);
+    s_axi_araddr  <= address;
+    s_axi_arvalid <= 1'b1;
+    do @(posedge aclk); while (!s_axi_arready);
+    s_axi_arvalid <= 1'b0;
+    do @(posedge aclk); while (!s_axi_rvalid);
+    data     = s_axi_rdata;
+    response = s_axi_rresp;
+    @(posedge aclk);
+  endtask
+
+  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
+    logic [1:0] response;
+
+    bus_write(address, data, response);
+    check_equal($sformatf("response to a write of 0x%04h", address), 64'(response), 64'(0));
+  endtask
+
+  task automatic check_counts(input int expected, input string context_text);
+    logic [31:0] data;
+    logic [1:0]  response;
+
+    for (int mode = 0; mode < 3; mode++) begin
+      bus_read(ADDR_CROSSINGS_ALPHA + 16'(4 * mode), data, response);
+      check_equal($sformatf("response to a read of 0x%04h", ADDR_CROSSINGS_ALPHA + 16'(4 * mode)),
+                  64'(response), 64'(0));
+      check_equal($sformatf("count of mode %0d %s", mode, context_text), 64'(data),
+                  64'(expected));
+      $display("mode %0d: count %0d %s", mode, data, context_text);
+    end
+  endtask
+
+  // ==========================================================================
+  // Run
+  // ==========================================================================
+
+  initial begin : main
+    repeat (16) @(posedge clk);
+    rst_n   = 1'b1;
+    aresetn = 1'b1;
+    repeat (16) @(posedge aclk);
+    $display("period %0.3f ns, sets %0d cycles apart", period_ns, SET_SPACING);
+
+    for (int mode = 0; mode < 3; mode++)
+      write_register(ADDR_THRESHOLD_ALPHA + 16'(4 * mode), 32'h0);
+
+    // Saturation
+    send_sets(COUNT_MAX - 1);
+    check_counts(COUNT_MAX - 1, $sformatf("after %0d sets", sets_sent));
+    send_sets(COUNT_MAX);
+    check_counts(COUNT_MAX, $sformatf("after %0d sets", sets_sent));
+    send_sets(COUNT_MAX + 1);
+    check_counts(COUNT_MAX, $sformatf("after %0d sets", sets_sent));
+
+    // Clear, then counting from 0
+    for (int mode = 0; mode < 3; mode++)
+      write_register(ADDR_CROSSINGS_ALPHA + 16'(4 * mode), 32'hFFFF_FFFF);
+    check_counts(0, "after a clear");
+    send_sets(COUNT_MAX + 2);
+    check_counts(1, "after one more set");
+
+    check_equal("records on the event stream", 64'(evt_valid), 64'(0));
+    $display("checks %0d, failures %0d, cycles %0d", check_count, fail_count, cycle);
+    if (fail_count == 0 && check_count > 0)
+      $display("CROSSINGS PASS");
+    else
+      $display("CROSSINGS FAIL %0d failures", fail_count);
+    $finish;
+  end
+
+endmodule
diff --git a/tb/twfl_tb_axi.svh b/tb/twfl_tb_axi.svh
index 5118194..474c2a8 100644
--- a/tb/twfl_tb_axi.svh
+++ b/tb/twfl_tb_axi.svh
@@ -19,6 +19,9 @@
   localparam logic [15:0] ADDR_REMOTE_LO       = 16'h0028;
   localparam logic [15:0] ADDR_REMOTE_HI       = 16'h002C;
   localparam logic [15:0] ADDR_FLAG_MASK       = 16'h0030;
+  localparam logic [15:0] ADDR_CROSSINGS_ALPHA = 16'h0034;
+  localparam logic [15:0] ADDR_CROSSINGS_BETA  = 16'h0038;
+  localparam logic [15:0] ADDR_CROSSINGS_ZERO  = 16'h003C;
   localparam logic [15:0] ADDR_ARRIVAL         = 16'h0040;
   localparam logic [15:0] ADDR_RESULT_LAG      = 16'h0070;
   localparam logic [15:0] ADDR_SE_DISTANCE     = 16'h0074;
@@ -50,6 +53,10 @@
     return ADDR_ARRIVAL + 16'(16 * mode + 4 * field);
   endfunction
 
+  function automatic logic [15:0] crossings_address(input int mode);
+    return ADDR_CROSSINGS_ALPHA + 16'(4 * mode);
+  endfunction
+
   function automatic logic [15:0] record_address(input int ring, input int word, input int half);
     return ADDR_RECORD + 16'(ring * 16'h2000 + word * 8 + half * 4);
   endfunction
@@ -69,6 +76,9 @@
       ADDR_REMOTE_LO:       return "REMOTE_LO";
       ADDR_REMOTE_HI:       return "REMOTE_HI";
       ADDR_FLAG_MASK:       return "FLAG_MASK";
+      ADDR_CROSSINGS_ALPHA: return "CROSSINGS_ALPHA";
+      ADDR_CROSSINGS_BETA:  return "CROSSINGS_BETA";
+      ADDR_CROSSINGS_ZERO:  return "CROSSINGS_ZERO";
       ADDR_RESULT_LAG:      return "RESULT_LAG";
       ADDR_SE_DISTANCE:     return "SE_DISTANCE";
       ADDR_DE_DISTANCE:     return "DE_DISTANCE";
diff --git a/tb/twfl_tb_tests.svh b/tb/twfl_tb_tests.svh
index f54b296..489efbe 100644
--- a/tb/twfl_tb_tests.svh
+++ b/tb/twfl_tb_tests.svh
@@ -371,7 +371,8 @@
   static int queue_writes  = 0;
 
   // Takes a write (of CTRL unless write_address names another register) or a
-  // STATUS read offset cycles before a cycle that lies delay cycles after
+  // read (of STATUS unless read_address names another register) offset
+  // cycles before a cycle that lies delay cycles after
   // sample set index at the port. The set is sent 29 to 32 cycles after the
   // one before it, so that the transfer can meet an aclk edge on which the
   // idle slave's ready is high. The slave may still take it elsewhere, so
@@ -380,7 +381,8 @@
                              input bit write, input logic [31:0] data,
                              output logic [1:0] response, output logic [31:0] read_data,
                              output longint taken,
-                             input logic [15:0] write_address = ADDR_CTRL);
+                             input logic [15:0] write_address = ADDR_CTRL,
+                             input logic [15:0] read_address = ADDR_STATUS);
     longint handshake;
     longint ready_edge;
     int     extra;
@@ -403,12 +405,13 @@
       axi_write(write_address, data, 4'hF, response, aborted);
       taken = write_taken_cycle;
     end else begin
-      axi_read(ADDR_STATUS, read_data, response, aborted);
+      axi_read(read_address, read_data, response, aborted);
       taken = read_taken_cycle;
     end
     if (aborted)
       fail($sformatf("placed %s aborted",
-                     choose(write, {register_name(write_address), " write"}, "STATUS read")));
+                     choose(write, {register_name(write_address), " write"},
+                            {register_name(read_address), " read"})));
   endtask
 
   static function void sweep_add(input bit write, input int offset, input int result,
@@ -1815,9 +1818,9 @@
 
   static task test_registers();
     logic [15:0] read_only [$];
-    logic [15:0] unmapped [$] = '{16'h0034, 16'h0038, 16'h003C, 16'h004C, 16'h005C, 16'h006C,
-                                  16'h0084, 16'h0088, 16'h00FC, 16'h0100, 16'h1000, 16'h4000,
-                                  16'h7FFC, 16'hE000, 16'hE008, 16'hFFFC};
+    logic [15:0] unmapped [$] = '{16'h004C, 16'h005C, 16'h006C, 16'h0084, 16'h0088, 16'h00FC,
+                                  16'h0100, 16'h1000, 16'h4000, 16'h7FFC, 16'hE000, 16'hE008,
+                                  16'hFFFC};
     logic [3:0]  strobes [$] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};
     logic [31:0] data;
     logic [31:0] status;
@@ -1935,6 +1938,301 @@
     write_register(ADDR_PRETRIGGER, 32'd100);
     check_register(ADDR_PRETRIGGER, 32'd100, "after disarming");
     expect_no_record(100, "in the register run");
+
+    check_crossing_counters();
+  endtask
+
+  // ==========================================================================
+  // Threshold crossing counters
+  // ==========================================================================
+
+  static task check_counts(input int alpha, input int beta, input int zero,
+                           input string context_text);
+    check_register(ADDR_CROSSINGS_ALPHA, 32'(alpha), context_text);
+    check_register(ADDR_CROSSINGS_BETA, 32'(beta), context_text);
+    check_register(ADDR_CROSSINGS_ZERO, 32'(zero), context_text);
+  endtask
+
+  static task write_thresholds(input logic [15:0] alpha, input logic [15:0] beta,
+                               input logic [15:0] zero);
+    write_register(ADDR_THRESHOLD_ALPHA, 32'(alpha));
+    write_register(ADDR_THRESHOLD_BETA, 32'(beta));
+    write_register(ADDR_THRESHOLD_ZERO, 32'(zero));
+  endtask
+
+  static task clear_counts();
+    for (int mode = 0; mode < 3; mode++)
+      write_register(crossings_address(mode), 32'h0);
+  endtask
+
+  // Sends sets first to last of a case and waits until the last one has
+  // passed the threshold compare
+  static task play_sets(input string name, input int first, input int last);
+    load_case(name);
+    sets_seen = 0;
+    start_sets(first, last);
+    wait_sets(last + 1);
+    repeat (10) @(posedge clk);
+  endtask
+
+  // Sets sent since sets_seen was cleared whose flag would show after cycle
+  // after_cycle and by cycle by_cycle. A set is counted on the edge before
+  // that cycle.
+  static function int sets_counted(input longint after_cycle, input longint by_cycle);
+    int count = 0;
+
+    for (int index = 0; index < sets_seen; index++)
+      if (smp_seen_cycle[index] + 7 > after_cycle && smp_seen_cycle[index] + 7 <= by_cycle)
+        count++;
+    return count;
+  endfunction
+
+  // The core takes a transfer after the edge of its last handshake and before
+  // its response, so a count read while sets flow lies between two bounds
+  static function void check_count_between(input string what, input logic [31:0] seen,
+                                           input int low, input int high);
+    if (seen < 32'(low) || seen > 32'(high))
+      fail($sformatf("%s: expected %0d to %0d, seen 0x%0h", what, low, high, seen));
+    else
+      pass_check();
+  endfunction
+
+  // A read or a clearing write of one counter, taken offset cycles before the
+  // cycle in which the flag of sample set 1 would show. Every threshold is 0,
+  // so every set counts, and all three counters are cleared before set 0.
+  // Returns the offset at which the slave took the transfer and the counts
+  // after set 1, alpha in the low bits.
+  static task place_at_count(input int mode, input bit write, input int offset,
+                             output int taken_offset, output logic [1:0] response,
+                             output logic [31:0] read_value, output logic [47:0] counts);
+    logic [31:0] value;
+    longint      taken;
+
+    clear_counts();
+    sets_seen = 0;
+    start_sets(0, 1);
+    place_transfer(1, 7, offset, write, 32'hFFFF_FFFF, response, read_value, taken,
+                   crossings_address(mode), crossings_address(mode));
+    wait_sets(2);
+    repeat (10) @(posedge clk);
+    taken_offset = int'(smp_seen_cycle[1] + 7 - taken);
+    for (int index = 0; index < 3; index++) begin
+      read_register(crossings_address(index), value);
+      if (value[31:16] !== 16'h0)
+        fail($sformatf("%s reads 0x%08h", register_name(crossings_address(index)), value));
+      counts[16 * index +: 16] = value[15:0];
+    end
+  endtask
+
+  // Reads across the count of a set find the offset at which a read no
+  // longer includes it, where the core takes the transfer on the counting
+  // edge. A clearing write there must win, so the set is lost. One a cycle
+  // earlier is followed by the count, and one a cycle later clears it.
+  static task place_clears_at_count();
+    logic [1:0]  response;
+    logic [31:0] value;
+    logic [47:0] counts;
+    logic [47:0] expected;
+    int          offset;
+    int          same_edge = -1000;
+    int          last_included = -1000;
+    int          clears [5][2] = '{'{0, 0}, '{1, 0}, '{2, 0}, '{0, 1}, '{0, -1}};
+    string       context_text;
+
+    write_thresholds(16'h0, 16'h0, 16'h0);
+    load_case("quiet");
+
+    for (int planned = 0; planned <= 10 && same_edge == -1000; planned++) begin
+      place_at_count(0, 1'b0, planned, offset, response, value, counts);
+      context_text = $sformatf("CROSSINGS_ALPHA read %0d cycles before the count shows", offset);
+      $display("%s: %0d", context_text, value);
+      check_equal({"response of a ", context_text}, 64'(response), 64'(OKAY));
+      for (int index = 0; index < 3; index++)
+        check_equal($sformatf("%s after a %s", register_name(crossings_address(index)),
+                              context_text), 64'(counts[16 * index +: 16]), 64'(2));
+      if (value === 32'd1)
+        same_edge = offset;
+      else if (value === 32'd2)
+        last_included = offset;
+      else
+        fail($sformatf("%s: expected 1 or 2, seen 0x%0h", context_text, value));
+    end
+    if (same_edge == -1000 || last_included != same_edge - 1) begin
+      fail("CROSSINGS_ALPHA reads 0 to 10 cycles before a count found no counting edge");
+      return;
+    end
+    $display("a read taken %0d cycles before the count shows meets the counting edge", same_edge);
+
+    foreach (clears[placement]) begin
+      int mode  = clears[placement][0];
+      int shift = clears[placement][1];
+
+      place_at_count(mode, 1'b1, same_edge + shift, offset, response, value, counts);
+      context_text = $sformatf("%s cleared %0d cycles before the count shows",
+                               register_name(crossings_address(mode)), offset);
+      $display("%s: counts %0d, %0d and %0d", context_text, counts[15:0], counts[31:16],
+               counts[47:32]);
+      expected = {3{16'd2}};
+      expected[16 * mode +: 16] = shift > 0 ? 16'd1 : 16'd0;
+      check_equal({"offset of a ", context_text}, 64'(offset), 64'(same_edge + shift));
+      check_equal({"response of ", context_text}, 64'(response), 64'(OKAY));
+      for (int index = 0; index < 3; index++)
+        check_equal($sformatf("%s after %s", register_name(crossings_address(index)),
+                              context_text), 64'(counts[16 * index +: 16]),
+                    64'(expected[16 * index +: 16]));
+    end
+  endtask
+
+  // rst_n alone while sets flow. The core reset clears the counters and
+  // sets every threshold to 0xFFFF, so no set counts after it. A read and a
+  // clearing write are raised in the first cycle after rst_n rises.
+  static task crossings_core_reset();
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] value;
+    longint      taken;
+
+    write_thresholds(16'h0, 16'h0, 16'h0);
+    clear_counts();
+    load_case("quiet");
+    sets_seen = 0;
+    start_sets(0, 39);
+    wait_sets(12);
+    read_register(ADDR_CROSSINGS_BETA, value);
+    taken = read_taken_cycle;
+    check_count_between("CROSSINGS_BETA before a core reset", value,
+                        sets_counted(-1, taken + 1), sets_counted(-1, cycle));
+
+    go_to_phase(1);
+    rst_n = 1'b0;
+    repeat (12) @(posedge aclk);
+    go_to_phase(2);
+    rst_n = 1'b1;
+    write_and_read(ADDR_CROSSINGS_ALPHA, 32'h0000_FFFF, 4'hF, ADDR_CROSSINGS_ZERO,
+                   write_response, value, read_response);
+    check_equal("response of a CROSSINGS_ALPHA write raised as the core reset ends",
+                64'(write_response), 64'(OKAY));
+    check_equal("response of a CROSSINGS_ZERO read raised as the core reset ends",
+                64'(read_response), 64'(OKAY));
+    check_equal("CROSSINGS_ZERO read as the core reset ends", 64'(value), 64'(0));
+
+    wait_sets(40);
+    repeat (10) @(posedge clk);
+    check_counts(0, 0, 0, "after a core reset in mid-count");
+    check_register(ADDR_THRESHOLD_ALPHA, 32'hFFFF, "after a core reset in mid-count");
+    check_register(ADDR_THRESHOLD_BETA, 32'hFFFF, "after a core reset in mid-count");
+    check_register(ADDR_THRESHOLD_ZERO, 32'hFFFF, "after a core reset in mid-count");
+
+    write_thresholds(16'h0, 16'h0, 16'h0);
+    play_sets("quiet", 0, 4);
+    check_counts(5, 5, 5, "after five sets that follow a core reset");
+  endtask
+
+  // aresetn alone while sets flow leaves the counters and their thresholds
+  // as they are. A read and a clearing write are raised in the first cycle
+  // after aresetn rises.
+  static task crossings_axi_reset();
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] value;
+    longint      read_taken;
+    longint      write_taken;
+    longint      answered;
+
+    clear_counts();
+    load_case("quiet");
+    sets_seen = 0;
+    start_sets(0, 39);
+    wait_sets(12);
+
+    go_to_phase(0);
+    aresetn = 1'b0;
+    repeat (5) @(posedge aclk);
+    go_to_phase(1);
+    aresetn = 1'b1;
+    write_and_read(ADDR_CROSSINGS_BETA, 32'h5A5A_5A5A, 4'hF, ADDR_CROSSINGS_ALPHA,
+                   write_response, value, read_response);
+    read_taken  = read_taken_cycle;
+    write_taken = write_taken_cycle;
+    answered    = cycle;
+    check_equal("response of a CROSSINGS_BETA write raised as the AXI reset ends",
+                64'(write_response), 64'(OKAY));
+    check_equal("response of a CROSSINGS_ALPHA read raised as the AXI reset ends",
+                64'(read_response), 64'(OKAY));
+    check_count_between("CROSSINGS_ALPHA read as the AXI reset ends", value,
+                        sets_counted(-1, read_taken + 1), sets_counted(-1, answered));
+
+    wait_sets(40);
+    repeat (10) @(posedge clk);
+    check_register(ADDR_CROSSINGS_ALPHA, 32'd40, "after an AXI reset in mid-count");
+    check_register(ADDR_CROSSINGS_ZERO, 32'd40, "after an AXI reset in mid-count");
+    read_register(ADDR_CROSSINGS_BETA, value);
+    check_count_between("CROSSINGS_BETA cleared as the AXI reset ends", value,
+                        sets_counted(answered, cycle), sets_counted(write_taken + 1, cycle));
+  endtask
+
+  // Every set since the core reset is counted. The counts below are the
+  // reference model's for the sets of this run in order: quiet 0 to 299 with
+  // its thresholds of 600, ag_fault 150 to 259 with thresholds 40, 5 and 14,
+  // then bc_fault 100 to 199 with thresholds 7, 31 and 4. Each threshold
+  // equals the magnitude of at least one set of its part.
+  static task check_crossing_counters();
+    logic [3:0]  strobes [$] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h7, 4'hE, 4'hB};
+    logic [15:0] unaligned [$] = '{16'h0035, 16'h0036, 16'h0037, 16'h003A, 16'h003F};
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] data;
+
+    case_live = 1'b0;
+
+    // Armed with every mode enabled, from reset
+    check_counts(2, 1, 0, "after the quiet sets");
+
+    // Disarmed with every flag masked, then armed with every mode disabled
+    write_register(ADDR_FLAG_MASK, 32'h7);
+    write_thresholds(16'd40, 16'd5, 16'd14);
+    play_sets("ag_fault", 150, 259);
+    check_counts(10, 12, 14, "after ag_fault 150 to 259");
+    write_register(ADDR_CTRL, 32'h1);
+    repeat (8) @(posedge clk);
+    check_counts(10, 12, 14, "after arming");
+
+    // Refused writes and unaligned addresses
+    for (int mode = 0; mode < 3; mode++)
+      foreach (strobes[index])
+        write_register(crossings_address(mode), 32'hFFFF_FFFF, SLVERR, strobes[index]);
+    foreach (unaligned[index]) begin
+      read_register(unaligned[index], data, SLVERR);
+      check_equal($sformatf("read of unaligned 0x%04h", unaligned[index]), 64'(data), 64'(0));
+      write_register(unaligned[index], 32'h0, SLVERR);
+    end
+    check_counts(10, 12, 14, "after refused writes");
+    write_and_read(ADDR_CROSSINGS_BETA, 32'h0, 4'h7, ADDR_CROSSINGS_BETA, write_response, data,
+                   read_response);
+    check_equal("response of a CROSSINGS_BETA write with a strobe clear and a read in one cycle",
+                64'({write_response, read_response}), 64'({SLVERR, OKAY}));
+    check_equal("CROSSINGS_BETA written with a strobe clear and read in one cycle", 64'(data),
+                64'(12));
+
+    // Clears, one counter at a time
+    write_register(ADDR_CROSSINGS_ALPHA, 32'hFFFF_FFFF);
+    check_counts(0, 12, 14, "after a clear of CROSSINGS_ALPHA");
+    check_write_then_read(ADDR_CROSSINGS_BETA, 32'h0000_0001, 32'h0);
+    check_counts(0, 0, 14, "after a clear of CROSSINGS_BETA");
+    write_register(ADDR_CROSSINGS_ZERO, 32'h0001_0000);
+    check_counts(0, 0, 0, "after a clear of CROSSINGS_ZERO");
+
+    // Counting from 0 after the clears
+    write_thresholds(16'd7, 16'd31, 16'd4);
+    play_sets("bc_fault", 100, 199);
+    check_counts(4, 14, 8, "after bc_fault 100 to 199");
+    write_register(ADDR_CTRL, 32'h0);
+    write_register(ADDR_FLAG_MASK, 32'h0);
+
+    place_clears_at_count();
+    crossings_core_reset();
+    crossings_axi_reset();
+    expect_no_record(100, "after the counter tests");
   endtask
 
   // ==========================================================================
diff --git a/tests/test_model.py b/tests/test_model.py
index 0c32891..56436a7 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -378,3 +378,77 @@ def test_committed_case(name):
     result = model.run(config, samples)
     assert read_words(CASES / f"{name}.exp") == model.expected_words(result)
     assert read_words(CASES / f"{name}.modes") == model.mode_words(result)
+
+
+# ------------------------------------------------------------------------------
+# Threshold crossing counters (release 3.1)
+# ------------------------------------------------------------------------------
+
+def case_samples(name):
+    return [(signed16(w >> 96), signed16(w >> 80), signed16(w >> 64), w & model.MASK64)
+            for w in read_words(CASES / f"{name}.stim")]
+
+
+def test_count_at_threshold():
+    counters = model.CrossingCounters()
+    counters.compare([500, 499, 0], (500, 500, 0))
+    counters.compare([32768, 32768, 32768], (32768, 32769, 0xFFFF))
+    assert counters.counts == [2, 0, 1]
+
+
+def test_count_saturates_and_stays():
+    counters = model.CrossingCounters([0xFFFE, 0xFFFE, 5])
+    counters.compare([0, 0, 0], (0, 0, 0))
+    assert counters.counts == [0xFFFF, 0xFFFF, 6]
+    counters.compare([0, 0, 0], (0, 0, 0))
+    assert [counters.read(m) for m in range(3)] == [0xFFFF, 0xFFFF, 7]
+    counters.clear(0)
+    assert counters.counts == [0, 0xFFFF, 7]
+
+
+def test_clear_wins_over_count_at_same_edge():
+    counters = model.CrossingCounters([5, 5, 5])
+    counters.compare([9, 9, 9], (0, 0, 0), clears=0b010)
+    assert counters.counts == [6, 0, 6]
+    counters.compare([9, 9, 9], (0, 0, 0))
+    assert counters.counts == [7, 1, 7]
+
+
+def test_counts_from_reset_include_first_sets():
+    # Alpha 1,000 from the first set on gives y = 129, 352, 484, 0 (zero
+    # history after reset), beta and zero stay 0
+    samples = [(1000, -500, -500)] * 4
+    assert model.crossing_counts(samples, (352, 0xFFFF, 0)) == [2, 0, 4]
+    assert model.crossing_counts(samples, (352, 0, 1), first=2) == [1, 2, 0]
+
+
+def test_threshold_written_between_sets():
+    samples = [(1000, -500, -500)] * 4
+    thresholds = [(400, 0, 0), (400, 0, 0), (130, 0, 0), (130, 0, 0)]
+    assert model.crossing_counts(samples, thresholds) == [1, 4, 4]
+
+
+def test_saturation_run_figures():
+    # Every threshold 0 and 65,536 sample sets
+    assert model.crossing_counts([(0, 0, 0)] * 65536, (0, 0, 0)) == [0xFFFF] * 3
+
+
+def test_register_run_figures():
+    # The sample sets of the testbench's register run since the core reset,
+    # in order, and the counts that it reads after each part
+    quiet = case_samples("quiet")
+    first = case_samples("ag_fault")[150:260]
+    second = case_samples("bc_fault")[100:200]
+    parts = [(quiet, (600, 600, 600)), (first, (40, 5, 14)), (second, (7, 31, 4))]
+    samples = [sample for part, _ in parts for sample in part]
+    thresholds = [levels for part, levels in parts for _ in part]
+    assert model.crossing_counts(samples[:300], thresholds[:300]) == [2, 1, 0]
+    assert model.crossing_counts(samples[:410], thresholds[:410]) == [10, 12, 14]
+    assert model.crossing_counts(samples, thresholds, first=410) == [4, 14, 8]
+
+    # Each threshold of the last two parts meets a magnitude exactly
+    modes = [model.clarke(*sample[:3]) for sample in samples]
+    magnitudes = [model.highpass([row[m] for row in modes]) for m in range(3)]
+    for start, end, levels in ((300, 410, (40, 5, 14)), (410, 510, (7, 31, 4))):
+        for m in range(3):
+            assert levels[m] in magnitudes[m][start:end]
