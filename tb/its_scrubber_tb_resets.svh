// Reset runs, included in its_scrubber_tb

  // accesses that run through a reset; the register model follows the write rules of a transfer
  localparam int RESET_CORE = 1;
  localparam int RESET_PORT = 2;
  localparam int RESET_BOTH = 3;
  localparam int RESET_TAP = 4;

  logic [31:0] rate_value;
  bit rate_known;
  logic [31:0] rate_other;
  longint last_reset_cycle;

  task automatic rate_stream(input longint until_ns, input int kind);
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit acknowledged;
    bit write;
    longint reset_mark;
    int n;
    n = 0;
    while ($realtime < until_ns) begin
      if (!reg_rst_n) begin
        wait (reg_rst_n);
      end
      write = (n % 2 == 0);
      value = 32'(random_range(0, 1, 63));
      reset_mark = last_reset_cycle;
      reg_raw(write, REG_RATE, value, data, error, acknowledged);
      n++;
      if (!acknowledged) begin
        // only a reset of the register port ends a transfer without reg_ack
        if (reg_rst_n) begin
          fail("a transfer ended without reg_ack and without reg_rst_n");
        end
        // A write that reg_rst_n cut off may or may not have taken effect, unless rst_n came with it.
        if (write && !(kind == RESET_BOTH && last_reset_cycle != reset_mark)) begin
          rate_other = value;
          rate_known = 0;
        end
        continue;
      end
      // reg_err is allowed up to four reg_clk cycles after the clk domain leaves reset
      if (error) begin
        if (kind == RESET_PORT || (rst_n && (reg_request_ns > core_release_ns + 2.0 * clk_period_ns + 5.0 * REG_PERIOD_NS
                                             || $realtime < core_assert_ns))) begin
          fail($sformatf("reg_err on RATE %s outside a reset of clk", write ? "write" : "read"));
        end
        continue;
      end
      if (write) begin
        if (last_reset_cycle != reset_mark) begin
          rate_other = value;
          rate_known = 0;
        end else begin
          rate_value = value;
          rate_known = 1;
        end
      end else if (rate_known && data != rate_value) begin
        fail($sformatf("RATE reads %h, %h written last", data, rate_value));
      end else if (!rate_known && data != rate_value && data != rate_other) begin
        fail($sformatf("RATE reads %h, either %h or %h expected", data, rate_value, rate_other));
      end else if (!rate_known) begin
        rate_value = data;
        rate_known = 1;
      end
    end
  endtask

  // A driver process resets clk, the register port or both a set time after the next rise of reg_req,
  // while the run goes on with its transfers. A separate process keeps the runs free of fork, whose
  // code the simulator mishandles once it splits a long run into functions.
  int reset_driver_kind;
  real reset_driver_offset;

  initial begin
    reset_driver_kind = 0;
    forever begin
      wait (reset_driver_kind != 0);
      @(posedge reg_req);
      #(reset_driver_offset);
      if (reset_driver_kind == RESET_PORT) begin
        pulse_resets(0.0, REG_RESET_NS, 0.0);
      end else begin
        last_reset_cycle = cycle;
        rate_other = 0;
        rate_value = 0;
        rate_known = 1;
        pulse_resets(CORE_RESET_NS, (reset_driver_kind == RESET_BOTH) ? REG_RESET_NS : 0.0, 0.0);
        last_reset_cycle = cycle;
      end
      reset_driver_kind = 0;
    end
  end

  task automatic reset_during_stream(input int kind, input real offset_ns, input real length_ns);
    reset_driver_offset = offset_ns;
    reset_driver_kind = kind;
    rate_stream(longint'($realtime + length_ns), kind);
    wait (reset_driver_kind == 0);
  endtask

  task automatic check_no_replay();
    logic [31:0] value;
    value = 32'(random_range(0, 1, 63));
    reg_write(REG_RATE, value);
    reg_expect(REG_RATE, value);
    repeat (20) @(posedge reg_clk);
    reg_expect(REG_RATE, value);
    rate_value = value;
    rate_known = 1;
  endtask

  // Sweep a reset across a register transfer in steps of one clk cycle, 24 of them, which span the
  // request, its crossing into clk and the acknowledge's crossing back.
  task automatic reset_across_transfers(input int kind);
    rate_value = 0;
    rate_known = 1;
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      reset_during_stream(kind, 8.0 * real'(k) + 0.5, 700.0);
      check_no_replay();
    end
  endtask

  // With test_mode low, scan_en changes nothing, so the walk goes on under every check of the bench.
  // Test mode holds the key clear, so key_req stays low while test_mode is high and rises once it
  // falls. A reset of both domains ends the test, as the interface asks before records count again.
  // The engine clear and the wait of the clk chains show at no port, since the RTL ties scan_out
  // low, and the bench may not look inside the design, so the scan check of the netlist covers them.
  task automatic test_mode_phase();
    longint start;
    note("scan_en high with test_mode low, under load");
    scan_en = 1'b1;
    wait_records(100, 4000);
    reg_expect(REG_STATUS, 32'h0000_0001, 32'h0000_0001);
    check_counters();

    // drain the walk, so that no node is hashed in test mode
    stop_notices();
    set_run(0);
    wait_drained(2000);
    wait_cycles(8);

    // raise test_mode between two clk edges
    scan_phase = 1;
    @(negedge clk);
    #(1.7);
    test_mode = 1'b1;
    note("test_mode high, scan_en high");
    #(0.1);
    for (int count = 0; count <= 12; count++) begin
      if (key_req) begin
        fail($sformatf("key_req high after clk edge %0d of test mode", count));
      end
      @(posedge clk);
      #(1.0);
    end

    // leave test mode, see key_req rise, and reset both domains
    @(negedge clk);
    #(1.3);
    scan_en = 1'b0;
    test_mode = 1'b0;
    start = cycle;
    do begin
      @(posedge clk);
      #(1.0);
    end while (!key_req && cycle < start + 4);
    if (!key_req) begin
      fail("key_req did not rise within 4 cycles after test_mode fell");
    end
    note($sformatf("test_mode low, key_req high after %0d cycles, rst_n and reg_rst_n low together for %0.1f ns",
                   cycle - start, CORE_RESET_NS));
    pulse_resets(CORE_RESET_NS, REG_RESET_NS, 0.0);
    scan_phase = 0;
    bring_up(3, 2, 0, 0);
    start_notices(1, 4, 400, 2);
    wait_records(100, 4000);
    check_counters();
  endtask

  // every register at its reset value, read while the tables may still be initialising
  task automatic check_reset_values();
    reg_post_expect(REG_ID, SCRUBBER_ID);
    reg_post_expect(REG_CONFIG, {12'd0, 9'd256, 7'd64, 4'(N_ENGINES)});
    reg_post_expect(REG_CONTROL, 32'd0);
    reg_post_expect(REG_RATE, 32'd0);
    reg_post_expect(REG_STATUS, 32'h0000_0100, 32'h0000_01BE);
    /* verilator unroll_disable */
    for (int k = 5; k <= 12; k++) begin
      reg_post_expect(10'(k), 32'd0);
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      /* verilator unroll_disable */
      for (int w = 0; w < 3; w++) begin
        reg_post_expect(REG_REGION_BASE + 10'(4 * r + w), 32'd0);
      end
      /* verilator unroll_disable */
      for (int w = 0; w < 14; w++) begin
        reg_post_expect(REG_ROOT_BASE + 10'(16 * r + w), 32'd0);
      end
    end
    reg_sync();
  endtask

  // From the start state, rst_n alone (asserted by the start sequence), then reg_rst_n alone, then
  // trst_n alone in mid-traffic. Each finds its own domain as it started, and the TAP has had no tck
  // edge until its reset. Before reg_rst_n the register port is not judged, and before trst_n the TAP.
  task automatic resets_from_start_state();
    logic [31:0] data;
    bit error;
    bit acknowledged;
    logic [63:0] tap_data;
    logic [3:0] captured;
    longint records;
    note("rst_n alone from the start state: the clk ports were idle at once and through the reset");

    // reg_rst_n alone while the tables initialise, and a read in its first reg_clk cycle
    wait_cycles(40);
    reg_reset(REG_RESET_NS);
    reg_raw(0, REG_ID, 32'd0, data, error, acknowledged);
    if (!acknowledged || error || data != SCRUBBER_ID) begin
      fail($sformatf("read of ID in the first reg_clk cycle after reg_rst_n: ack %0d err %0d data %h",
                     acknowledged, error, data));
    end
    check_reset_values();
    note("reg_rst_n alone from the start state: ID read in the first cycle after it, every register at its reset value");

    // the walk, then trst_n alone with tck started by it
    bring_up(3, 2, 0, 0);
    start_notices(1, 4, 400, 2);
    wait_records(300, 6000);
    records = count_nodes;
    tck_running = 1;
    tap_reset(TAP_RESET_NS);
    tap_leave_reset();
    tap_shift_dr(32, 64'd0, tap_data);
    if (tap_data[31:0] != TAP_IDCODE) begin
      fail($sformatf("IDCODE after trst_n from the start state reads %h", tap_data[31:0]));
    end
    tap_shift_ir(4'h9, captured);
    tap_shift_dr(18, 64'd0, tap_data);
    if (tap_data[17:0] != 18'd0) begin
      fail($sformatf("MBIST_STATUS %h after trst_n from the start state", tap_data[17:0]));
    end
    wait_passes(1, 20000);
    reg_expect(REG_STATUS, 32'h0000_0000, 32'h0000_0080);
    if (count_nodes == records) begin
      fail("no node records across trst_n");
    end
    note("trst_n alone from the start state: IDCODE in the first scan, no BIST, a full pass checked");
  endtask

  // A driver process asserts rst_n, trst_n or both a set time after the tck edge that updates
  // MBIST_START with 1, which is where the start toggle begins its crossing into clk.
  int start_reset_kind;
  real start_reset_offset;

  initial begin
    start_reset_kind = 0;
    forever begin
      wait (start_reset_kind != 0);
      @(tap_updated);
      #(start_reset_offset);
      pulse_resets((start_reset_kind & RESET_CORE) != 0 ? CORE_RESET_NS : 0.0, 0.0,
                   (start_reset_kind & RESET_TAP) != 0 ? TAP_RESET_NS : 0.0);
      start_reset_kind = 0;
    end
  end

  // ntc_ready with the walk stopped and no notices falls only in a reset of clk, the table
  // initialisation after it, and a memory BIST
  bit ready_watch;
  bit ready_fell;

  always @(posedge clk) begin
    if (ready_watch && rst_n && !ntc_ready) begin
      ready_fell = 1;
    end
  end

  // rst_n, trst_n and both at each clk cycle of the BIST start's crossing. A start that crossed before
  // the reset may run until the reset ends it, and no BIST may run once the reset and the table
  // initialisation are over. With trst_n alone the start is taken from some offset on, and the walk
  // stopped leaves ntc_ready high unless a BIST runs, so its fall tells whether the start was taken.
  task automatic bist_start_across_resets();
    int kinds [3];
    string name;
    logic [63:0] data;
    logic [3:0] captured;
    logic [31:0] word;
    bit error;
    bit acknowledged;
    longint start;
    int first_taken;
    string taken;
    kinds = '{RESET_CORE, RESET_TAP, RESET_CORE | RESET_TAP};
    stop_notices();
    set_run(0);
    wait_drained(2000);
    /* verilator unroll_disable */
    foreach (kinds[n]) begin
      int kind;
      kind = kinds[n];
      name = (kind == RESET_CORE) ? "rst_n" : (kind == RESET_TAP) ? "trst_n" : "rst_n and trst_n";
      first_taken = -1;
      taken = "";
      /* verilator unroll_disable */
      for (int k = 0; k < 6; k++) begin
        start = cycle;
        while (!ntc_ready && cycle < start + 4000) begin
          @(posedge clk);
        end
        if (!ntc_ready) begin
          fail("ntc_ready still low 4000 cycles after the last reset");
        end
        ready_fell = 0;
        ready_watch = 1;
        start_reset_offset = 8.0 * real'(k) + 0.5;
        tap_shift_ir(4'h8, captured);
        start_reset_kind = kind;
        tap_shift_dr(1, 64'd1, data);
        wait (start_reset_kind == 0);
        note($sformatf("%s %0.1f ns after the MBIST_START update", name, start_reset_offset));
        if (kind == RESET_TAP) begin
          taken = {taken, ready_fell ? "1" : "0"};
          if (ready_fell && first_taken < 0) begin
            first_taken = k;
          end else if (!ready_fell && first_taken >= 0) begin
            fail($sformatf("trst_n %0.1f ns after MBIST_START lost a start that an earlier trst_n let through",
                           start_reset_offset));
          end
        end

        // the reset and any BIST that it ended are over within the table initialisation
        start = cycle;
        do begin
          wait_cycles(20);
        end while (!ntc_ready && cycle < start + 6000);
        if (!ntc_ready) begin
          fail($sformatf("ntc_ready low 6000 cycles after %s at %0.1f ns", name, start_reset_offset));
        end
        ready_fell = 0;
        wait_cycles(400);
        ready_watch = 0;
        if (ready_fell) begin
          fail($sformatf("a memory BIST ran after %s %0.1f ns after MBIST_START", name, start_reset_offset));
        end
        reg_raw(0, REG_STATUS, 32'd0, word, error, acknowledged);
        if (!acknowledged || error || word[7]) begin
          fail($sformatf("STATUS after %s at %0.1f ns: ack %0d err %0d data %h", name, start_reset_offset,
                         acknowledged, error, word));
        end
        if ((kind & RESET_TAP) != 0) begin
          tap_logic_reset();
        end
        tap_shift_ir(4'h9, captured);
        tap_shift_dr(18, 64'd0, data);
        if (data[2:0] != 3'b000 || data[17:3] != 15'd0) begin
          fail($sformatf("MBIST_STATUS %h after %s at %0.1f ns", data[17:0], name, start_reset_offset));
        end
      end
      if (kind == RESET_TAP) begin
        note($sformatf("trst_n at 0.5 to 40.5 ns after MBIST_START: start taken %s (by offset), never twice", taken));
        if (first_taken < 0) begin
          fail("no trst_n up to 40.5 ns after MBIST_START let the start through");
        end
      end else begin
        note($sformatf("%s at 0.5 to 40.5 ns after MBIST_START: no BIST after the reset", name));
      end
    end
  endtask

  // A BIST start that reaches clk while the tables initialise after rst_n must run, end with done
  // and no failure, and leave the tables initialised for the walk. The resets run takes this case
  // with +bist_after_reset.
  task automatic bist_start_after_reset();
    logic [63:0] data;
    logic [3:0] captured;
    logic [17:0] status;
    note("MBIST_START updated during the table initialisation after rst_n");
    stop_notices();
    set_run(0);
    wait_drained(2000);
    tap_shift_ir(4'h8, captured);
    core_reset(CORE_RESET_NS);
    tap_shift_dr(1, 64'd1, data);
    if (ntc_ready) begin
      fail("the tables had finished initialising before the start came");
    end
    bist_first_running = -1;
    bist_last_running = -1;
    bist_poll(status, 4000);
    if (status[2:0] != 3'b001 || status[17:3] != 15'd0) begin
      fail($sformatf("MBIST_STATUS %h after a start during the table initialisation", status));
    end
    bring_up(3, 2, 0, 0);
    start_notices(1, 4, 400, 2);
    wait_passes(1, 20000);
  endtask

  // The resets, each at its minimum length: alone from the start state, in mid-traffic with an
  // access in the first cycle after, together, and in every clk cycle of a register transfer and
  // of the BIST start. The run ends with the test-mode phase.
  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit acknowledged;
    longint records;
    watchdog_cycles = 150000;
    memory_latency = 40;
    rvalid_gap_percent = 10;
    resets_from_start_state();

    // rst_n alone in mid-traffic, then a register access and a notice in the first cycle after it
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      wait_cycles(random_range(0, 200, 1500));
      #(real'(random_range(0, 0, 79)) / 10.0);
      generator_mode = 0;
      notices_flowing = 0;
      core_reset(CORE_RESET_NS);
      notice_queue.push_back(make_job(JOB_REWRITE, node_key(0, 3, random_range(0, 0, 511)), update_count++));
      notices_flowing = 1;
      reg_raw(0, REG_ID, 32'd0, data, error, acknowledged);
      if (!acknowledged || (!error && data != SCRUBBER_ID)) begin
        fail($sformatf("first access after rst_n: ack %0d err %0d data %h", acknowledged, error, data));
      end
      notices_flowing = 0;
      bring_up(3, 2, 0, 0);
      notices_flowing = 1;
      start_notices(1, 4, 400, 2);
      if (n == 2) begin
        wait_passes(1, 20000);
      end else begin
        wait_records(300, 6000);
      end
      note($sformatf("reset %0d: key and roots reloaded, %s", n, (n == 2) ? "a full pass checked" : "records follow"));
    end

    // reg_rst_n alone in mid-traffic, with a register access in the first cycle after it
    /* verilator unroll_disable */
    for (int n = 0; n < 3; n++) begin
      wait_cycles(random_range(0, 100, 800));
      #(real'(random_range(0, 0, 199)) / 10.0);
      records = count_nodes;
      reg_reset(REG_RESET_NS);
      reg_expect(REG_ID, SCRUBBER_ID);
      wait_cycles(300);
      if (count_nodes == records) begin
        fail("no node records after a reset of the register port: the core stopped");
      end
      reg_expect(REG_CONTROL, 32'd1);
      reg_expect(REG_REGION_BASE + 2, {23'd0, 1'b1, 5'd0, 3'd3});
    end

    // all three together in mid-traffic
    wait_cycles(random_range(0, 200, 1500));
    generator_mode = 0;
    notices_flowing = 0;
    note("rst_n, reg_rst_n and trst_n low together in mid-traffic");
    pulse_resets(CORE_RESET_NS, REG_RESET_NS, TAP_RESET_NS);
    reg_raw(0, REG_ID, 32'd0, data, error, acknowledged);
    if (!acknowledged || (!error && data != SCRUBBER_ID)) begin
      fail($sformatf("first access after the three resets: ack %0d err %0d data %h", acknowledged, error, data));
    end
    bring_up(3, 2, 0, 0);
    start_notices(1, 4, 400, 2);
    wait_passes(1, 20000);
    check_counters();

    // in every clk cycle of a register transfer: each alone and both
    reg_write(REG_RATE, 32'd0);
    reset_across_transfers(RESET_PORT);
    note("24 resets of reg_clk across register transfers, none replayed");
    reg_expect(REG_CONTROL, 32'd1);
    generator_mode = 0;
    stop_notices();
    notices_flowing = 0;
    reset_across_transfers(RESET_CORE);
    note("24 resets of clk across register transfers, no transfer lost its reg_ack or replayed");
    reset_across_transfers(RESET_BOTH);
    note("24 resets of clk and reg_clk together across register transfers, none replayed");

    // in every clk cycle of the BIST start
    bist_start_across_resets();
    bring_up(3, 2, 0, 0);
    start_notices(1, 4, 400, 2);
    wait_passes(1, 20000);
    check_counters();
    if ($test$plusargs("bist_after_reset")) begin
      bist_start_after_reset();
    end
    test_mode_phase();
    stop_notices();
  endtask
