diff --git a/design.json b/design.json
index 9a41752..f3cf494 100644
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/its_dispatch.sv",
     "rtl/its_walk_state.sv",
     "rtl/its_root_tmr.sv",
+    "rtl/its_log_hold.sv",
     "rtl/its_error_log.sv",
     "rtl/its_inflight.sv",
     "rtl/its_notice_in.sv",
diff --git a/rtl/its_error_log.sv b/rtl/its_error_log.sv
index 6bb330b..a3a589b 100644
--- a/rtl/its_error_log.sv
+++ b/rtl/its_error_log.sv
@@ -9,11 +9,14 @@ module its_error_log
   input  logic init,
   output logic init_busy,
   input  logic bist_active,
+  input  logic test_enable,
+  input  logic reg_rst_n,
 
   input  logic log_write,
   input  logic [63:0] log_data,
 
   input  logic read_request,
+  input  logic read_upper,
   input  logic [5:0] read_slot,
   output logic read_valid,
   output logic [63:0] read_data,
@@ -40,6 +43,10 @@ module its_error_log
   logic read;
   logic blank;
 
+  logic port_request;
+  logic port_valid;
+  logic [31:0] upper_word;
+
   logic ram_enable;
   logic ram_write;
   logic [5:0] ram_addr;
@@ -107,11 +114,31 @@ module its_error_log
     end
   end
 
+  // answer an upper-word read from the word held at the lower-word read of its slot
+  its_log_hold u_hold (
+    .clk(clk),
+    .rst_n(rst_n),
+    .test_enable(test_enable),
+    .reg_rst_n(reg_rst_n),
+    .clearing(clearing_q),
+    .bist_active(bist_active),
+    .read_request(read_request),
+    .read_upper(read_upper),
+    .read_slot(read_slot),
+    .done_slot(read_slot_q),
+    .done(read_stage_q[1]),
+    .done_blank(blank_q),
+    .done_upper(ram_read_data[63:32]),
+    .port_request(port_request),
+    .read_valid(port_valid),
+    .read_upper_word(upper_word)
+  );
+
   // hold a register read until the port is free
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       read_pending_q <= 1'b0;
-    end else if (read_request) begin
+    end else if (port_request) begin
       read_pending_q <= 1'b1;
     end else if (read | blank) begin
       read_pending_q <= 1'b0;
@@ -119,7 +146,7 @@ module its_error_log
   end
 
   always_ff @(posedge clk) begin
-    if (read_request) begin
+    if (port_request) begin
       read_slot_q <= read_slot;
     end
   end
@@ -137,16 +164,20 @@ module its_error_log
     end
   end
 
-  assign read_valid = read_stage_q[1];
-  assign read_data = blank_q ? 64'd0 : ram_read_data;
+  assign read_valid = port_valid;
+  assign read_data = blank_q ? 64'd0 : {upper_word, ram_read_data[31:0]};
   assign init_busy = init | clearing_q;
   assign log_count = count_q;
   assign log_next = next_q;
 
   // check that a read request never overtakes the one before it
   a_one_read: assert property (@(posedge clk) disable iff (!rst_n)
-    read_request |-> !read_pending_q);
+    port_request |-> !read_pending_q);
   a_no_record_at_init: assert property (@(posedge clk) disable iff (!rst_n)
     init |-> !log_write);
 
+  // check that an upper-word read answered from the held word leaves the macro alone
+  a_held_answer: assert property (@(posedge clk) disable iff (!rst_n)
+    port_valid & ~read_stage_q[1] |=> !read_pending_q);
+
 endmodule
diff --git a/rtl/its_log_hold.sv b/rtl/its_log_hold.sv
new file mode 100644
index 0000000..3893e76
--- /dev/null
+++ b/rtl/its_log_hold.sv
@@ -0,0 +1,80 @@
+// Error-log upper-word holding register
+
+(* keep_hierarchy *)
+module its_log_hold (
+  input  logic clk,
+  input  logic rst_n,
+  input  logic test_enable,
+
+  input  logic reg_rst_n,
+  input  logic clearing,
+  input  logic bist_active,
+
+  input  logic read_request,
+  input  logic read_upper,
+  input  logic [5:0] read_slot,
+  input  logic [5:0] done_slot,
+  input  logic done,
+  input  logic done_blank,
+  input  logic [31:0] done_upper,
+
+  output logic port_request,
+  output logic read_valid,
+  output logic [31:0] read_upper_word
+);
+
+  logic valid_q;
+  logic [5:0] slot_q;
+  logic [31:0] word_q;
+  logic hold_clk;
+
+  logic empty;
+  logic capture;
+  logic hit;
+  logic answer;
+
+  // Empty the register in every cycle of a clear, a level and not an event, so that a
+  // word captured as memory BIST starts is gone by the first read that BIST blanks.
+  assign empty = ~reg_rst_n | clearing | bist_active;
+
+  // keep the upper word of each completed lower-word read
+  assign capture = done & ~read_upper & ~done_blank;
+
+  // answer an upper-word read of the held slot without a macro access
+  assign hit = valid_q & read_upper & (slot_q == read_slot);
+  assign answer = read_request & hit;
+  assign port_request = read_request & ~hit;
+  assign read_valid = done | answer;
+  assign read_upper_word = answer ? word_q : done_upper;
+
+  // a held word is used once
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valid_q <= 1'b0;
+    end else if (empty) begin
+      valid_q <= 1'b0;
+    end else if (capture) begin
+      valid_q <= 1'b1;
+    end else if (answer) begin
+      valid_q <= 1'b0;
+    end
+  end
+
+  its_clock_gate u_gate (
+    .clk(clk),
+    .enable(capture),
+    .test_enable(test_enable),
+    .gated_clk(hold_clk)
+  );
+
+  always_ff @(posedge hold_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_q <= 6'd0;
+      word_q <= 32'd0;
+    end else begin
+      slot_q <= done_slot;
+      word_q <= done_upper;
+    end
+  end
+
+endmodule
diff --git a/rtl/its_scrubber.sv b/rtl/its_scrubber.sv
index bad7dd5..8f30afe 100644
--- a/rtl/its_scrubber.sv
+++ b/rtl/its_scrubber.sv
@@ -872,9 +872,12 @@ module its_scrubber
     .init(init),
     .init_busy(log_init_busy),
     .bist_active(bist_active),
+    .test_enable(core_scan_enable),
+    .reg_rst_n(reg_rst_n_at_core),
     .log_write(log_write),
     .log_data(log_data),
     .read_request(log_read_request),
+    .read_upper(bridge_address[0]),
     .read_slot(log_read_slot),
     .read_valid(log_read_valid),
     .read_data(log_read_data),
diff --git a/tb/its_scrubber_tb.sv b/tb/its_scrubber_tb.sv
index 5b26bff..90762ec 100644
--- a/tb/its_scrubber_tb.sv
+++ b/tb/its_scrubber_tb.sv
@@ -1516,6 +1516,7 @@ module its_scrubber_tb;
 
   // register port
   real reg_request_ns;
+  real reg_ack_ns;
   real core_assert_ns;
   real core_release_ns;
   bit reg_back_to_back;
@@ -1567,6 +1568,7 @@ module its_scrubber_tb;
       end
       if (reg_ack) begin
         acknowledged = 1;
+        reg_ack_ns = $realtime;
         read_data = reg_rdata;
         error = reg_err;
         break;
@@ -2313,6 +2315,7 @@ module its_scrubber_tb;
 
   `include "its_scrubber_tb_tests.svh"
   `include "its_scrubber_tb_walk.svh"
+  `include "its_scrubber_tb_log.svh"
 
   // set-up and run
   logic [887:0] sha3_vector [0:7];
@@ -2385,6 +2388,8 @@ module its_scrubber_tb;
     ar_wait_since = 0;
     ar_wait_address = '0;
     reg_request_ns = 0.0;
+    reg_ack_ns = 0.0;
+    drop_tag = 0;
     tap_capture_cycle = 0;
     bist_watch = 0;
     bist_drain_pending = 0;
diff --git a/tb/its_scrubber_tb_log.svh b/tb/its_scrubber_tb_log.svh
new file mode 100644
index 0000000..783e9cf
--- /dev/null
+++ b/tb/its_scrubber_tb_log.svh
@@ -0,0 +1,383 @@
+// Error-log pair cases, included in its_scrubber_tb
+
+  // A LOG_LO read holds the upper word of its slot for the next LOG_HI of that slot. The cases land
+  // NOTICE_DROP records of their own, so that the held word and the log's word differ.
+  localparam longint DROP_WAIT = 2000;
+  localparam int BIST_LEAD_MAX = 3;
+
+  int drop_tag;
+
+  function automatic logic [9:0] log_lo(int slot);
+    return REG_LOG_BASE + 10'(2 * slot);
+  endfunction
+
+  function automatic logic [9:0] log_hi(int slot);
+    return REG_LOG_BASE + 10'(2 * slot + 1);
+  endfunction
+
+  function automatic string log_name(logic [9:0] address);
+    return $sformatf("%s(%0d)", address[0] ? "LOG_HI" : "LOG_LO", int'(address[6:1]));
+  endfunction
+
+  function automatic int next_slot();
+    return int'(log_total % 64);
+  endfunction
+
+  // send an invalid notice and wait for its record in the next slot
+  task automatic land_record(output logic [63:0] record);
+    logic [47:0] word;
+    longint count;
+    longint start;
+    drop_tag++;
+    word = {2'd3, 14'(drop_tag), 32'hD209_0000 + 32'(drop_tag)};
+    record = {4'h5, 12'h000, word};
+    notice_queue.push_back(make_job(JOB_DROP, node_key(0, 1, 0), update_count++));
+    notice_queue[notice_queue.size() - 1].word = word;
+    notices_flowing = 1;
+    count = log_total;
+    start = cycle;
+    while (log_total == count) begin
+      @(posedge clk);
+      if (cycle > start + DROP_WAIT) begin
+        fail($sformatf("no NOTICE_DROP record within %0d cycles of notice %h", DROP_WAIT, word));
+        break;
+      end
+    end
+  endtask
+
+  // read a LOG word, check it against the case's value and give the time to reg_ack
+  task automatic log_expect(input string label, input logic [9:0] address, input logic [31:0] value,
+                            output logic [31:0] data, output real ack_ns);
+    reg_read(address, data);
+    ack_ns = reg_ack_ns - reg_request_ns;
+    if (data != value) begin
+      fail($sformatf("%s: %s reads %h, %h expected", label, log_name(address), data, value));
+    end
+  endtask
+
+  task automatic log_check(input string label, input logic [9:0] address, input logic [31:0] value);
+    logic [31:0] data;
+    real ack_ns;
+    log_expect(label, address, value, data, ack_ns);
+  endtask
+
+  // a held LOG_HI makes no macro access, so it must answer sooner than a read of the log
+  function automatic void check_sooner(string label, real held_ns, real read_ns);
+    if (held_ns >= read_ns) begin
+      fail($sformatf("%s: the held LOG_HI took %0.1f ns to reg_ack, a LOG_HI from the log %0.1f ns", label,
+                     held_ns, read_ns));
+    end
+  endfunction
+
+  // wait for the end of the notices that the run sent
+  task automatic wait_notices_taken();
+    longint start;
+    start = cycle;
+    while (notice_queue.size() > 0 || ntc_valid) begin
+      @(posedge clk);
+      if (cycle > start + DROP_WAIT) begin
+        fail("notices still waiting before the error-log pairs");
+        break;
+      end
+    end
+  endtask
+
+  // pairs with the walk stopped: the register port run
+  task automatic test_log_pairs();
+    int slot;
+    int other;
+    logic [63:0] old;
+    logic [63:0] old_other;
+    logic [63:0] record;
+    logic [63:0] landed;
+    logic [31:0] data;
+    logic [31:0] held_word;
+    real ack_ns;
+    real held_ns;
+    real read_ns;
+    real low_ns;
+    note($sformatf("error-log pairs: %0d records logged, next slot %0d", log_total, next_slot()));
+    wait_notices_taken();
+    wait_cycles(100);
+
+    // a record lands in the slot between LOG_LO and LOG_HI
+    slot = next_slot();
+    old = log_ring[slot];
+    log_expect("torn pair", log_lo(slot), old[31:0], data, ack_ns);
+    landed[31:0] = data;
+    land_record(record);
+    log_expect("torn pair", log_hi(slot), old[63:32], data, held_ns);
+    landed[63:32] = data;
+    note($sformatf("torn pair on slot %0d: LOG_LO %h, record %h lands, LOG_HI %h: pair %h, %h expected",
+                   slot, landed[31:0], record, landed[63:32], landed, old));
+
+    // a held word is used once
+    log_expect("second LOG_HI", log_hi(slot), record[63:32], data, read_ns);
+    check_sooner("torn pair", held_ns, read_ns);
+    log_check("new pair", log_lo(slot), record[31:0]);
+    log_check("new pair", log_hi(slot), record[63:32]);
+    note($sformatf("second LOG_HI(%0d): %h, from the log %h", slot, data, record[63:32]));
+
+    // LOG_LO with run 0 and no notices: the capture needs no counter event
+    wait_cycles(100);
+    slot = next_slot();
+    old = log_ring[slot];
+    log_expect("idle pair", log_lo(slot), old[31:0], data, low_ns);
+    log_expect("idle pair", log_hi(slot), old[63:32], data, held_ns);
+    log_expect("idle pair, second LOG_HI", log_hi(slot), old[63:32], data, read_ns);
+    check_sooner("idle pair", held_ns, read_ns);
+    note($sformatf("idle pair on slot %0d: %h, reg_ack after %0.0f ns held and %0.0f ns from the log",
+                   slot, old, held_ns, read_ns));
+
+    // LOG_HI first, after the held word was used and a record landed
+    slot = next_slot();
+    old = log_ring[slot];
+    log_check("used pair", log_lo(slot), old[31:0]);
+    log_check("used pair", log_hi(slot), old[63:32]);
+    land_record(record);
+    log_expect("LOG_HI first", log_hi(slot), record[63:32], data, ack_ns);
+    log_check("LOG_HI first", log_lo(slot), record[31:0]);
+    note($sformatf("LOG_HI(%0d) first after a used pair: %h, from the log %h", slot, data, record[63:32]));
+
+    // LOG_HI of another slot reads the log and keeps the held word
+    slot = next_slot();
+    other = (slot + 63) % 64;
+    old = log_ring[slot];
+    log_check("other LOG_HI", log_lo(slot), old[31:0]);
+    log_check("other LOG_HI", log_hi(other), log_ring[other][63:32]);
+    land_record(record);
+    log_expect("other LOG_HI", log_hi(slot), old[63:32], data, ack_ns);
+    note($sformatf("LOG_HI(%0d) between LOG_LO(%0d) and a record: LOG_HI(%0d) %h, held %h", other, slot, slot, data,
+                   old[63:32]));
+
+    // LOG_LO of another slot between a pair replaces the held word
+    slot = next_slot();
+    other = (slot + 4) % 64;
+    old = log_ring[slot];
+    old_other = log_ring[other];
+    log_check("interleaved pairs", log_lo(slot), old[31:0]);
+    log_check("interleaved pairs", log_lo(other), old_other[31:0]);
+    /* verilator unroll_disable */
+    for (int k = 0; k < 5; k++) begin
+      land_record(record);
+      if (k == 0) begin
+        landed = record;
+      end
+    end
+    log_expect("interleaved pairs", log_hi(other), old_other[63:32], data, ack_ns);
+    log_expect("interleaved pairs", log_hi(slot), landed[63:32], held_word, ack_ns);
+    note($sformatf("LOG_LO(%0d) LOG_LO(%0d), five records: LOG_HI(%0d) %h, held %h; LOG_HI(%0d) %h, from the log %h",
+                   slot, other, other, data, old_other[63:32], slot, held_word, landed[63:32]));
+
+    // other registers between a pair, reads and writes
+    slot = next_slot();
+    old = log_ring[slot];
+    log_check("other registers", log_lo(slot), old[31:0]);
+    reg_post_expect(REG_ID, SCRUBBER_ID);
+    reg_post_expect(REG_CONTROL, 32'd0);
+    reg_post_count(4);
+    reg_post_write(REG_RATE, 32'h0000_0123);
+    reg_post_expect(REG_RATE, 32'h0000_0123);
+    reg_post_write(REG_RATE, 32'd0);
+    reg_post_write(log_lo(slot), 32'h1234_5678, 1);
+    reg_post_write(log_hi(slot), 32'h1234_5678, 1);
+    reg_post_write(REG_ID, 32'd0, 1);
+    reg_sync();
+    land_record(record);
+    reg_post_expect(REG_LOG_STATUS, {18'd0, 6'(next_slot()), 1'b0, 7'((log_total > 64) ? 64 : log_total)});
+    reg_post_expect(REG_STATUS, 32'h0000_0100, 32'h0000_01C0);
+    reg_post_read(REG_ROOT_BASE + 10'(16 + 2));
+    reg_sync();
+    log_expect("other registers", log_hi(slot), old[63:32], data, ack_ns);
+    note($sformatf("LOG_HI(%0d) after reads and writes of other registers and a record: %h, held %h", slot, data,
+                   old[63:32]));
+
+    // reg_rst_n between a pair
+    slot = next_slot();
+    old = log_ring[slot];
+    log_check("reg_rst_n", log_lo(slot), old[31:0]);
+    land_record(record);
+    reg_reset(REG_RESET_NS);
+    log_expect("reg_rst_n", log_hi(slot), record[63:32], data, ack_ns);
+    note($sformatf("LOG_HI(%0d) after reg_rst_n: %h, from the log %h", slot, data, record[63:32]));
+
+    // reg_rst_n in each cycle of a LOG_LO transfer
+    log_reset_sweep(low_ns);
+
+    // rst_n between a pair, and a LOG_LO during the clearing sweep
+    log_core_resets(low_ns);
+  endtask
+
+  // Assert reg_rst_n in each clk cycle of a LOG_LO transfer. A log read that the reset interrupts
+  // completes in the clk domain, and its word must not be held.
+  task automatic log_reset_sweep(input real low_ns);
+    int slot;
+    int steps;
+    logic [63:0] record;
+    steps = int'(low_ns / clk_period_ns) + 2;
+    /* verilator unroll_disable */
+    for (int step = 0; step < steps; step++) begin
+      slot = next_slot();
+      reg_post(reg_op(0, log_lo(slot), 32'd0, CHECK_NONE));
+      wait (reg_req);
+      #(real'(step) * clk_period_ns);
+      pulse_resets(0.0, REG_RESET_NS, 0.0);
+      reg_sync();
+      land_record(record);
+      log_check($sformatf("reg_rst_n %0.0f ns into LOG_LO(%0d)", real'(step) * clk_period_ns, slot), log_hi(slot),
+                record[63:32]);
+    end
+    note($sformatf("reg_rst_n at %0d points of a LOG_LO transfer, %0.0f ns apart: each later LOG_HI reads the log",
+                   steps, clk_period_ns));
+  endtask
+
+  // The log is empty after rst_n. A LOG_LO read that waits for the clearing sweep holds its word.
+  task automatic log_core_resets(input real low_ns);
+    int slot;
+    logic [63:0] old;
+    logic [63:0] record;
+    logic [31:0] data;
+    real ack_ns;
+    slot = int'((log_total + 63) % 64);
+    old = log_ring[slot];
+    log_check("rst_n", log_lo(slot), old[31:0]);
+    core_reset(CORE_RESET_NS);
+    repeat (4) @(posedge reg_clk);
+    log_expect("rst_n", log_hi(slot), 32'd0, data, ack_ns);
+    reg_expect(REG_LOG_STATUS, 32'd0);
+    log_check("rst_n", log_lo(slot), 32'd0);
+    note($sformatf("LOG_HI(%0d) after rst_n: %h from the empty log, where %h was held", slot, data, old[63:32]));
+
+    // LOG_LO during the sweep, then a record in slot 0
+    core_reset(CORE_RESET_NS);
+    repeat (4) @(posedge reg_clk);
+    log_expect("sweep", log_lo(0), 32'd0, data, ack_ns);
+    if (ack_ns <= low_ns) begin
+      fail($sformatf("LOG_LO(0) after rst_n took %0.1f ns to reg_ack, no longer than %0.1f ns with the log idle",
+                     ack_ns, low_ns));
+    end
+    low_ns = ack_ns;
+    land_record(record);
+    log_expect("sweep", log_hi(0), 32'd0, data, ack_ns);
+    log_check("sweep", log_lo(0), record[31:0]);
+    log_check("sweep", log_hi(0), record[63:32]);
+    note($sformatf("LOG_LO(0) during the clearing sweep took %0.0f ns, record %h lands, LOG_HI(0) %h as held",
+                   low_ns, record, data));
+  endtask
+
+  // BIST cases: the mbist run, with the walk stopped
+  task automatic test_bist_log_pairs();
+    logic [63:0] old;
+    logic [63:0] record;
+    logic [17:0] status;
+    logic [31:0] data;
+    real ack_ns;
+    note("error-log pairs across memory BIST");
+    set_run(0);
+    wait_drained(2000);
+    wait_notices_taken();
+    wait_cycles(100);
+
+    // a whole BIST between a pair
+    if (log_total == 0) begin
+      land_record(record);
+    end
+    old = log_ring[0];
+    log_check("BIST", log_lo(0), old[31:0]);
+    bist_start();
+    bist_poll(status, 4000);
+    bist_watch = 0;
+    if (!status[0] || status[1]) begin
+      fail($sformatf("MBIST_STATUS %h at the end, done and no failure expected", status));
+    end
+    wait_tables();
+    reg_expect(REG_LOG_STATUS, 32'd0);
+    land_record(record);
+    log_expect("BIST", log_hi(0), record[63:32], data, ack_ns);
+    note($sformatf("LOG_HI(0) after a BIST and record %h: %h, where %h was held", record, data, old[63:32]));
+
+    // LOG_LO reads at each side of the BIST start, the update of MBIST_START in each half of a clk period
+    /* verilator unroll_disable */
+    for (int half = 0; half < 2; half++) begin
+      bit ahead;
+      bit during;
+      bit blank;
+      ahead = 0;
+      during = 0;
+      /* verilator unroll_disable */
+      for (int lead = BIST_LEAD_MAX; lead >= 0 && !during; lead--) begin
+        bist_start_read(half, lead, blank);
+        ahead |= !blank;
+        during |= blank;
+      end
+      if (!ahead || !during) begin
+        fail($sformatf("LOG_LO reads led by %0d to 0 reg_clk periods did not fall on both sides of the BIST start",
+                       BIST_LEAD_MAX));
+      end
+    end
+  endtask
+
+  // wait for the end of a table initialisation
+  task automatic wait_tables();
+    logic [31:0] word;
+    longint start;
+    start = cycle;
+    do begin
+      reg_read(REG_STATUS, word);
+      if (cycle > start + 20000) begin
+        fail($sformatf("STATUS %h: the tables still initialise", word));
+        break;
+      end
+    end while (word[7:6] != 2'b00);
+    wait (ntc_ready);
+  endtask
+
+  // Start memory BIST, with the update of MBIST_START in the given half of a clk period, and raise a
+  // LOG_LO read lead reg_clk periods before that update. The read holds nothing, whether it came
+  // before the BIST (the record) or during it (0), so a LOG_HI during the BIST reads 0.
+  task automatic bist_start_read(input int half, input int lead, output bit blank);
+    int slot;
+    logic [63:0] record;
+    logic [3:0] captured;
+    logic [31:0] low;
+    logic [31:0] word;
+    real update_ns;
+    real raised_ns;
+    real phase;
+    slot = next_slot();
+    land_record(record);
+    tap_shift_ir(4'h8, captured);
+
+    // pick the rising tck edge that puts the update in the wanted half
+    do begin
+      @(posedge tck);
+      update_ns = $realtime + 6.0 * TCK_PERIOD_NS;
+      phase = (update_ns - clk_period_ns / 2.0) / clk_period_ns;
+      phase = phase - real'(longint'($floor(phase)));
+    end while ((phase >= 0.5) != (half == 1));
+    tap_post(0, 1, 64'd1);
+
+    // raise LOG_LO lead periods before the update
+    #(update_ns - real'(lead + 1) * REG_PERIOD_NS - $realtime);
+    reg_read(log_lo(slot), low);
+    raised_ns = reg_request_ns;
+    blank = (low == 32'd0);
+    if (low != record[31:0] && !blank) begin
+      fail($sformatf("LOG_LO(%0d) at the BIST start reads %h, %h or 0 expected", slot, low, record[31:0]));
+    end
+    reg_read(REG_STATUS, word);
+    if (!word[7]) begin
+      fail($sformatf("STATUS %h after MBIST_START: memory BIST not active", word));
+    end
+    log_check("LOG_HI during BIST", log_hi(slot), 32'd0);
+    wait (tap_served == tap_posted);
+    note($sformatf("LOG_LO(%0d) raised %0.0f ns before the MBIST_START update (clk phase %0.2f) reads %h, LOG_HI during the BIST 0",
+                   slot, update_ns - raised_ns, phase, low));
+
+    // end the BIST with trst_n, after which the tables initialise as after a whole BIST
+    tap_reset(TAP_RESET_NS);
+    tap_idle(2);
+    wait_tables();
+    current_pass = -1;
+    tables_lost();
+  endtask
diff --git a/tb/its_scrubber_tb_tests.svh b/tb/its_scrubber_tb_tests.svh
index 055b803..54336a5 100644
--- a/tb/its_scrubber_tb_tests.svh
+++ b/tb/its_scrubber_tb_tests.svh
@@ -676,6 +676,9 @@
       fail($sformatf("four notices into an empty FIFO took %0d transfers over %0d cycles", accept_cycles.size(),
                      (accept_cycles.size() == 4) ? accept_cycles[3] - accept_cycles[0] + 1 : 0));
     end
+
+    // whole error-log records over the register port
+    test_log_pairs();
   endtask
 
   // memory BIST through the TAP, started in mid-traffic
@@ -929,6 +932,9 @@
     end
     check_counters();
     stop_notices();
+
+    // error-log pairs across memory BIST
+    test_bist_log_pairs();
   endtask
 
   // Hold the data of the next read of one node until the walk has issued a given number of reads of
