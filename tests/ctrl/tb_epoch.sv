// Epoch tracker bench

`timescale 1ns/1ps

module tb_epoch
  import its_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init = 1'b0;
  logic init_busy;
  logic bist_hold = 1'b0;
  logic parity = 1'b0;
  logic clean_valid = 1'b0;
  logic [1:0] clean_region = '0;
  logic [2:0] clean_level = '0;
  logic [20:0] clean_aligned = '0;
  logic [2:0] clean_subtree_level = '0;
  logic clean_ready;
  logic notice_valid = 1'b0;
  logic [1:0] notice_region = '0;
  logic [2:0] notice_level = '0;
  logic [20:0] notice_aligned = '0;
  logic [2:0] notice_subtree_level = '0;
  logic notice_done_soon;
  logic notice_done;
  logic push_valid;
  node_id_t push_node;
  bist_req_t bist = '0;
  logic [1:0][31:0] bist_data;

  int passed = 0;
  int failed = 0;
  int notices = 0;
  int cleans = 0;
  int pushes = 0;

  // reference state and ops in presentation order
  logic [31:0] model [2][512];
  typedef struct {
    bit is_notice;
    logic [1:0] region;
    logic [2:0] level;
    logic [20:0] index;
    logic [2:0] subtree_level;
    bit parity;
  } op_t;
  op_t clean_wait [$];
  op_t notice_now;
  bit notice_taken;
  int clean_presented_cycle [$];
  int cycle = 0;
  bit expect_push = 0;
  node_id_t expect_node;
  int push_due = -1;

  always #4 clk = ~clk;

  its_epoch u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .init_busy(init_busy),
    .bist_hold(bist_hold),
    .parity(parity),
    .clean_valid(clean_valid),
    .clean_region(clean_region),
    .clean_level(clean_level),
    .clean_aligned(clean_aligned),
    .clean_subtree_level(clean_subtree_level),
    .clean_ready(clean_ready),
    .notice_valid(notice_valid),
    .notice_region(notice_region),
    .notice_level(notice_level),
    .notice_aligned(notice_aligned),
    .notice_subtree_level(notice_subtree_level),
    .notice_done_soon(notice_done_soon),
    .notice_done(notice_done),
    .push_valid(push_valid),
    .push_node(push_node),
    .bist(bist),
    .bist_sel(2'b00),
    .bist_data(bist_data)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // check that every done is announced a cycle ahead
  logic done_soon_last = 1'b0;

  always @(posedge clk) begin
    if (rst_n && notice_done) begin
      check(done_soon_last, "notice_done_soon the cycle before each done");
    end
    done_soon_last <= notice_done_soon;
  end

  function automatic logic [20:0] align(input logic [20:0] index, input logic [2:0] level);
    return index << (3 * (7 - level));
  endfunction

  // Apply an op to the reference the way the specification states it, from
  // the index form: every subtree under the node, or the node's own subtree.
  function automatic bit apply(input op_t op);
    int first;
    int count;
    bit found;
    logic [1:0] clean_state;
    found = 0;
    clean_state = {1'b0, op.parity};
    if (op.level >= op.subtree_level) begin
      first = op.index >> (3 * (op.level - op.subtree_level));
      count = 1;
    end else begin
      first = op.index << (3 * (op.subtree_level - op.level));
      count = 1 << (3 * (op.subtree_level - op.level));
    end
    for (int s = first; s < first + count; s++) begin
      int macro;
      int addr;
      int pair;
      logic [1:0] old;
      macro = op.region[1];
      addr = {op.region[0], s[11:4]};
      pair = s % 16;
      old = model[macro][addr][2*pair +: 2];
      if (op.is_notice) begin
        if (old == clean_state) begin
          found = 1;
        end
        if (old == clean_state || old == EPOCH_QUEUED) begin
          model[macro][addr][2*pair +: 2] = EPOCH_QUEUED;
        end else begin
          model[macro][addr][2*pair +: 2] = EPOCH_NOTICED;
        end
      end else begin
        model[macro][addr][2*pair +: 2] = clean_state;
      end
    end
    return found;
  endfunction

  function automatic node_id_t root_of(input op_t op);
    node_id_t node;
    node.region = op.region;
    if (op.level <= op.subtree_level) begin
      node.level = op.level;
      node.index = op.index;
    end else begin
      node.level = op.subtree_level;
      node.index = op.index >> (3 * (op.level - op.subtree_level));
    end
    return node;
  endfunction

  function automatic op_t random_op(input bit is_notice, input int spread);
    op_t op;
    logic [2:0] depth;
    op.is_notice = is_notice;
    op.region = $urandom % 4;
    depth = 1 + $urandom % 7;
    op.subtree_level = (depth < 4) ? depth : 3'd4;
    op.level = 1 + $urandom % depth;
    // keep indexes small so that ops meet on the same words
    op.index = ($urandom % spread) % (1 << (3 * op.level));
    op.parity = parity;
    return op;
  endfunction

  function automatic logic [31:0] tracker_word(input int macro, input int addr);
    if (macro == 0) begin
      return u_dut.g_bank[0].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
    end
    return u_dut.g_bank[1].u_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[addr];
  endfunction

  task automatic compare_all(input string when);
    int bad;
    bad = 0;
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 512; a++) begin
        if (tracker_word(m, a) !== model[m][a]) begin
          if (bad < 4) begin
            $display("  macro %0d word %0d: %h, expected %h", m, a, tracker_word(m, a), model[m][a]);
          end
          bad++;
        end
      end
    end
    check(bad == 0, {"tracker words match the reference ", when});
  endtask

  // Follow the engine: it applies each op whole, in the order in which it
  // takes them, and a clean presented earlier is always taken first.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && !init_busy && !bist_hold) begin
      // check the push of the notice that ended last cycle before a new notice is taken
      if (push_due == cycle) begin
        check(push_valid == expect_push, "rewalk push follows the reference");
        if (push_valid && expect_push) begin
          check(push_node == expect_node, "rewalk root follows the reference");
          pushes++;
        end
        push_due = -1;
      end else begin
        check(!push_valid, "no push outside a notice end");
      end
      if (u_dut.take_clean) begin
        op_t op;
        op = clean_wait.pop_front();
        op.parity = parity;
        void'(apply(op));
        void'(clean_presented_cycle.pop_front());
        cleans++;
      end else if (u_dut.take_notice) begin
        check(clean_presented_cycle.size() == 0 || clean_presented_cycle[0] >= cycle, "no older clean is waiting when a notice is taken");
        notice_now.parity = parity;
        expect_push = apply(notice_now);
        expect_node = root_of(notice_now);
        notice_taken = 1;
      end
      if (notice_done) begin
        push_due = cycle + 1;
        notices++;
      end
    end
  end

  // no macro access while the hold is high, outside the init writes
  always @(posedge clk) begin
    if (rst_n && bist_hold && !u_dut.init_running) begin
      check(u_dut.ram_enable == 2'b00, "no access during the BIST hold");
    end
  end

  task automatic present_clean(input op_t op);
    while (!clean_ready) begin
      @(posedge clk);
      #1;
    end
    clean_valid <= 1'b1;
    clean_region <= op.region;
    clean_level <= op.level;
    clean_aligned <= align(op.index, op.level);
    clean_subtree_level <= op.subtree_level;
    clean_wait.push_back(op);
    clean_presented_cycle.push_back(cycle);
    @(posedge clk);
    #1;
    clean_valid <= 1'b0;
  endtask

  task automatic present_notice(input op_t op);
    notice_now = op;
    notice_taken = 0;
    notice_valid <= 1'b1;
    notice_region <= op.region;
    notice_level <= op.level;
    notice_aligned <= align(op.index, op.level);
    notice_subtree_level <= op.subtree_level;
  endtask

  task automatic wait_notice();
    int guard;
    guard = 0;
    while (!(notice_valid && notice_done) && guard < 10000) begin
      @(posedge clk);
      #1;
      guard++;
    end
    check(guard < 10000, "notice completes");
  endtask

  task automatic settle();
    repeat (8) @(posedge clk);
    #1;
  endtask

  task automatic do_init();
    init <= 1'b1;
    @(posedge clk);
    #1;
    init <= 1'b0;
    while (init_busy) begin
      @(posedge clk);
      #1;
    end
    for (int m = 0; m < 2; m++) begin
      for (int a = 0; a < 512; a++) begin
        model[m][a] = 32'h5555_5555;
      end
    end
  endtask

  // The notice driver keeps one notice offered at a time, like the notice
  // FIFO, while cleans arrive at random cycles beside it.
  task automatic run_mixed(input int steps, input int spread, input int gap);
    fork
      begin
        for (int k = 0; k < steps; k++) begin
          present_notice(random_op(1, spread));
          @(posedge clk);
          #1;
          wait_notice();
          notice_valid <= 1'b0;
          repeat ($urandom % (gap + 1)) @(posedge clk);
          #1;
        end
      end
      begin
        for (int k = 0; k < steps; k++) begin
          repeat ($urandom % (2 * gap + 2)) @(posedge clk);
          #1;
          present_clean(random_op(0, spread));
        end
      end
    join
    settle();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    #1;
    check(init_busy, "busy from reset until the first init");
    do_init();
    compare_all("after init");

    // notices back to back on a few words, no cleans
    $display("phase: notices back to back");
    for (int k = 0; k < 200; k++) begin
      present_notice(random_op(1, 24));
      @(posedge clk);
      #1;
      wait_notice();
    end
    notice_valid <= 1'b0;
    settle();
    compare_all("after back-to-back notices");

    // cleans on every cycle, then a notice on the same word at once
    $display("phase: clean then notice on one word");
    for (int k = 0; k < 100; k++) begin
      op_t op;
      op = random_op(0, 16);
      present_clean(op);
      op.is_notice = 1;
      op.parity = parity;
      present_notice(op);
      @(posedge clk);
      #1;
      wait_notice();
      notice_valid <= 1'b0;
      // flip the parity only once the notice's last write is done
      @(posedge clk);
      #1;
      parity <= ~parity;
    end
    settle();
    compare_all("after clean-notice pairs");

    // a notice in its engine, and a clean of the same word right behind it
    $display("phase: notice then clean on one word");
    for (int k = 0; k < 100; k++) begin
      op_t op;
      op = random_op(1, 16);
      present_notice(op);
      @(posedge clk);
      #1;
      op.is_notice = 0;
      op.parity = parity;
      present_clean(op);
      wait_notice();
      notice_valid <= 1'b0;
    end
    settle();
    compare_all("after notice-clean pairs");

    // random mix, tight and loose
    $display("phase: random mix");
    run_mixed(400, 8, 0);
    compare_all("after the tight mix");
    parity <= ~parity;
    run_mixed(400, 600, 3);
    compare_all("after the loose mix");

    // a hold in the middle of traffic drops the work, and init restores the tables
    $display("phase: bist hold and init");
    present_notice(random_op(1, 1));
    @(posedge clk);
    #1;
    bist_hold <= 1'b1;
    notice_valid <= 1'b0;
    repeat (10) @(posedge clk);
    #1;
    do_init();
    bist_hold <= 1'b0;
    compare_all("after init behind a hold");
    run_mixed(100, 24, 1);
    compare_all("after traffic behind the hold");

    $display("%0d notices, %0d cleans, %0d pushes", notices, cleans, pushes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
