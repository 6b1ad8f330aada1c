// Notice input and in-flight compare bench

`timescale 1ns/1ps

module tb_notice_compare
  import its_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init = 1'b0;
  logic init_busy = 1'b1;
  logic test_enable = 1'b0;
  logic bist_hold = 1'b0;
  logic [3:0] region_enable = '0;
  logic [3:0][2:0] region_depth = '0;
  logic ntc_valid = 1'b0;
  logic ntc_ready;
  logic [47:0] ntc_data = '0;
  logic notice_accepted;
  logic cmp_soon;
  logic cmp_valid;
  logic [1:0] cmp_region;
  logic [2:0] cmp_level;
  logic [20:0] cmp_aligned;
  logic [20:0] cmp_mask;
  logic check_valid;
  logic [1:0] check_region;
  logic [2:0] check_level;
  logic [20:0] check_aligned;
  logic check_hit;
  logic notice_valid;
  logic [1:0] notice_region;
  logic [2:0] notice_level;
  logic [20:0] notice_aligned;
  logic [2:0] notice_subtree_level;
  logic notice_done = 1'b0;
  logic increment;
  logic [1:0] increment_region;
  logic [2:0] increment_index;
  logic drop_valid;
  logic [47:0] drop_data;
  logic drop_ready = 1'b1;
  logic [3:0][7:0] level1_open;

  logic alloc_valid = 1'b0;
  logic [1:0] alloc_region = '0;
  logic [2:0] alloc_level = '0;
  logic [20:0] alloc_aligned = '0;
  logic alloc_parent_stale = 1'b0;
  logic [5:0] load_slot = '0;
  slot_info_t load_info;
  logic [5:0] verdict_slot = '0;
  node_id_t verdict_id;
  logic [20:0] verdict_aligned;
  logic verdict_parent_root;
  logic [7:0] verdict_parent_entry;
  logic verdict_has_entry;
  logic [7:0] verdict_own_entry;
  logic [1:0] verdict_walker;
  logic verdict_path;
  logic verdict_last_child;
  logic verdict_suspect;
  logic verdict_pass;
  logic retire = 1'b0;
  logic empty;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always #4 clk = ~clk;

  // The bench decides each head removal in its own cycle, so the early done
  // that the tracker would give is held high.
  its_notice_in u_notice_in (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .init_busy(init_busy),
    .bist_hold(bist_hold),
    .region_enable(region_enable),
    .region_depth(region_depth),
    .ntc_valid(ntc_valid),
    .ntc_ready(ntc_ready),
    .ntc_data(ntc_data),
    .notice_accepted(notice_accepted),
    .cmp_soon(cmp_soon),
    .cmp_valid(cmp_valid),
    .cmp_region(cmp_region),
    .cmp_level(cmp_level),
    .cmp_aligned(cmp_aligned),
    .cmp_mask(cmp_mask),
    .check_valid(check_valid),
    .check_region(check_region),
    .check_level(check_level),
    .check_aligned(check_aligned),
    .check_hit(check_hit),
    .notice_valid(notice_valid),
    .notice_region(notice_region),
    .notice_level(notice_level),
    .notice_aligned(notice_aligned),
    .notice_subtree_level(notice_subtree_level),
    .notice_done_soon(1'b1),
    .notice_done(notice_done),
    .increment(increment),
    .increment_region(increment_region),
    .increment_index(increment_index),
    .drop_valid(drop_valid),
    .drop_data(drop_data),
    .drop_ready(drop_ready),
    .level1_open(level1_open)
  );

  its_inflight u_inflight (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .alloc_valid(alloc_valid),
    .alloc_region(alloc_region),
    .alloc_level(alloc_level),
    .alloc_aligned(alloc_aligned),
    .alloc_parent_root(alloc_level == 3'd1),
    .alloc_parent_entry(8'd0),
    .alloc_child(3'(alloc_aligned >> (3 * (7 - alloc_level)))),
    .alloc_has_entry(1'b0),
    .alloc_own_entry(8'd0),
    .alloc_walker(2'd0),
    .alloc_path(1'b0),
    .alloc_last_child(1'b0),
    .alloc_parent_stale(alloc_parent_stale),
    .alloc_pass(1'b0),
    .cmp_valid(cmp_valid),
    .cmp_region(cmp_region),
    .cmp_level(cmp_level),
    .cmp_aligned(cmp_aligned),
    .cmp_mask(cmp_mask),
    .check_valid(check_valid),
    .check_region(check_region),
    .check_level(check_level),
    .check_aligned(check_aligned),
    .check_hit(check_hit),
    .load_slot(load_slot),
    .load_info(load_info),
    .verdict_slot(verdict_slot),
    .verdict_id(verdict_id),
    .verdict_aligned(verdict_aligned),
    .verdict_parent_root(verdict_parent_root),
    .verdict_parent_entry(verdict_parent_entry),
    .verdict_has_entry(verdict_has_entry),
    .verdict_own_entry(verdict_own_entry),
    .verdict_walker(verdict_walker),
    .verdict_path(verdict_path),
    .verdict_last_child(verdict_last_child),
    .verdict_suspect(verdict_suspect),
    .verdict_pass(verdict_pass),
    .retire(retire),
    .empty(empty)
  );

  // reference notices, by transfer
  typedef struct {
    logic [47:0] word;
    bit ok;
    bit root;
    bit open;
    logic [1:0] region;
    logic [2:0] level;
    logic [20:0] index;
    int accepted;
    int removed;
  } notice_t;
  notice_t notices [$];
  int head_position = 0;
  int drop_position = 0;

  // reference entries
  bit entry_valid [64];
  logic [1:0] entry_region [64];
  logic [2:0] entry_level [64];
  logic [20:0] entry_index [64];
  bit entry_suspect [64];
  int tail = 0;
  int head = 0;
  int held = 0;
  int hits = 0;
  int pending_hits = 0;
  int drops = 0;
  int increments = 0;
  int opens = 0;
  int closes = 0;
  int kept_open = 0;

  // reference open flags, as seen in the cycle being modelled, and the region
  // enables of the cycle before, which clear them
  bit open_flag [4][8];
  logic [3:0] enable_last = '0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $error("FAIL %0t: %s", $time, what);
    end
  endtask

  // check that cmp_soon gives each compare a cycle ahead
  logic cmp_soon_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      check(cmp_valid == cmp_soon_last, "cmp_soon the cycle before each compare");
    end
    cmp_soon_last <= cmp_soon;
  end

  // decide validity from the specification's notice rules
  function automatic notice_t decode(input logic [47:0] word);
    notice_t n;
    logic [1:0] kind;
    logic [2:0] depth;
    n.word = word;
    kind = word[47:46];
    n.region = word[45:44];
    n.level = word[43:41];
    n.index = word[40:20];
    depth = region_depth[n.region];
    n.root = (kind == 2'd1);
    n.open = (kind == 2'd2);
    n.ok = region_enable[n.region] && (word[19:0] == 0);
    if (kind == 2'd0 || kind == 2'd2) begin
      n.ok = n.ok && n.level >= 1 && n.level <= depth && n.index < (1 << (3 * n.level));
    end else if (kind == 2'd1) begin
      n.ok = n.ok && n.level == 0 && n.index < 8;
    end else begin
      n.ok = 0;
    end
    if (n.root) begin
      n.level = 1;
    end
    n.removed = -1;
    return n;
  endfunction

  function automatic bit covers(input notice_t n, input logic [1:0] region, input logic [2:0] level, input logic [20:0] index);
    if (!n.ok || region != n.region || level < n.level) begin
      return 0;
    end
    return (index >> (3 * (level - n.level))) == n.index;
  endfunction

  // the compare takes an opening notice as a notice of its level-1 ancestor
  function automatic bit compare_covers(input notice_t n, input logic [1:0] region, input logic [2:0] level, input logic [20:0] index);
    if (n.ok && n.open) begin
      return region == n.region && (index >> (3 * (level - 1))) == (n.index >> (3 * (n.level - 1)));
    end
    return covers(n, region, level, index);
  endfunction

  function automatic logic [2:0] top_of(input logic [2:0] level, input logic [20:0] index);
    return 3'(index >> (3 * (level - 1)));
  endfunction

  // Advance the reference flags to the cycle being modelled: a root notice
  // removed at the end of the last cycle clears its flag unless an opening
  // notice under the same level-1 node waited behind it, and an opening notice
  // sets its flag from the cycle of its compare.
  task automatic update_flags();
    for (int k = 0; k < notices.size(); k++) begin
      if (notices[k].ok && notices[k].root && notices[k].removed == cycle - 1) begin
        bit behind;
        behind = 0;
        for (int m = 0; m < notices.size(); m++) begin
          if (notices[m].ok && notices[m].open && notices[m].region == notices[k].region
              && top_of(notices[m].level, notices[m].index) == notices[k].index[2:0]
              && notices[m].accepted <= cycle - 2 && (notices[m].removed < 0 || notices[m].removed > cycle - 1)) begin
            behind = 1;
          end
        end
        if (behind) begin
          kept_open++;
        end else begin
          if (open_flag[notices[k].region][notices[k].index[2:0]]) begin
            closes++;
          end
          open_flag[notices[k].region][notices[k].index[2:0]] = 0;
        end
      end
    end
    for (int k = 0; k < notices.size(); k++) begin
      if (notices[k].ok && notices[k].open && notices[k].accepted == cycle - 2) begin
        open_flag[notices[k].region][top_of(notices[k].level, notices[k].index)] = 1;
        opens++;
      end
    end
    for (int r = 0; r < 4; r++) begin
      if (!enable_last[r]) begin
        for (int j = 0; j < 8; j++) begin
          open_flag[r][j] = 0;
        end
      end
    end
    enable_last = region_enable;
  endtask

  task automatic check_flags(input string what);
    bit same;
    same = 1;
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 8; j++) begin
        if (level1_open[r][j] != open_flag[r][j]) begin
          same = 0;
        end
      end
    end
    check(same, what);
  endtask

  function automatic logic [47:0] random_word();
    logic [47:0] word;
    logic [2:0] level;
    word = '0;
    word[47:46] = ($urandom % 10 == 0) ? 2'($urandom % 4) : (($urandom % 4 == 0) ? 2'd1 : (($urandom % 5 == 0) ? 2'd2 : 2'd0));
    word[45:44] = $urandom % 4;
    level = 1 + $urandom % 7;
    if (word[47:46] == 2'd1) begin
      level = 0;
    end
    if ($urandom % 12 == 0) begin
      level = $urandom % 8;
    end
    word[43:41] = level;
    // indexes drawn from a narrow range so that notices and entries meet
    word[40:20] = (level == 0) ? 21'($urandom % 8) : 21'(($urandom % 24) % (1 << (3 * level)));
    if ($urandom % 30 == 0) begin
      word[40:20] = $urandom;
    end
    if ($urandom % 30 == 0) begin
      word[3:0] = 4'd1;
    end
    return word;
  endfunction

  // Model one cycle at the edge that ends it. A notice transferred in cycle c
  // is compared in cycle c + 2 with every entry held then and the one being
  // allocated; the allocation also sees every notice accepted by c - 1 and
  // not yet removed.
  task automatic model_cycle(input bit allocating, input logic [1:0] a_region, input logic [2:0] a_level, input logic [20:0] a_index, input bit a_stale, input bit retiring);
    int compared;
    compared = -1;
    for (int k = 0; k < notices.size(); k++) begin
      if (notices[k].accepted == cycle - 2) begin
        compared = k;
      end
    end
    update_flags();
    check_flags("open flags of the cycle");

    // compare the registered notice with the held entries
    for (int e = 0; e < 64; e++) begin
      if (entry_valid[e] && compared >= 0 && compare_covers(notices[compared], entry_region[e], entry_level[e], entry_index[e])) begin
        entry_suspect[e] = 1;
        hits++;
      end
    end

    // check the read ports against the model
    check(verdict_suspect == (entry_valid[verdict_slot] && entry_suspect[verdict_slot]) || !entry_valid[verdict_slot], "verdict suspect includes this cycle's compare");
    if (retiring) begin
      entry_valid[head] = 0;
      head = (head + 1) % 64;
      held--;
    end

    // allocate with the pending notices and this cycle's compare
    if (allocating) begin
      bit pending;
      pending = 0;
      for (int k = 0; k < notices.size(); k++) begin
        if (notices[k].accepted <= cycle - 1 && (notices[k].removed < 0 || notices[k].removed >= cycle) && covers(notices[k], a_region, a_level, a_index)) begin
          pending = 1;
        end
      end
      if (open_flag[a_region][top_of(a_level, a_index)]) begin
        pending = 1;
      end
      if (pending) begin
        pending_hits++;
      end
      check(check_hit == pending, "pending check of the allocation, open flags included");
      entry_valid[tail] = 1;
      entry_region[tail] = a_region;
      entry_level[tail] = a_level;
      entry_index[tail] = a_index;
      entry_suspect[tail] = a_stale || pending || ((compared >= 0) && compare_covers(notices[compared], a_region, a_level, a_index));
      tail = (tail + 1) % 64;
      held++;
    end
  endtask

  // Drive one cycle, account its transfer and head removal at the edge that
  // ends it, and model it. A new notice is offered only when none is waiting.
  task automatic run_cycle(input bit offer, input logic [47:0] word, input bit allocating, input bit retiring,
                           input logic [1:0] a_region, input logic [2:0] a_level, input logic [20:0] a_index,
                           input bit a_stale, input bit done_wanted, input bit drop_wanted);
    bit do_done;
    bit transferred;

    // offer a notice, keeping the word stable until it is taken
    if (!ntc_valid && offer) begin
      ntc_valid <= 1'b1;
      ntc_data <= word;
    end

    // allocate a node, or retire the oldest
    alloc_valid <= allocating;
    alloc_region <= a_region;
    alloc_level <= a_level;
    alloc_aligned <= a_index << (3 * (7 - a_level));
    alloc_parent_stale <= a_stale;
    retire <= retiring;
    verdict_slot <= allocating ? 6'($urandom) : 6'(head);

    // remove the head when asked, like the tracker
    do_done = notice_valid && done_wanted;
    notice_done <= do_done;
    drop_ready <= drop_wanted;
    #1;

    @(posedge clk);
    // account the transfer and head changes at this edge
    transferred = ntc_valid && ntc_ready;
    if (transferred) begin
      notices.push_back(decode(ntc_data));
      notices[$].accepted = cycle;
    end
    if (do_done || (drop_valid && drop_ready)) begin
      while (head_position < notices.size() && notices[head_position].removed >= 0) begin
        head_position++;
      end
      if (head_position < notices.size()) begin
        if (notices[head_position].ok) begin
          check(do_done && notice_region == notices[head_position].region && notice_level == notices[head_position].level, "applied head follows transfer order");
          if (notices[head_position].root) begin
            check(increment && increment_region == notices[head_position].region && increment_index == notices[head_position].index[2:0], "root notice increments its counter");
            increments++;
          end else begin
            check(!increment, "node notice increments nothing");
          end
        end else begin
          check(drop_valid && drop_data == notices[head_position].word, "dropped notice keeps its word and order");
          drops++;
        end
        notices[head_position].removed = cycle;
        head_position++;
      end
    end
    model_cycle(allocating, a_region, a_level, a_index, a_stale, retiring);
    #1;
    if (transferred) begin
      ntc_valid <= 1'b0;
    end
    alloc_valid <= 1'b0;
    retire <= 1'b0;
    notice_done <= 1'b0;
  endtask

  // Step idle cycles that apply or drop every waiting notice and retire every
  // held entry.
  task automatic drain();
    int guard;
    guard = 0;
    while ((ntc_valid || head_position < notices.size() || held > 0) && guard < 200) begin
      run_cycle(0, '0, 0, held > 0, 2'd0, 3'd1, '0, 0, 1, 1);
      while (head_position < notices.size() && notices[head_position].removed >= 0) begin
        head_position++;
      end
      guard++;
    end
    check(guard < 200, "notices and entries drain");
  endtask

  // Offer one notice and step until it is transferred, allocating nothing.
  task automatic send(input logic [47:0] word);
    int guard;
    guard = 0;
    run_cycle(1, word, 0, 0, 2'd0, 3'd1, '0, 0, 0, 1);
    while (ntc_valid && guard < 20) begin
      run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 0, 1);
      guard++;
    end
  endtask

  // sweep the table through the verdict port
  task automatic sweep();
    for (int s = 0; s < 64; s++) begin
      verdict_slot <= s;
      #1;
      if (entry_valid[s]) begin
        check(verdict_suspect == entry_suspect[s], "entry bits match after the sweep");
        check(verdict_id.region == entry_region[s] && verdict_id.level == entry_level[s] && verdict_id.index == entry_index[s], "entry node reads back");
      end
    end
  endtask

  initial begin
    int seed;
    int phase_cycles;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    for (int r = 0; r < 4; r++) begin
      region_depth[r] = 1 + $urandom % 7;
    end
    region_depth[0] = 7;
    region_enable = 4'b1011;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    #1;
    check(!ntc_ready, "not ready while the tables initialise");
    init_busy <= 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(ntc_ready, "ready once the tables are initialised");

    // four notices back to back into an empty FIFO, with the head held
    $display("phase: burst of four");
    for (int k = 0; k < 4; k++) begin
      ntc_valid <= 1'b1;
      ntc_data <= {2'd0, 2'd0, 3'd7, 21'(k), 20'd0};
      @(posedge clk);
      check(ntc_ready, "burst notice accepted without a wait");
      notices.push_back(decode(ntc_data));
      notices[$].accepted = cycle;
      #1;
    end
    ntc_valid <= 1'b0;
    repeat (3) @(posedge clk);
    #1;
    check(notice_valid && notice_level == 3'd7 && notice_aligned == 21'd0, "head is the first notice");

    // random notices, allocations, retires and head removals
    $display("phase: random traffic");
    phase_cycles = 6000;
    for (int c = 0; c < phase_cycles; c++) begin
      logic [1:0] a_region;
      logic [2:0] a_level;
      bit allocating;
      a_region = ($urandom % 2) ? 2'd0 : 2'd1;
      a_level = 1 + $urandom % region_depth[a_region];
      allocating = (held < 63) && (($urandom % 3) == 0);
      run_cycle(($urandom % 3) == 0, random_word(), allocating, (held > 40) && (($urandom % 3) == 0) && !allocating,
                a_region, a_level, ($urandom % 200) % (1 << (3 * a_level)), ($urandom % 16) == 0,
                ($urandom % 3) == 0, ($urandom % 4) != 0);
    end
    ntc_valid <= 1'b0;
    repeat (4) begin
      run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 0, 1);
    end
    sweep();

    // open flags: an opening notice marks its whole level-1 node, the root
    // notice closes it unless the next update's opening notice waits behind
    $display("phase: open flags");
    drain();
    region_enable <= 4'b0000;
    run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 0, 1);
    region_enable <= 4'b1011;
    run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 0, 1);
    run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 0, 1);
    check(level1_open == '0, "disabling the regions clears every flag");

    // nodes in flight under level-1 nodes 3 and 4 of region 0, and level-1 node 3
    run_cycle(0, '0, 1, 0, 2'd0, 3'd2, 21'd25, 0, 0, 1);
    run_cycle(0, '0, 1, 0, 2'd0, 3'd3, 21'd261, 0, 0, 1);
    run_cycle(0, '0, 1, 0, 2'd0, 3'd1, 21'd3, 0, 0, 1);

    // open level-1 node 3 with a leaf under it and hold it in the FIFO
    send({NOTICE_OPEN, 2'd0, 3'd7, 21'((3 << 18) | 77), 20'd0});
    repeat (3) begin
      run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 0, 1);
    end
    check(level1_open[0][3] && level1_open[0] == 8'h08, "the opening notice opens its level-1 node only");
    verdict_slot <= 6'(tail - 3);
    #1;
    check(verdict_suspect, "a node in flight under the opened level-1 node is suspect");
    verdict_slot <= 6'(tail - 2);
    #1;
    check(!verdict_suspect, "a node under another level-1 node is not");
    verdict_slot <= 6'(tail - 1);
    #1;
    check(verdict_suspect, "the level-1 node itself is suspect");
    run_cycle(0, '0, 1, 0, 2'd0, 3'd4, 21'((3 << 9) | 9), 0, 0, 1);
    verdict_slot <= 6'(tail - 1);
    #1;
    check(verdict_suspect, "a node allocated under the open level-1 node is suspect");

    // root notice with the next opening notice behind it keeps the node open
    send({NOTICE_ROOT, 2'd0, 3'd0, 21'd3, 20'd0});
    send({NOTICE_OPEN, 2'd0, 3'd2, 21'(3 * 8 + 6), 20'd0});
    repeat (4) begin
      run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 1, 1);
    end
    check(level1_open[0][3], "a waiting opening notice keeps the level-1 node open");
    send({NOTICE_ROOT, 2'd0, 3'd0, 21'd3, 20'd0});
    repeat (4) begin
      run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 1, 1);
    end
    check(!level1_open[0][3], "the root notice closes the level-1 node");
    run_cycle(0, '0, 1, 0, 2'd0, 3'd4, 21'((3 << 9) | 9), 0, 0, 1);
    verdict_slot <= 6'(tail - 1);
    #1;
    check(!verdict_suspect, "a node allocated after the close is not suspect");

    // a node notice opens nothing, and disabling the region closes an open node
    send({NOTICE_NODE, 2'd1, 3'd1, 21'd5, 20'd0});
    send({NOTICE_OPEN, 2'd1, 3'd1, 21'd6, 20'd0});
    repeat (3) begin
      run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 1, 1);
    end
    check(level1_open[1] == 8'h40, "only the opening notice opens a level-1 node");
    region_enable <= 4'b1001;
    run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 1, 1);
    region_enable <= 4'b1011;
    run_cycle(0, '0, 0, 0, 2'd0, 3'd1, '0, 0, 1, 1);
    check(level1_open == '0, "disabling the region closes its level-1 nodes");
    drain();
    check(opens >= 4 && closes >= 1 && kept_open >= 1, "the flag cases were reached");

    // the hold lowers ready and init clears the table
    $display("phase: hold and init");
    bist_hold <= 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(!ntc_ready, "not ready during the BIST hold");
    bist_hold <= 1'b0;
    init <= 1'b1;
    @(posedge clk);
    #1;
    init <= 1'b0;
    check(empty, "init empties the table");

    $display("%0d compare hits, %0d pending hits, %0d drops, %0d increments, %0d opens, %0d closes, %0d kept open", hits, pending_hits, drops, increments, opens, closes, kept_open);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

endmodule
