port_faults.patch : RTL and testbench of the mends of release 3.2

The change of release 3.2, applied by make after crossings.patch to the
same copy in build/crossings/tree (patch -p1). The model needs no change:
it gives the records and results, and none of the four outcomes.

diff -ruN a/rtl/twfl.v b/rtl/twfl.v
--- a/rtl/twfl.v
+++ b/rtl/twfl.v
@@ -149,6 +149,7 @@
   wire        fault_rec_valid;
   wire        fault_rec_ready;
   wire        de_busy;
+  wire        de_waiting;
   wire [19:0] de_distance;
   wire        de_out_of_line;
   wire [63:0] de_delta;
@@ -389,6 +390,7 @@
     .fault_rec_valid (fault_rec_valid),
     .fault_rec_ready (fault_rec_ready),
     .de_busy         (de_busy),
+    .de_waiting      (de_waiting),
     .de_distance     (de_distance),
     .de_out_of_line  (de_out_of_line),
     .de_delta        (de_delta),
@@ -511,6 +513,7 @@
     .de_start           (de_start),
     .se_distance        (se_distance),
     .de_busy            (de_busy),
+    .de_waiting         (de_waiting),
     .de_distance        (de_distance),
     .de_out_of_line     (de_out_of_line),
     .fault_sent         (fault_rec_valid & fault_rec_ready),
diff -ruN a/rtl/twfl_axi.v b/rtl/twfl_axi.v
--- a/rtl/twfl_axi.v
+++ b/rtl/twfl_axi.v
@@ -159,19 +159,26 @@
   // SLVERR, and a write that has one half still takes the other so that it
   // can be answered. One already passed on is always answered, because the
   // core's reset waits until the request has fallen.
+  //
+  // A write half that was held while the core was in reset or about to
+  // enter it marks the write stale, and the write is refused when its other
+  // half comes, even after the core is ready again.
+  reg  write_stale_q;
+  wire core_open    = core_ready & ~write_stale_q;
+
   wire idle         = ~req_q & ~bus_ack;
-  wire issue_write  = idle & core_ready & write_have;
-  wire issue_read   = idle & core_ready & ar_have & ~write_pending;
+  wire issue_write  = idle & core_open & write_have;
+  wire issue_read   = idle & core_open & ar_have & ~write_pending;
   wire complete     = req_q & bus_ack;
-  wire refuse_write = ~req_q & ~core_ready & write_have;
-  wire refuse_read  = ~req_q & ~core_ready & ar_have & ~write_have;
+  wire refuse_write = ~req_q & ~core_open & write_have;
+  wire refuse_read  = ~req_q & ~core_open & ar_have & ~write_have;
   wire load_b       = (complete & req_write_q) | refuse_write;
   wire load_r       = (complete & ~req_write_q) | refuse_read;
   wire response_ok  = complete & ~bus_error;
 
-  wire awready_next = (core_ready | w_have) & ~awready_q & ~aw_have & ~bvalid_q;
-  wire wready_next  = (core_ready | aw_have) & ~wready_q & ~w_have & ~bvalid_q;
-  wire arready_next = core_ready & ~arready_q & ~ar_have & ~rvalid_q & ~write_pending;
+  wire awready_next = (core_open | w_have) & ~awready_q & ~aw_have & ~bvalid_q;
+  wire wready_next  = (core_open | aw_have) & ~wready_q & ~w_have & ~bvalid_q;
+  wire arready_next = core_open & ~arready_q & ~ar_have & ~rvalid_q & ~write_pending;
 
   // Ready inputs act on the response valids directly
   wire bvalid_next  = load_b | (bvalid_q & ~s_axi_bready);
@@ -188,6 +195,7 @@
       aw_held_q   <= 1'b0;
       w_held_q    <= 1'b0;
       ar_held_q   <= 1'b0;
+      write_stale_q <= 1'b0;
       bvalid_q    <= 1'b0;
       berror_q    <= 1'b0;
       rvalid_q    <= 1'b0;
@@ -202,6 +210,7 @@
       aw_held_q   <= aw_have & ~load_b;
       w_held_q    <= w_have & ~load_b;
       ar_held_q   <= ar_have & ~load_r;
+      write_stale_q <= (aw_have | w_have) & ~load_b & (write_stale_q | ~core_ready);
 
       bvalid_q    <= bvalid_next;
       rvalid_q    <= rvalid_next;
diff -ruN a/rtl/twfl_distance.v b/rtl/twfl_distance.v
--- a/rtl/twfl_distance.v
+++ b/rtl/twfl_distance.v
@@ -19,6 +19,7 @@
   output wire        fault_rec_valid,
   input  wire        fault_rec_ready,
   output wire        de_busy,
+  output wire        de_waiting,
   output wire [19:0] de_distance,
   output wire        de_out_of_line,
   output wire [63:0] de_delta,
@@ -254,7 +255,8 @@
 
   assign se_distance     = se_q;
   assign fault_rec_valid = fault_valid_q;
-  assign de_busy         = de_pending_q | double_q & !idle;
+  assign de_busy         = de_pending_q | de_valid_q | double_q & !idle;
+  assign de_waiting      = de_pending_q | state_q == DELTA;
   assign de_distance     = de_distance_q;
   assign de_out_of_line  = de_out_q;
   assign de_delta        = {{22{de_delta_q[41]}}, de_delta_q};
diff -ruN a/rtl/twfl_event.v b/rtl/twfl_event.v
--- a/rtl/twfl_event.v
+++ b/rtl/twfl_event.v
@@ -48,9 +48,11 @@
   wire [4:0] used = {1'b0, stored_q} + {4'd0, evt_valid_q};
 
   // A record starts only when all of its words fit, and its producer holds
-  // valid and the fields until the last word is written
+  // valid and the fields until the last word is written. A waiting fault
+  // record goes first, so a double-ended record waits behind it even where
+  // its own two words would fit.
   wire start_fault  = ~sending_q & fault_rec_valid & (used <= DEPTH - 5'd4);
-  wire start_double = ~sending_q & ~start_fault & de_rec_valid & (used <= DEPTH - 5'd2);
+  wire start_double = ~sending_q & ~fault_rec_valid & de_rec_valid & (used <= DEPTH - 5'd2);
   wire push         = sending_q | start_fault | start_double;
   wire push_kind    = sending_q ? kind_q : start_double;
   wire [1:0] push_word_index = sending_q ? word_q : 2'd0;
diff -ruN a/rtl/twfl_regs.v b/rtl/twfl_regs.v
--- a/rtl/twfl_regs.v
+++ b/rtl/twfl_regs.v
@@ -49,6 +49,7 @@
   output wire        de_start,
   input  wire [19:0] se_distance,
   input  wire        de_busy,
+  input  wire        de_waiting,
   input  wire [19:0] de_distance,
   input  wire        de_out_of_line,
   input  wire        fault_sent,
@@ -137,6 +138,9 @@
   // samples, and only a search that has started cannot be stopped.
   wire fault_held = searching_q | (bus_wdata[0] & (trigger | (armed_q & triggered_q)));
 
+  // A double-ended computation that waits to start reads its operands only
+  // in its first two cycles, so writes to them are refused from the time it
+  // waits until it has read them.
   reg write_allowed;
 
   always @(*) begin
@@ -146,10 +150,10 @@
       ADDR_THR_BETA:    write_allowed = 1'b1;
       ADDR_THR_ZERO:    write_allowed = 1'b1;
       ADDR_PRETRIGGER:  write_allowed = ~armed_q & ~searching_q & (bus_wdata >= PRETRIGGER_MIN) & (bus_wdata <= PRETRIGGER_MAX);
-      ADDR_LINE_LENGTH: write_allowed = 1'b1;
-      ADDR_VELOCITY:    write_allowed = 1'b1;
-      ADDR_REMOTE_LO:   write_allowed = 1'b1;
-      ADDR_REMOTE_HI:   write_allowed = 1'b1;
+      ADDR_LINE_LENGTH: write_allowed = ~de_waiting;
+      ADDR_VELOCITY:    write_allowed = ~de_waiting;
+      ADDR_REMOTE_LO:   write_allowed = ~de_waiting;
+      ADDR_REMOTE_HI:   write_allowed = ~de_waiting;
       ADDR_FLAG_MASK:   write_allowed = 1'b1;
       default:          write_allowed = crossings_taken;
     endcase
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -157,7 +157,9 @@
                                ``second_crossing`` with control writes
                                around the trigger (4.7), ``zero_trigger``,
                                then ``LINE_LENGTH`` written during a
-                               double-ended computation, see 4.5
+                               double-ended computation (4.5), and
+                               ``STATUS`` read across the double-ended
+                               computations of ``pretrig_8``, see 4.14
 ``+test=ties``                 ``tie_flat``, ``peak_neighbour``,              R1 R6    3.4 s
                                ``no_reflection``, ``scaled_tie``,
                                ``common_mode``
@@ -174,12 +176,17 @@
 ``+test=backpressure +seed=1`` ``de_out_of_line`` with random readies and     R3 R6    1.0 s
                                spacing of 29 to 34 cycles. Eight
                                double-ended records fill the FIFO during
-                               capture, so the fault record must wait.
+                               capture and a ninth waits, so the fault
+                               record must wait and go ahead of the ninth.
                                Two ``REMOTE_HI`` writes in a row give two
-                               records in order
+                               records in order. Then ``pretrig_8`` with
+                               requests while a record waits, and operand
+                               writes swept across the start of a waiting
+                               computation, see 4.13
 ``+test=reset_core``           ``rst_n`` alone in mid-traffic, against held   R4       2.3 s
-                               valids and in pulses of 1 to 5 cycles, see
-                               4.1
+                               valids, half-taken writes and a record
+                               write in flight, and in pulses of 1 to 5
+                               cycles, see 4.1
 ``+test=reset_axi``            ``aresetn`` with responses waiting, with held  R4       0.8 s
                                valids and in a 3 ns pulse, alone in
                                mid-traffic, and released during a core
@@ -237,6 +244,26 @@
 Next, a write of ``CTRL`` whose address alone is taken before ``rst_n``
 falls, and one whose data alone is taken, must take the other half during
 the reset and be answered with SLVERR, and ``CTRL`` must read 0 after it.
+The same is done with a record write to word 321 of the beta ring while the
+block is idle, after the word has been written with 0xF97E_3E42. ``rst_n`` is
+low for 4 core cycles only, so the other half comes 30 AXI cycles after the
+first, once the reset has ended and the readies are up again. The write of
+0x0681_C1BD must still be answered with SLVERR, and the word must read back
+its old value, because the ring contents outlive the core reset.
+
+A record write to an idle beta ring word is then placed against a core reset
+of 4 cycles. The word is written with its old value first. The new value is
+raised just after the sixth ``clk`` edge from an AXI edge A, and ``rst_n``
+falls at one of 20 points, with edge S 3 to 22 ``clk`` edges after A. Edge T
+is the edge that takes both halves of the write. Each write must get one
+response and end either with OKAY and the new value in the word or with
+SLVERR and the old value kept. A write taken before ``rst_n`` falls may
+already have been passed to the core, which then serves it before its
+internal reset asserts. At least one point must fall after edge T and before
+the response and still be answered with OKAY. The run prints S relative to T, the outcome and
+the response edge of each point. A slave that refuses a write while its
+request to the core is still up answers SLVERR although the word takes the
+new value, and then answers a second time.
 
 Then ``pretrig_8`` is armed and run to its last crossing, a double-ended
 record is left waiting with ``evt_ready`` low, and ``rst_n`` is applied at
@@ -573,6 +600,81 @@
 such a read must lie between the counts of the sets whose flags would show by
 those two edges. The same bounds apply to the count left after a clear.
 
+4.13 Records Waiting for Room
+-----------------------------
+
+A record that does not fit in the FIFO waits in its unit, and a waiting fault
+record goes ahead of a waiting double-ended record. In the backpressure run
+``evt_ready`` is held low during the capture of ``de_out_of_line``. Eight
+``REMOTE_HI`` writes, each after ``STATUS`` has shown the previous
+computation finished, fill the 16 words, and a ninth computation leaves its
+record waiting. ``STATUS`` must still show SEARCHING
+``98,304 / LANES + 2,000`` cycles after the freeze set, and no word may have
+been taken. The sink then takes one word every 60 cycles, and ``STATUS`` is
+read between the words. SEARCHING must stay set until four words have left,
+and DONE must be set before the fifth leaves. The eight records, the fault
+record and the ninth record must then arrive in that order, each with its
+``SEQUENCE``.
+
+At the end of the run ``pretrig_8`` is armed with ``LINE_LENGTH`` 1,000 and
+``VELOCITY`` 2^19, run to its last crossing and disarmed, so its arrival is
+held. With ``evt_ready`` low, ``REMOTE_HI`` is written nine times with a
+remote time 36 ns before the local arrival, and ``STATUS`` is read 60 cycles
+after each write. After each of the first eight it must show DE_DONE with
+DE_BUSY clear, and after the ninth, whose record has no room, DE_BUSY must
+stay set, also 200 cycles later. ``LINE_LENGTH`` 2,000, ``VELOCITY`` 2^18 and
+a ``REMOTE_LO`` that moves the remote time 300 ns later are then written and
+answered with OKAY, and ``REMOTE_HI`` follows (request A). A waits to start
+behind the ninth record, so 60 cycles later writes of a ``REMOTE_LO`` another
+300 ns later, of ``REMOTE_HI`` (request B), and of the first ``LINE_LENGTH``
+and ``VELOCITY`` must all be answered with SLVERR, and the four registers
+must read back A's values. When ``evt_ready`` rises the nine records (509 m)
+must come, then A's record (967 m), and no other. A merged with B would give
+930 m, and with the refused line settings as well 359 m. ``DE_DISTANCE`` must
+read 967 and ``STATUS`` must show DE_DONE with DE_BUSY clear, and
+``REMOTE_LO`` must take writes again.
+
+A write of ``LINE_LENGTH`` 3,000 and then one of ``VELOCITY`` 3 * 2^18 are
+swept across the start of A, in 16 repetitions each. Every repetition fills
+the FIFO again with the nine records, writes A as above, raises the swept
+write just after an AXI edge and lets ``evt_ready`` rise so that the write
+is taken 5 cycles before to 10 cycles after the edge at which the first word
+leaves, one cycle later in each repetition. The write must be taken at the
+planned offset, and A's record must hold 967 m every time. After a write
+answered with SLVERR both registers must read A's values, and after one
+answered with OKAY the swept register must read the new value. A further
+``REMOTE_HI`` write (request C) must then give a record computed from the
+values read back, which is 1,467 m with the new length and 901 m with the
+new velocity. Over each sweep the responses must turn once from SLVERR to
+OKAY, at the same offset for both registers, and the run prints the offset
+and response of every write. In the RTL the writes up to offset 2 are
+refused and those from offset 3 on accepted. A design that refuses these
+writes only while A waits, and not in its first cycle, accepts the write at
+offset 2 and puts it into A's record (1,467 m or 901 m).
+
+4.14 Status of a Double-Ended Computation
+-----------------------------------------
+
+DE_BUSY must be set from the ``REMOTE_HI`` write until DE_DONE sets for its
+record, and the two change at the same edge, when the record's last word
+enters the FIFO. Arming clears DE_DONE. The faults run arms ``pretrig_8`` 17
+times, runs it to its last crossing with the sink ready, and writes
+``REMOTE_LO`` and ``REMOTE_HI`` with the block still armed. Each capture
+takes one ``STATUS`` read. The first is issued in the same cycle as the
+``REMOTE_HI`` write, so the slave serves it after the write. For the others a
+read of ``ID`` is taken before the ``REMOTE_HI`` write and left without its
+response, and ``s_axi_rready`` rises 0 to 15 AXI cycles after the write's
+last handshake, with the ``STATUS`` read following at once. The slave holds a
+read back while a response waits, so the ``STATUS`` read can meet the slave's
+ready in either phase of its alternation, and these reads are taken 10 to 36
+core cycles after the write's last handshake, on every AXI edge from the
+first that the slave allows. Every read must show exactly one of DE_BUSY and
+DE_DONE, all reads that show DE_BUSY must come before all that show DE_DONE,
+and every other bit must be as after the trigger. The run prints the last
+offset with DE_BUSY and the first with DE_DONE (18 and 20 cycles in the RTL).
+The record must match the bench's own computation, and ``STATUS`` must then
+show DE_DONE alone.
+
 5. Building
 ===========
 
@@ -648,11 +750,17 @@
 * The wait of a host read for its ring is not measured against the
   16-cycle bound, only that the read is served and correct. The own run
   ``check-ring-access`` measures it (section 10.2).
-* Three or more ``REMOTE_HI`` writes during one double-ended computation,
-  for which the specification does not say how many results follow.
-* A ``VELOCITY`` write during a double-ended computation, and a
-  ``LINE_LENGTH`` write that reaches the core within the first 3 cycles of
-  one.
+* A ``REMOTE_HI`` write while one computation runs and another waits to
+  start. The refusal of operand writes is checked only where the waiting
+  computation waits behind a record that has no room (4.13).
+* ``STATUS`` in the first cycles after the core takes a ``REMOTE_HI``
+  write. In the RTL a read issued with the write reaches the core 4 core
+  cycles after it, a later read 8 cycles after it at the earliest, and reads
+  reach the core only on every other core edge (4.14).
+* A ``LINE_LENGTH`` or ``VELOCITY`` write that reaches the core within the
+  first 3 cycles of a computation that was started at once by its
+  ``REMOTE_HI`` write. Writes at the start of a computation are checked only
+  for one that waited (4.13).
 * Writes to the aerial ring that is not searched, and to the zero ring,
   while a search runs.
 * The core cycle that a placed ``CTRL`` write reaches. The bench infers it
@@ -863,13 +971,15 @@
 
 The runs and their deposits are listed below. The times are the median of
 three, each from the build of the bench to its end in the simulator with 4
-threads, and together the four runs take about 45 s.
+threads, and together the four runs take about 45 s. They were measured
+before the reset tests of release 3.2 added 22 core resets to ``reset_core``,
+and were not measured again.
 
 ================ ============ =========== =========== ======
 Run              Values       Core resets AXI resets  Time
 ================ ============ =========== =========== ======
-``reset_core``   unknown      65          0           12.4 s
-``reset_core``   random       65          0           14.8 s
+``reset_core``   unknown      87          0           12.4 s
+``reset_core``   random       87          0           14.8 s
 ``reset_axi``    unknown      8           37          8.2 s
 ``reset_axi``    random       8           37          7.8 s
 ================ ============ =========== =========== ======
@@ -944,14 +1054,15 @@
 10 to 30 times, whether or not a deposit is made. A plain netlist run of
 ``reset_core`` with the case takes 26 s, and of ``reset_axi`` 14 s. The times
 below are from one run each with 4 threads, on a machine shared with layout
-runs, and the four runs took 33 minutes. ``SCRAMBLE_MODES=x`` on the make
+runs, and the four runs took 33 minutes, before release 3.2 added 22 core
+resets to ``reset_core``. ``SCRAMBLE_MODES=x`` on the make
 command line runs the unknown passes alone.
 
 ================ ============ =========== =========== =======
 Run              Values       Core resets AXI resets  Time
 ================ ============ =========== =========== =======
-``reset_core``   unknown      65          0           577.0 s
-``reset_core``   random       65          0           666.9 s
+``reset_core``   unknown      87          0           577.0 s
+``reset_core``   random       87          0           666.9 s
 ``reset_axi``    unknown      8           37          359.9 s
 ``reset_axi``    random       8           37          392.8 s
 ================ ============ =========== =========== =======
diff -ruN a/tb/twfl_tb_steps.svh b/tb/twfl_tb_steps.svh
--- a/tb/twfl_tb_steps.svh
+++ b/tb/twfl_tb_steps.svh
@@ -330,13 +330,14 @@
 
   // Double-ended distance, written from the arithmetic section of the
   // specification so that the bench can check remote times of its own.
-  static function void double_ended_expect(input logic [63:0] remote,
-                                           input logic [19:0] length,
-                                           output logic [63:0] word0,
-                                           output logic [63:0] word1);
+  static function void double_ended_words(input logic [63:0] remote,
+                                          input logic [19:0] length,
+                                          input logic [19:0] speed,
+                                          output logic [63:0] word0,
+                                          output logic [63:0] word1);
     longint     limit       = 64'sd1 <<< 40;
     longint     line_length = longint'(length);
-    longint     velocity    = longint'(config_words[6][19:0]);
+    longint     velocity    = longint'(speed);
     longint     delta       = longint'(trigger_local_time() - remote);
     longint     position;
     logic [19:0] distance;
@@ -362,6 +363,13 @@
     word1 = delta;
   endfunction
 
+  static function void double_ended_expect(input logic [63:0] remote,
+                                           input logic [19:0] length,
+                                           output logic [63:0] word0,
+                                           output logic [63:0] word1);
+    double_ended_words(remote, length, config_words[6][19:0], word0, word1);
+  endfunction
+
   // Sample held at a ring index once set last_set was written
   static function bit ring_expect(input int ring, input int index, input int last_set,
                                   output logic [15:0] sample);
diff -ruN a/tb/twfl_tb_tests.svh b/tb/twfl_tb_tests.svh
--- a/tb/twfl_tb_tests.svh
+++ b/tb/twfl_tb_tests.svh
@@ -307,6 +307,111 @@
     check_register(ADDR_PRETRIGGER, config_words[4], "after the case");
   endtask
 
+  // One STATUS read per capture. The first is issued with the REMOTE_HI
+  // write and served after it. The others follow the write's last
+  // handshake by a growing number of cycles, to well past the record. For
+  // those a read of ID is left waiting for its response, and s_axi_rready
+  // rises one aclk cycle later in each capture, so that the STATUS read can
+  // meet the slave's ready in either phase. Every capture is armed afresh,
+  // so DE_DONE starts clear. DE_BUSY must show from the write until DE_DONE
+  // sets, and the two change at one edge, so every read shows exactly one
+  // of them.
+  static task run_status_over_double_ended(input string name);
+    logic [63:0] remote;
+    logic [31:0] status;
+    logic [31:0] id_value;
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [1:0]  id_response;
+    bit          write_aborted;
+    bit          read_aborted;
+    bit          id_aborted;
+    int          offset;
+    int          last_busy  = -1;
+    int          first_done = -1;
+    string       offsets    = "";
+
+    load_case(name);
+    configure_case();
+    remote = remote_for(0);
+    for (int gap = -1; gap < 16; gap++) begin
+      arm_case();
+      start_sets(0, last_crossing() + 4);
+      wait_sets(last_crossing() + 5);
+      repeat (40) @(posedge clk);
+      write_register(ADDR_REMOTE_LO, remote[31:0]);
+
+      id_value    = ID_VALUE;
+      id_response = OKAY;
+      id_aborted  = 1'b0;
+      if (gap < 0) begin
+        fork
+          axi_write(ADDR_REMOTE_HI, remote[63:32], 4'hF, write_response, write_aborted);
+          axi_read(ADDR_STATUS, status, read_response, read_aborted);
+        join
+      end else begin
+        rready_mode = READY_LOW;
+        fork
+          begin
+            axi_read(ADDR_ID, id_value, id_response, id_aborted);
+            axi_read(ADDR_STATUS, status, read_response, read_aborted);
+          end
+          begin
+            wait (read_state == 2);
+            axi_write(ADDR_REMOTE_HI, remote[63:32], 4'hF, write_response, write_aborted);
+          end
+          begin
+            wait (read_state == 2);
+            wait (write_state == 2);
+            repeat (gap) @(posedge aclk);
+            rready_mode = READY_HIGH;
+          end
+        join
+      end
+      offset  = int'(read_taken_cycle - write_taken_cycle);
+      offsets = {offsets, offsets == "" ? "" : " ", $sformatf("%0d", offset)};
+      check_equal($sformatf("responses of ID, REMOTE_HI and STATUS %0d cycles after it", offset),
+                  64'({id_aborted, id_response, write_aborted, write_response, read_aborted,
+                       read_response}), 64'({1'b0, OKAY, 1'b0, OKAY, 1'b0, OKAY}));
+      check_equal("ID read before REMOTE_HI", 64'(id_value), 64'(ID_VALUE));
+      check_equal($sformatf("STATUS %0d cycles after REMOTE_HI, bits other than DE_BUSY and DE_DONE",
+                            offset), 64'(status & 32'hFFFF_FCFF), 64'(armed_status()));
+      case (status[STATUS_DE_DONE:STATUS_DE_BUSY])
+        2'b01: begin
+          if (offset > last_busy)
+            last_busy = offset;
+          pass_check();
+        end
+        2'b10: begin
+          if (first_done < 0 || offset < first_done)
+            first_done = offset;
+          pass_check();
+        end
+        default: begin
+          fail($sformatf("STATUS 0x%04h %0d cycles after REMOTE_HI: DE_BUSY and DE_DONE %s",
+                         status[15:0], offset, choose(status[STATUS_DE_BUSY], "both set",
+                                                      "both clear")));
+        end
+      endcase
+
+      check_double_ended_record(remote, $sformatf("double-ended, STATUS read %0d cycles after",
+                                                  offset), config_words[5][19:0]);
+      read_status(status);
+      check_equal("STATUS DE_BUSY and DE_DONE after the double-ended record",
+                  64'(status[STATUS_DE_DONE:STATUS_DE_BUSY]), 64'b10);
+      disarm();
+    end
+
+    $display("STATUS reads taken %s cycles after REMOTE_HI", offsets);
+    $display("STATUS shows DE_BUSY up to a read taken %0d cycles after REMOTE_HI, DE_DONE from %0d",
+             last_busy, first_done);
+    if (last_busy < 0 || first_done < 0 || last_busy > first_done)
+      fail($sformatf("STATUS reads after REMOTE_HI: DE_BUSY up to %0d cycles, DE_DONE from %0d",
+                     last_busy, first_done));
+    else
+      pass_check();
+  endtask
+
   static task test_faults();
     watchdog_cycles = 1200000;
     run_case("filter_limit");
@@ -315,6 +420,7 @@
     run_case("zero_trigger");
     $display("FIGURE trigger_latency_cycles %0d", latency_max);
     check_length_during_double_ended();
+    run_status_over_double_ended("pretrig_8");
   endtask
 
   static task test_ties();
@@ -767,6 +873,305 @@
     return trigger_local_time() - 64'(delta);
   endfunction
 
+  // The sink takes one word every 60 cycles. A fault record and a
+  // double-ended record wait behind a full FIFO, and the fault record must
+  // go first, so SEARCHING stays set until four words have left and clears
+  // before the fifth leaves.
+  static task drain_slowly(input int words);
+    logic [31:0] status;
+    longint      first = words_taken;
+    longint      due   = cycle;
+    int          taken;
+
+    for (int word = 0; word < words; word++) begin
+      due += 60;
+      repeat (30) @(posedge clk);
+      read_status(status);
+      taken = int'(words_taken - first);
+      check_equal($sformatf("STATUS SEARCHING and DONE with %0d words taken from a full FIFO",
+                            taken),
+                  64'({status[STATUS_SEARCHING], status[STATUS_DONE]}),
+                  64'(taken < 4 ? 2'b10 : 2'b01));
+      while (cycle < due)
+        @(posedge clk);
+      evt_ready_mode = READY_ONCE;
+      repeat (2) @(posedge clk);
+    end
+    repeat (30) @(posedge clk);
+    check_equal("words taken one at a time", 64'(words_taken - first), 64'(words));
+  endtask
+
+  // Nine REMOTE_HI writes with the sink stopped queue eight records and
+  // leave the ninth waiting for room, and DE_BUSY must stay set while it
+  // waits. Request A, written with new line settings and a new remote time,
+  // then waits to start, and every write of its four operands is refused
+  // until it starts. A's record must carry the values of its own write, and
+  // the refused request B must give no record.
+  static task run_remote_while_waiting(input string name);
+    logic [19:0]  first_length    = 20'd1000;
+    logic [19:0]  first_velocity  = 20'h8_0000;
+    logic [19:0]  second_length   = 20'd2000;
+    logic [19:0]  second_velocity = 20'h4_0000;
+    logic [63:0]  first_remote;
+    logic [63:0]  remote_a;
+    logic [63:0]  remote_b;
+    logic [63:0]  first_words [4];
+    logic [63:0]  words_a [4];
+    logic [63:0]  words_b [4];
+    logic [255:0] words;
+    logic [31:0]  status;
+    longint       shown;
+    int           length;
+    bit           arrived;
+    string        what;
+
+    load_case(name);
+    configure_case();
+    write_register(ADDR_LINE_LENGTH, 32'(first_length));
+    write_register(ADDR_VELOCITY, 32'(first_velocity));
+
+    // Arrival held, capture abandoned
+    arm_case();
+    start_sets(0, last_crossing() + 4);
+    wait_sets(last_crossing() + 5);
+    repeat (40) @(posedge clk);
+    disarm();
+    check_register(ADDR_STATUS, armed_status() & ~32'h1, "before the remote requests");
+
+    // The local arrival lies 36 ns after the first remote time, and A and B
+    // differ from it in REMOTE_LO only
+    first_remote = remote_for(9216);
+    remote_a     = first_remote + 64'd76800;
+    remote_b     = first_remote + 64'd153600;
+    check_equal("REMOTE_HI of the bench's remote times", 64'(remote_b[63:32]),
+                64'(first_remote[63:32]));
+    double_ended_words(first_remote, first_length, first_velocity, first_words[0],
+                       first_words[1]);
+    double_ended_words(remote_a, second_length, second_velocity, words_a[0], words_a[1]);
+    double_ended_words(remote_b, second_length, second_velocity, words_b[0], words_b[1]);
+    for (int word = 2; word < 4; word++) begin
+      first_words[word] = '0;
+      words_a[word]     = '0;
+    end
+    $display("double-ended distances: %0d m for the first nine, %0d m for A, %0d m with B's time",
+             first_words[0][19:0], words_a[0][19:0], words_b[0][19:0]);
+
+    // Eight records fill the FIFO and the ninth waits for room
+    evt_ready_mode = READY_LOW;
+    write_register(ADDR_REMOTE_LO, first_remote[31:0]);
+    for (int index = 0; index < 9; index++) begin
+      write_register(ADDR_REMOTE_HI, first_remote[63:32]);
+      repeat (60) @(posedge clk);
+      read_status(status);
+      check_equal($sformatf("STATUS DE_BUSY and DE_DONE 60 cycles after REMOTE_HI write %0d",
+                            index),
+                  64'({status[STATUS_DE_BUSY], status[STATUS_DE_DONE]}),
+                  64'(index < 8 ? 2'b01 : 2'b11));
+    end
+    repeat (200) @(posedge clk);
+    read_status(status);
+    check_equal("STATUS DE_BUSY with the ninth double-ended record waiting for room",
+                64'(status[STATUS_DE_BUSY]), 64'(1));
+    check_equal("words taken while evt_ready was low", 64'({evt_valid, stream_position}),
+                64'({1'b1, 32'd0}));
+
+    // Request A waits to start, and request B is refused
+    write_register(ADDR_LINE_LENGTH, 32'(second_length));
+    write_register(ADDR_VELOCITY, 32'(second_velocity));
+    write_register(ADDR_REMOTE_LO, remote_a[31:0]);
+    write_register(ADDR_REMOTE_HI, remote_a[63:32]);
+    repeat (60) @(posedge clk);
+    write_register(ADDR_REMOTE_LO, remote_b[31:0], SLVERR);
+    write_register(ADDR_REMOTE_HI, remote_b[63:32], SLVERR);
+    write_register(ADDR_LINE_LENGTH, 32'(first_length), SLVERR);
+    write_register(ADDR_VELOCITY, 32'(first_velocity), SLVERR);
+    check_register(ADDR_REMOTE_LO, remote_a[31:0], "while request A waits to start");
+    check_register(ADDR_REMOTE_HI, remote_a[63:32], "while request A waits to start");
+    check_register(ADDR_LINE_LENGTH, 32'(second_length), "while request A waits to start");
+    check_register(ADDR_VELOCITY, 32'(second_velocity), "while request A waits to start");
+    read_status(status);
+    check_equal("STATUS DE_BUSY while request A waits to start", 64'(status[STATUS_DE_BUSY]),
+                64'(1));
+
+    // Nine records, then A's and nothing after it
+    evt_ready_mode = READY_HIGH;
+    for (int index = 0; index < 9; index++) begin
+      what = $sformatf("double-ended %0d", index);
+      wait_record(2000, what, words, length, shown, arrived);
+      if (arrived)
+        check_record_words(what, words, length, first_words, 2);
+    end
+    wait_record(2000, "request A's double-ended", words, length, shown, arrived);
+    if (arrived)
+      check_record_words("request A's double-ended", words, length, words_a, 2);
+    expect_no_record(1000, "after the record of request A");
+    check_register(ADDR_DE_DISTANCE, {words_a[0][32], 11'd0, words_a[0][19:0]},
+                   "after request A");
+    read_status(status);
+    check_equal("STATUS DE_BUSY and DE_DONE after request A",
+                64'({status[STATUS_DE_BUSY], status[STATUS_DE_DONE]}), 64'b01);
+
+    // Nothing waits now, so the operands take writes again
+    write_register(ADDR_REMOTE_LO, remote_b[31:0]);
+    check_register(ADDR_REMOTE_LO, remote_b[31:0], "after request A");
+  endtask
+
+  // Nine REMOTE_HI writes with the sink stopped queue eight records and
+  // leave the ninth waiting for room
+  static task fill_double_ended(input logic [63:0] remote);
+    write_register(ADDR_REMOTE_LO, remote[31:0]);
+    for (int index = 0; index < 9; index++) begin
+      write_register(ADDR_REMOTE_HI, remote[63:32]);
+      repeat (40) @(posedge clk);
+    end
+  endtask
+
+  // Request A waits behind the ninth record, and the sink is released at a
+  // different distance from a LINE_LENGTH or VELOCITY write in each
+  // repetition, so that the write meets A before, at and after its start.
+  // The offset is the number of cycles from the edge at which the first
+  // word leaves to the edge that takes the write. A refused write must
+  // change nothing, and an accepted one must read back and apply to
+  // request C, the next computation, only. A's record must carry A's own
+  // operands in every repetition.
+  static task run_operand_at_start(input int first_offset, input int offsets);
+    logic [19:0]  fill_length     = 20'd1000;
+    logic [19:0]  fill_velocity   = 20'h8_0000;
+    logic [19:0]  a_length        = 20'd2000;
+    logic [19:0]  a_velocity      = 20'h4_0000;
+    logic [15:0]  addresses [2]   = '{ADDR_LINE_LENGTH, ADDR_VELOCITY};
+    logic [19:0]  new_values [2]  = '{20'd3000, 20'hC_0000};
+    logic [63:0]  fill_remote;
+    logic [63:0]  remote_a;
+    logic [63:0]  fill_words [4];
+    logic [63:0]  words_a [4];
+    logic [63:0]  words_c [4];
+    logic [255:0] words;
+    logic [31:0]  status;
+    logic [19:0]  next_length;
+    logic [19:0]  next_velocity;
+    logic [1:0]   response;
+    longint       handshake;
+    longint       release_edge;
+    longint       shown;
+    int           length;
+    int           offset;
+    int           accepted;
+    int           first_accepted [2];
+    bit           refused_late;
+    bit           aborted;
+    bit           arrived;
+    string        what;
+    string        pattern;
+
+    read_status(status);
+    check_equal("STATUS ARRIVAL and DE_BUSY before the operand sweep",
+                64'({status[STATUS_ARRIVAL], status[STATUS_DE_BUSY]}), 64'b10);
+    fill_remote = remote_for(9216);
+    remote_a    = fill_remote + 64'd76800;
+    double_ended_words(fill_remote, fill_length, fill_velocity, fill_words[0], fill_words[1]);
+    double_ended_words(remote_a, a_length, a_velocity, words_a[0], words_a[1]);
+    for (int word = 2; word < 4; word++) begin
+      fill_words[word] = '0;
+      words_a[word]    = '0;
+      words_c[word]    = '0;
+    end
+
+    for (int target = 0; target < 2; target++) begin
+      pattern      = "";
+      accepted     = 0;
+      refused_late = 1'b0;
+      for (int planned = first_offset; planned < first_offset + offsets; planned++) begin
+        write_register(ADDR_LINE_LENGTH, 32'(fill_length));
+        write_register(ADDR_VELOCITY, 32'(fill_velocity));
+        evt_ready_mode = READY_LOW;
+        fill_double_ended(fill_remote);
+        write_register(ADDR_LINE_LENGTH, 32'(a_length));
+        write_register(ADDR_VELOCITY, 32'(a_velocity));
+        write_remote(remote_a);
+        repeat (20) @(posedge clk);
+
+        // An idle slave raises awready in every other aclk cycle, so a write
+        // raised just after an aclk edge is taken on the next one or the one
+        // after
+        go_to_phase(0);
+        handshake = cycle + (s_axi_awready ? 17 : 19);
+        fork
+          begin
+            repeat (8) @(posedge aclk);
+            #(0.2);
+            axi_write(addresses[target], 32'(new_values[target]), 4'hF, response, aborted);
+          end
+          begin
+            while (cycle < handshake - longint'(planned) - 1) begin
+              @(posedge clk);
+              #(0.2);
+            end
+            release_edge   = cycle + 1;
+            evt_ready_mode = READY_HIGH;
+          end
+        join
+        offset = int'(write_taken_cycle - release_edge);
+        what   = $sformatf("%s write at offset %0d", register_name(addresses[target]), offset);
+        $display("%s: %s", what, choose(response === OKAY, "OKAY",
+                                        choose(response === SLVERR, "SLVERR", "other")));
+        if (offset != planned)
+          fail($sformatf("%s, planned at offset %0d", what, planned));
+        if (aborted || (response !== OKAY && response !== SLVERR))
+          fail($sformatf("%s: response %0d", what, response));
+        pattern = {pattern, choose(response === OKAY, "O", "S")};
+        if (response === OKAY && accepted == 0)
+          first_accepted[target] = offset;
+        if (response === OKAY)
+          accepted++;
+        else if (accepted > 0)
+          refused_late = 1'b1;
+
+        // Nine records, then A's with its own operands
+        for (int index = 0; index < 9; index++) begin
+          wait_record(2000, $sformatf("double-ended %0d", index), words, length, shown,
+                      arrived);
+          if (arrived)
+            check_record_words($sformatf("double-ended %0d", index), words, length,
+                               fill_words, 2);
+        end
+        wait_record(2000, {"request A's, ", what}, words, length, shown, arrived);
+        if (arrived)
+          check_record_words({"request A's, ", what}, words, length, words_a, 2);
+
+        // Request C takes the accepted value, or A's after a refusal
+        next_length   = a_length;
+        next_velocity = a_velocity;
+        if (response === OKAY && target == 0)
+          next_length = new_values[target];
+        if (response === OKAY && target == 1)
+          next_velocity = new_values[target];
+        check_register(ADDR_LINE_LENGTH, 32'(next_length), {"after the ", what});
+        check_register(ADDR_VELOCITY, 32'(next_velocity), {"after the ", what});
+        double_ended_words(remote_a, next_length, next_velocity, words_c[0], words_c[1]);
+        write_register(ADDR_REMOTE_HI, remote_a[63:32]);
+        wait_record(2000, {"request C's, after the ", what}, words, length, shown, arrived);
+        if (arrived)
+          check_record_words({"request C's, after the ", what}, words, length, words_c, 2);
+      end
+
+      // The sweep must cross the start, refused first and accepted after
+      $display("%s responses from offset %0d to %0d (S SLVERR, O OKAY): %s",
+               register_name(addresses[target]), first_offset, first_offset + offsets - 1,
+               pattern);
+      if (accepted == 0 || accepted == offsets || refused_late)
+        fail($sformatf("%s responses %s do not turn once from SLVERR to OKAY",
+                       register_name(addresses[target]), pattern));
+      else
+        pass_check();
+    end
+
+    // One refusal window holds for all four operands
+    check_equal("offset of the first accepted VELOCITY write against LINE_LENGTH",
+                64'(first_accepted[1]), 64'(first_accepted[0]));
+    expect_no_record(200, "after the operand sweep");
+  endtask
+
   static task test_backpressure();
     longint      deltas [10] = '{0, 1000000, -1000000, 40000000, -51000000, 60000000,
                                  -60000000, 64'sd1 <<< 41, -(64'sd1 <<< 41) - 5, 12345};
@@ -795,7 +1200,8 @@
     trigger = trigger_sample();
     start_sets(0, case_sets - 1);
 
-    // Fill the FIFO with double-ended records while the capture goes on
+    // Fill the FIFO with double-ended records while the capture goes on,
+    // and leave a ninth result waiting in the unit
     wait_sets(last_crossing() + 4);
     check_register(ADDR_STATUS, armed_status(), "before the double-ended records");
     evt_ready_mode = READY_LOW;
@@ -807,17 +1213,25 @@
       if (!reached)
         fail($sformatf("double-ended computation %0d still busy", index));
     end
+    remotes.push_back(remote_for(deltas[9]));
+    write_remote(remotes[8]);
 
     // The search ends with a full FIFO, so its record must wait
     wait_sets(freeze_sample() + 1);
     repeat (98304 / lanes + 2000) @(posedge clk);
     check_equal("evt_valid with a full FIFO", 64'(evt_valid), 64'(1));
     check_equal("words taken while evt_ready was low", 64'(stream_position), 64'(0));
+    read_status(status);
+    check_equal("STATUS SEARCHING and DONE with the fault record waiting",
+                64'({status[STATUS_SEARCHING], status[STATUS_DONE]}), 64'b10);
+    drain_slowly(8);
     evt_ready_mode = READY_RANDOM;
-    foreach (remotes[index])
+    for (int index = 0; index < 8; index++)
       check_double_ended_record(remotes[index], $sformatf("double-ended %0d", index),
                                 config_words[5][19:0]);
     check_fault_record(1'b0);
+    check_double_ended_record(remotes[8], "last double-ended",
+                              config_words[5][19:0]);
     wait_sets(case_sets);
     run_double_ended();
     check_results(1'b1);
@@ -840,6 +1254,10 @@
     set_axi_ready(READY_HIGH);
     evt_ready_mode = READY_HIGH;
     expect_no_record(500, "after the last double-ended record");
+
+    spacing_max = 36;
+    run_remote_while_waiting("pretrig_8");
+    run_operand_at_start(-5, 16);
   endtask
 
   // ==========================================================================
@@ -1073,6 +1491,128 @@
     check_reset_values($sformatf("after a core reset %s", context_text));
   endtask
 
+  // A record write with only its address, or only its data, taken before
+  // a core reset of 4 cycles gets its other half 30 aclk cycles after the
+  // first, once the reset has ended. It must be answered with SLVERR and
+  // leave the ring word as the idle block last wrote it.
+  static task core_reset_before_record_half(input bit data_first);
+    logic [15:0] address   = record_address(1, 321, 0);
+    logic [31:0] old_value = 32'hF97E_3E42;
+    logic [31:0] new_value = 32'h0681_C1BD;
+    logic [1:0]  response;
+    bit          aborted;
+    string       context_text = data_first ? "with its data taken before a core reset" :
+                                             "with its address taken before a core reset";
+
+    write_register(address, old_value);
+    check_register(address, old_value, "before a core reset");
+    go_to_phase(0);
+    fork
+      axi_write_skewed(address, new_value, data_first ? 30 : 0, data_first ? 0 : 30, response,
+                       aborted);
+      begin
+        @(posedge aclk);
+        wait (write_address_done || write_data_done);
+        repeat (3) @(posedge aclk);
+        go_to_phase(1);
+        rst_n = 1'b0;
+        repeat (4) @(posedge clk);
+        #(0.2);
+        rst_n = 1'b1;
+      end
+    join
+    check_equal($sformatf("second half of a record write %s, taken after the reset", context_text),
+                64'(write_taken_cycle > release_edge_cycle + 10), 64'(1));
+    check_equal($sformatf("response of a record write %s", context_text),
+                64'({aborted, response}), 64'(SLVERR));
+    check_register(address, old_value, {"after a record write ", context_text});
+  endtask
+
+  // Edge name relative to edge T, on which the slave takes a write
+  static function string edge_from_taken(input longint offset);
+    return $sformatf("T%s%0d", choose(offset < 0, "-", "+"), offset < 0 ? -offset : offset);
+  endfunction
+
+  // A record write to an idle ring is raised just after edge A+6, where A is
+  // an aclk edge, and rst_n is low for 4 cycles from edge S = A+fall_edge.
+  // The write must end with OKAY and the new data or with SLVERR and the old
+  // data, with one response. straddled tells that S came after edge T, which
+  // took both halves, and not after edge B, which took the response.
+  static task core_reset_around_record_write(input int fall_edge, output bit straddled,
+                                             output bit served);
+    logic [15:0] address   = record_address(1, 400 + fall_edge, fall_edge % 2);
+    logic [31:0] old_value = 32'h3C5A_0000 | 32'(fall_edge);
+    logic [31:0] new_value = 32'hC3A5_8000 | 32'(fall_edge);
+    logic [31:0] read_back;
+    logic [1:0]  response;
+    bit          aborted;
+    int          responses      = 0;
+    longint      response_cycle = -1;
+    string       taken_text;
+    string       outcome;
+    bit          allowed;
+
+    write_register(address, old_value);
+    go_to_phase(0);
+    fork
+      begin
+        #(6.0 * period_ns);
+        axi_write(address, new_value, 4'hF, response, aborted);
+      end
+      begin
+        #(real'(fall_edge - 1) * period_ns);
+        rst_n = 1'b0;
+        repeat (4) @(posedge clk);
+        #(0.2);
+        rst_n = 1'b1;
+      end
+      begin
+        repeat (64) begin
+          @(posedge aclk);
+          if (s_axi_bvalid && s_axi_bready) begin
+            responses++;
+            if (responses == 1)
+              response_cycle = cycle;
+          end
+        end
+      end
+    join
+    read_register(address, read_back);
+
+    taken_text = edge_from_taken(reset_edge_cycle - write_taken_cycle);
+    straddled  = write_taken_cycle < reset_edge_cycle && response_cycle >= reset_edge_cycle;
+    served     = straddled && !aborted && response === OKAY;
+
+    allowed = 1'b1;
+    if (aborted) begin
+      outcome = "aborted";
+      allowed = 1'b0;
+    end else if (response === OKAY && read_back === new_value) begin
+      outcome = "OKAY, written";
+    end else if (response === SLVERR && read_back === old_value) begin
+      outcome = "SLVERR, old data kept";
+    end else begin
+      outcome = $sformatf("%s, word 0x%08h",
+                          choose(response === OKAY, "OKAY",
+                                 choose(response === SLVERR, "SLVERR", "no valid response")),
+                          read_back);
+      allowed = 1'b0;
+    end
+    $display("core reset from edge %s of a record write: %s, %0d response%s%s%s", taken_text,
+             outcome, responses, choose(responses == 1, "", "s"),
+             choose(responses == 0, "", {", first on edge ",
+                                         edge_from_taken(response_cycle - write_taken_cycle)}),
+             choose(straddled, ", fall between the handshake and the response", ""));
+
+    if (!allowed)
+      fail($sformatf("record write with rst_n low from edge %s: %s, old 0x%08h, new 0x%08h",
+                     taken_text, outcome, old_value, new_value));
+    else
+      pass_check();
+    check_equal($sformatf("write responses to a record write with rst_n low from edge %s",
+                          taken_text), 64'(responses), 64'(1));
+  endtask
+
   // Flags and a waiting double-ended record show when the internal reset
   // asserts.
   static task core_reset_with_outputs_high(input int phase);
@@ -1189,6 +1729,10 @@
     bit          reached;
     int          trigger;
     int          searched;
+    bit          straddled;
+    bit          served;
+    int          straddled_points;
+    int          served_points;
 
     watchdog_cycles = 1200000;
     spacing_min = 29;
@@ -1209,6 +1753,26 @@
       core_reset_around_arm_write(offset);
     core_reset_with_half_write(1'b0);
     core_reset_with_half_write(1'b1);
+    core_reset_before_record_half(1'b0);
+    core_reset_before_record_half(1'b1);
+
+    // Record write against the fall of rst_n
+    straddled_points = 0;
+    served_points    = 0;
+    for (int fall_edge = 3; fall_edge <= 22; fall_edge++) begin
+      core_reset_around_record_write(fall_edge, straddled, served);
+      straddled_points += int'(straddled);
+      served_points    += int'(served);
+    end
+    $display("record write sweep: %0d of 20 falls between handshake and response, %0d OKAY",
+             straddled_points, served_points);
+    if (straddled_points == 0)
+      fail("no fall of rst_n between a record write handshake and its response");
+    else if (served_points == 0)
+      fail("no record write taken before rst_n fell was answered with OKAY");
+    else
+      pass_check();
+
     for (int phase = 0; phase < 4; phase++)
       core_reset_with_outputs_high(phase);
 
