--- a/design.json
+++ b/design.json
@@ -50,8 +50,8 @@
     "timescale": "1ns/1ps",
     "seconds": 14,
     "plusargs": ["+test=workload", "+test=paused", "+test=quarter", "+test=notices", "+test=race",
-                 "+test=tamper", "+test=buserr", "+test=resets +seed=21 +verilator+rand+reset+2 +verilator+seed+21 +bist_after_reset",
-                 "+test=half_update +next=disabled_notice", "+test=regs +seed=21 +verilator+rand+reset+2 +verilator+seed+21",
+                 "+test=tamper", "+test=buserr", "+test=resets +seed=26 +verilator+rand+reset+2 +verilator+seed+26 +bist_after_reset",
+                 "+test=half_update +next=disabled_notice", "+test=regs +seed=26 +verilator+rand+reset+2 +verilator+seed+26",
                  "+test=mbist +next=bist_drain", "+test=deep"]
   },
   "spec": "doc/spec.rst",
--- a/rtl/its_mbist.sv
+++ b/rtl/its_mbist.sv
@@ -73,6 +73,7 @@
   logic active_q;
   logic closing_q;
   logic tables_init_q;
+  logic clearing;
 
   // detect a start request from the TAP
   its_sync #(
@@ -245,29 +246,38 @@
     mismatch[14] = compare_64[1] & (compare_expect[1] ? ~&log_data : |log_data);
   end
 
-  // Keep the result until the next start. TRST outlasts the exit sequence, so an
-  // aborted run never reaches the done flag.
+  // The first March element only writes, so the fail bits can be cleared during it.
+  assign clearing = run_q & (element == 3'd0);
+
+  // Keep the result until a start has shown running for two cycles. Done falls as the
+  // controller leaves QUIET, at least two cycles after running rises, and the fail bits
+  // clear in the first March element, at least two cycles after that, so that the TAP
+  // never reads part of the old result beside a new one. TRST outlasts the exit
+  // sequence, so an aborted run never reaches the done flag.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       fail_mask <= 15'd0;
       fail_q <= 1'b0;
       done_q <= 1'b0;
-    end else if (state == IDLE) begin
-      if (start) begin
+    end else if (state != IDLE) begin
+      if (abort) begin
         fail_mask <= 15'd0;
         fail_q <= 1'b0;
         done_q <= 1'b0;
-      end
-    end else if (abort) begin
-      fail_mask <= 15'd0;
-      fail_q <= 1'b0;
-    end else begin
-      if (compare_read[1]) begin
-        fail_mask <= fail_mask | mismatch;
-        fail_q <= fail_q | (|mismatch);
-      end
-      if (state == FINISH) begin
-        done_q <= 1'b1;
+      end else begin
+        if (clearing) begin
+          fail_mask <= 15'd0;
+          fail_q <= 1'b0;
+        end else if (compare_read[1]) begin
+          fail_mask <= fail_mask | mismatch;
+          fail_q <= fail_q | (|mismatch);
+        end
+        if (state == QUIET) begin
+          done_q <= 1'b0;
+        end
+        if (state == FINISH) begin
+          done_q <= 1'b1;
+        end
       end
     end
   end
--- a/tb/its_race_tb.sv
+++ b/tb/its_race_tb.sv
@@ -845,6 +845,24 @@
     tck_held = 0;
   endtask
 
+  // hold tck so that the next scan's first edge comes at at_ns, and arm the race
+  task automatic race_scan_at(input real at_ns);
+    tck_hold();
+    tck_release(at_ns - TCK_PERIOD_NS);
+    race_armed = 1;
+  endtask
+
+  // the MBIST_START scan with tck released 2 ns after a clk edge, from which the trial's times count
+  task automatic bist_start_aligned(output real start_ns);
+    logic [31:0] data [2];
+    tap_scan(1, 4, 32'h8, data);
+    tck_hold();
+    @(posedge clk);
+    tck_release($realtime + 2.0);
+    start_ns = $realtime;
+    tap_scan(0, 1, 32'h1, data);
+  endtask
+
   // One passing BIST, polled as the integration notes say, with a scan whose first edge comes
   // offset_ns after done first changes.
   real done_change_ns;
@@ -863,17 +881,7 @@
                      : $sformatf("status crossing, scan %0.1f ns after done changed, pattern %0d", offset_ns, pattern);
     trial_reset();
     wait_ready("before the BIST");
-
-    // the MBIST_START scan with tck released 2 ns after a clk edge
-    begin
-      logic [31:0] data [2];
-      tap_scan(1, 4, 32'h8, data);
-      tck_hold();
-      @(posedge clk);
-      tck_release($realtime + 2.0);
-      start_ns = $realtime;
-      tap_scan(0, 1, 32'h1, data);
-    end
+    bist_start_aligned(start_ns);
     status_instruction();
     if (calibrate) begin
       fork
@@ -899,9 +907,7 @@
       running_seen |= (status[0][2] === 1'b1);
     end
     if (!calibrate) begin
-      tck_hold();
-      tck_release(start_ns + done_change_ns + offset_ns - TCK_PERIOD_NS);
-      race_armed = 1;
+      race_scan_at(start_ns + done_change_ns + offset_ns);
     end
     do begin
       status_scan(status);
@@ -955,6 +961,197 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // MBIST_STATUS sampled by tck within the crossing bound of a start that waited for the tables
+
+  // Clk edges of copy A around the second start. Each stamp keeps the first edge after the trial
+  // clears it.
+  real done_rise_ns;
+  real init_end_ns;
+  real start_arrive_ns;
+  real start_begin_ns;
+
+  always @(posedge g_copy[0].dut.u_mbist.done_q) begin
+    if (done_rise_ns < 0.0) begin
+      done_rise_ns = $realtime;
+    end
+  end
+
+  always @(negedge g_copy[0].dut.tables_busy) begin
+    if (init_end_ns < 0.0) begin
+      init_end_ns = $realtime;
+    end
+  end
+
+  always @(posedge g_copy[0].dut.u_mbist.start_request) begin
+    if (start_arrive_ns < 0.0) begin
+      start_arrive_ns = $realtime;
+    end
+  end
+
+  always @(g_copy[0].dut.u_mbist.state) begin
+    if (g_copy[0].dut.u_mbist.state !== 4'd0 && start_begin_ns < 0.0) begin
+      start_begin_ns = $realtime;
+    end
+  end
+
+  // A BIST, passing or with the error log's data held at 1, and a second MBIST_START scanned in
+  // while the table initialisation after its done runs, so that the start waits for the end of the
+  // initialisation. A scan's first edge comes offset_ns after the start then begins.
+  real start_change_ns [2];
+
+  task automatic status_start_trial(input bit calibrate, input bit failing, input real offset_ns, input int pattern,
+                                    output int uncertain_bits);
+    logic [17:0] status [2];
+    logic [17:0] previous;
+    string after;
+    real start_ns;
+    real done_ns;
+    longint start;
+    bit running_seen;
+    bit started;
+    bit ended;
+    int polls;
+    int errors_before;
+    string what;
+    errors_before = errors;
+    previous = failing ? FORCED_FAIL_STATUS : PASS_STATUS;
+    after = failing ? "a failing BIST" : "a passing BIST";
+    what = calibrate ? $sformatf("status at the start after %s, calibration", after)
+                     : $sformatf("status at the start after %s, scan %0.1f ns after the start, pattern %0d", after,
+                                 offset_ns, pattern);
+    trial_reset();
+    wait_ready("before the BIST");
+    done_rise_ns = -1.0;
+    bist_start_aligned(start_ns);
+
+    // wait for the first done
+    start = cycle;
+    while (done_rise_ns < 0.0 && cycle < start + 8000) begin
+      @(posedge clk);
+    end
+    if (done_rise_ns < 0.0) begin
+      fail("copy A: no done in 8000 cycles after the first MBIST_START");
+      trial_end(errors_before, what);
+      return;
+    end
+    done_ns = done_rise_ns;
+
+    // the second MBIST_START, reaching the core while the tables initialise
+    init_end_ns = -1.0;
+    start_arrive_ns = -1.0;
+    start_begin_ns = -1.0;
+    bist_start();
+    status_instruction();
+
+    // Poll, and hold tck before the scan whose first edge comes at the chosen time. A free scan
+    // is 23 tck long, so the last one ends before the held scan is released.
+    race_pattern = pattern;
+    race_edges = 0;
+    race_bits = 0;
+    running_seen = 0;
+    started = 0;
+    ended = 0;
+    polls = 0;
+    do begin
+      if (!calibrate && !race_armed && $realtime >= start_ns + start_change_ns[failing] - 26.0 * TCK_PERIOD_NS) begin
+        race_scan_at(start_ns + start_change_ns[failing] + offset_ns);
+      end
+      status_scan(status);
+      polls++;
+      if (status[0][2] !== 1'b1) begin
+        if (running_seen) begin
+          if (status[0] !== previous) begin
+            fail($sformatf("copy A: capture %0d reads %h at the end of the second BIST, %h expected", polls, status[0],
+                           previous));
+          end
+          ended = 1;
+        end else if (status[0] !== previous) begin
+          fail($sformatf("copy A: capture %0d reads %h at the start after %s, running 0 with %h or running 1 expected",
+                         polls, status[0], after, previous));
+        end
+      end else begin
+        running_seen = 1;
+        if (status[0][0] === 1'b0) begin
+          started = 1;
+        end else if (status[0][0] !== 1'b1 || {status[0][17:3], status[0][1]} !== {previous[17:3], previous[1]}) begin
+          fail($sformatf("copy A: capture %0d reads %h at the start after %s, running 1 with done 0, or with done 1 and the fail bits of %h, expected",
+                         polls, status[0], after, previous));
+        end
+      end
+    end while (!started && !ended && polls < 400);
+    race_armed = 0;
+    if (!started && !ended) begin
+      fail($sformatf("copy A: running seen %0d, running with done 0 seen %0d, end seen %0d after %0d captures",
+                     running_seen, started, ended, polls));
+    end
+
+    // the second start waited for the end of the initialisation
+    if (start_arrive_ns < 0.0 || (init_end_ns >= 0.0 && start_arrive_ns >= init_end_ns)) begin
+      fail($sformatf("bench: the second MBIST_START reached the core %0.1f ns after done, not while the tables initialise",
+                     start_arrive_ns - done_ns));
+    end
+    if (start_begin_ns < 0.0) begin
+      fail("copy A: the second MBIST_START never began");
+    end else if (init_end_ns < 0.0 || start_begin_ns <= init_end_ns) begin
+      fail($sformatf("copy A: the second MBIST_START began %0.1f ns after done, before the table initialisation ended",
+                     start_begin_ns - done_ns));
+    end else if (calibrate) begin
+      start_change_ns[failing] = start_begin_ns - start_ns;
+      note($sformatf("calibration: done %0.1f ns after the release of tck for MBIST_START, the second start reaches the core %0.1f ns and the initialisation ends %0.1f ns (%0d cycles) after done, and the start begins %0.1f ns after the release",
+                     done_ns - start_ns, start_arrive_ns - done_ns, init_end_ns - done_ns,
+                     int'((init_end_ns - done_ns) / CLK_PERIOD_NS), start_change_ns[failing]));
+    end else if (start_begin_ns - start_ns - start_change_ns[failing] > 0.01 ||
+                 start_begin_ns - start_ns - start_change_ns[failing] < -0.01) begin
+      fail($sformatf("bench: the second start began %0.1f ns after the release, %0.1f ns in the calibration",
+                     start_begin_ns - start_ns, start_change_ns[failing]));
+    end
+
+    // the second BIST ends with the same result in both copies
+    wait_ready("after the second BIST");
+    status_scan(status);
+    if (status[0] !== previous || status[1] !== previous) begin
+      fail($sformatf("MBIST_STATUS of A %h and of B %h after the second BIST, %h expected", status[0], status[1],
+                     previous));
+    end
+    uncertain_bits = race_bits;
+    if (!calibrate) begin
+      note($sformatf("%s: %0d edges within %0.0f ns of a change, %0d bits uncertain, %0d captures", what, race_edges,
+                     CROSSING_NS, race_bits, polls));
+    end
+    trial_end(errors_before, what);
+  endtask
+
+  // scans whose first edge falls 1 to 47 ns after the start, after a passing BIST and after a failing
+  // one, with every choice of old and new value for the bits that changed within the bound
+  task automatic test_status_start();
+    int bits;
+    int raced;
+    note("MBIST_STATUS captures at a start that waited for the table initialisation, with the synchronizer's first stage taking the old or new value of each bit that changed within 8 ns");
+    for (int failing = 0; failing < 2; failing++) begin
+      if (failing) begin
+        force_log_failure();
+      end
+      status_start_trial(1, failing, 0.0, 0, bits);
+      raced = 0;
+      for (int offset = 1; offset < 48; offset += 2) begin
+        status_start_trial(0, failing, real'(offset), 0, bits);
+        if (bits > 0) begin
+          raced++;
+        end
+        for (int pattern = 1; pattern < 2 ** bits; pattern++) begin
+          status_start_trial(0, failing, real'(offset), pattern, bits);
+        end
+      end
+      if (raced == 0) begin
+        fail($sformatf("bench: no scan began within the bound after a change of the status at the start after %s",
+                       failing ? "a failing BIST" : "a passing BIST"));
+      end
+    end
+    release g_copy[0].dut.u_mbist.log_data;
+    release g_copy[1].dut.u_mbist.log_data;
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
 
   initial begin
     errors = 0;
@@ -998,6 +1195,9 @@
     if (test_name == "status_crossing" || test_name == "all") begin
       test_status_crossing();
     end
+    if (test_name == "status_start" || test_name == "all") begin
+      test_status_start();
+    end
     if (trials_passed + trials_failed == 0) begin
       fail($sformatf("no trial for test %s", test_name));
     end
--- a/tb/run_race.sh
+++ b/tb/run_race.sh
@@ -2,6 +2,7 @@
 # Build the file list of the crossing race bench and run it in the unit simulator.
 #   tb/run_race.sh +test=reset_copies
 #   tb/run_race.sh +test=status_crossing
+#   tb/run_race.sh +test=status_start
 set -e
 cd "$(dirname "$0")/.."
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
