// Scrubber smoke bench

`timescale 1ns/1ps

module tb_smoke;

  import its_pkg::*;
  import its_tb_pkg::*;

  localparam int MAX_NODES = 4681;
  localparam int MAX_BEATS = 4 * MAX_NODES;
  localparam int TIMEOUT = 100000;

  typedef struct {
    logic [39:0] addr;
    int due;
  } read_t;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;
  int cycle = 0;

  always #4 clk = ~clk;
  always #10 reg_clk = ~reg_clk;
  always #50 tck = ~tck;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [3:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic ntc_valid;
  logic ntc_ready;
  logic [47:0] ntc_data;
  logic vrd_valid;
  logic [63:0] vrd_data;
  logic key_req;
  logic key_valid;
  logic [2:0] key_addr;
  logic [31:0] key_data;
  logic reg_req;
  logic reg_we;
  logic [9:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_err;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic [16:0] scan_out;

  its_scrubber u_scrubber (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .ntc_valid(ntc_valid),
    .ntc_ready(ntc_ready),
    .ntc_data(ntc_data),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .key_req(key_req),
    .key_valid(key_valid),
    .key_addr(key_addr),
    .key_data(key_data),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_err(reg_err),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'd0),
    .scan_out(scan_out)
  );

  // tree image and setup from the generator
  logic [127:0] memory [MAX_BEATS];
  logic [63:0] setup [24];
  string tree_dir;
  int depth;
  logic [39:0] base;
  int node_total;
  int tamper_index;
  int fix_copy;
  int notice_total;
  int run_bist;
  int walk_pass = 0;
  logic [47:0] bad_notice = {2'd2, 46'd0};
  int errors = 0;

  function automatic int node_number(int level, int index);
    return ((8 ** level) - 8) / 7 + index;
  endfunction

  // fuse bank: send the key words while they are requested
  int key_word = 0;

  always @(posedge clk) begin
    key_valid <= 1'b0;
    if (key_req && key_word < 8) begin
      key_valid <= 1'b1;
      key_addr <= 3'(7 - key_word);
      key_data <= setup[7 - key_word][31:0];
      key_word <= key_word + 1;
    end
  end

  // memory: in-order bursts after a random latency, with random gaps
  read_t reads [$];
  int beat_sent = 0;
  int last_beat [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      reads.delete();
      beat_sent = 0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_t read;
        read.addr = m_axi_araddr;
        read.due = cycle + 10 + ($urandom % 40);
        if (m_axi_araddr < base || m_axi_araddr >= base + 40'(64 * node_total) || m_axi_araddr[5:0] != 6'd0) begin
          errors++;
          $display("ERROR read of %h outside the tree", m_axi_araddr);
        end
        reads.push_back(read);
      end
      m_axi_arready <= ($urandom % 100) < 80;

      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rlast) begin
          last_beat.push_back(cycle);
          void'(reads.pop_front());
          beat_sent = 0;
        end else begin
          beat_sent++;
        end
      end

      if (m_axi_rvalid && !m_axi_rready) begin
        m_axi_rvalid <= 1'b1;
      end else if (reads.size() != 0 && reads[0].due <= cycle && ($urandom % 100) >= 15) begin
        int number;
        number = int'((reads[0].addr - base) / 16);
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= memory[number + beat_sent];
        m_axi_rresp <= 2'd0;
        m_axi_rid <= 4'd0;
        m_axi_rlast <= beat_sent == 3;
      end else begin
        m_axi_rvalid <= 1'b0;
      end
    end
  end

  // records
  int node_records = 0;
  int pass_records = 0;
  int fail_records = 0;
  int stale_records = 0;
  int fix_records = 0;
  int drop_records = 0;
  int rewalk_records = 0;
  int other_records = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int first_record_cycle = 0;
  int last_record_cycle = 0;
  bit seen [MAX_NODES];
  bit seen_main [MAX_NODES];
  int root_index;
  bit root_sent = 1'b0;
  int root_records = 0;
  int root_passes = 0;
  logic [447:0] root_value;
  int first_pass_nodes = 0;

  always @(posedge clk) begin
    if (vrd_valid) begin
      logic [3:0] code;
      int level;
      int index;
      code = vrd_data[63:60];
      level = int'(vrd_data[57:55]);
      index = int'(vrd_data[54:34]);
      if (code <= 4'd3) begin
        int latency;
        latency = cycle - last_beat.pop_front();
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (node_records == 0) begin
          first_record_cycle = cycle;
        end
        last_record_cycle = cycle;
        node_records++;
        if (vrd_data[59:58] != 2'd0 || level < 1 || level > depth || index >= 8 ** level) begin
          errors++;
          $display("ERROR record %h names no node of the tree", vrd_data);
        end else if (vrd_data[31:16] == 16'(walk_pass)) begin
          // A rewalk can fetch a node again, the main walk only once a pass.
          if (vrd_data[33]) begin
            rewalk_records++;
          end else if (seen_main[node_number(level, index)]) begin
            errors++;
            $display("ERROR node (%0d, %0d) reported twice in the first pass", level, index);
          end else begin
            seen_main[node_number(level, index)] = 1'b1;
          end
          if (!seen[node_number(level, index)]) begin
            seen[node_number(level, index)] = 1'b1;
            first_pass_nodes++;
          end
        end else if (vrd_data[33]) begin
          rewalk_records++;
        end
        if (root_sent && level == 1 && index == root_index) begin
          root_records++;
          if (code == CODE_PASS) begin
            root_passes++;
          end
        end
        if (code == CODE_PASS) begin
          pass_records++;
          if (level == 2 && index == tamper_index) begin
            errors++;
            $display("ERROR changed node (2, %0d) passed", index);
          end
        end else if (code == CODE_FAIL && level == 2 && index == tamper_index) begin
          fail_records++;
        end else if (code == CODE_STALE && level == 2 && index == tamper_index && notice_total != 0) begin
          stale_records++;
        end else if (code == CODE_STALE && level == 1 && index == root_index && root_sent) begin
          stale_records++;
        end else begin
          errors++;
          $display("ERROR record %h for node (%0d, %0d)", vrd_data, level, index);
        end
      end else if (code == CODE_ROOT_FIX) begin
        fix_records++;
        if (vrd_data[2:0] != 3'(1 << fix_copy) || fix_copy < 0) begin
          errors++;
          $display("ERROR root fix record %h", vrd_data);
        end
      end else if (code == CODE_NOTICE_DROP && vrd_data[47:0] == bad_notice && vrd_data[59:48] == 12'd0) begin
        drop_records++;
      end else begin
        other_records++;
        errors++;
        $display("ERROR record %h", vrd_data);
      end
    end
  end

  // register port transfers
  task automatic reg_access(input bit write, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output logic error);
    @(posedge reg_clk);
    reg_req <= 1'b1;
    reg_we <= write;
    reg_addr <= address;
    reg_wdata <= data;
    @(posedge reg_clk);
    while (!reg_ack) begin
      @(posedge reg_clk);
    end
    read_value = reg_rdata;
    error = reg_err;
    reg_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    logic [31:0] value;
    logic error;
    reg_access(1'b1, address, data, value, error);
    if (error) begin
      errors++;
      $display("ERROR write of %h to %h refused", data, address);
    end
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] value);
    logic error;
    reg_access(1'b0, address, 32'd0, value, error);
    if (error) begin
      errors++;
      $display("ERROR read of %h refused", address);
    end
  endtask

  task automatic expect_reg(input logic [9:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    $display("%s = %h", name, value);
    if (value !== expected) begin
      errors++;
      $display("ERROR %s is %h, expected %h", name, value, expected);
    end
  endtask

  // counter cache: node notices for random nodes of the tree, and one invalid
  // notice in the middle, while the first pass runs
  int notices_sent = 0;
  bit notice_port_busy = 1'b0;

  // take the notice port, one sender at a time
  task automatic claim_notice_port();
    while (notice_port_busy) begin
      @(posedge clk);
    end
    notice_port_busy = 1'b1;
  endtask

  task automatic send_notices();
    for (int n = 0; n < notice_total; n++) begin
      int level;
      level = 1 + ($urandom % depth);
      repeat (5 + ($urandom % 30)) @(posedge clk);
      claim_notice_port();
      ntc_valid <= 1'b1;
      if (n == notice_total / 2) begin
        ntc_data <= bad_notice;
      end else begin
        ntc_data <= {2'd0, 2'd0, 3'(level), 21'($urandom % (8 ** level)), 20'd0};
      end
      @(posedge clk);
      while (!ntc_ready) begin
        @(posedge clk);
      end
      ntc_valid <= 1'b0;
      notice_port_busy = 1'b0;
      notices_sent++;
    end
  endtask

  // Act as the counter cache for one root counter: increment it, rewrite
  // level-1 node j under the new value, and only then send the root notice.
  task automatic send_root_notice();
    logic [255:0] key;
    logic [511:0] image;
    logic [39:0] address;
    int number;
    if (root_index < 0) begin
      return;
    end
    while (node_records < 20) begin
      @(posedge clk);
    end
    for (int w = 0; w < 8; w++) begin
      key[32 * w +: 32] = setup[w][31:0];
    end
    root_value[56 * root_index +: 56] = root_value[56 * root_index +: 56] + 56'd1;
    number = node_number(1, root_index);
    address = base + 40'(64 * number);
    for (int b = 0; b < 4; b++) begin
      image[128 * b +: 128] = memory[4 * number + b];
    end
    image = node_image(key, address, root_value[56 * root_index +: 56], image[447:0]);
    for (int b = 0; b < 4; b++) begin
      memory[4 * number + b] = image[128 * b +: 128];
    end
    $display("increment root counter %0d and rewrite node (1, %0d)", root_index, root_index);
    claim_notice_port();
    @(posedge clk);
    ntc_valid <= 1'b1;
    ntc_data <= {2'd1, 2'd0, 3'd0, 21'(root_index), 20'd0};
    @(posedge clk);
    while (!ntc_ready) begin
      @(posedge clk);
    end
    ntc_valid <= 1'b0;
    notice_port_busy = 1'b0;
    root_sent = 1'b1;
  endtask

  // JTAG steps, TDO taken at the rising edge after the falling edge that drives it
  task automatic jtag_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic jtag_shift(input bit instruction, input int width, input logic [31:0] data_in,
                            output logic [31:0] data_out);
    bit out;
    data_out = '0;
    jtag_step(1'b1, 1'b0, out);
    if (instruction) begin
      jtag_step(1'b1, 1'b0, out);
    end
    jtag_step(1'b0, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
    for (int b = 0; b < width; b++) begin
      jtag_step(b == width - 1, data_in[b], out);
      data_out[b] = out;
    end
    jtag_step(1'b1, 1'b0, out);
    jtag_step(1'b0, 1'b0, out);
  endtask

  // walk a pass and wait until every node of it has a record
  task automatic walk_one_pass(input int expected_nodes);
    first_pass_nodes = 0;
    for (int n = 0; n < MAX_NODES; n++) begin
      seen[n] = 1'b0;
      seen_main[n] = 1'b0;
    end
    reg_write(REG_CONTROL, 32'd1);
    while (first_pass_nodes < expected_nodes && cycle < TIMEOUT) begin
      @(posedge clk);
    end
    reg_write(REG_CONTROL, 32'd0);
    wait (u_scrubber.inflight_empty == 1'b1);
    repeat (40) @(posedge clk);
    if (first_pass_nodes != expected_nodes) begin
      errors++;
      $display("ERROR %0d nodes in pass %0d, expected %0d", first_pass_nodes, walk_pass, expected_nodes);
    end
  endtask

  // reset, load the roots, walk one pass, stop and read the counters
  initial begin
    logic [31:0] value;
    int expected_nodes;

    if (!$value$plusargs("tree=%s", tree_dir)) begin
      tree_dir = "build/front/smoke/tree";
    end
    if (!$value$plusargs("tamper=%d", tamper_index)) begin
      tamper_index = -1;
    end
    if (!$value$plusargs("fix=%d", fix_copy)) begin
      fix_copy = -1;
    end
    if (!$value$plusargs("notices=%d", notice_total)) begin
      notice_total = 0;
    end
    if (!$value$plusargs("bist=%d", run_bist)) begin
      run_bist = 0;
    end
    if (!$value$plusargs("root=%d", root_index)) begin
      root_index = -1;
    end
    $readmemh({tree_dir, "/tree.hex"}, memory);
    $readmemh({tree_dir, "/setup.hex"}, setup);
    base = setup[22][39:0];
    depth = int'(setup[23]);
    node_total = node_number(depth + 1, 0);
    expected_nodes = node_total;
    if (tamper_index >= 0) begin
      memory[4 * node_number(2, tamper_index)] ^= 128'h1;
      expected_nodes -= 8 * ((8 ** (depth - 2)) - 1) / 7;
    end
    $display("walk region 0 of depth %0d at %h, %0d nodes in the first pass", depth, base, expected_nodes);

    // assert the resets with an edge, so that every asynchronous reset acts at once
    reg_req = 1'b0;
    ntc_valid = 1'b0;
    ntc_data = '0;
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #200;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;

    $display("read the identification");
    expect_reg(REG_ID, SCRUBBER_ID, "ID");
    expect_reg(REG_CONFIG, {12'd0, 9'(N_WALK), 7'(N_SLOTS), 4'(N_ENGINES)}, "CONFIG");

    $display("load the root and the region");
    for (int w = 0; w < 14; w++) begin
      reg_write(REG_ROOT_BASE + 10'(w), setup[8 + w][31:0]);
    end
    reg_write(REG_REGION_BASE, base[31:0]);
    reg_write(REG_REGION_BASE + 10'd1, {24'd0, base[39:32]});
    reg_write(REG_REGION_BASE + 10'd2, 32'h100 | 32'(depth));
    for (int w = 0; w < 14; w++) begin
      expect_reg(REG_ROOT_BASE + 10'(w), setup[8 + w][31:0], $sformatf("ROOT(0, %0d)", w));
    end

    wait (u_scrubber.tables_busy == 1'b0);
    expect_reg(REG_STATUS, 32'h0000_0103, "STATUS before the walk");

    // flip one bit of one root copy, as a particle would
    if (fix_copy >= 0) begin
      $display("upset root copy %0d", fix_copy);
      @(negedge clk);
      case (fix_copy)
        0: u_scrubber.u_root_tmr.g_copy[0].g_region[0].root_q[100] = ~u_scrubber.u_root_tmr.g_copy[0].g_region[0].root_q[100];
        1: u_scrubber.u_root_tmr.g_copy[1].g_region[0].root_q[100] = ~u_scrubber.u_root_tmr.g_copy[1].g_region[0].root_q[100];
        default: u_scrubber.u_root_tmr.g_copy[2].g_region[0].root_q[100] = ~u_scrubber.u_root_tmr.g_copy[2].g_region[0].root_q[100];
      endcase
    end

    $display("run the walk");
    for (int w = 0; w < 14; w++) begin
      root_value[32 * w +: 32] = setup[8 + w][31:0];
    end
    fork
      walk_one_pass(expected_nodes);
      send_notices();
      send_root_notice();
    join
    if (root_index >= 0) begin
      // walk on until the node is read under its new root counter
      if (root_passes == 0) begin
        reg_write(REG_CONTROL, 32'd1);
        while (root_passes == 0 && cycle < TIMEOUT) begin
          @(posedge clk);
        end
        reg_write(REG_CONTROL, 32'd0);
        wait (u_scrubber.inflight_empty == 1'b1);
        repeat (40) @(posedge clk);
      end
      $display("node (1, %0d) got %0d records after the root notice, %0d PASS", root_index, root_records, root_passes);
      if (root_passes == 0) begin
        errors++;
        $display("ERROR node (1, %0d) never passed under the new root counter", root_index);
      end
      for (int w = 0; w < 14; w++) begin
        expect_reg(REG_ROOT_BASE + 10'(w), root_value[32 * w +: 32], $sformatf("ROOT(0, %0d)", w));
      end
    end
    if (notice_total != 0) begin
      expect_reg(REG_NOTICE_COUNT, 32'(notice_total + (root_index >= 0 ? 1 : 0)), "NOTICE_COUNT");
      if (drop_records != 1) begin
        errors++;
        $display("ERROR %0d NOTICE_DROP records, expected 1", drop_records);
      end
    end

    $display("read the counters");
    reg_read(REG_PASS_COUNT, value);
    $display("PASS_COUNT = %0d", value);
    if (value < 32'd1) begin
      errors++;
      $display("ERROR no pass completed");
    end
    expect_reg(REG_NODE_COUNT, 32'(node_records), "NODE_COUNT");
    expect_reg(REG_FAIL_COUNT, 32'(fail_records), "FAIL_COUNT");
    expect_reg(REG_STALE_COUNT, 32'(stale_records), "STALE_COUNT");
    expect_reg(REG_BUS_ERROR_COUNT, 32'd0, "BUS_ERROR_COUNT");
    // find each expected record in the error log
    begin
      int held;
      bit found_fail;
      bit found_fix;
      bit found_drop;
      logic [31:0] high;
      logic [31:0] low;
      held = fail_records + stale_records + fix_records + drop_records;
      expect_reg(REG_LOG_STATUS, {18'd0, 6'(held), 1'b0, 7'(held)}, "LOG_STATUS");
      found_fail = 1'b0;
      found_fix = 1'b0;
      found_drop = 1'b0;
      for (int k = 0; k < held; k++) begin
        reg_read(REG_LOG_BASE + 10'(2 * k), low);
        reg_read(REG_LOG_BASE + 10'(2 * k + 1), high);
        $display("LOG(%0d) = %h_%h", k, high, low);
        found_fail |= high[31:2] == {CODE_FAIL, 2'd0, 3'd2, 21'(tamper_index)}
                   || high[31:2] == {CODE_STALE, 2'd0, 3'd2, 21'(tamper_index)};
        found_fix |= high == {CODE_ROOT_FIX, 28'd0} && low[2:0] == 3'(1 << fix_copy);
        found_drop |= {high, low} == {CODE_NOTICE_DROP, 12'd0, bad_notice};
      end
      if ((tamper_index >= 0) != found_fail || (fix_copy >= 0) != found_fix || (notice_total != 0) != found_drop) begin
        errors++;
        $display("ERROR error log holds FAIL %0d, ROOT_FIX %0d, NOTICE_DROP %0d", found_fail, found_fix, found_drop);
      end
    end

    if (run_bist != 0) begin
      logic [31:0] status;
      bit out;
      $display("read the IDCODE and start memory BIST through the TAP");
      jtag_step(1'b0, 1'b0, out);
      jtag_shift(1'b0, 32, 32'd0, status);
      $display("IDCODE = %h", status);
      if (status != TAP_IDCODE) begin
        errors++;
        $display("ERROR IDCODE %h", status);
      end
      jtag_shift(1'b1, 4, 32'h8, status);
      jtag_shift(1'b0, 1, 32'h1, status);
      jtag_shift(1'b1, 4, 32'h9, status);
      do begin
        #5000;
        jtag_shift(1'b0, 18, 32'd0, status);
      end while (!status[0] && cycle < TIMEOUT);
      $display("MBIST_STATUS = %h", status[17:0]);
      if (status[2:0] != 3'b001 || status[17:3] != 15'd0) begin
        errors++;
        $display("ERROR memory BIST status %h", status[17:0]);
      end
      wait (u_scrubber.tables_busy == 1'b0);
      expect_reg(REG_LOG_STATUS, 32'd0, "LOG_STATUS after BIST");
      reg_read(REG_PASS_COUNT, status);
      walk_pass = int'(status);
      $display("walk pass %0d after BIST", walk_pass);
      walk_one_pass(expected_nodes);
    end
    if (tamper_index >= 0 && fail_records + stale_records == 0) begin
      errors++;
      $display("ERROR the changed node got no FAIL");
    end
    if (fix_copy >= 0 && fix_records == 0) begin
      errors++;
      $display("ERROR the upset root copy gave no ROOT_FIX");
    end
    if (latency_max > 36) begin
      errors++;
      $display("ERROR verdict latency above 36");
    end
    $display("%0d node records, %0d PASS, %0d FAIL, %0d STALE, %0d ROOT_FIX, %0d NOTICE_DROP, %0d from rewalks",
             node_records, pass_records, fail_records, stale_records, fix_records, drop_records, rewalk_records);
    $display("FIGURE verdict_latency %0d (smallest %0d)", latency_max, latency_min);
    $display("FIGURE node_cycles %0.2f", real'(last_record_cycle - first_record_cycle) / real'(node_records - 1));
    if (errors == 0) begin
      $display("PASS smoke");
    end else begin
      $display("FAIL smoke: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(8 * TIMEOUT * 2);
    $display("FAIL smoke: time-out");
    $finish;
  end

endmodule
