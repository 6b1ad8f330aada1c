// Testbench runs, included in its_scrubber_tb

  // cycles of the measurement window in which ntc_ready is low
  bit ready_counting;
  longint ready_low_cycles;

  always @(posedge clk) begin
    if (ready_counting && !ntc_ready) begin
      ready_low_cycles++;
    end
  end

  // Every loaded root against the root notices that the bench sent, once the notices have settled.
  // A root notice increments the block's copy, and a ROOT read returns the vote.
  task automatic check_roots();
    logic [447:0] root;
    wait_cycles(1000);
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      if (region_loaded[r]) begin
        root = legit_root[r];
        /* verilator unroll_disable */
        for (int w = 0; w < 14; w++) begin
          reg_post_expect(REG_ROOT_BASE + 10'(16 * r + w), root[32 * w +: 32]);
        end
      end
    end
    reg_sync();
  endtask

  // Full load: full-rate walk, a notice every fourth cycle. The workload and quarter runs both
  // start with this phase, so that the quarter run's rate comes from the same measurement.
  task automatic full_load(output real cycles_per_node, output real notice_cycles, output real from_ns,
                           output real to_ns, output longint window_cycles);
    longint notices_before;
    longint window_start;
    memory_latency = 64;
    note("full load: regions 0 and 1 of depth 3, memory latency 64 cycles, a notice every 4 cycles");
    bring_up(3, 3, 0, 0);
    start_notices(1, 4, 400, 2);
    wait_records(600, 8000);
    from_ns = $realtime;
    notices_before = count_notices;
    window_start = cycle;
    ready_low_cycles = 0;
    ready_counting = 1;
    measure_rate(8000, cycles_per_node);
    ready_counting = 0;
    to_ns = $realtime;
    window_cycles = cycle - window_start;
    notice_cycles = real'(cycle - window_start) / real'((count_notices > notices_before) ? count_notices - notices_before : 1);
  endtask

  task automatic test_workload();
    real cycles_per_node;
    real notice_cycles;
    real from_ns;
    real to_ns;
    longint window_cycles;
    logic [31:0] config_word;
    watchdog_cycles = 40000;
    full_load(cycles_per_node, notice_cycles, from_ns, to_ns, window_cycles);
    reg_read(REG_CONFIG, config_word);
    if (config_word[3:0] != 4'(N_ENGINES) || config_word[10:4] != 7'd64 || config_word[19:11] != 9'd256) begin
      fail($sformatf("CONFIG reads %h", config_word));
    end
    $display("FIGURE node_cycles %0.3f", cycles_per_node);
    $display("FIGURE mac_engines %0d", config_word[3:0]);
    $display("FIGURE notice_cycles %0.3f", notice_cycles);
    $display("FIGURE ntc_ready_low_cycles %0d", ready_low_cycles);
    $display("FIGURE ntc_ready_low_pct %0.2f", 100.0 * real'(ready_low_cycles) / real'(window_cycles));
    $display("FIGURE measure_from_ns %0.0f", from_ns);
    $display("FIGURE measure_to_ns %0.0f", to_ns);
    check_counters();
    check_pass_count();
    stop_notices();
    check_roots();
    if (passes_checked < 1) begin
      fail("no pass was completed and checked under full load");
    end
  endtask

  // walk and notices stopped after a start
  task automatic test_paused();
    longint records;
    longint reads;
    real from_ns;
    real to_ns;
    watchdog_cycles = 30000;
    memory_latency = 64;
    note("paused: full load for 800 records, then run cleared and notices stopped");
    bring_up(3, 3, 0, 0);
    start_notices(1, 4, 400, 2);
    wait_records(800, 8000);
    stop_notices();
    set_run(0);
    wait_drained(2000);
    wait_cycles(64);
    records = count_records;
    reads = ar_seq;
    from_ns = $realtime;
    wait_cycles(4000);
    to_ns = $realtime;
    if (count_records != records || ar_seq != reads) begin
      fail($sformatf("%0d records and %0d reads while paused", count_records - records, ar_seq - reads));
    end
    $display("FIGURE measure_from_ns %0.0f", from_ns);
    $display("FIGURE measure_to_ns %0.0f", to_ns);
    reg_expect(REG_STATUS, 32'h0000_0101, 32'h0000_0181);
    check_counters();
  endtask

  // a quarter of the full-load walk, notices as at full load
  task automatic test_quarter();
    real full_rate;
    real notice_cycles;
    real quarter_rate;
    int rate;
    real from_ns;
    real to_ns;
    longint window_cycles;
    watchdog_cycles = 50000;
    full_load(full_rate, notice_cycles, from_ns, to_ns, window_cycles);
    rate = int'(full_rate * 4.0 * 16.0 + 0.5);
    note($sformatf("full load %0.3f cycles per node, RATE %0d (%0.3f cycles)", full_rate, rate, real'(rate) / 16.0));
    reg_write(REG_RATE, 32'(rate));
    reg_expect(REG_RATE, 32'(rate));
    wait_cycles(800);
    from_ns = $realtime;
    measure_rate(6000, quarter_rate);
    to_ns = $realtime;
    if (quarter_rate < 0.95 * real'(rate) / 16.0 || quarter_rate > 1.05 * real'(rate) / 16.0) begin
      fail($sformatf("%0.3f cycles per node at RATE %0d, %0.3f expected", quarter_rate, rate, real'(rate) / 16.0));
    end
    $display("FIGURE quarter_rate %0.3f", real'(rate) / 16.0);
    $display("FIGURE quarter_node_cycles %0.3f", quarter_rate);
    $display("FIGURE measure_from_ns %0.0f", from_ns);
    $display("FIGURE measure_to_ns %0.0f", to_ns);
    check_counters();
    stop_notices();
  endtask

  // notices concentrated on one subtree: passes still end, and a tampered node fails once they stop
  task automatic test_notices();
    node_key_t victim;
    logic [31:0] rewalks;
    int waited;
    watchdog_cycles = 90000;
    memory_latency = 40;
    rvalid_gap_percent = 5;
    note("notices: region 0 of depth 2, region 1 of depth 3, every notice under node r1/l2/i13");
    bring_up(2, 3, 0, 0);
    hot_node = node_key(1, 2, 13);
    start_notices(2, 4, 300, 10);
    wait_passes(3, 45000);
    if (stale_seen.size() == 0 || rewalk_pass_seen.size() == 0) begin
      fail($sformatf("%0d nodes went STALE and %0d passed in a rewalk: the notices had no effect",
                     stale_seen.size(), rewalk_pass_seen.size()));
    end
    reg_read(REG_REWALK_COUNT, rewalks);
    if (rewalks == 0) begin
      fail("REWALK_COUNT is 0 after three passes under notices");
    end
    note($sformatf("%0d rewalks, %0d nodes went STALE", rewalks, stale_seen.size()));

    // tamper inside the noticed subtree, then stop the notices
    victim = node_key(1, 3, 13 * 8 + 5);
    tamper(victim, 1);
    wait_passes(1, 20000);
    stop_notices();
    fail_seen.delete(victim);
    waited = 0;
    while (!fail_seen.exists(victim) && waited < 3) begin
      wait_passes(1, 20000);
      waited++;
    end
    if (!fail_seen.exists(victim)) begin
      fail($sformatf("tampered %s got no FAIL within three passes after the notices stopped", node_name(victim)));
    end else begin
      note($sformatf("tampered %s failed %0d passes after the notices stopped", node_name(victim), waited));
    end
    check_counters();
    check_pass_count();
  endtask

  // A level-1 notice, then a leaf notice, then the leaf issued at once. ARREADY is held low when
  // the first child of a parent appears, the notices are sent, and the AR is taken right after
  // the leaf notice, which then still waits behind the level-1 notice.
  task automatic race_at_issue(input node_key_t parent);
    node_key_t leaf;
    node_key_t other;
    notice_job_t job;
    longint start;
    longint notices_before;
    longint leaf_notice;
    int update;
    other = node_key(0, 1, ((key_index(parent) / 8) + 4) % 8);

    // hold the AR of the parent's first child when it comes
    ar_hold_parent = parent;
    ar_hold = 1;
    start = cycle;
    while (!(ar_waiting && ar_held(m_axi_araddr)) && cycle < start + 20000) begin
      @(posedge clk);
    end
    if (!(ar_waiting && ar_held(m_axi_araddr))) begin
      fail($sformatf("no child of %s was read within 20000 cycles", node_name(parent)));
      ar_hold = 0;
      return;
    end
    void'(address_to_node(m_axi_araddr, leaf));

    // level-1 notice, then the leaf written under its parent's next counter, then the parent
    stale_seen.delete(leaf);
    rewalk_pass_seen.delete(leaf);
    watch_id = leaf;
    watch_cycle = -1;
    notices_before = count_notices;
    update = update_count++;
    notice_queue.push_back(make_job(JOB_REWRITE, other, update_count++));
    job = make_job(JOB_WRITE, leaf, update);
    job.fresh = 1;
    job.counters = fresh_counters(0);
    job.parent_bump = 1;
    job.last = 0;
    notice_queue.push_back(job);
    job = make_job(JOB_WRITE, parent, update);
    job.bump_mask = 8'd1 << (key_index(leaf) % 8);
    notice_queue.push_back(job);
    while (count_notices < notices_before + 2) begin
      @(posedge clk);
    end
    leaf_notice = cycle;
    ar_hold = 0;
    ar_hold_parent = '1;

    // the leaf must go STALE, never FAIL, and pass in a rewalk
    start = cycle;
    while (!(stale_seen.exists(leaf) && rewalk_pass_seen.exists(leaf)) && cycle < start + 6000) begin
      @(posedge clk);
    end
    if (!stale_seen.exists(leaf)) begin
      fail($sformatf("%s did not go STALE after its parent's counter changed under it", node_name(leaf)));
    end else if (!rewalk_pass_seen.exists(leaf)) begin
      fail($sformatf("%s went STALE but passed in no rewalk", node_name(leaf)));
    end else begin
      note($sformatf("%s: AR %0d cycles after its notice, behind a notice of %s; STALE, then passed in its rewalk",
                     node_name(leaf), watch_cycle - leaf_notice, node_name(other)));
    end
    watch_id = '1;
  endtask

  // The parent's image is read and its beats held while a leaf and the parent are rewritten, so
  // no child is issued before the notices apply. They find the leaf's subtree unwalked and queue nothing, so the
  // leaf's rewalk can only come from its own STALE verdict.
  task automatic race_before_children(input node_key_t parent, input int child);
    node_key_t leaf;
    notice_job_t job;
    longint start;
    longint notices_before;
    int update;
    leaf = node_key(0, 3, key_index(parent) * 8 + child);
    serve_hold_id = parent;
    serve_hold = 1;
    start = cycle;
    while (!(burst_active && fetches[burst_seq].id == parent) && cycle < start + 20000) begin
      @(posedge clk);
    end
    if (!(burst_active && fetches[burst_seq].id == parent)) begin
      fail($sformatf("%s was not read within 20000 cycles", node_name(parent)));
      serve_hold = 0;
      return;
    end
    stale_seen.delete(leaf);
    rewalk_pass_seen.delete(leaf);
    notices_before = count_notices;
    update = update_count++;
    job = make_job(JOB_WRITE, leaf, update);
    job.fresh = 1;
    job.counters = fresh_counters(0);
    job.parent_bump = 1;
    job.last = 0;
    notice_queue.push_back(job);
    job = make_job(JOB_WRITE, parent, update);
    job.bump_mask = 8'd1 << child;
    notice_queue.push_back(job);
    while (count_notices < notices_before + 2) begin
      @(posedge clk);
    end
    wait_cycles(8);
    serve_hold = 0;
    start = cycle;
    while (!(stale_seen.exists(leaf) && rewalk_pass_seen.exists(leaf)) && cycle < start + 8000) begin
      @(posedge clk);
    end
    if (!stale_seen.exists(leaf)) begin
      fail($sformatf("%s did not go STALE when read from its stale parent %s", node_name(leaf), node_name(parent)));
    end else if (!rewalk_pass_seen.exists(leaf)) begin
      fail($sformatf("%s went STALE but its verdict queued no rewalk that passed it", node_name(leaf)));
    end else begin
      note($sformatf("%s: read from its parent's stale row, STALE, then passed in the rewalk its verdict queued",
                     node_name(leaf)));
    end
  endtask

  // Notices to 40 leaves that the main walk has passed in this pass queue 40 rewalks at once,
  // more than the queue's push stage holds, and every one of them must run. The region has 584
  // nodes, so a pass with under 400 main-walk records is far from its end.
  task automatic rewalk_burst();
    node_key_t leaves [$];
    longint sent;
    longint start;
    longint rewalk_bound;
    int missing;
    // take the leaves well inside a pass, so that the pass does not end before the notices apply
    start = cycle;
    do begin
      @(posedge clk);
      leaves.delete();
      if (main_code.size() < 400) begin
        foreach (main_code[k]) begin
          if (main_code[k] == CODE_PASS && key_level(k) == region_depth[key_region(k)] && leaves.size() < 40) begin
            leaves.push_back(k);
          end
        end
      end
    end while (leaves.size() < 40 && cycle < start + 20000);
    foreach (leaves[k]) begin
      rewalk_pass_seen.delete(leaves[k]);
      notice_queue.push_back(make_job(JOB_REWRITE, leaves[k], update_count++));
    end
    sent = cycle;
    start = cycle;
    // Bound the wait by the walk's own rates: the two rewalk contexts each fetch a path of
    // depth nodes one after another, and each path node can wait behind a full in-flight
    // window of main-walk nodes (64 slots at 28 / N_ENGINES cycles each) before its read.
    rewalk_bound = (40 / 2) * region_depth[0] * (64 * 28 / N_ENGINES + memory_latency + 35);
    do begin
      @(posedge clk);
      missing = 0;
      foreach (leaves[k]) begin
        if (!rewalk_pass_seen.exists(leaves[k])) begin
          missing++;
        end
      end
    end while (missing > 0 && cycle < start + rewalk_bound);
    if (leaves.size() < 40 || missing > 0) begin
      fail($sformatf("%0d of %0d leaves noticed after their walk were not rewalked", missing, leaves.size()));
    end else begin
      note($sformatf("40 rewalks queued at once all ran within %0d cycles", cycle - sent));
    end
  endtask

  task automatic test_race();
    int cases [3];
    watchdog_cycles = 60000;
    memory_latency = 40;
    cases = '{9, 27, 45};
    note("race: region 0 of depth 3, no other notices");
    bring_up(3, 0, 0, 0);
    notices_flowing = 1;
    foreach (cases[c]) begin
      race_at_issue(node_key(0, 2, cases[c]));
      race_before_children(node_key(0, 2, cases[c] + 2), c + 2);
    end
    rewalk_burst();
    wait_passes(1, 20000);
    check_counters();
  endtask

  // tampered nodes at each level with no notices
  task automatic test_tamper();
    node_key_t targets [$];
    node_key_t restored;
    longint start;
    bit all_failed;
    watchdog_cycles = 60000;
    memory_latency = 40;
    note("tamper: region 0 of depth 3 and region 1 of depth 2, no notices");
    targets = '{node_key(0, 1, 6), node_key(0, 2, 21), node_key(0, 3, 100), node_key(1, 1, 2), node_key(1, 2, 50)};
    tamper(targets[0], 2);
    tamper(targets[1], 2);
    tamper(targets[2], 0);
    tamper(targets[3], 1);
    tamper(targets[4], 2);
    bring_up(3, 2, 0, 0);
    wait_passes(1, 30000);
    foreach (targets[k]) begin
      if (!fail_seen.exists(targets[k])) begin
        fail($sformatf("tampered %s got no FAIL", node_name(targets[k])));
      end
    end
    check_counters();

    // a restored node passes again
    restored = targets[0];
    restore(restored);
    fail_seen.delete(restored);
    wait_passes(2, 30000);
    if (last_pass_code.exists(restored) && last_pass_code[restored] == CODE_PASS) begin
      note($sformatf("restored %s passes", node_name(restored)));
    end else begin
      fail($sformatf("restored %s did not pass in the pass after its restore", node_name(restored)));
    end

    // A single tree of depth 7. The first node that the walk reads at each level is tampered
    // after its AR and before its data, since the order inside a level is the design's own.
    set_run(0);
    wait_drained(2000);
    disable_region(0);
    disable_region(1);
    note("tamper: region 2 of depth 7, the first node read at each level");
    tamper_targets.delete();
    tamper_region = 2;
    for (int level = 1; level <= 7; level++) begin
      tamper_on_read[level] = 1;
    end
    configure_region(2, 7, region_base[2]);
    set_run(1);
    start = cycle;
    do begin
      @(posedge clk);
      all_failed = (tamper_targets.size() == 7);
      foreach (tamper_targets[k]) begin
        if (!fail_seen.exists(tamper_targets[k])) begin
          all_failed = 0;
        end
      end
    end while (!all_failed && cycle < start + 12000);
    if (tamper_targets.size() != 7) begin
      fail($sformatf("the walk read %0d of the seven levels within 12000 cycles", tamper_targets.size()));
    end
    foreach (tamper_targets[k]) begin
      if (!fail_seen.exists(tamper_targets[k])) begin
        fail($sformatf("tampered %s got no FAIL within 12000 cycles", node_name(tamper_targets[k])));
      end
    end
    if (all_failed) begin
      note($sformatf("one tampered node at each of the seven levels failed within %0d cycles", cycle - start));
    end
    tamper_region = -1;
    check_counters();
  endtask

  // bus errors and short bursts
  task automatic test_bus_errors();
    longint start_errors;
    watchdog_cycles = 60000;
    memory_latency = 30;
    memory_jitter = 20;
    rvalid_gap_percent = 15;
    arready_percent = 70;
    error_percent = 4;
    note("bus errors: regions 0 (depth 3) and 1 (depth 2), 4% of bursts with an error, RVALID gaps, ARREADY stalls");
    bring_up(3, 2, 0, 0);
    wait_passes(1, 30000);

    // every kind of error at least once, on nodes the next pass reads
    /* verilator unroll_disable */
    for (int kind = INJECT_SLVERR; kind <= INJECT_TWO_RESP; kind++) begin
      inject_request[node_key(0, 3, 8 * kind + 1)] = kind;
      inject_request[node_key(1, 2, 8 + kind)] = kind;
    end
    start_errors = count_bus_error;
    wait_passes(2, 40000);
    if (inject_request.size() != 0) begin
      fail($sformatf("%0d requested bus errors were never injected", inject_request.size()));
    end
    if (count_bus_error - start_errors < 14) begin
      fail($sformatf("%0d BUS_ERROR records for 14 or more injected errors", count_bus_error - start_errors));
    end
    note($sformatf("%0d BUS_ERROR records in all", count_bus_error));
    check_counters();
    check_pass_count();
  endtask

  `include "its_scrubber_tb_resets.svh"

  // the register port: every register and the error rules
  task automatic test_registers();
    logic [31:0] data;
    bit error;
    bit acknowledged;
    logic [9:0] unlisted [$];
    logic [47:0] invalid [$];
    logic [447:0] root;
    node_key_t victim;
    watchdog_cycles = 60000;
    memory_latency = 40;
    note("registers: reset values, masks, unlisted addresses, region and root rules, counters, error log");

    // the first request after rst_n may still be refused, later ones are served
    reg_raw(0, REG_ID, 32'd0, data, error, acknowledged);
    if (!acknowledged || (!error && data != SCRUBBER_ID)) begin
      fail($sformatf("first read of ID after rst_n: ack %0d err %0d data %h", acknowledged, error, data));
    end
    note($sformatf("first read after rst_n: reg_err %0d", error));
    tap_post(0, -1, 64'd0);
    tap_post(0, 32, 64'd0);
    repeat (5) @(posedge reg_clk);

    // reset values
    reg_post_expect(REG_ID, SCRUBBER_ID);
    reg_post_expect(REG_CONFIG, {12'd0, 9'd256, 7'd64, 4'(N_ENGINES)});
    reg_post_expect(REG_CONTROL, 32'd0);
    reg_post_expect(REG_RATE, 32'd0);
    reg_post_expect(REG_STATUS, 32'h0000_0140, 32'h0000_01FE);
    /* verilator unroll_disable */
    for (int k = 5; k <= 12; k++) begin
      reg_post_expect(10'(k), 32'd0);
    end
    reg_sync();
    wait (tap_served == tap_posted);
    if (tap_last_out[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE in the first scan after trst_n reads %h", tap_last_out[31:0]));
    end
    wait (key_loaded);
    wait (ntc_ready);
    reg_post_expect(REG_STATUS, 32'h0000_0101);
    /* verilator unroll_disable */
    for (int k = 0; k < 128; k++) begin
      reg_post_expect(REG_LOG_BASE + 10'(k), 32'd0);
    end

    // unlisted addresses read 0 with reg_err, and writes to them change nothing
    unlisted = '{10'h00D, 10'h00E, 10'h00F, 10'h013, 10'h017, 10'h01B, 10'h01F, 10'h020, 10'h03F,
                 10'h04E, 10'h04F, 10'h07F, 10'h080, 10'h0FF, 10'h180, 10'h2AA, 10'h3FF};
    reg_sync();
    foreach (unlisted[k]) begin
      reg_read(unlisted[k], data, 1);
      if (data != 32'd0) begin
        fail($sformatf("unlisted address %h reads %h", unlisted[k], data));
      end
      reg_post_write(unlisted[k], 32'hFFFF_FFFF, 1);
    end
    reg_post_expect(REG_CONTROL, 32'd0);
    reg_post_expect(REG_RATE, 32'd0);
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      reg_post_expect(REG_REGION_BASE + 10'(4 * r + 2), 32'd0);
    end

    // read-only registers refuse writes
    reg_post_write(REG_ID, 32'h0, 1);
    reg_post_write(REG_CONFIG, 32'h0, 1);
    reg_post_write(REG_STATUS, 32'hFFFF_FFFF, 1);
    /* verilator unroll_disable */
    for (int k = 5; k <= 12; k++) begin
      reg_post_write(10'(k), 32'h0000_0007, 1);
    end
    reg_post_write(REG_LOG_BASE, 32'h1234_5678, 1);
    reg_post_write(REG_LOG_BASE + 10'd127, 32'h1234_5678, 1);
    reg_post_expect(REG_ID, SCRUBBER_ID);
    reg_post_expect(REG_CONFIG, {12'd0, 9'd256, 7'd64, 4'(N_ENGINES)});
    /* verilator unroll_disable */
    for (int k = 5; k <= 12; k++) begin
      reg_post_expect(10'(k), 32'd0);
    end
    reg_post_expect(REG_LOG_BASE, 32'd0);
    reg_post_expect(REG_LOG_BASE + 10'd127, 32'd0);

    // field masks
    reg_post_write(REG_RATE, 32'hFFFF_ABCD);
    reg_post_expect(REG_RATE, 32'h0000_ABCD);
    reg_post_write(REG_RATE, 32'd0);
    reg_post_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_post_expect(REG_CONTROL, 32'd0);
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      reg_post_write(REG_REGION_BASE + 10'(4 * r), 32'hFFFF_FFFF);
      reg_post_expect(REG_REGION_BASE + 10'(4 * r), 32'hFFFF_FFC0);
      reg_post_write(REG_REGION_BASE + 10'(4 * r + 1), 32'hFFFF_FFFF);
      reg_post_expect(REG_REGION_BASE + 10'(4 * r + 1), 32'h0000_00FF);
      reg_post_write(REG_REGION_BASE + 10'(4 * r + 2), 32'h0000_0000, 1);
      reg_post_write(REG_REGION_BASE + 10'(4 * r + 2), 32'h0000_0008, 1);
      reg_post_expect(REG_REGION_BASE + 10'(4 * r + 2), 32'd0);
      reg_post_write(REG_REGION_BASE + 10'(4 * r + 2), 32'h0000_0005);
      reg_post_expect(REG_REGION_BASE + 10'(4 * r + 2), 32'h0000_0005);
    end

    // an enabled region refuses base and depth writes, and a loaded root refuses root writes
    reg_post_write(REG_REGION_BASE + 10'(4 * 3 + 2), 32'h0000_0104);
    reg_post_expect(REG_REGION_BASE + 10'(4 * 3 + 2), 32'h0000_0104);
    reg_post_write(REG_REGION_BASE + 10'(4 * 3), 32'h0000_1000, 1);
    reg_post_expect(REG_REGION_BASE + 10'(4 * 3), 32'hFFFF_FFC0);
    reg_post_write(REG_REGION_BASE + 10'(4 * 3 + 1), 32'h0000_0001, 1);
    reg_post_expect(REG_REGION_BASE + 10'(4 * 3 + 1), 32'h0000_00FF);
    reg_post_write(REG_REGION_BASE + 10'(4 * 3 + 2), 32'h0000_0106, 1);
    reg_post_expect(REG_REGION_BASE + 10'(4 * 3 + 2), 32'h0000_0104);
    /* verilator unroll_disable */
    for (int w = 0; w < 14; w++) begin
      reg_post_write(REG_ROOT_BASE + 10'(48 + w), 32'h1111_0000 + 32'(w));
    end
    reg_post_write(REG_ROOT_BASE + 10'(48 + 5), 32'hDEAD_BEEF, 1);
    /* verilator unroll_disable */
    for (int w = 0; w < 14; w++) begin
      reg_post_expect(REG_ROOT_BASE + 10'(48 + w), 32'h1111_0000 + 32'(w));
    end
    reg_post_expect(REG_STATUS, 32'h0000_0111, 32'h0000_011F);

    // another depth is refused while enabled, but the cleared enable of the same write holds
    reg_post_write(REG_REGION_BASE + 10'(4 * 3 + 2), 32'h0000_0006, 1);
    reg_post_expect(REG_REGION_BASE + 10'(4 * 3 + 2), 32'h0000_0004);
    reg_post_write(REG_ROOT_BASE + 10'(48 + 5), 32'hDEAD_BEEF);
    reg_post_expect(REG_ROOT_BASE + 10'(48 + 5), 32'hDEAD_BEEF);

    // back-to-back transfers
    /* verilator unroll_disable */
    for (int k = 0; k < 6; k++) begin
      reg_post_expect(REG_ID, SCRUBBER_ID);
      reg_post_expect(REG_REGION_BASE + 10'(4 * 3 + 2), 32'h0000_0004);
    end
    reg_sync();

    reg_sync();

    // walk two small trees, with valid and invalid notices and a tampered node
    victim = node_key(1, 2, 9);
    tamper(victim, 0);
    inject_request[node_key(0, 2, 17)] = INJECT_SLVERR;
    bring_up(2, 2, 0, 0);
    reg_expect(REG_STATUS, 32'h0000_0037, 32'h0000_00FF);
    // a base write is refused while reads are in flight, here held by a pause of the memory
    memory_paused = 1;
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0100);
    reg_write(REG_REGION_BASE + 10'(4 * 2), 32'h0000_0440, 1);
    reg_write(REG_REGION_BASE + 10'(4 * 2 + 1), 32'h0000_0003, 1);
    reg_expect(REG_REGION_BASE + 10'(4 * 2), 32'hFFFF_FFC0);
    reg_expect(REG_REGION_BASE + 10'(4 * 2 + 1), 32'h0000_00FF);
    memory_paused = 0;

    invalid = '{{2'd2, 46'd0}, {2'd3, 2'd0, 3'd1, 21'd1, 20'd0}, {2'd0, 2'd0, 3'd0, 21'd0, 20'd0},
                {2'd0, 2'd0, 3'd3, 21'd5, 20'd0}, {2'd0, 2'd1, 3'd7, 21'd5, 20'd0}, {2'd0, 2'd0, 3'd1, 21'd8, 20'd0},
                {2'd0, 2'd1, 3'd2, 21'd64, 20'd0}, {2'd0, 2'd0, 3'd2, 21'd3, 20'd1}, {2'd0, 2'd2, 3'd1, 21'd0, 20'd0},
                {2'd0, 2'd3, 3'd1, 21'd0, 20'd0}, {2'd1, 2'd0, 3'd1, 21'd0, 20'd0}, {2'd1, 2'd1, 3'd0, 21'd8, 20'd0},
                {2'd1, 2'd0, 3'd0, 21'd2, 20'h80000}};
    notices_flowing = 1;
    /* verilator unroll_disable */
    for (int k = 0; k < 70; k++) begin
      notice_queue.push_back(make_job(JOB_DROP, node_key(0, 1, 0), update_count++));
      notice_queue[notice_queue.size() - 1].word = invalid[k % invalid.size()];
      if (k % 10 == 0) begin
        notice_queue.push_back(make_job(JOB_REWRITE, node_key(k % 2, 2, k), update_count++));
      end
      wait_cycles(6);
    end
    wait_passes(2, 20000);
    stop_notices();
    check_counters();
    if (!fail_seen.exists(victim)) begin
      fail($sformatf("tampered %s got no FAIL", node_name(victim)));
    end

    // quiet: exact counters, pass count and error log
    set_run(0);
    wait_drained(2000);
    wait_cycles(100);
    reg_expect(REG_STATUS, 32'h0000_0117, 32'h0000_01DF);
    check_counters();
    check_pass_count();
    reg_expect(REG_REWALK_COUNT, 32'(count_rewalk_level1));
    check_log();
    reg_expect(REG_ROOT_BASE + 10'(48 + 5), 32'hDEAD_BEEF);
    root = legit_root[1];
    reg_expect(REG_ROOT_BASE + 10'(16 + 2), root[95:64]);

    // four notices are taken without a wait cycle when the FIFO is empty
    accept_cycles.delete();
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      notice_queue.push_back(make_job(JOB_REWRITE, node_key(0, 2, 8 * k + 3), update_count++));
    end
    wait_cycles(20);
    if (accept_cycles.size() != 4 || accept_cycles[3] - accept_cycles[0] != 3) begin
      fail($sformatf("four notices into an empty FIFO took %0d transfers over %0d cycles", accept_cycles.size(),
                     (accept_cycles.size() == 4) ? accept_cycles[3] - accept_cycles[0] + 1 : 0));
    end
  endtask

  // memory BIST through the TAP, started in mid-traffic
  longint bist_first_running;
  longint bist_last_running;

  function automatic void bist_running_seen(longint capture);
    if (bist_first_running < 0) begin
      bist_first_running = capture;
      bist_drain_pending = 1;
      note("memory BIST running");
    end
    bist_last_running = capture;
  endfunction

  // Poll MBIST_STATUS until the BIST has run and stopped. The status is captured at Capture-DR,
  // so the quiet window is taken between the captures that showed it running.
  task automatic bist_poll(output logic [17:0] status, input int limit);
    logic [63:0] data;
    logic [3:0] captured;
    bit seen_running;
    int polls;
    tap_shift_ir(4'h9, captured);
    polls = 0;
    seen_running = (bist_first_running >= 0);
    do begin
      tap_shift_dr(18, 64'd0, data);
      status = data[17:0];
      polls++;
      if (status[2]) begin
        bist_running_seen(tap_capture_cycle);
        seen_running = 1;
      end
    end while (polls < limit && (status[2] || (!seen_running && !status[0])));
    if (polls >= limit) begin
      fail($sformatf("memory BIST still running after %0d polls", limit));
    end
  endtask

  task automatic check_bist_quiet();
    if (bist_first_running < 0) begin
      note("memory BIST was never seen running between two polls");
      return;
    end
    foreach (bist_ar_cycles[k]) begin
      if (bist_ar_cycles[k] >= bist_first_running && bist_ar_cycles[k] <= bist_last_running) begin
        fail($sformatf("AR at cycle %0d while memory BIST ran (%0d to %0d)", bist_ar_cycles[k],
                       bist_first_running, bist_last_running));
        break;
      end
    end
    foreach (bist_ready_cycles[k]) begin
      if (bist_ready_cycles[k] >= bist_first_running && bist_ready_cycles[k] <= bist_last_running) begin
        fail($sformatf("ntc_ready high at cycle %0d while memory BIST ran (%0d to %0d)", bist_ready_cycles[k],
                       bist_first_running, bist_last_running));
        break;
      end
    end
    note($sformatf("memory BIST seen running from cycle %0d to %0d, no AR and ntc_ready low",
                   bist_first_running, bist_last_running));
  endtask

  // a LOG read while BIST is active returns 0
  bit log_probe_armed;
  int log_probe_slot;

  initial begin
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] word;
    log_probe_armed = 0;
    forever begin
      wait (log_probe_armed && bist_first_running >= 0);
      reg_read(REG_LOG_BASE + 10'(2 * log_probe_slot), low);
      reg_read(REG_LOG_BASE + 10'(2 * log_probe_slot + 1), high);
      reg_read(REG_STATUS, word);
      if (word[7] && {high, low} != 64'd0) begin
        fail($sformatf("error-log slot %0d reads %h during memory BIST", log_probe_slot, {high, low}));
      end
      log_probe_armed = 0;
    end
  end

  task automatic bist_start();
    logic [63:0] data;
    logic [3:0] captured;
    bist_first_running = -1;
    bist_last_running = -1;
    bist_ar_cycles.delete();
    bist_ready_cycles.delete();
    bist_watch = 1;
    tap_shift_ir(4'h8, captured);
    tap_shift_dr(1, 64'd1, data);
    note("MBIST_START");
  endtask

  task automatic test_mbist();
    longint records;
    int slot;
    logic [63:0] data;
    logic [3:0] captured;
    logic [17:0] status;
    logic [31:0] word;
    longint start;
    watchdog_cycles = 600000;
    memory_latency = 40;
    note("memory BIST: TAP checks, BIST in mid-traffic, then BIST ended by trst_n");

    // IDCODE after reset, Capture-IR, BYPASS
    tap_logic_reset();
    tap_shift_dr(32, 64'd0, data);
    if (data[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE after reset reads %h", data[31:0]));
    end
    tap_shift_ir(4'hF, captured);
    if (captured != 4'b0101) begin
      fail($sformatf("Capture-IR gives %b", captured));
    end
    tap_shift_dr(9, 64'h0000_01B3, data);
    if (data[8:0] != 9'h166) begin
      fail($sformatf("BYPASS shifts %h out for 1B3 in", data[8:0]));
    end
    tap_shift_ir(4'h3, captured);
    tap_shift_dr(5, 64'h0000_0015, data);
    if (data[4:0] != 5'h0A) begin
      fail($sformatf("instruction 3 shifts %h out for 15 in, BYPASS expected", data[4:0]));
    end
    // an IR and a DR scan that stop in Pause halfway
    tap_run(1, 4, 64'h1, data, 2);
    if (data[3:0] != 4'b0101) begin
      fail($sformatf("Capture-IR gives %b in a paused scan", data[3:0]));
    end
    tap_run(0, 32, 64'd0, data, 16);
    if (data[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE reads %h in a paused scan", data[31:0]));
    end
    tap_shift_ir(4'h9, captured);
    tap_shift_dr(18, 64'd0, data);
    if (data[17:0] != 18'd0) begin
      fail($sformatf("MBIST_STATUS %h before any start", data[17:0]));
    end

    // BIST in mid-traffic
    bring_up(3, 2, 0, 0);
    start_notices(1, 4, 200, 2);
    wait_records(800, 8000);
    notice_queue.push_back(make_job(JOB_DROP, node_key(0, 1, 0), update_count++));
    notice_queue[notice_queue.size() - 1].word = {2'd3, 46'd0};
    wait (drop_expect.size() == 0 && count_notices > 0 && log_total > 0);
    slot = int'((log_total - 1) % 64);
    bist_start();
    log_probe_slot = slot;
    log_probe_armed = 1;
    bist_poll(status, 4000);
    wait (!log_probe_armed);
    bist_watch = 0;
    check_bist_quiet();
    if (!status[0] || status[1] || status[17:3] != 15'd0) begin
      fail($sformatf("MBIST_STATUS %h at the end, done and no failure expected", status));
    end
    note($sformatf("memory BIST done, status %h", status));

    // the error log holds only what came after the BIST
    stop_notices();
    set_run(0);
    wait_drained(2000);
    check_log();
    set_run(1);
    start_notices(1, 4, 200, 2);
    wait_passes(1, 30000);
    reg_read(REG_STATUS, word);
    if (word[7]) begin
      fail("STATUS shows memory BIST active after it ended");
    end

    // a second BIST, ended by trst_n while it runs
    bist_start();
    tap_shift_ir(4'h9, captured);
    start = cycle;
    do begin
      tap_shift_dr(18, 64'd0, data);
    end while (!data[2] && cycle < start + 20000);
    if (!data[2]) begin
      fail("the second memory BIST was never seen running");
    end
    bist_running_seen(tap_capture_cycle);
    reg_read(REG_STATUS, word);
    if (!word[7]) begin
      fail("STATUS does not show memory BIST active while it runs");
    end
    wait (!bist_drain_pending);
    wait_cycles(200);
    tap_reset(TAP_RESET_NS);
    note("trst_n during memory BIST");
    tap_idle(2);
    tap_shift_dr(32, 64'd0, data);
    if (data[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE after trst_n reads %h", data[31:0]));
    end
    bist_poll(status, 4000);
    bist_watch = 0;
    check_bist_quiet();
    if (status[2:0] != 3'b000) begin
      fail($sformatf("MBIST_STATUS %h after trst_n: not running, not done and no failure expected", status));
    end
    wait_records(300, 8000);
    check_counters();

    // trst_n alone in mid-traffic: the walk goes on and no BIST starts
    wait_cycles(random_range(0, 100, 600));
    #(real'(random_range(0, 0, 999)) / 10.0);
    records = count_nodes;
    tap_reset(TAP_RESET_NS);
    note("trst_n in mid-traffic");
    tap_idle(1);
    tap_shift_dr(32, 64'd0, data);
    if (data[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE after trst_n reads %h", data[31:0]));
    end
    tap_shift_ir(4'h9, captured);
    tap_shift_dr(18, 64'd0, data);
    if (data[2:0] != 3'b000) begin
      fail($sformatf("MBIST_STATUS %h after a reset of the TAP alone", data[17:0]));
    end
    if (count_nodes == records) begin
      fail("no node records across a reset of the TAP alone");
    end

    // rst_n while a BIST runs ends it; the key, the roots and the walk come back after bring-up
    bist_start();
    tap_shift_ir(4'h9, captured);
    start = cycle;
    do begin
      tap_shift_dr(18, 64'd0, data);
    end while (!data[2] && cycle < start + 20000);
    bist_running_seen(tap_capture_cycle);
    notices_flowing = 0;
    generator_mode = 0;
    core_reset(CORE_RESET_NS);
    bist_watch = 0;
    tap_shift_dr(18, 64'd0, data);
    if (data[2]) begin
      fail($sformatf("MBIST_STATUS %h: BIST still running after rst_n", data[17:0]));
    end
    bring_up(3, 2, 0, 0);
    start_notices(1, 4, 200, 2);
    wait_records(300, 8000);
    tap_shift_dr(18, 64'd0, data);
    if (data[2]) begin
      fail($sformatf("MBIST_STATUS %h: a BIST runs after rst_n", data[17:0]));
    end
    check_counters();
    stop_notices();
  endtask

  // Hold the data of the next read of one node until the walk has issued a given number of reads of
  // another, send a notice to each named node, and release the data once the notices have applied.
  task automatic hold_and_name(input node_key_t held, input node_key_t watched, input int reads, input node_key_t named [$],
                               output bit ok);
    longint start;
    serve_hold_id = held;
    serve_hold = 1;
    watch_id = watched;
    watch_cycle = -1;
    watch_count = 0;
    start = cycle;
    while (!(burst_active && fetches[burst_seq].id == held && watch_count >= reads) && cycle < start + 4000) begin
      @(posedge clk);
    end
    ok = burst_active && fetches[burst_seq].id == held && watch_count >= reads;
    if (!ok) begin
      fail($sformatf("no rewalk read %s and %0d of %s within 4000 cycles", node_name(held), reads, node_name(watched)));
    end else begin
      foreach (named[m]) begin
        notice_queue.push_back(make_job(JOB_REWRITE, named[m], update_count++));
      end
      while (notice_queue.size() > 0) begin
        @(posedge clk);
      end
      foreach (named[m]) begin
        mark_sent[named[m]] = cycle;
      end
      wait_cycles(12);
    end
    serve_hold = 0;
    watch_id = '1;
    while (burst_active && fetches[burst_seq].id == held) begin
      @(posedge clk);
    end
  endtask

  // Rewalks of two level-4 subtrees under one level-3 node, which the main walk has cleaned but not yet
  // read, run in the two rewalk contexts. While the data of a node that a rewalk holds a row for waits,
  // a notice names one child of that node. The named child must be suspect when a rewalk that read its
  // parent before the notice reads it, and the other children must follow the suspect rules as ever.
  // The path rows are tested in both rewalks, the rows of the subtree in the first.
  task automatic rewalk_child_marks(input node_key_t roots [2], input int picks [4], output longint turn_from,
                                    output longint turn_until);
    node_key_t path [4];
    node_key_t level5;
    node_key_t first;
    node_key_t second;
    node_key_t named [$];
    node_key_t marked [$];
    longint start;
    bit done;
    bit ok;
    int r;
    r = key_region(roots[0]);
    turn_from = 0;
    turn_until = 0;
    turn_roots = roots;
    turn_reads[0].delete();
    turn_reads[1].delete();
    turn_records[0].delete();
    turn_records[1].delete();
    turn_watch = 1;

    // Slow the walk to a node every 24 cycles, so that each step down a rewalk waits for a few reads
    // instead of a full in-flight window.
    reg_write(REG_RATE, 32'd384);

    // queue both rewalks, each by a notice to a leaf under the root's last child
    notices_flowing = 1;
    foreach (roots[k]) begin
      notice_queue.push_back(make_job(JOB_REWRITE, node_key(r, 7, (key_index(roots[k]) * 8 + 7) * 64 + 63), update_count++));
    end

    // name the next node of the path while both rewalks hold the row of a path node
    for (int level = 1; level <= 3; level++) begin
      path[level] = node_key(r, level, key_index(roots[0]) >> (3 * (4 - level)));
    end
    for (int level = 1; level <= 3; level++) begin
      named.delete();
      if (level < 3) begin
        named.push_back(path[level + 1]);
      end else begin
        named.push_back(roots[0]);
        named.push_back(roots[1]);
      end
      hold_and_name(path[level], path[level], 2, named, ok);
      if (!ok) begin
        reg_write(REG_RATE, 32'd0);
        return;
      end
      foreach (named[m]) begin
        marked.push_back(named[m]);
      end
    end
    note($sformatf("both rewalks held the rows of %s, %s and %s while notices named the next node of the path",
                   node_name(path[1]), node_name(path[2]), node_name(path[3])));

    // name one child of the first rewalk's root, of a level-5 node and of two parents of leaves
    level5 = node_key(r, 5, key_index(roots[0]) * 8);
    first = node_key(r, 6, key_index(level5) * 8);
    second = node_key(r, 6, key_index(level5) * 8 + 1);
    named.delete();
    named.push_back(node_key(r, 7, key_index(first) * 8 + picks[0]));
    named.push_back(node_key(r, 7, key_index(second) * 8 + picks[1]));
    named.push_back(node_key(r, 6, key_index(level5) * 8 + picks[2]));
    named.push_back(node_key(r, 5, key_index(roots[0]) * 8 + picks[3]));
    hold_and_name(first, second, 1, named, ok);
    if (!ok) begin
      reg_write(REG_RATE, 32'd0);
      return;
    end
    foreach (named[m]) begin
      marked.push_back(named[m]);
    end
    note($sformatf("the first rewalk held the rows of %s, %s, %s and %s while notices named one child of each",
                   node_name(roots[0]), node_name(level5), node_name(first), node_name(second)));

    // every named node is read again by a rewalk, and suspect
    reg_write(REG_RATE, 32'd160);
    start = cycle;
    do begin
      @(posedge clk);
      done = 1;
      foreach (marked[m]) begin
        if (!mark_read.exists(marked[m])) begin
          done = 0;
        end
      end
    end while (!done && cycle < start + 4000);
    foreach (marked[m]) begin
      if (!mark_read.exists(marked[m])) begin
        fail($sformatf("%s, named by a notice while its parent's row was held, was not read by a rewalk within 4000 cycles",
                       node_name(marked[m])));
      end else if (!mark_suspect[marked[m]]) begin
        fail($sformatf("%s, named by a notice after its parent's rewalk read, was not suspect when the rewalk read it",
                       node_name(marked[m])));
      end
    end
    note($sformatf("%0d nodes named under held rows were suspect in their rewalks, the last %0d cycles after the holds",
                   marked.size(), cycle - start));

    // keep both rewalks at work for the check of their turns
    while (cycle < start + 3000) begin
      @(posedge clk);
    end
    turn_from = start;
    turn_until = cycle;
    reg_write(REG_RATE, 32'd0);
  endtask

  // The two rewalk contexts take turns on the rewalk slots, which are at most every second issue while
  // the main walk has work. A rewalk with work left therefore either has a read ready, which issues
  // within four issue slots, or waits for the records of its own reads in flight, after the last of
  // which it has a read ready. At the rate of this check the in-flight window never fills, so nothing
  // else holds a rewalk back. The reads of each rewalk are told apart by their subtree and by the
  // rewalk bit of their records.
  task automatic check_rewalk_turns(input longint window_start, input longint window_end, input int interval);
    longint slack;
    longint shared_end;
    longint subtree;
    longint last;
    longint answered;
    longint ready;
    longint late [2];
    longint widest [2];
    int count [2];
    slack = 4 * interval + 8;
    subtree = longint'(tree_nodes(region_depth[key_region(turn_roots[0])] - 4)) + 1;

    // both have work until one of them has read its whole subtree
    shared_end = window_end;
    foreach (turn_roots[k]) begin
      if (turn_reads[k].size() >= subtree && turn_reads[k][turn_reads[k].size() - 1] < shared_end) begin
        shared_end = turn_reads[k][turn_reads[k].size() - 1];
      end
    end
    if (shared_end - window_start < 1000) begin
      fail($sformatf("bench: the rewalks shared only cycles %0d to %0d, too short for a turn check", window_start,
                     shared_end));
      return;
    end

    // check each read against the later of the previous read and the last record before it
    foreach (turn_roots[k]) begin
      last = window_start;
      answered = window_start;
      late[k] = -slack;
      widest[k] = 0;
      count[k] = 0;
      foreach (turn_reads[k][n]) begin
        if (turn_reads[k][n] <= window_start) begin
          if (turn_records[k][n] > answered) begin
            answered = turn_records[k][n];
          end
        end else if (turn_reads[k][n] <= shared_end) begin
          ready = (answered > last) ? answered : last;
          if (turn_reads[k][n] - ready - slack > late[k]) begin
            late[k] = turn_reads[k][n] - ready - slack;
          end
          if (turn_reads[k][n] - last > widest[k]) begin
            widest[k] = turn_reads[k][n] - last;
          end
          last = turn_reads[k][n];
          if (turn_records[k][n] > answered) begin
            answered = turn_records[k][n];
          end
          count[k]++;
        end
      end
      ready = (answered > last) ? answered : last;
      if (shared_end - ready - slack > late[k]) begin
        late[k] = shared_end - ready - slack;
      end
      if (shared_end - last > widest[k]) begin
        widest[k] = shared_end - last;
      end
      if (late[k] > 0) begin
        fail($sformatf("the rewalk of %s read nothing for %0d cycles past four issue slots after its last record %s",
                       node_name(turn_roots[k]), late[k], "while both rewalks had work"));
      end
    end
    note($sformatf("rewalks of %s and %s read %0d and %0d nodes in cycles %0d to %0d, widest gaps %0d and %0d",
                   node_name(turn_roots[0]), node_name(turn_roots[1]), count[0], count[1], window_start, shared_end,
                   widest[0], widest[1]));
    turn_watch = 0;
  endtask

  // A tree of depth 7 under notices to nodes that the walk has passed, to their siblings and to
  // nodes in flight, so that level-4 subtrees are queued and rewalked with their paths, and
  // updates run seven levels up.
  task automatic test_deep();
    logic [31:0] rewalks;
    node_key_t roots [2];
    int picks [4];
    longint turn_from;
    longint turn_until;
    watchdog_cycles = 40000;
    memory_latency = 40;
    note("deep: region 1 of depth 7, notices to walked nodes every 4 cycles");
    bring_up(0, 7, 0, 0);
    wait_records(200, 4000);
    roots[0] = node_key(1, 4, 5);
    roots[1] = node_key(1, 4, 6);
    picks = '{5, 2, 3, 1};
    rewalk_child_marks(roots, picks, turn_from, turn_until);

    // Drop the two rewalks, which would hold both contexts for the rest of the run, by disabling the region
    // until they and the rewalks that the notices queued have left, and walk it again from a new pass.
    disable_region(1);
    wait_drained(4000);
    check_rewalk_turns(turn_from, turn_until, 160 / 16);
    wait_cycles(64);
    current_pass = -1;
    first_pass_zero = 0;
    enable_region(1);
    start_notices(3, 4, 300, 5);
    wait_cycles(12000);
    stop_notices();
    wait_cycles(2000);
    reg_read(REG_REWALK_COUNT, rewalks);
    if (rewalks == 0 || rewalk_pass_seen.size() == 0) begin
      fail($sformatf("REWALK_COUNT %0d and %0d nodes passed in rewalks under notices to walked subtrees",
                     rewalks, rewalk_pass_seen.size()));
    end
    note($sformatf("%0d rewalks, %0d nodes passed in rewalks, %0d went STALE", rewalks, rewalk_pass_seen.size(),
                   stale_seen.size()));
    check_counters();
  endtask

  // Updates of the counter cache read half-way, from the interface, section Updates. Each update
  // opens with a notice that names its deepest node, makes its writes visible at times that the
  // bench chooses against the walk, and closes with its root notice. No node is changed outside an
  // update, so no record may be FAIL, and every read under an open update must be suspect.
  function automatic logic [511:0] image_under(node_key_t id, logic [55:0] parent_counter, logic [447:0] counters);
    return node_image(key_value, address_of(id), parent_counter, counters);
  endfunction

  function automatic logic [447:0] bumped(logic [447:0] counters, int child);
    logic [447:0] value;
    value = counters;
    value[56 * child +: 56] = value[56 * child +: 56] + 56'd1;
    return value;
  endfunction

  // Hold the AR of one node until it is shown, and report whether it came.
  task automatic hold_read_of(input node_key_t id, input longint limit, output bit shown);
    node_key_t waiting;
    longint start;
    ar_hold_node = id;
    ar_hold = 1;
    start = cycle;
    shown = 0;
    while (!shown && cycle < start + limit) begin
      @(posedge clk);
      shown = ar_waiting && address_to_node(m_axi_araddr, waiting) && waiting == id;
    end
    if (!shown) begin
      fail($sformatf("the walk did not read %s within %0d cycles", node_name(id), limit));
      ar_hold = 0;
      ar_hold_node = '1;
    end
  endtask

  task automatic release_read();
    ar_hold = 0;
    ar_hold_node = '1;
  endtask

  // queue one notice and wait for its transfer
  task automatic send_notice(input int kind, input node_key_t id, input longint limit, output longint accepted);
    int update;
    longint start;
    update = update_count++;
    notice_queue.push_back(make_job(kind, id, update));
    start = cycle;
    while (!update_first_cycle.exists(update) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (!update_first_cycle.exists(update)) begin
      fail($sformatf("notice %h not transferred within %0d cycles", notice_queue[notice_queue.size() - 1].word, limit));
      accepted = cycle;
    end else begin
      accepted = update_first_cycle[update];
    end
  endtask

  task automatic wait_notices(input longint limit);
    longint start;
    start = cycle;
    while (notice_queue.size() > 0 && cycle < start + limit) begin
      @(posedge clk);
    end
    if (notice_queue.size() > 0) begin
      fail($sformatf("%0d notices still waiting after %0d cycles", notice_queue.size(), limit));
    end
  endtask

  // A record of the node with the given code after a cycle, or a failure.
  task automatic expect_main_record(input node_key_t id, input logic [3:0] code, input longint after, input longint limit);
    longint start;
    start = cycle;
    while (!(main_read.exists(id) && main_read[id].record_cycle > after) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (!(main_read.exists(id) && main_read[id].record_cycle > after)) begin
      fail($sformatf("no main-walk record of %s within %0d cycles", node_name(id), limit));
    end else if (main_read[id].code != code) begin
      fail($sformatf("%s read half-way gives %s, %s expected", node_name(id), code_name(main_read[id].code),
                     code_name(code)));
    end
  endtask

  // The rewalks that the update queued start only once its root notice has been transferred, and
  // the node passes in one of them.
  task automatic expect_rewalk_after_close(input node_key_t id, input node_key_t top, input longint opened,
                                           input longint closed, input longint limit);
    longint start;
    start = cycle;
    while (!(rewalk_pass_seen.exists(id) && rewalk_pass_seen[id] > closed) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (!(rewalk_pass_seen.exists(id) && rewalk_pass_seen[id] > closed)) begin
      fail($sformatf("%s passed in no rewalk within %0d cycles of the root notice", node_name(id), limit));
    end
    if (rewalk_reads.exists(top)) begin
      foreach (rewalk_reads[top][k]) begin
        if (rewalk_reads[top][k] >= opened && rewalk_reads[top][k] <= closed) begin
          fail($sformatf("a rewalk read under %s at cycle %0d, while its update was open (%0d to %0d)",
                         node_name(top), rewalk_reads[top][k], opened, closed));
          break;
        end
      end
    end
  endtask

  // every node of region 0 passes in the main walk of a pass that starts after the update closed
  task automatic expect_clean_pass(input string name);
    int passed;
    wait_passes(2, 20000);
    passed = 0;
    foreach (last_pass_code[k]) begin
      if (key_region(k) == 0) begin
        if (last_pass_code[k] != CODE_PASS) begin
          fail($sformatf("%s: %s gives %s in the pass after the update", name, node_name(k),
                         code_name(last_pass_code[k])));
        end else begin
          passed++;
        end
      end
    end
    if (passed != 72) begin
      fail($sformatf("%s: %0d of 72 nodes passed in the pass after the update", name, passed));
    end
  endtask

  `include "its_scrubber_tb_r22.svh"

  task automatic test_half_update();
    node_key_t top;
    node_key_t leaf;
    node_key_t other;
    logic [447:0] counters;
    logic [447:0] root;
    logic [55:0] parent;
    longint opened;
    longint closed;
    longint accepted;
    longint queued;
    bit shown;
    watchdog_cycles = 60000;
    memory_latency = 40;
    fail_forbidden = 1;
    note("half-way updates: region 0 of depth 2, no notice but those of the updates");
    bring_up(2, 0, 0, 0);
    notices_flowing = 1;
    wait_passes(1, 20000);

    // leaf first: the leaf is written after its parent's read, and the walk reads it before the rest
    top = node_key(0, 1, 0);
    leaf = node_key(0, 2, 0);
    hold_read_of(leaf, 4000, shown);
    send_notice(JOB_OPEN, leaf, 200, opened);
    parent = legit_counters(top)[55:0] + 56'd1;
    write_node(leaf, image_under(leaf, parent, fresh_counters(0)));
    release_read();
    expect_main_record(leaf, CODE_STALE, opened, 2000);
    note($sformatf("leaf first: %s written after %s was read, then read: STALE", node_name(leaf), node_name(top)));
    wait_cycles(200);
    send_notice(JOB_REWRITE, leaf, 200, accepted);
    root = legit_root[0];
    write_node(top, image_under(top, root[55:0] + 56'd1, bumped(legit_counters(top), 0)));
    send_notice(JOB_REWRITE, top, 200, accepted);
    send_notice(JOB_CLOSE, top, 200, closed);
    expect_rewalk_after_close(leaf, top, opened, closed, 6000);
    expect_clean_pass("leaf first");

    // parent first: the level-1 node is written before the walk reads it, under the next root counter
    hold_read_of(top, 4000, shown);
    send_notice(JOB_OPEN, leaf, 200, opened);
    root = legit_root[0];
    counters = bumped(legit_counters(top), 0);
    write_node(top, image_under(top, root[55:0] + 56'd1, counters));
    release_read();
    expect_main_record(top, CODE_STALE, opened, 2000);
    note($sformatf("parent first: %s written under the next root counter, then read: STALE", node_name(top)));
    wait_cycles(200);
    send_notice(JOB_REWRITE, top, 200, accepted);
    write_node(leaf, image_under(leaf, counters[55:0], fresh_counters(0)));
    send_notice(JOB_REWRITE, leaf, 200, accepted);
    send_notice(JOB_CLOSE, top, 200, closed);
    expect_rewalk_after_close(top, top, opened, closed, 6000);
    expect_clean_pass("parent first");

    // ntc_ready low: level-1 notices fill the notice FIFO, the opening notice waits behind twelve of
    // them and the writes follow it while twelve more wait, and the root notice is held back until
    // the walk has read the leaf and then its level-1 node
    top = node_key(0, 1, 1);
    leaf = node_key(0, 2, 8);
    hold_read_of(leaf, 4000, shown);
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      notice_queue.push_back(make_job(JOB_REWRITE, node_key(0, 1, 2 + k % 6), update_count++));
    end
    queued = cycle;
    ready_low_cycles = 0;
    ready_counting = 1;
    send_notice(JOB_OPEN, leaf, 2000, opened);
    ready_counting = 0;
    if (ready_low_cycles == 0) begin
      fail("bench: ntc_ready never fell while the opening notice waited");
    end
    root = legit_root[0];
    counters = bumped(legit_counters(top), 0);
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      notice_queue.push_back(make_job(JOB_REWRITE, node_key(0, 1, 2 + k % 6), update_count++));
    end
    wait (!ntc_ready);
    write_node(leaf, image_under(leaf, counters[55:0], fresh_counters(0)));
    write_node(top, image_under(top, root[56 +: 56] + 56'd1, counters));
    release_read();
    expect_main_record(leaf, CODE_STALE, opened, 2000);
    note($sformatf("ntc_ready low: the opening notice waited %0d cycles with ntc_ready low in %0d, %s read under the open update: STALE",
                   opened - queued, ready_low_cycles, node_name(leaf)));
    expect_main_record(top, CODE_STALE, main_read[leaf].record_cycle, 4000);
    note($sformatf("ntc_ready low: %s read in the next pass with the root notice still to come: STALE", node_name(top)));
    send_notice(JOB_CLOSE, top, 8000, closed);
    wait_notices(8000);
    expect_rewalk_after_close(top, top, opened, closed, 6000);
    expect_clean_pass("ntc_ready low");
    test_second_update();
    test_rewalk_waits();
    check_counters();
  endtask

  // Each run is its own process, so that the simulator compiles the runs apart.
  bit test_started;
  bit test_done;
  int test_number;

  function automatic int test_index(string name);
    string names [12];
    names = '{"workload", "paused", "quarter", "notices", "race", "tamper", "buserr", "resets", "half_update", "regs",
              "mbist", "deep"};
    foreach (names[k]) begin
      if (names[k] == name) begin
        return k;
      end
    end
    return -1;
  endfunction

  initial begin
    wait (test_started);
    if (test_number < 0) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
  end

  initial begin
    wait (test_started && test_number == 0);
    test_workload();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 1);
    test_paused();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 2);
    test_quarter();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 3);
    test_notices();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 4);
    test_race();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 5);
    test_tamper();
    test_narrow();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 6);
    test_bus_errors();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 7);
    test_resets();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 8);
    test_half_update();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 9);
    test_registers();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 10);
    test_mbist();
    test_done = 1;
  end

  initial begin
    wait (test_started && test_number == 11);
    test_deep();
    test_done = 1;
  end
