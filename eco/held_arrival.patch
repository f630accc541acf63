held_arrival.patch : RTL and testbench of the mend of release 3.3

The change of release 3.3, applied by make after port_faults.patch to the
same copy in build/crossings/tree (patch -p1). The distance unit holds the
arrival of each double-ended request from the cycle after its REMOTE_HI
write. The model needs no change: it computes each double-ended record from
the arrival of its own capture.

diff --git a/rtl/twfl_distance.v b/rtl/twfl_distance.v
index 3da5516..619573c 100644
--- a/rtl/twfl_distance.v
+++ b/rtl/twfl_distance.v
@@ -155,8 +155,32 @@ module twfl_distance (
   wire        [26:0] velocity_125 = {velocity, 7'd0} - {5'd0, velocity, 2'd0} + {7'd0, velocity};
   wire        [11:0] lag          = found ? best_lag : 12'd0;
 
-  wire signed [17:0] frac_250   = $signed(local_frac) * 18'sd250;
-  wire signed [63:0] local_time = {local_tod[55:0], 8'd0} + {{46{frac_250[17]}}, frac_250};
+  // A request holds the arrival of the common trigger as it stood when its
+  // REMOTE_HI write was acknowledged: de_start is high for the cycle after
+  // that edge, and an arming takes effect at the earliest at the edge that
+  // ends it. A computation that waits therefore reads the arrival of its own
+  // fault, whatever the arming does to the detectors before it starts. Each
+  // request is read in its DELTA cycle before the next can be taken, because
+  // REMOTE_HI writes are refused while a request waits or is in DELTA.
+  wire hold_clk;
+
+  twfl_clock_gate u_gate_arrival (
+    .clk         (clk),
+    .enable      (de_start),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  reg [55:0] held_tod_q;
+  reg [8:0]  held_frac_q;
+
+  always @(posedge hold_clk) begin
+    held_tod_q  <= local_tod[55:0];
+    held_frac_q <= local_frac;
+  end
+
+  wire signed [17:0] frac_250   = $signed(held_frac_q) * 18'sd250;
+  wire signed [63:0] local_time = {held_tod_q, 8'd0} + {{46{frac_250[17]}}, frac_250};
   wire        [63:0] delta      = local_time - remote_time;
 
   // The delta is held in the accumulator for one cycle and clamped from there
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -182,7 +182,8 @@
                                records in order. Then ``pretrig_8`` with
                                requests while a record waits, and operand
                                writes swept across the start of a waiting
-                               computation, see 4.13
+                               computation, see 4.13. Last, arming while a
+                               request waits, see 4.15
 ``+test=reset_core``           ``rst_n`` alone in mid-traffic, against held   R4       2.3 s
                                valids, half-taken writes and a record
                                write in flight, and in pulses of 1 to 5
@@ -616,7 +617,7 @@
 record and the ninth record must then arrive in that order, each with its
 ``SEQUENCE``.
 
-At the end of the run ``pretrig_8`` is armed with ``LINE_LENGTH`` 1,000 and
+Then ``pretrig_8`` is armed with ``LINE_LENGTH`` 1,000 and
 ``VELOCITY`` 2^19, run to its last crossing and disarmed, so its arrival is
 held. With ``evt_ready`` low, ``REMOTE_HI`` is written nine times with a
 remote time 36 ns before the local arrival, and ``STATUS`` is read 60 cycles
@@ -674,6 +675,39 @@
 offset with DE_BUSY and the first with DE_DONE (18 and 20 cycles in the RTL).
 The record must match the bench's own computation, and ``STATUS`` must then
 show DE_DONE alone.
+
+4.15 Arming While a Computation Waits
+-------------------------------------
+
+A double-ended computation must use the arrival that was held when its
+``REMOTE_HI`` write was taken, also when it waits to start and the block is
+armed again before it starts. At the end of the backpressure run a case is
+run to its last crossing with ``LINE_LENGTH`` 100,000 and disarmed. With
+``evt_ready`` low, nine ``REMOTE_HI`` writes 40 cycles apart, with a remote
+time 50 us before the local arrival, fill the FIFO and leave the ninth record
+waiting, and a tenth request, with a remote time 150 us before the local
+arrival, waits to start. ``CTRL`` is then written with ARM set and must be
+answered with OKAY. ``STATUS`` must show ARMED and DE_BUSY alone, and every
+arrival and result register must read 0. ``evt_ready`` rises 100 cycles
+later. The nine records (57,375 m) must come, then the tenth with 72,125 m
+and a ``delta`` of 38,400,000, and no other record. ``DE_DISTANCE`` must
+then read 72,125 and ``STATUS`` must show ARMED and DE_DONE.
+
+This is done first with ``scaled_tie``, whose trigger is beta alone with a
+frac of 128, and then with ``pretrig_8``, whose alpha trigger has a frac of
+31. A design that reads the arrival when the computation starts takes the
+time of day of the alpha detector with a frac of 0. That gives distance 0
+with the out-of-line bit set after ``scaled_tie``, and 72,121 m with a
+``delta`` 7,750 smaller after ``pretrig_8``.
+
+Last, ``scaled_tie`` is run again, and ``bc_fault`` is armed in place of the
+bare arming and sent up to its beta crossing before ``evt_ready`` rises, so
+the beta arrival registers hold a new fault while the tenth computation
+waits. ``STATUS`` must show the new trigger with DE_BUSY, and the arrival
+registers must read those of ``bc_fault``. The ten records must be as above.
+A design that reads the arrival when the computation starts gives the line
+length with the out-of-line bit set. ``bc_fault`` is then disarmed, and its
+own remote time must give its own record (36,875 m).
 
 5. Building
 ===========
diff --git a/tb/checks/reset_scramble_registers.svh b/tb/checks/reset_scramble_registers.svh
index 8efa6cb..63b798b 100644
--- a/tb/checks/reset_scramble_registers.svh
+++ b/tb/checks/reset_scramble_registers.svh
@@ -7,7 +7,7 @@
 // Registers without reset by clock and module (instances, registers, bits)
 //
 //   clk    twfl_detector        3     24     540
-//   clk    twfl_distance        1      4     146
+//   clk    twfl_distance        1      6     211
 //   clk    twfl_energy          1     27     502
 //   clk    twfl_event           1     15     975
 //   clk    twfl_frontend        1     15     381
@@ -15,7 +15,7 @@
 //   clk    twfl_peak            1     23    1046
 //   clk    twfl_ring            3     22     778
 //   clk    twfl_search          1     47     640
-//   clk    total                     217    5856
+//   clk    total                     219    5921
 //   aclk   twfl_axi             1      4      53
 //   aclk   total                       4      53
 //
@@ -29,8 +29,8 @@
 //
 // Cells and macros not looked into: RM_IHPSG13_1P_512x64_c2_bm_bist, sg13g2_mux2_1, sg13g2_slgcp_1
 
-  localparam int CORE_SCRAMBLE_ELEMENTS = 217;
-  localparam int CORE_SCRAMBLE_BITS     = 5856;
+  localparam int CORE_SCRAMBLE_ELEMENTS = 219;
+  localparam int CORE_SCRAMBLE_BITS     = 5921;
 
   localparam int AXI_SCRAMBLE_ELEMENTS = 4;
   localparam int AXI_SCRAMBLE_BITS     = 53;
@@ -253,6 +253,8 @@
     `SCRAMBLE(twfl_tb.dut.u_search.u_peak.mult_gen[0].sum_q)
     `SCRAMBLE(twfl_tb.dut.u_search.u_peak.compare_one.product_q)
     // u_distance
+    `SCRAMBLE(twfl_tb.dut.u_distance.held_frac_q)
+    `SCRAMBLE(twfl_tb.dut.u_distance.held_tod_q)
     `SCRAMBLE(twfl_tb.dut.u_distance.acc_q)
     `SCRAMBLE(twfl_tb.dut.u_distance.length_q)
     `SCRAMBLE(twfl_tb.dut.u_distance.multiplicand_q)
diff --git a/tb/checks/twfl_compact/reset_scramble_registers.svh b/tb/checks/twfl_compact/reset_scramble_registers.svh
index f15732b..f433d28 100644
--- a/tb/checks/twfl_compact/reset_scramble_registers.svh
+++ b/tb/checks/twfl_compact/reset_scramble_registers.svh
@@ -7,7 +7,7 @@
 // Registers without reset by clock and module (instances, registers, bits)
 //
 //   clk    twfl_detector        3     24     540
-//   clk    twfl_distance        1      4     146
+//   clk    twfl_distance        1      6     211
 //   clk    twfl_energy          1     27     502
 //   clk    twfl_event           1     15     975
 //   clk    twfl_frontend        1     15     381
@@ -15,7 +15,7 @@
 //   clk    twfl_peak            1     23    1046
 //   clk    twfl_ring_compact    3     23     545
 //   clk    twfl_search          1     47     640
-//   clk    total                     218    5623
+//   clk    total                     220    5688
 //   aclk   twfl_axi             1      4      53
 //   aclk   total                       4      53
 //
@@ -29,8 +29,8 @@
 //
 // Cells and macros not looked into: RM_IHPSG13_1P_1024x64_c2_bm_bist, sg13g2_mux2_1, sg13g2_slgcp_1
 
-  localparam int CORE_SCRAMBLE_ELEMENTS = 218;
-  localparam int CORE_SCRAMBLE_BITS     = 5623;
+  localparam int CORE_SCRAMBLE_ELEMENTS = 220;
+  localparam int CORE_SCRAMBLE_BITS     = 5688;
 
   localparam int AXI_SCRAMBLE_ELEMENTS = 4;
   localparam int AXI_SCRAMBLE_BITS     = 53;
@@ -254,6 +254,8 @@
     `SCRAMBLE(twfl_tb.dut.u_search.u_peak.mult_gen[0].sum_q)
     `SCRAMBLE(twfl_tb.dut.u_search.u_peak.compare_one.product_q)
     // u_distance
+    `SCRAMBLE(twfl_tb.dut.u_distance.held_frac_q)
+    `SCRAMBLE(twfl_tb.dut.u_distance.held_tod_q)
     `SCRAMBLE(twfl_tb.dut.u_distance.acc_q)
     `SCRAMBLE(twfl_tb.dut.u_distance.length_q)
     `SCRAMBLE(twfl_tb.dut.u_distance.multiplicand_q)
diff --git a/tb/twfl_tb_tests.svh b/tb/twfl_tb_tests.svh
index 8118d73..48928e3 100644
--- a/tb/twfl_tb_tests.svh
+++ b/tb/twfl_tb_tests.svh
@@ -1172,6 +1172,145 @@
     expect_no_record(200, "after the operand sweep");
   endtask
 
+  // A double-ended computation that waits behind a record with no room keeps
+  // the arrival held when its REMOTE_HI write was taken. The case is run to
+  // its last crossing and disarmed, nine requests fill the FIFO and leave the
+  // ninth record waiting, and a tenth request with a remote time 150 us
+  // before the local arrival waits to start. The block is then armed again,
+  // which must be answered with OKAY and clears the arrival registers. With
+  // next_name set, that case is captured to its last crossing before the sink
+  // is released, so a detector crosses again and the arrival registers take
+  // the new fault. The ten records must then come, the tenth with the old
+  // fault's distance, and no other. The new capture is then abandoned, and
+  // the remote time of its case file must give the record of that file.
+  static task run_arm_while_waiting(input string name, input string next_name);
+    logic [19:0]  line_length = 20'd100000;
+    logic [63:0]  fill_remote;
+    logic [63:0]  old_remote;
+    logic [63:0]  next_remote;
+    logic [63:0]  fill_words [4];
+    logic [63:0]  old_words [4];
+    logic [63:0]  word0;
+    logic [63:0]  word1;
+    logic [255:0] words;
+    logic [31:0]  status;
+    logic [31:0]  waiting_status;
+    longint       shown;
+    int           length;
+    bit           arrived;
+    string        what;
+
+    // Arrival held, capture abandoned
+    load_case(name);
+    configure_case();
+    write_register(ADDR_LINE_LENGTH, 32'(line_length));
+    arm_case();
+    start_sets(0, last_crossing() + 4);
+    wait_sets(last_crossing() + 5);
+    repeat (40) @(posedge clk);
+    disarm();
+    check_register(ADDR_STATUS, armed_status() & ~32'h1, {name, " before the remote requests"});
+
+    // The old fault's words are computed here, because loading the next case
+    // changes the arrival that remote_for and double_ended_words read
+    fill_remote = remote_for(12800000);
+    old_remote  = remote_for(38400000);
+    double_ended_words(fill_remote, line_length, config_words[6][19:0], fill_words[0],
+                       fill_words[1]);
+    double_ended_words(old_remote, line_length, config_words[6][19:0], old_words[0],
+                       old_words[1]);
+    for (int word = 2; word < 4; word++) begin
+      fill_words[word] = '0;
+      old_words[word]  = '0;
+    end
+    check_equal("bench double-ended word 0 at 150 us on 100 km", old_words[0],
+                {TYPE_DOUBLE, 36'd0, 20'd72125});
+    check_equal("bench double-ended word 1 at 150 us on 100 km", old_words[1], 64'd38400000);
+
+    // Nine records, the ninth waiting
+    evt_ready_mode = READY_LOW;
+    fill_double_ended(fill_remote);
+    read_status(status);
+    check_equal({"STATUS DE_BUSY and DE_DONE with the ninth record waiting (", name, ")"},
+                64'({status[STATUS_DE_BUSY], status[STATUS_DE_DONE]}), 64'b11);
+
+    // Tenth request waits to start
+    write_remote(old_remote);
+    repeat (20) @(posedge clk);
+    check_equal({"words taken before the arming (", name, ")"},
+                64'({evt_valid, stream_position}), 64'({1'b1, 32'd0}));
+
+    // Armed again, optionally with a new fault
+    if (next_name != "") begin
+      load_case(next_name);
+      write_register(ADDR_THRESHOLD_ALPHA, config_words[1]);
+      write_register(ADDR_THRESHOLD_BETA,  config_words[2]);
+      write_register(ADDR_THRESHOLD_ZERO,  config_words[3]);
+      write_register(ADDR_PRETRIGGER,      config_words[4]);
+    end
+    arm_case(1'b0);
+    waiting_status                 = 32'h1;
+    waiting_status[STATUS_DE_BUSY] = 1'b1;
+    check_register(ADDR_STATUS, waiting_status,
+                   {"after arming with a request waiting (", name, ")"});
+    check_results_cleared({"after arming with a request waiting (", name, ")"});
+    if (next_name != "") begin
+      start_sets(0, last_crossing() + 4);
+      wait_sets(last_crossing() + 5);
+      repeat (40) @(posedge clk);
+      waiting_status                 = armed_status();
+      waiting_status[STATUS_DE_BUSY] = 1'b1;
+      check_register(ADDR_STATUS, waiting_status,
+                     {"after the crossings of ", next_name, " with a request waiting"});
+      check_arrivals();
+    end
+    repeat (100) @(posedge clk);
+    check_equal({"words taken before the sink is released (", name, ")"},
+                64'({evt_valid, stream_position}), 64'({1'b1, 32'd0}));
+
+    // Nine records, then the old fault's and nothing after it
+    evt_ready_mode = READY_HIGH;
+    for (int index = 0; index < 9; index++) begin
+      what = $sformatf("double-ended %0d of %s", index, name);
+      wait_record(2000, what, words, length, shown, arrived);
+      if (arrived)
+        check_record_words(what, words, length, fill_words, 2);
+    end
+    what = {"double-ended of ", name, " waiting at the arming",
+            next_name == "" ? "" : {" for ", next_name}};
+    wait_record(2000, what, words, length, shown, arrived);
+    if (arrived)
+      check_record_words(what, words, length, old_words, 2);
+    expect_no_record(500, {"after the waiting record of ", name});
+    check_register(ADDR_DE_DISTANCE, {old_words[0][32], 11'd0, old_words[0][19:0]},
+                   {"after the waiting record of ", name});
+    waiting_status[STATUS_DE_BUSY] = 1'b0;
+    waiting_status[STATUS_DE_DONE] = 1'b1;
+    check_register(ADDR_STATUS, waiting_status, {"after the waiting record of ", name});
+    disarm();
+    if (next_name == "")
+      return;
+
+    // The new fault's own record
+    check_arrivals();
+    write_register(ADDR_LINE_LENGTH, config_words[5]);
+    next_remote = {config_words[8], config_words[7]};
+    double_ended_expect(next_remote, config_words[5][19:0], word0, word1);
+    check_equal($sformatf("bench double-ended word 0 against %s.exp", case_name),
+                word0 & SEQUENCE_MASK, expect_words[6] & SEQUENCE_MASK);
+    check_equal($sformatf("bench double-ended word 1 against %s.exp", case_name), word1,
+                expect_words[7]);
+    write_remote(next_remote);
+    check_double_ended_record(next_remote, $sformatf("double-ended (%s)", case_name),
+                              config_words[5][19:0]);
+    expect_no_record(200, {"after the record of ", next_name});
+    check_register(ADDR_DE_DISTANCE, {word0[32], 11'd0, word0[19:0]}, next_name);
+    waiting_status                     = armed_status() & ~32'h1;
+    waiting_status[STATUS_DE_DONE]     = 1'b1;
+    waiting_status[STATUS_OUT_OF_LINE] = word0[32];
+    check_register(ADDR_STATUS, waiting_status, {next_name, " after its own REMOTE_HI"});
+  endtask
+
   static task test_backpressure();
     longint      deltas [10] = '{0, 1000000, -1000000, 40000000, -51000000, 60000000,
                                  -60000000, 64'sd1 <<< 41, -(64'sd1 <<< 41) - 5, 12345};
@@ -1258,6 +1397,11 @@
     spacing_max = 36;
     run_remote_while_waiting("pretrig_8");
     run_operand_at_start(-5, 16);
+
+    // Arming while a request waits, beta and alpha triggers, then a new fault
+    run_arm_while_waiting("scaled_tie", "");
+    run_arm_while_waiting("pretrig_8", "");
+    run_arm_while_waiting("scaled_tie", "bc_fault");
   endtask
 
   // ==========================================================================
