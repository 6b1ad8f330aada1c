// Narrow tree runs, included in its_scrubber_tb

  // A tree of depth 7 whose nodes fail, apart from one path from level 1 to level 4, the eight
  // children of its level-4 node, the first child of each of those and their leaves. A pass then
  // reads 168 nodes, and the eight level-5 parents need both level-5 rows of the main walk in turn.
  localparam int NARROW_REGION = 3;
  localparam int NARROW_READS = 168;
  localparam longint NARROW_PASS_LIMIT = 8000;
  localparam longint DROP_LIMIT = 1000;

  function automatic void spoil(node_key_t id);
    logic [511:0] image;
    image = legit_image(id);
    image[448] = ~image[448];
    memory_store[id] = image;
    tampered[id] = 1;
  endfunction

  function automatic void narrow_tree(int r);
    /* verilator unroll_disable */
    for (int level = 1; level <= 4; level++) begin
      /* verilator unroll_disable */
      for (int k = 1; k < 8; k++) begin
        spoil(node_key(r, level, k));
      end
    end
    /* verilator unroll_disable */
    for (int parent = 0; parent < 8; parent++) begin
      /* verilator unroll_disable */
      for (int k = 1; k < 8; k++) begin
        spoil(node_key(r, 6, 8 * parent + k));
      end
    end
  endfunction

  // passed nodes of the current pass with a child that the main walk has not read
  function automatic int unread_parents(int r, output node_key_t example);
    node_key_t child;
    int count;
    count = 0;
    example = '0;
    foreach (main_code[id]) begin
      if (key_region(id) == r && main_code[id] == CODE_PASS && key_level(id) < region_depth[r]) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 8; j++) begin
          child = node_key(r, key_level(id) + 1, key_index(id) * 8 + j);
          if (!main_code.exists(child)) begin
            count++;
            example = id;
            break;
          end
        end
      end
    end
    return count;
  endfunction

  task automatic wait_checked_pass(input string what, output bit ended);
    int checked;
    longint start;
    node_key_t example;
    int waiting;
    checked = passes_checked;
    start = cycle;
    while (passes_checked == checked && cycle < start + NARROW_PASS_LIMIT) begin
      @(posedge clk);
    end
    ended = (passes_checked > checked);
    if (!ended) begin
      waiting = unread_parents(NARROW_REGION, example);
      fail($sformatf("%s: no pass of the narrow tree ended within %0d cycles; %0d passed parents wait for children (%s), %0d reads in flight",
                     what, NARROW_PASS_LIMIT, waiting, node_name(example), ar_seq - verdict_seq));
    end else begin
      note($sformatf("%s: pass of the narrow tree ended and checked after %0d cycles", what, cycle - start));
    end
  endtask

  task automatic test_narrow();
    int r;
    bit ended;
    longint start;
    logic [31:0] status;
    logic [31:0] passes_before;
    logic [31:0] passes_after;
    node_key_t example;
    int waiting;
    r = NARROW_REGION;
    watchdog_cycles = cycle + 40000;

    // stop the walk and leave every region disabled
    set_run(0);
    wait_drained(2000);
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      if (region_enabled[k]) begin
        disable_region(k);
      end
    end
    wait_cycles(64);

    // walk the narrow tree
    note($sformatf("narrow tree: region %0d of depth 7, %0d reads a pass, both level-5 rows of the main walk in use",
                   r, NARROW_READS));
    narrow_tree(r);
    configure_region(r, 7, region_base[r]);
    set_run(1);
    wait_checked_pass("full run", ended);
    if (!ended) begin
      return;
    end

    // clear run once the walk holds a passed level-5 parent
    start = cycle;
    while (!(main_code.exists(node_key(r, 5, 0)) && main_code[node_key(r, 5, 0)] == CODE_PASS)
           && cycle < start + NARROW_PASS_LIMIT) begin
      @(posedge clk);
    end
    if (!main_code.exists(node_key(r, 5, 0))) begin
      fail($sformatf("%s not read within %0d cycles", node_name(node_key(r, 5, 0)), NARROW_PASS_LIMIT));
      return;
    end
    set_run(0);
    wait_drained(2000);
    waiting = unread_parents(r, example);
    if (waiting == 0) begin
      fail("bench: run was cleared with no passed parent left to issue");
      return;
    end
    reg_read(REG_STATUS, status);
    if (!status[5] || !status[8]) begin
      fail($sformatf("STATUS %h with run cleared and the walk drained: a pass in progress must stay active", status));
    end
    reg_read(REG_PASS_COUNT, passes_before);
    note($sformatf("run cleared with %0d passed parents waiting (%s), pass active", waiting, node_name(example)));

    // disable the region, which drops its parents and ends the pass with run still cleared
    disable_region(r);
    start = cycle;
    do begin
      reg_read(REG_STATUS, status);
    end while (status[5] && cycle < start + DROP_LIMIT);
    if (status[5]) begin
      fail($sformatf("the pass still active %0d cycles after its only region was disabled with run cleared",
                     cycle - start));
    end else begin
      note($sformatf("pass ended %0d cycles after the region was disabled, with run cleared", cycle - start));
    end
    reg_read(REG_PASS_COUNT, passes_after);
    if (passes_after != passes_before + 32'd1) begin
      fail($sformatf("PASS_COUNT went from %0d to %0d when the region was dropped", passes_before, passes_after));
    end

    // enable it again and walk a whole pass
    enable_region(r);
    set_run(1);
    wait_checked_pass("after the drop", ended);
    check_counters();
    check_pass_count();
  endtask
