--- a/rtl/its_mbist.sv
+++ b/rtl/its_mbist.sv
@@ -74,6 +74,8 @@
   logic closing_q;
   logic tables_init_q;
   logic clearing;
+  logic [2:0] result_reset_stage;
+  logic result_rst_n;
 
   // detect a start request from the TAP
   its_sync #(
@@ -249,6 +251,17 @@
   // The first March element only writes, so the fail bits can be cleared during it.
   assign clearing = run_q & (element == 3'd0);
 
+  // The core reset reaches the fail bits at the third clk edge after it asserts, through
+  // three stages that carry no reset and are not scanned, as the reset synchronizers are not.
+  // Done and running fall with the reset itself, so the fail bits clear at least two cycles
+  // after them, and the TAP never reads done beside part of a cleared result. The fail
+  // bits' reset releases three cycles after the core reset does.
+  always_ff @(posedge clk) begin
+    result_reset_stage <= {result_reset_stage[1:0], rst_n};
+  end
+
+  assign result_rst_n = result_reset_stage[2];
+
   // Keep the result until a start has shown running for two cycles. Done falls as the
   // controller leaves QUIET, at least two cycles after running rises, and the fail bits
   // clear in the first March element, at least two cycles after that, so that the TAP
@@ -256,22 +269,11 @@
   // sequence, so an aborted run never reaches the done flag.
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
-      fail_mask <= 15'd0;
-      fail_q <= 1'b0;
       done_q <= 1'b0;
     end else if (state != IDLE) begin
       if (abort) begin
-        fail_mask <= 15'd0;
-        fail_q <= 1'b0;
         done_q <= 1'b0;
       end else begin
-        if (clearing) begin
-          fail_mask <= 15'd0;
-          fail_q <= 1'b0;
-        end else if (compare_read[1]) begin
-          fail_mask <= fail_mask | mismatch;
-          fail_q <= fail_q | (|mismatch);
-        end
         if (state == QUIET) begin
           done_q <= 1'b0;
         end
@@ -281,6 +283,23 @@
       end
     end
   end
+
+  // The fail bits run on clk, so that a reset held from power-up, when the stages may start at 0 and make no
+  // edge, still clears them at a clock edge while the controller's clock is stopped.
+  always_ff @(posedge clk or negedge result_rst_n) begin
+    if (!result_rst_n) begin
+      fail_mask <= 15'd0;
+      fail_q <= 1'b0;
+    end else if (state != IDLE) begin
+      if (abort || clearing) begin
+        fail_mask <= 15'd0;
+        fail_q <= 1'b0;
+      end else if (compare_read[1]) begin
+        fail_mask <= fail_mask | mismatch;
+        fail_q <= fail_q | (|mismatch);
+      end
+    end
+  end
 
   assign bist_status = {fail_mask, active_q, fail_q, done_q};
   assign bist_hold = active_q;
--- a/tb/its_race_tb.sv
+++ b/tb/its_race_tb.sv
@@ -1152,6 +1152,329 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
+  // MBIST_STATUS sampled by tck within the crossing bound of the fall of rst_n alone
+
+  localparam int RESET_AFTER_PASS = 0;
+  localparam int RESET_AFTER_FAIL = 1;
+  localparam int RESET_AT_START = 2;
+  localparam int RESET_PHASES = 2;
+
+  function automatic string reset_case_name(int which);
+    case (which)
+      RESET_AFTER_PASS: return "after a passing BIST";
+      RESET_AFTER_FAIL: return "after a failing BIST";
+      default: return "at the start after a failing BIST";
+    endcase
+  endfunction
+
+  // Let rst_n fall 2 ns after a clk edge, or 0.5 ns before the next one. The fail bits clear at
+  // the third clk edge after the fall, so the second phase gives their earliest clear.
+  function automatic real reset_phase_ns(int phase);
+    return (phase == 0) ? 2.0 : CLK_PERIOD_NS - 0.5;
+  endfunction
+
+  // The tck edge at which copy A's TAP enters Select-DR. The Capture-DR two edges later takes the
+  // status that the synchronizer sampled at this edge.
+  real select_edge_ns;
+
+  always @(g_copy[0].dut.u_tap.state) begin
+    if (g_copy[0].dut.u_tap.state === 4'h2) begin
+      select_edge_ns = $realtime;
+    end
+  end
+
+  // A capture after the fall may show the result cleared in part, but never done beside fail bits
+  // other than the result's, never fail bits the result lacked, and running only where the status
+  // showed it at the fall. The text names the fault, and is empty for an acceptable capture.
+  function automatic string reset_capture_fault(logic [17:0] status, logic [17:0] shown);
+    logic [15:0] fail_bits;
+    logic [15:0] result_bits;
+    fail_bits = {status[17:3], status[1]};
+    result_bits = {shown[17:3], shown[1]};
+    if ($isunknown(status)) begin
+      return "unknown bits";
+    end
+    if ((fail_bits & ~result_bits) != '0) begin
+      return "fail bits that the result did not have";
+    end
+    if (status[0] && fail_bits != result_bits) begin
+      return "done with fail bits other than the result's";
+    end
+    if (status[2] && !shown[2]) begin
+      return "running, which did not show at the fall";
+    end
+    return "";
+  endfunction
+
+  // rst_n of both copies falls at fall_ns for its minimum length, while trst_n stays high and tck runs
+  real fall_ns;
+  real fall_at_ns;
+  bit fall_over;
+
+  task automatic core_reset_alone(input logic [17:0] shown);
+    logic [17:0] status [2];
+    status[0] = g_copy[0].dut.u_mbist.bist_status;
+    status[1] = g_copy[1].dut.u_mbist.bist_status;
+    for (int k = 0; k < 2; k++) begin
+      if (status[k] !== shown) begin
+        fail($sformatf("bench: copy %s shows status %h as rst_n falls, %h expected", copy_name(k), status[k], shown));
+      end
+    end
+    for (int b = 0; b < 18; b++) begin
+      if (status_changed_ns[b] > $realtime - CROSSING_NS) begin
+        fail($sformatf("bench: status bit %0d of copy A changed %0.1f ns before rst_n falls", b,
+                       $realtime - status_changed_ns[b]));
+      end
+    end
+    fall_at_ns = $realtime;
+    rst_n[0] = 1'b0;
+    rst_n[1] = 1'b0;
+    #(CORE_RESET_NS);
+    rst_n[0] = 1'b1;
+    rst_n[1] = 1'b1;
+    fall_over = 1;
+  endtask
+
+  // A BIST, passing or with the error log's data held at 1, polled until its result reads, and
+  // rst_n falling at the chosen phase after a clk edge some tck periods later. For the start case, a
+  // second MBIST_START waits for the table initialisation after a failing BIST, and rst_n falls at
+  // the chosen phase after the clk edge that follows the start's, while running and the old result
+  // show. A scan's first edge comes offset_ns after the fall. The calibrated times are kept per
+  // phase and case, at index phase * 3 + which.
+  real reset_done_ns [RESET_PHASES * 3];
+  real reset_start_ns [RESET_PHASES * 3];
+  real reset_fall_ns [RESET_PHASES * 3];
+
+  task automatic status_reset_trial(input bit calibrate, input int phase, input int which, input real offset_ns,
+                                    input int pattern, output int uncertain_bits);
+    logic [17:0] status [2];
+    logic [17:0] result;
+    logic [17:0] shown;
+    string after;
+    string fault;
+    string reads;
+    real start_ns;
+    real done_ns;
+    real read_ns;
+    longint start;
+    bit running_seen;
+    bit cleared;
+    int polls;
+    int captures_after;
+    int errors_before;
+    int slot;
+    string what;
+    errors_before = errors;
+    slot = phase * 3 + which;
+    result = (which == RESET_AFTER_PASS) ? PASS_STATUS : FORCED_FAIL_STATUS;
+    shown = (which == RESET_AT_START) ? (result | 18'h00004) : result;
+    after = reset_case_name(which);
+    what = calibrate ? $sformatf("rst_n %0.1f ns after a clk edge %s, calibration", reset_phase_ns(phase), after)
+                     : $sformatf("rst_n %0.1f ns after a clk edge %s, scan %0.1f ns after the fall, pattern %0d",
+                                 reset_phase_ns(phase), after, offset_ns, pattern);
+    trial_reset();
+    wait_ready("before the BIST");
+    done_rise_ns = -1.0;
+    fall_ns = -1.0;
+    fall_at_ns = -1.0;
+    fall_over = 0;
+    read_ns = -1.0;
+    bist_start_aligned(start_ns);
+    if (!calibrate) begin
+      fall_ns = start_ns + reset_fall_ns[slot];
+    end
+
+    // the second MBIST_START, reaching the core while the tables initialise after the first done
+    if (which == RESET_AT_START) begin
+      start = cycle;
+      while (done_rise_ns < 0.0 && cycle < start + 8000) begin
+        @(posedge clk);
+      end
+      if (done_rise_ns < 0.0) begin
+        fail("copy A: no done in 8000 cycles after the first MBIST_START");
+        trial_end(errors_before, what);
+        return;
+      end
+      init_end_ns = -1.0;
+      start_arrive_ns = -1.0;
+      start_begin_ns = -1.0;
+      bist_start();
+    end
+    status_instruction();
+
+    // In the calibration rst_n falls a fixed time after an event of the trial, and later trials
+    // take the same time from the release of tck for MBIST_START.
+    fork
+      begin
+        if (calibrate && which == RESET_AT_START) begin
+          wait (start_begin_ns >= 0.0);
+          fall_ns = start_begin_ns + CLK_PERIOD_NS + reset_phase_ns(phase);
+        end else if (calibrate) begin
+          wait (read_ns >= 0.0);
+          #(4.0 * TCK_PERIOD_NS);
+          @(posedge clk);
+          fall_ns = $realtime + reset_phase_ns(phase);
+        end
+        if (fall_ns < $realtime) begin
+          fail($sformatf("bench: rst_n was due to fall %0.1f ns ago", $realtime - fall_ns));
+        end else begin
+          #(fall_ns - $realtime);
+        end
+        core_reset_alone(shown);
+      end
+    join_none
+
+    // Poll, and hold tck before the scan whose first edge comes at the chosen time. Captures
+    // sampled before the fall read the BIST as usual, and later ones are judged as the reset's.
+    race_pattern = pattern;
+    race_edges = 0;
+    race_bits = 0;
+    running_seen = 0;
+    cleared = 0;
+    polls = 0;
+    captures_after = 0;
+    reads = "";
+    do begin
+      if (!calibrate && !race_armed && $realtime >= fall_ns - 26.0 * TCK_PERIOD_NS) begin
+        race_scan_at(fall_ns + offset_ns);
+      end
+      status_scan(status);
+      polls++;
+      if (fall_at_ns >= 0.0 && select_edge_ns >= fall_at_ns) begin
+        captures_after++;
+        reads = (reads == "") ? $sformatf("%h", status[0]) : $sformatf("%s %h", reads, status[0]);
+        for (int k = 0; k < 2; k++) begin
+          fault = reset_capture_fault(status[k], shown);
+          if (fault != "") begin
+            fail($sformatf("copy %s: capture %0d, sampled %0.1f ns after rst_n fell %s, reads %h: %s (status %h at the fall)",
+                           copy_name(k), polls, select_edge_ns - fall_at_ns, after, status[k], fault, shown));
+          end
+        end
+        cleared = (status[0] === 18'd0 && status[1] === 18'd0);
+      end else if (which == RESET_AT_START) begin
+        for (int k = 0; k < 2; k++) begin
+          if (status[k] !== result && !(status[k][2] === 1'b1 && status[k][0] === 1'b1 &&
+                                        {status[k][17:3], status[k][1]} === {result[17:3], result[1]})) begin
+            fail($sformatf("copy %s: capture %0d reads %h before rst_n fell at the start, %h or running 1 with it expected",
+                           copy_name(k), polls, status[k], result));
+          end
+        end
+      end else if (status[0][2] === 1'b1) begin
+        running_seen = 1;
+      end else if (running_seen) begin
+        for (int k = 0; k < 2; k++) begin
+          if (status[k] !== result) begin
+            fail($sformatf("copy %s: capture %0d reads %h at the end of the BIST, %h expected", copy_name(k), polls,
+                           status[k], result));
+          end
+        end
+        if (read_ns < 0.0) begin
+          read_ns = $realtime;
+        end
+      end else if (status[0] !== 18'd0 || status[1] !== 18'd0) begin
+        fail($sformatf("capture %0d reads %h in A and %h in B before running shows, 00000 expected", polls, status[0],
+                       status[1]));
+      end
+    end while (!cleared && polls < 400);
+    race_armed = 0;
+
+    // the reset has ended
+    if (fall_at_ns < 0.0) begin
+      fail($sformatf("bench: rst_n never fell %s, after %0d captures", after, polls));
+      disable fork;
+      rst_n[0] = 1'b1;
+      rst_n[1] = 1'b1;
+    end else begin
+      wait (fall_over);
+    end
+    if (!cleared) begin
+      fail($sformatf("copy A or B: no capture read 00000 after rst_n fell %s, %0d captures after it", after,
+                     captures_after));
+    end
+
+    // the times repeat those of the calibration
+    done_ns = done_rise_ns - start_ns;
+    if (which != RESET_AT_START && read_ns < 0.0) begin
+      fail($sformatf("bench: the poll read no result before rst_n fell %s", after));
+    end
+    if (which == RESET_AT_START) begin
+      if (start_arrive_ns < 0.0 || (init_end_ns >= 0.0 && start_arrive_ns >= init_end_ns)) begin
+        fail($sformatf("bench: the second MBIST_START reached the core %0.1f ns after done, not while the tables initialise",
+                       start_arrive_ns - done_rise_ns));
+      end
+      if (start_begin_ns < 0.0) begin
+        fail("copy A: the second MBIST_START never began");
+      end else if (init_end_ns < 0.0 || start_begin_ns <= init_end_ns) begin
+        fail($sformatf("copy A: the second MBIST_START began %0.1f ns after done, before the table initialisation ended",
+                       start_begin_ns - done_rise_ns));
+      end
+    end
+    if (calibrate) begin
+      reset_done_ns[slot] = done_ns;
+      reset_start_ns[slot] = start_begin_ns - start_ns;
+      reset_fall_ns[slot] = fall_at_ns - start_ns;
+      if (which == RESET_AT_START) begin
+        note($sformatf("calibration %s, phase %0.1f ns: done %0.1f ns after the release of tck for MBIST_START, the second start reaches the core %0.1f ns and the initialisation ends %0.1f ns (%0d cycles) after done, the start begins %0.1f ns and rst_n falls %0.1f ns after the release",
+                       after, reset_phase_ns(phase), done_ns, start_arrive_ns - done_rise_ns, init_end_ns - done_rise_ns,
+                       int'((init_end_ns - done_rise_ns) / CLK_PERIOD_NS), reset_start_ns[slot],
+                       reset_fall_ns[slot]));
+      end else begin
+        note($sformatf("calibration %s, phase %0.1f ns: done %0.1f ns after the release of tck for MBIST_START, the poll reads the result %0.1f ns and rst_n falls %0.1f ns after the release",
+                       after, reset_phase_ns(phase), done_ns, read_ns - start_ns, reset_fall_ns[slot]));
+      end
+    end else if (done_ns - reset_done_ns[slot] > 0.01 || done_ns - reset_done_ns[slot] < -0.01 ||
+                 (which == RESET_AT_START && (start_begin_ns - start_ns - reset_start_ns[slot] > 0.01 ||
+                                              start_begin_ns - start_ns - reset_start_ns[slot] < -0.01))) begin
+      fail($sformatf("bench: done %0.1f ns and the start %0.1f ns after the release, %0.1f and %0.1f ns in the calibration",
+                     done_ns, start_begin_ns - start_ns, reset_done_ns[slot], reset_start_ns[slot]));
+    end
+
+    // the tables initialise again, and the status reads as after a reset in both copies
+    wait_ready("after rst_n");
+    status_scan(status);
+    if (status[0] !== 18'd0 || status[1] !== 18'd0) begin
+      fail($sformatf("MBIST_STATUS of A %h and of B %h after rst_n, 00000 expected", status[0], status[1]));
+    end
+    uncertain_bits = race_bits;
+    note($sformatf("%s: %0d edges within %0.0f ns of a change, %0d bits uncertain, %0d captures, A reads %s after the fall",
+                   what, race_edges, CROSSING_NS, race_bits, polls, reads));
+    trial_end(errors_before, what);
+  endtask
+
+  // scans whose first edge falls 1 to 47 ns after rst_n falls, at both phases of the fall in each of
+  // the three cases, with every choice of old and new value for the bits that changed within the bound
+  task automatic test_status_reset();
+    int bits;
+    int raced;
+    note("MBIST_STATUS captures at the fall of rst_n alone, with the synchronizer's first stage taking the old or new value of each bit that changed within 8 ns");
+    for (int which = RESET_AFTER_PASS; which <= RESET_AT_START; which++) begin
+      if (which == RESET_AFTER_FAIL) begin
+        force_log_failure();
+      end
+      for (int phase = 0; phase < RESET_PHASES; phase++) begin
+        note($sformatf("rst_n %s, falling %0.1f ns after a clk edge", reset_case_name(which), reset_phase_ns(phase)));
+        status_reset_trial(1, phase, which, 0.0, 0, bits);
+        raced = 0;
+        for (int offset = 1; offset < 48; offset += 2) begin
+          status_reset_trial(0, phase, which, real'(offset), 0, bits);
+          if (bits > 0) begin
+            raced++;
+          end
+          for (int pattern = 1; pattern < 2 ** bits; pattern++) begin
+            status_reset_trial(0, phase, which, real'(offset), pattern, bits);
+          end
+        end
+        if (raced == 0) begin
+          fail($sformatf("bench: no scan began within the bound after a change of the status at rst_n %s, %0.1f ns after a clk edge",
+                         reset_case_name(which), reset_phase_ns(phase)));
+        end
+      end
+    end
+    release g_copy[0].dut.u_mbist.log_data;
+    release g_copy[1].dut.u_mbist.log_data;
+  endtask
+
+  // ---------------------------------------------------------------------------------------------
 
   initial begin
     errors = 0;
@@ -1198,6 +1521,9 @@
     if (test_name == "status_start" || test_name == "all") begin
       test_status_start();
     end
+    if (test_name == "status_reset" || test_name == "all") begin
+      test_status_reset();
+    end
     if (trials_passed + trials_failed == 0) begin
       fail($sformatf("no trial for test %s", test_name));
     end
--- a/tb/run_race.sh
+++ b/tb/run_race.sh
@@ -3,6 +3,7 @@
 #   tb/run_race.sh +test=reset_copies
 #   tb/run_race.sh +test=status_crossing
 #   tb/run_race.sh +test=status_start
+#   tb/run_race.sh +test=status_reset
 set -e
 cd "$(dirname "$0")/.."
 kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
