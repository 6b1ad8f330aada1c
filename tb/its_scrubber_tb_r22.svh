// Second updates and held rewalks

  // region 0 records of the two cases below
  typedef struct {
    longint cycle;
    node_key_t id;
    logic [3:0] code;
    bit rewalk;
  } seen_record_t;

  bit record_watch;
  seen_record_t seen_records [$];

  // ntc_ready in the cycle before a watched notice word was transferred
  logic [47:0] watched_word;
  bit watched_ready_before;
  bit previous_ready;

  initial begin
    record_watch = 0;
    watched_word = '1;
  end

  always @(posedge clk) begin
    seen_record_t seen;
    if (rst_n && record_watch && vrd_valid && vrd_data[63:60] <= CODE_BUS_ERROR
        && key_region(record_node(vrd_data)) == 0) begin
      seen.cycle = cycle;
      seen.id = record_node(vrd_data);
      seen.code = record_code(vrd_data);
      seen.rewalk = vrd_data[33];
      seen_records.push_back(seen);
    end
    if (rst_n && ntc_valid && ntc_ready && ntc_data == watched_word) begin
      watched_ready_before = previous_ready;
    end
    previous_ready = ntc_ready;
  end

  // Wait for a main-walk record of a node whose AR came after a cycle.
  task automatic wait_main_read(input node_key_t id, input longint ar_after, input longint limit, output logic [3:0] code);
    longint start;
    start = cycle;
    while (!(main_read.exists(id) && main_read[id].ar_cycle > ar_after) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (!(main_read.exists(id) && main_read[id].ar_cycle > ar_after)) begin
      fail($sformatf("the main walk did not read %s within %0d cycles", node_name(id), limit));
      code = CODE_BUS_ERROR;
    end else begin
      code = main_read[id].code;
    end
  endtask

  // Queue node notices of level-1 nodes 2 to 7, whose costs keep the notice FIFO full for a while.
  function automatic void queue_fillers(int count);
    /* verilator unroll_disable */
    for (int k = 0; k < count; k++) begin
      notice_queue.push_back(make_job(JOB_REWRITE, node_key(0, 1, 2 + k % 6), update_count++));
    end
  endfunction

  // Read ROOT(0, 0) from the transfer of a root notice until it shows the new counter. A read that
  // still shows the old one was posted before the notice was applied, so the last such read bounds
  // the application from below.
  task automatic watch_root_notice(input int update, input logic [31:0] old_word, input logic [31:0] new_word,
                                   input longint limit, output longint transferred, output longint applied_after,
                                   output longint applied_by);
    logic [31:0] word;
    longint posted;
    longint start;
    applied_after = -1;
    applied_by = -1;
    start = cycle;
    while (!update_first_cycle.exists(update) && cycle < start + limit) begin
      @(posedge clk);
    end
    transferred = update_first_cycle.exists(update) ? update_first_cycle[update] : cycle;
    while (applied_by < 0 && cycle < start + limit) begin
      posted = cycle;
      reg_read(REG_ROOT_BASE, word);
      if (word == old_word) begin
        applied_after = posted;
      end else if (word == new_word) begin
        applied_by = cycle;
      end
    end
    if (applied_by < 0) begin
      fail($sformatf("ROOT(0, 0) did not read %h within %0d cycles", new_word, limit));
      applied_by = cycle;
    end
  endtask

  // No rewalk may read below a level-1 node between two cycles.
  function automatic void check_no_rewalk(node_key_t top, longint first, longint last, string name);
    if (!rewalk_reads.exists(top)) begin
      return;
    end
    foreach (rewalk_reads[top][k]) begin
      if (rewalk_reads[top][k] >= first && rewalk_reads[top][k] <= last) begin
        fail($sformatf("%s: a rewalk read under %s at cycle %0d, before the root notice was applied (after cycle %0d)",
                       name, node_name(top), rewalk_reads[top][k], last));
        return;
      end
    end
  endfunction

  task automatic wait_rewalk_pass(input node_key_t id, input longint after, input longint limit);
    longint start;
    start = cycle;
    while (!(rewalk_pass_seen.exists(id) && rewalk_pass_seen[id] > after) && cycle < start + limit) begin
      @(posedge clk);
    end
    if (!(rewalk_pass_seen.exists(id) && rewalk_pass_seen[id] > after)) begin
      fail($sformatf("%s passed in no rewalk within %0d cycles", node_name(id), limit));
    end
  endtask

  // every node of region 0 gives PASS in the last whole pass, the tampered one FAIL
  task automatic expect_pass_with(input string name, input node_key_t tampered_node);
    int passed;
    wait_passes(2, 20000);
    passed = 0;
    foreach (last_pass_code[k]) begin
      if (key_region(k) != 0) begin
        continue;
      end
      if (k == tampered_node && last_pass_code[k] != CODE_FAIL) begin
        fail($sformatf("%s: tampered %s gives %s once the updates closed", name, node_name(k), code_name(last_pass_code[k])));
      end else if (k != tampered_node && last_pass_code[k] != CODE_PASS) begin
        fail($sformatf("%s: %s gives %s once the updates closed", name, node_name(k), code_name(last_pass_code[k])));
      end else begin
        passed++;
      end
    end
    if (passed != 72) begin
      fail($sformatf("%s: %0d of 72 nodes gave their expected code once the updates closed", name, passed));
    end
  endtask

  // A second update under r0/l1/i0 opens while the first one's root notice waits in the block. A
  // sibling of the leaf is tampered inside the window.
  task automatic test_second_update();
    node_key_t top;
    node_key_t leaf;
    node_key_t victim;
    logic [447:0] first_counters;
    logic [447:0] second_counters;
    logic [55:0] root_counter;
    logic [3:0] code;
    longint opened_first;
    longint closed_first;
    longint opened_second;
    longint closed_second;
    longint applied_after;
    longint applied_by;
    longint wrote;
    longint victim_fail;
    longint start;
    int close_update;
    int open_update;
    top = node_key(0, 1, 0);
    leaf = node_key(0, 2, 0);
    victim = node_key(0, 2, 5);
    note("second update: a second update of r0/l2/i0 opens while the first one's root notice waits");
    fail_forbidden = 0;
    seen_records.delete();
    record_watch = 1;

    // open the first update, tamper the victim and write the leaf and its level-1 node
    send_notice(JOB_OPEN, leaf, 200, opened_first);
    tamper(victim, 0);
    root_counter = legit_root[0][55:0];
    first_counters = bumped(legit_counters(top), 0);
    write_node(leaf, image_under(leaf, first_counters[55:0], fresh_counters(0)));
    write_node(top, image_under(top, root_counter + 56'd1, first_counters));
    wrote = cycle;
    wait_main_read(top, wrote, 4000, code);
    if (code != CODE_STALE) begin
      fail($sformatf("second update: %s read under the first open update gives %s, STALE expected", node_name(top), code_name(code)));
    end

    // close the first update behind six node notices and open the second right behind its root notice
    queue_fillers(6);
    close_update = update_count++;
    notice_queue.push_back(make_job(JOB_CLOSE, top, close_update));
    open_update = update_count++;
    notice_queue.push_back(make_job(JOB_OPEN, leaf, open_update));
    watched_word = root_notice(0, 0);
    watched_ready_before = 1;
    wait_notices(400);
    closed_first = update_first_cycle[close_update];
    opened_second = update_first_cycle[open_update];
    watched_word = '1;

    // A full FIFO in the cycle before the root notice's transfer leaves three notices ahead of it,
    // at three cycles or more each, so an opening notice within six cycles finds it still waiting.
    if (watched_ready_before || opened_second - closed_first > 6) begin
      fail($sformatf("bench: the opening notice came %0d cycles after the root notice, ntc_ready %0d before it",
                     opened_second - closed_first, watched_ready_before));
    end
    note($sformatf("second update: root notice at cycle %0d with the FIFO full, second opening notice %0d cycles later",
                   closed_first, opened_second - closed_first));

    // wait until the first root notice is applied
    watch_root_notice(close_update, 32'(root_counter), 32'(root_counter + 56'd1), 2000, closed_first, applied_after,
                      applied_by);
    note($sformatf("second update: ROOT(0, 0) reads the first update's counter by cycle %0d%s", applied_by,
                   (applied_after >= opened_second) ? $sformatf(", and still the old one in a read posted at cycle %0d", applied_after) : ""));

    // read the level-1 node and the victim with only the second update open
    wait_main_read(top, applied_by + 24, 4000, code);
    if (code != CODE_PASS) begin
      fail($sformatf("second update: %s with the first update's image gives %s, PASS expected", node_name(top), code_name(code)));
    end
    wait_main_read(victim, applied_by + 24, 4000, code);
    if (code != CODE_STALE) begin
      fail($sformatf("second update: tampered %s read under the second open update gives %s, STALE expected",
                     node_name(victim), code_name(code)));
    end
    note($sformatf("second update: %s PASS and tampered %s STALE with the second update open", node_name(top), node_name(victim)));

    // write the level-1 node under the second update's root counter
    second_counters = bumped(first_counters, 0);
    write_node(top, image_under(top, root_counter + 56'd2, second_counters));
    wrote = cycle;
    wait_main_read(top, wrote, 4000, code);
    if (code != CODE_STALE) begin
      fail($sformatf("second update: %s written by the second update gives %s, STALE expected", node_name(top), code_name(code)));
    end
    note($sformatf("second update: %s written under the second root counter, read before its root notice: STALE", node_name(top)));

    // write the leaf and close the second update
    write_node(leaf, image_under(leaf, second_counters[55:0], fresh_counters(0)));
    close_update = update_count++;
    notice_queue.push_back(make_job(JOB_CLOSE, top, close_update));
    watch_root_notice(close_update, 32'(root_counter + 56'd1), 32'(root_counter + 56'd2), 2000, closed_second,
                      applied_after, applied_by);
    expect_rewalk_after_close(top, top, opened_first, closed_second, 6000);
    check_no_rewalk(top, opened_first, (applied_after > closed_second) ? applied_after : closed_second, "second update");

    // the tampered node fails, and only once both updates have closed
    victim_fail = -1;
    start = cycle;
    while (cycle < start + 6000) begin
      foreach (seen_records[k]) begin
        if (seen_records[k].id == victim && seen_records[k].code == CODE_FAIL) begin
          victim_fail = seen_records[k].cycle;
          break;
        end
      end
      if (victim_fail >= 0) begin
        break;
      end
      @(posedge clk);
    end
    if (victim_fail < 0) begin
      fail($sformatf("second update: tampered %s gave no FAIL after the updates closed", node_name(victim)));
    end else if (victim_fail <= closed_second) begin
      fail($sformatf("second update: tampered %s gave FAIL at cycle %0d, before the second root notice at %0d",
                     node_name(victim), victim_fail, closed_second));
    end
    expect_pass_with("second update", victim);
    foreach (seen_records[k]) begin
      if (seen_records[k].code == CODE_FAIL && seen_records[k].id != victim) begin
        fail($sformatf("second update: FAIL for %s, which the bench did not tamper", node_name(seen_records[k].id)));
      end
    end
    if (victim_fail > closed_second) begin
      note($sformatf("second update: first FAIL of tampered %s at cycle %0d, %0d cycles after the second root notice",
                     node_name(victim), victim_fail, victim_fail - closed_second));
    end

    // restore the victim
    restore(victim);
    expect_clean_pass("second update");
    record_watch = 0;
    fail_forbidden = 1;
  endtask

  // A rewalk under an open level-1 node waits at the head of the queue until the root notice is
  // applied, and REWALK_COUNT does not count it until then.
  task automatic test_rewalk_waits();
    node_key_t top;
    node_key_t leaf;
    logic [447:0] counters;
    logic [55:0] root_counter;
    logic [31:0] baseline;
    logic [31:0] count;
    logic [3:0] code;
    longint opened;
    longint closed;
    longint wrote;
    longint applied_after;
    longint applied_by;
    longint stale_cycle;
    int close_update;
    top = node_key(0, 1, 0);
    leaf = node_key(0, 2, 0);
    note("rewalk waits: an update of r0/l2/i0 with its root notice held for 3,000 cycles");
    fail_forbidden = 1;
    seen_records.delete();
    record_watch = 1;

    // open the update and write the level-1 node, which the walk then reads STALE
    send_notice(JOB_OPEN, leaf, 200, opened);
    root_counter = legit_root[0][55:0];
    counters = bumped(legit_counters(top), 0);
    write_node(top, image_under(top, root_counter + 56'd1, counters));
    wrote = cycle;
    wait_main_read(top, wrote, 4000, code);
    if (code != CODE_STALE) begin
      fail($sformatf("rewalk waits: %s read under the open update gives %s, STALE expected", node_name(top), code_name(code)));
    end
    stale_cycle = main_read[top].record_cycle;
    reg_read(REG_REWALK_COUNT, baseline);
    note($sformatf("rewalk waits: %s STALE at cycle %0d, REWALK_COUNT %0d", node_name(top), stale_cycle, baseline));

    // hold the root notice while the walk goes on
    repeat (6) begin
      wait_cycles(500);
      reg_read(REG_REWALK_COUNT, count);
      if (count != baseline) begin
        fail($sformatf("rewalk waits: REWALK_COUNT reads %0d with the update open, %0d expected", count, baseline));
      end
    end

    // write the leaf and close the update behind six node notices
    write_node(leaf, image_under(leaf, counters[55:0], fresh_counters(0)));
    queue_fillers(6);
    close_update = update_count++;
    notice_queue.push_back(make_job(JOB_CLOSE, top, close_update));
    watch_root_notice(close_update, 32'(root_counter), 32'(root_counter + 56'd1), 2000, closed, applied_after,
                      applied_by);
    note($sformatf("rewalk waits: root notice transferred at cycle %0d and applied by cycle %0d%s", closed, applied_by,
                   (applied_after >= closed) ? $sformatf(", not yet in a ROOT read posted at cycle %0d", applied_after) : ""));
    check_no_rewalk(top, opened, (applied_after > closed) ? applied_after : closed, "rewalk waits");

    // the rewalk passes the level-1 node and its eight leaves
    expect_rewalk_after_close(top, top, opened, closed, 6000);
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      wait_rewalk_pass(node_key(0, 2, i), closed, 2000);
    end
    foreach (seen_records[k]) begin
      if (seen_records[k].rewalk && level1_ancestor(seen_records[k].id) == top) begin
        if (seen_records[k].cycle <= closed) begin
          fail($sformatf("rewalk waits: rewalk record of %s at cycle %0d, before the root notice", node_name(seen_records[k].id),
                         seen_records[k].cycle));
        end else if (seen_records[k].code != CODE_PASS) begin
          fail($sformatf("rewalk waits: rewalk record %s for %s after the root notice", code_name(seen_records[k].code),
                         node_name(seen_records[k].id)));
        end
      end
    end
    reg_read(REG_REWALK_COUNT, count);
    if (count == baseline) begin
      fail("rewalk waits: REWALK_COUNT did not move once the root notice was applied");
    end
    note($sformatf("rewalk waits: %s and its leaves passed in rewalks after the root notice, REWALK_COUNT %0d",
                   node_name(top), count));
    expect_clean_pass("rewalk waits");
    record_watch = 0;
  endtask
