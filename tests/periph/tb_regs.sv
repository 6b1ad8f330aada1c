// Register file and register port crossing bench

`timescale 1ns/1ps

module tb_regs
  import its_pkg::*;
;

  // clocks with unrelated phases
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  real clk_half = 4.0;
  real reg_half = 10.0;

  initial begin
    if ($value$plusargs("clk_half=%f", clk_half)) begin
      $display("clk half period %0.2f ns", clk_half);
    end
    if ($value$plusargs("reg_half=%f", reg_half)) begin
      $display("reg_clk half period %0.2f ns", reg_half);
    end
    #1.3;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #3.7;
    forever #(reg_half) reg_clk = ~reg_clk;
  end

  // raw resets and their synchronizers
  logic rst_n_pin = 1'b1;
  logic reg_rst_n_pin = 1'b1;
  logic core_rst_n;
  logic reg_rst_n;
  logic core_rst_n_at_reg;
  logic reg_rst_n_at_core;

  its_reset_sync u_clk_reset_sync (.clk(clk), .rst_n_in(rst_n_pin), .rst_n_out(core_rst_n));
  its_reset_sync u_reg_reset_sync (.clk(reg_clk), .rst_n_in(reg_rst_n_pin), .rst_n_out(reg_rst_n));
  its_reset_sync u_core_reset_to_reg (.clk(reg_clk), .rst_n_in(rst_n_pin), .rst_n_out(core_rst_n_at_reg));
  its_reset_sync u_reg_reset_to_clk (.clk(clk), .rst_n_in(reg_rst_n_pin), .rst_n_out(reg_rst_n_at_core));

  // register port
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [9:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;

  logic request;
  logic write;
  logic [9:0] address;
  logic [31:0] write_data;
  logic response;
  logic [31:0] read_data;
  logic error;

  its_reg_bridge u_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n_at_reg(core_rst_n_at_reg),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .clk(clk),
    .rst_n(core_rst_n),
    .reg_rst_n_at_core(reg_rst_n_at_core),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .response(response),
    .read_data(read_data),
    .error(error)
  );

  // core side of the register file
  logic run;
  logic [15:0] rate;
  logic [3:0][39:0] region_base;
  logic [3:0][2:0] region_depth;
  logic [3:0] region_enable;
  logic root_write;
  logic [1:0] root_write_region;
  logic [3:0] root_write_word;
  logic [31:0] root_write_data;
  logic root_read;
  logic root_read_valid;
  logic [1:0] root_read_region;
  logic [3:0] root_read_word;
  logic [31:0] root_read_data;
  logic [3:0] root_loaded;
  logic log_read_request;
  logic [5:0] log_read_slot;
  logic log_read_valid;
  logic [63:0] log_read_data;
  logic [6:0] log_count = 7'd0;
  logic [5:0] log_next = 6'd0;
  logic key_loaded = 1'b0;
  logic pass_active = 1'b0;
  logic init_busy = 1'b0;
  logic bist_active = 1'b0;
  logic inflight_empty = 1'b0;
  logic [6:0] events = '0;

  its_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .request(request),
    .write(write),
    .address(address),
    .write_data(write_data),
    .response(response),
    .read_data(read_data),
    .error(error),
    .run(run),
    .rate(rate),
    .region_base(region_base),
    .region_depth(region_depth),
    .region_enable(region_enable),
    .root_write(root_write),
    .root_write_region(root_write_region),
    .root_write_word(root_write_word),
    .root_write_data(root_write_data),
    .root_read(root_read),
    .root_read_region(root_read_region),
    .root_read_word(root_read_word),
    .root_read_valid(root_read_valid),
    .root_read_data(root_read_data),
    .root_loaded(root_loaded),
    .log_read_request(log_read_request),
    .log_read_slot(log_read_slot),
    .log_read_valid(log_read_valid),
    .log_read_data(log_read_data),
    .log_count(log_count),
    .log_next(log_next),
    .key_loaded(key_loaded),
    .pass_active(pass_active),
    .init_busy(init_busy),
    .bist_active(bist_active),
    .inflight_empty(inflight_empty),
    .pass_done(events[0]),
    .node_record(events[1]),
    .fail_record(events[2]),
    .stale_record(events[3]),
    .bus_error_record(events[4]),
    .notice_accepted(events[5]),
    .rewalk_started(events[6])
  );

  // roots: one copy, loaded once all 14 words of a region are written
  logic [31:0] root_word [4][14];
  logic [3:0][13:0] root_written;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      root_written <= '0;
    end else if (root_write) begin
      root_word[root_write_region][root_write_word] <= root_write_data;
      root_written[root_write_region][root_write_word] <= 1'b1;
    end
  end

  // answer a root read after the byte-wide gather of the core, about 8 cycles
  int root_delay = 8;
  int root_wait = 0;
  logic [31:0] root_data_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      root_wait <= 0;
    end else if (root_read) begin
      root_wait <= root_delay;
      root_data_q <= root_word[root_read_region][root_read_word];
    end else if (root_wait > 0) begin
      root_wait <= root_wait - 1;
    end
  end

  assign root_read_valid = (root_wait == 1);
  assign root_read_data = root_data_q;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      root_loaded[r] = &root_written[r];
    end
  end

  // error log: read data a number of cycles after the request, more while it clears
  logic [63:0] log_word [64];
  int log_delay = 3;
  int log_wait = 0;
  logic [5:0] log_slot_q;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      log_wait <= 0;
    end else if (log_read_request) begin
      log_wait <= log_delay;
      log_slot_q <= log_read_slot;
    end else if (log_wait > 0) begin
      log_wait <= log_wait - 1;
    end
  end

  assign log_read_valid = (log_wait == 1);
  assign log_read_data = log_word[log_slot_q];

  // record every access that reaches the register file
  typedef struct {
    logic write;
    logic [9:0] address;
    logic [31:0] data;
  } access_t;

  access_t arrived [$];

  always @(posedge clk) begin
    if (core_rst_n && request) begin
      arrived.push_back('{write, address, write_data});
    end
  end

  // watch the acknowledge: one cycle, only for a held request
  int ack_count = 0;
  int ack_errors = 0;
  logic ack_last = 1'b0;

  bit started = 1'b0;

  always @(posedge reg_clk) begin
    if (started && reg_ack === 1'b1) begin
      ack_count++;
      if (!reg_req || ack_last) begin
        ack_errors++;
        $display("FAIL acknowledge without a held request or longer than a cycle at %0t", $time);
      end
      if (!reg_rst_n) begin
        ack_errors++;
        $display("FAIL acknowledge during reg_clk reset at %0t", $time);
      end
    end
    ack_last = (reg_ack === 1'b1);
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // Drive one transfer from the first reg_clk edge on. A reset of the requester's own
  // domain drops the request.
  task automatic access(input logic we, input logic [9:0] addr, input logic [31:0] data,
                        output logic [31:0] rdata, output logic err, output logic acked,
                        input bit keep_request = 1'b0);
    acked = 1'b0;
    rdata = 'x;
    err = 1'bx;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = data;
    for (int i = 0; i < 400; i++) begin
      @(posedge reg_clk);
      if (!reg_rst_n_pin) begin
        break;
      end
      if (reg_ack) begin
        acked = 1'b1;
        rdata = reg_rdata;
        err = reg_err;
        break;
      end
    end
    if (!keep_request) begin
      #1;
      reg_req = 1'b0;
      reg_we = 1'b0;
      reg_addr = 'x;
      reg_wdata = 'x;
    end
  endtask

  task automatic write_register(input logic [9:0] addr, input logic [31:0] data, input logic expect_error);
    logic [31:0] rdata;
    logic err;
    logic acked;
    access(1'b1, addr, data, rdata, err, acked);
    check(acked && err == expect_error, $sformatf("write %03h error %0d", addr, expect_error));
  endtask

  task automatic read_register(input logic [9:0] addr, input logic [31:0] expected, input logic expect_error);
    logic [31:0] rdata;
    logic err;
    logic acked;
    access(1'b0, addr, 32'h0, rdata, err, acked);
    check(acked && err == expect_error && rdata == expected,
          $sformatf("read %03h got %08h error %b, expected %08h error %b", addr, rdata, err, expected, expect_error));
  endtask

  task automatic pin_reset(input bit core, input bit port, input real length);
    if (core) rst_n_pin = 1'b0;
    if (port) reg_rst_n_pin = 1'b0;
    #(length);
    rst_n_pin = 1'b1;
    reg_rst_n_pin = 1'b1;
  endtask

  // expected value of every address right after a reset
  function automatic logic [31:0] reset_value(input logic [9:0] addr, output logic err);
    err = 1'b0;
    reset_value = 32'd0;
    if (addr == REG_ID) begin
      reset_value = SCRUBBER_ID;
    end else if (addr == REG_CONFIG) begin
      reset_value = {12'd0, 9'd256, 7'd64, 4'(N_ENGINES)};
    end else if (addr == REG_STATUS) begin
      reset_value = 32'd0;
    end else if (addr <= REG_LOG_STATUS) begin
      reset_value = 32'd0;
    end else if (addr >= 10'h010 && addr <= 10'h01F) begin
      err = (addr[1:0] == 2'd3);
    end else if (addr >= 10'h040 && addr <= 10'h07F) begin
      err = (addr[3:0] >= 4'd14);
      reset_value = err ? 32'd0 : 32'hxxxx_xxxx;
    end else if (addr >= 10'h100 && addr <= 10'h17F) begin
      reset_value = addr[0] ? log_word[addr[6:1]][63:32] : log_word[addr[6:1]][31:0];
    end else begin
      err = 1'b1;
    end
  endfunction

  // pulse an event counter a number of times
  task automatic pulse_event(input int index, input int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      events[index] = 1'b1;
      @(negedge clk);
      events[index] = 1'b0;
    end
  endtask

  // interrupt a write to RATE by one reset at a given delay, then check the outcome
  int replay_count = 0;
  int hang_count = 0;
  int phantom_count = 0;
  int outcome [3];

  task automatic interrupted_write(input bit core, input bit port, input real delay, input logic [15:0] value);
    logic [31:0] rdata;
    logic err;
    logic acked;
    int arrivals;
    bit reset_done;
    arrived.delete();
    reset_done = 1'b0;
    fork
      access(1'b1, REG_RATE, {16'd0, value}, rdata, err, acked);
      begin
        #(delay);
        pin_reset(core, port, 100.0);
        reset_done = 1'b1;
      end
    join

    // let the reset finish and the crossing settle
    wait (reset_done);
    #400;
    arrivals = 0;
    foreach (arrived[i]) begin
      if (arrived[i].write && arrived[i].address == REG_RATE && arrived[i].data[15:0] == value) begin
        arrivals++;
      end else begin
        phantom_count++;
        $display("FAIL access %03h that nobody requested reached the registers (delay %0.1f)",
                 arrived[i].address, delay);
      end
    end
    outcome[acked ? (err ? 1 : 0) : 2]++;
    if (arrivals > 1) begin
      replay_count++;
      $display("FAIL write of %04h reached the registers %0d times (delay %0.1f)", value, arrivals, delay);
    end
    if (port) begin
      check(!acked || !err, "a reset of reg_clk alone never gives an error acknowledge");
      check(!acked || arrivals == 1, "an acknowledged write reached the registers once");
    end else begin
      if (!acked) begin
        hang_count++;
        $display("FAIL request lost without acknowledge after a reset of clk (delay %0.1f)", delay);
      end
      check(err || arrivals == 1, "a write acknowledged without error reached the registers once");
      check(rate == 16'd0, "the reset of clk clears RATE");
    end
  endtask

  int start_acks;

  initial begin
    logic [31:0] rdata;
    logic err;
    logic acked;
    logic [31:0] value;
    logic expect_error;

    for (int k = 0; k < 64; k++) begin
      log_word[k] = {$urandom(), $urandom()};
    end
    #2;
    rst_n_pin = 1'b0;
    reg_rst_n_pin = 1'b0;
    #100;
    rst_n_pin = 1'b1;
    reg_rst_n_pin = 1'b1;
    wait (core_rst_n_at_reg && reg_rst_n_at_core && reg_rst_n);
    started = 1'b1;

    // every address after reset
    $display("register map after reset");
    for (int a = 0; a < 1024; a++) begin
      if (a >= 10'h040 && a <= 10'h07F && a[3:0] < 14) begin
        continue;
      end
      value = reset_value(10'(a), expect_error);
      read_register(10'(a), value, expect_error);
    end

    begin
      realtime started;
      started = $realtime;
      read_register(REG_ID, SCRUBBER_ID, 1'b0);
      $display("  one read takes %0.1f ns from the request", $realtime - started);
    end

    $display("read-write registers");
    write_register(REG_CONTROL, 32'hFFFF_FFFF, 1'b0);
    check(run == 1'b1, "run set");
    read_register(REG_CONTROL, 32'h1, 1'b0);
    write_register(REG_CONTROL, 32'h0, 1'b0);
    check(run == 1'b0, "run cleared");
    write_register(REG_RATE, 32'hABCD_1234, 1'b0);
    check(rate == 16'h1234, "rate written");
    read_register(REG_RATE, 32'h1234, 1'b0);
    write_register(REG_ID, 32'h0, 1'b1);
    write_register(REG_STATUS, 32'h0, 1'b1);
    write_register(REG_PASS_COUNT, 32'h5, 1'b1);
    write_register(10'h101, 32'h0, 1'b1);
    write_register(10'h3FF, 32'h0, 1'b1);
    write_register(10'h013, 32'h0, 1'b1);
    read_register(REG_ID, SCRUBBER_ID, 1'b0);
    read_register(REG_PASS_COUNT, 32'h0, 1'b0);

    $display("status and log status");
    key_loaded = 1'b1;
    pass_active = 1'b1;
    inflight_empty = 1'b1;
    read_register(REG_STATUS, 32'h121, 1'b0);
    key_loaded = 1'b0;
    pass_active = 1'b0;
    inflight_empty = 1'b0;
    init_busy = 1'b1;
    bist_active = 1'b1;
    read_register(REG_STATUS, 32'h0C0, 1'b0);
    init_busy = 1'b0;
    bist_active = 1'b0;
    log_count = 7'd64;
    log_next = 6'd37;
    read_register(REG_LOG_STATUS, 32'h2540, 1'b0);

    $display("counters");
    for (int c = 0; c < 7; c++) begin
      pulse_event(c, c + 3);
    end
    for (int c = 0; c < 7; c++) begin
      read_register(REG_PASS_COUNT + 10'(c), 32'(c + 3), 1'b0);
    end
    force u_regs.counter = {7{32'hFFFF_FFFE}};
    @(negedge clk);
    release u_regs.counter;
    pulse_event(2, 1);
    read_register(REG_FAIL_COUNT, 32'hFFFF_FFFF, 1'b0);
    pulse_event(2, 1);
    read_register(REG_FAIL_COUNT, 32'h0, 1'b0);
    read_register(REG_NODE_COUNT, 32'hFFFF_FFFE, 1'b0);

    $display("error log slots");
    for (int k = 0; k < 64; k++) begin
      read_register(REG_LOG_BASE + 10'(2 * k), log_word[k][31:0], 1'b0);
      read_register(REG_LOG_BASE + 10'(2 * k + 1), log_word[k][63:32], 1'b0);
    end

    $display("region registers and their locks");

    // refuse a base write while a read is in flight, even to a disabled region
    inflight_empty = 1'b0;
    write_register(10'h010, 32'h0000_1000, 1'b1);
    write_register(10'h011, 32'h0000_0001, 1'b1);
    read_register(10'h010, 32'h0, 1'b0);
    read_register(10'h011, 32'h0, 1'b0);
    inflight_empty = 1'b1;

    for (int r = 0; r < 4; r++) begin
      write_register(10'h010 + 10'(4 * r), 32'hFFFF_FFFF - 32'(r), 1'b0);
      write_register(10'h011 + 10'(4 * r), 32'h0000_0A50 + 32'(r), 1'b0);
      read_register(10'h010 + 10'(4 * r), (32'hFFFF_FFFF - 32'(r)) & 32'hFFFF_FFC0, 1'b0);
      read_register(10'h011 + 10'(4 * r), 32'h50 + 32'(r), 1'b0);
      check(region_base[r] == {8'h50 + 8'(r), (32'hFFFF_FFFF - 32'(r)) & 32'hFFFF_FFC0}, "region base output");
      write_register(10'h012 + 10'(4 * r), 32'h0000_0100, 1'b1);
      check(region_enable[r] == 1'b0, "depth 0 refused with the enable");
      write_register(10'h012 + 10'(4 * r), 32'h0000_0104 + 32'(r), 1'b0);
      read_register(10'h012 + 10'(4 * r), 32'h0000_0104 + 32'(r), 1'b0);
      check(region_enable[r] && region_depth[r] == 3'(4 + r), "region enabled with its depth");
    end

    // refuse base writes to an enabled region with no read in flight
    write_register(10'h010, 32'h0, 1'b1);
    write_register(10'h011, 32'h0, 1'b1);
    read_register(10'h010, 32'hFFFF_FFC0, 1'b0);
    read_register(10'h011, 32'h0000_0050, 1'b0);
    write_register(10'h012, 32'h0000_0107, 1'b1);
    read_register(10'h012, 32'h0000_0104, 1'b0);
    write_register(10'h012, 32'h0000_0104, 1'b0);
    write_register(10'h016, 32'h0000_0002, 1'b1);
    read_register(10'h016, 32'h0000_0005, 1'b0);
    check(!region_enable[1] && region_depth[1] == 3'd5, "a refused depth write may still clear the enable");

    // disable region 2 before its base takes a write
    write_register(10'h018, 32'h0000_1000, 1'b1);
    write_register(10'h01A, 32'h0000_0006, 1'b0);
    read_register(10'h01A, 32'h0000_0006, 1'b0);
    write_register(10'h018, 32'h0000_1000, 1'b0);
    read_register(10'h018, 32'h0000_1000, 1'b0);
    write_register(10'h016, 32'h0000_0101, 1'b0);
    read_register(10'h016, 32'h0000_0101, 1'b0);

    $display("roots");
    for (int w = 0; w < 14; w++) begin
      write_register(REG_ROOT_BASE + 10'(w), 32'h1000_0000 + 32'(w), 1'b0);
    end
    check(root_loaded[0], "root 0 loaded");
    write_register(REG_ROOT_BASE + 10'd3, 32'h0, 1'b1);
    read_register(REG_ROOT_BASE + 10'd3, 32'h1000_0003, 1'b0);
    write_register(REG_ROOT_BASE + 10'd16 + 10'd5, 32'h2000_0005, 1'b0);
    read_register(REG_ROOT_BASE + 10'd16 + 10'd5, 32'h2000_0005, 1'b0);
    write_register(REG_ROOT_BASE + 10'd14, 32'h0, 1'b1);
    write_register(10'h012, 32'h0000_0004, 1'b0);
    write_register(REG_ROOT_BASE + 10'd3, 32'h3000_0003, 1'b0);
    read_register(REG_ROOT_BASE + 10'd3, 32'h3000_0003, 1'b0);

    $display("back-to-back transfers");
    start_acks = ack_count;
    @(posedge reg_clk);
    #1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = REG_RATE;
    reg_wdata = 32'h1111;
    @(posedge reg_clk);
    while (!reg_ack) @(posedge reg_clk);
    #1;
    check(rate == 16'h1111, "first of three transfers");
    reg_wdata = 32'h2222;
    @(posedge reg_clk);
    while (!reg_ack) @(posedge reg_clk);
    #1;
    check(rate == 16'h2222, "second of three transfers");
    reg_we = 1'b0;
    @(posedge reg_clk);
    while (!reg_ack) @(posedge reg_clk);
    check(reg_rdata == 32'h2222 && !reg_err, "third of three transfers reads back");
    #1;
    reg_req = 1'b0;
    repeat (20) @(posedge reg_clk);
    check(ack_count - start_acks == 3, "three acknowledges for three back-to-back transfers");

    $display("no acknowledge while reg_clk is in reset");
    start_acks = ack_count;
    reg_rst_n_pin = 1'b0;
    #1;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = REG_ID;
    #200;
    check(ack_count == start_acks, "request ignored during reset of reg_clk");
    reg_req = 1'b0;
    reg_rst_n_pin = 1'b1;
    @(posedge reg_rst_n);
    read_register(REG_ID, SCRUBBER_ID, 1'b0);

    $display("error answers while clk is in reset");
    rst_n_pin = 1'b0;
    #60;
    write_register(REG_CONTROL, 32'h1, 1'b1);
    read_register(REG_ID, 32'h0, 1'b1);
    rst_n_pin = 1'b1;
    @(posedge core_rst_n_at_reg);
    check(run == 1'b0, "a write answered with an error did nothing");
    read_register(REG_ID, SCRUBBER_ID, 1'b0);

    // each reset alone and both together, at the minimum length, in every cycle of a transfer
    for (int kind = 0; kind < 3; kind++) begin
      $display("reset of %s during a write, swept over the transfer",
               kind == 0 ? "clk" : (kind == 1 ? "reg_clk" : "both clocks"));
      outcome = '{0, 0, 0};
      for (int step = 0; step < 90; step++) begin
        logic [15:0] tag;
        tag = 16'(16'h4000 + kind * 256 + step);
        interrupted_write(kind != 1, kind != 0, 1.0 + 1.7 * step, tag);

        // access in the first reg_clk cycle after the reset ends
        if (kind == 0) begin
          wait (core_rst_n_at_reg);
        end else begin
          wait (reg_rst_n && core_rst_n_at_reg);
        end
        write_register(REG_RATE, {16'd0, ~tag}, 1'b0);
        check(rate == ~tag, "write right after the reset takes effect");
        read_register(REG_RATE, {16'd0, ~tag}, 1'b0);
      end
      $display("  acknowledged %0d, refused with an error %0d, dropped by the requester's reset %0d",
               outcome[0], outcome[1], outcome[2]);
    end
    check(replay_count == 0, "no transfer replayed after a reset");
    check(hang_count == 0, "no request left without acknowledge after a reset of clk");
    check(phantom_count == 0, "no access made up by a reset");

    $display("reset of reg_clk during an error log read that outlasts it");
    log_delay = 60;
    for (int step = 0; step < 8; step++) begin
      arrived.delete();
      fork
        access(1'b0, REG_LOG_BASE + 10'd9, 32'h0, rdata, err, acked);
        begin
          @(posedge reg_clk);
          #(60.0 + 20.3 * step);
          pin_reset(1'b0, 1'b1, 100.0);
        end
      join
      wait (reg_rst_n && core_rst_n_at_reg);
      read_register(REG_ID, SCRUBBER_ID, 1'b0);
      read_register(REG_LOG_BASE + 10'd8, log_word[4][31:0], 1'b0);
      #(600 * clk_half);
      begin
        int slow_reads;
        int others;
        slow_reads = 0;
        others = 0;
        foreach (arrived[i]) begin
          if (arrived[i].address == REG_LOG_BASE + 10'd9) slow_reads++;
          else if (arrived[i].address != REG_ID && arrived[i].address != REG_LOG_BASE + 10'd8) others++;
        end
        check(slow_reads <= 1 && others == 0 && arrived.size() <= 3, "no access made up after the slow read");
      end
    end
    log_delay = 3;

    $display("reset of clk in the first cycles of a new request");
    for (int step = 0; step < 12; step++) begin
      fork
        access(1'b0, REG_ID, 32'h0, rdata, err, acked);
        begin
          @(posedge reg_clk);
          #(1.0 + 1.7 * step);
          pin_reset(1'b1, 1'b0, 100.0);
        end
      join
      check(acked && (err ? rdata == 32'h0 : rdata == SCRUBBER_ID), "read answered once, with data or an error");
      wait (core_rst_n_at_reg);
    end

    check(ack_errors == 0, "acknowledge protocol kept");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("register bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #5ms;
    $error("watchdog expired");
    $finish;
  end

endmodule
