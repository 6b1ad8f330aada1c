// Rewalk queue bench

`timescale 1ns/1ps

module tb_rewalk_queue
  import its_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init = 1'b0;
  logic bist_hold = 1'b0;
  logic stale_push_valid = 1'b0;
  node_id_t stale_push_node = '0;
  logic notice_push_valid = 1'b0;
  node_id_t notice_push_node = '0;
  logic head_valid;
  node_id_t head_node;
  logic pop = 1'b0;
  bist_req_t bist = '0;
  logic [31:0] bist_data;

  int passed = 0;
  int failed = 0;
  node_id_t model [$];
  int serial = 0;
  int pops = 0;
  int drops = 0;

  always #4 clk = ~clk;

  its_rewalk_queue u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .init(init),
    .bist_hold(bist_hold),
    .stale_push_valid(stale_push_valid),
    .stale_push_node(stale_push_node),
    .notice_push_valid(notice_push_valid),
    .notice_push_node(notice_push_node),
    .head_valid(head_valid),
    .head_node(head_node),
    .pop(pop),
    .bist(bist),
    .bist_sel(1'b0),
    .bist_data(bist_data)
  );

  function automatic node_id_t next_node();
    node_id_t node;
    serial++;
    node.region = serial[1:0];
    node.level = 3'd1 + serial[4:2] % 3'd4;
    node.index = serial[20:0];
    return node;
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Apply one cycle of stimulus and update the model at the edge. The model
  // takes the verdict push first and refuses pushes beyond 512 held entries.
  task automatic step(input bit push_a, input bit push_b, input bit want_pop);
    node_id_t a;
    node_id_t b;
    bit do_pop;
    int held;
    a = next_node();
    b = next_node();
    do_pop = want_pop & head_valid;
    stale_push_valid <= push_a;
    stale_push_node <= a;
    notice_push_valid <= push_b;
    notice_push_node <= b;
    pop <= do_pop;
    @(negedge clk);
    held = model.size();
    if (do_pop) begin
      check(model.size() > 0 && head_node == model[0], "head matches the oldest push");
      if (model.size() > 0) begin
        void'(model.pop_front());
      end
      pops++;
    end
    if (push_a) begin
      if (held < 512) begin
        model.push_back(a);
        held++;
      end else begin
        drops++;
      end
    end
    if (push_b) begin
      if (held < 512) begin
        model.push_back(b);
        held++;
      end else begin
        drops++;
      end
    end
    @(posedge clk);
    #1;
    stale_push_valid <= 1'b0;
    notice_push_valid <= 1'b0;
    pop <= 1'b0;
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (model.size() > 0 && guard < 4000) begin
      step(1'b0, 1'b0, 1'b1);
      guard++;
    end
    repeat (6) @(posedge clk);
    #1;
    check(model.size() == 0 && !head_valid, "queue drains to empty");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    #1;
    init <= 1'b1;
    @(posedge clk);
    #1;
    init <= 1'b0;
    #1;

    // single pushes and pops, head refill latency
    $display("phase: single pushes");
    for (int k = 0; k < 20; k++) begin
      step(1'b1, 1'b0, 1'b0);
    end
    drain();

    // two pushes a cycle with random pops
    $display("phase: random traffic");
    for (int k = 0; k < 3000; k++) begin
      step(($urandom % 4) == 0, ($urandom % 5) == 0, ($urandom % 3) == 0);
    end
    drain();

    // fill past capacity: pushes beyond 512 are dropped
    $display("phase: overfill");
    drops = 0;
    for (int k = 0; k < 600; k++) begin
      step((k % 2) == 0, (k % 2) == 1, 1'b0);
    end
    repeat (12) @(posedge clk);
    #1;
    check(drops > 0, "overfill drops pushes");
    // let the stage drain into the macro before further pushes
    for (int k = 0; k < 10; k++) begin
      step(1'b1, 1'b0, 1'b0);
    end
    drain();

    // hold off the macro, then let it go
    $display("phase: bist hold");
    bist_hold <= 1'b1;
    for (int k = 0; k < 3; k++) begin
      step(1'b1, 1'b0, 1'b0);
    end
    bist_hold <= 1'b0;
    drain();

    // init empties the queue
    $display("phase: init");
    for (int k = 0; k < 40; k++) begin
      step(1'b1, 1'b0, 1'b0);
    end
    init <= 1'b1;
    @(posedge clk);
    #1;
    init <= 1'b0;
    model.delete();
    repeat (4) @(posedge clk);
    #1;
    check(!head_valid, "init empties the queue");
    for (int k = 0; k < 10; k++) begin
      step(1'b0, 1'b1, 1'b1);
    end
    drain();

    $display("%0d pops checked, %0d drops", pops, drops);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
