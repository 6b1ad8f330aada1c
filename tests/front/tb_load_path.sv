// Load path smoke bench

`timescale 1ns/1ps

module tb_load_path;

  import its_pkg::*;

  localparam int MAX_NODES = 4681;
  localparam int MAX_BEATS = 4 * MAX_NODES;
  localparam int TIMEOUT = 200000;

  // The verdict registers the result and then the record, so vrd_valid follows
  // result_valid by two cycles.
  localparam int VERDICT_STAGES = 2;

  typedef struct {
    int level;
    int index;
    bit parent_root;
    int parent_entry;
  } node_t;

  typedef struct {
    logic [ADDR_W-1:0] addr;
    int due;
    int level;
    int index;
  } read_t;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // assert the reset with an edge, so that every asynchronous reset acts at once
  initial begin
    #1;
    rst_n = 1'b0;
  end
  int cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // tree image and setup from the generator
  logic [127:0] memory [MAX_BEATS];
  logic [63:0] setup [24];
  string tree_dir;
  int depth;
  logic [ADDR_W-1:0] base;
  int gap_percent;
  int ready_percent;
  int latency_low;
  int latency_span;
  int inject;

  // load path
  logic ar_request;
  logic [ADDR_W-1:0] ar_address;
  logic ar_grant;
  logic [3:0] m_axi_arid;
  logic [ADDR_W-1:0] m_axi_araddr;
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

  logic beat_valid;
  logic [SLOT_W-1:0] beat_slot;
  logic [1:0] beat_number;
  logic [127:0] beat_data;
  logic burst_done;
  logic [SLOT_W-1:0] burst_slot;
  logic [3:0] burst_error;
  logic accept_next_node;
  logic reader_idle;

  logic [SLOT_W-1:0] load_slot;
  slot_info_t load_info;
  logic buffer_read;
  logic [SLOT_W-1:0] buffer_read_slot;
  logic [1:0] buffer_read_beat;
  logic [127:0] buffer_read_data;

  logic root_read;
  logic root_ready;
  logic [1:0] root_region;
  logic [2:0] root_index;
  logic [COUNTER_W-1:0] root_value;
  logic root_write;
  logic [1:0] root_write_region;
  logic [3:0] root_write_word;
  logic [31:0] root_write_data;
  logic [3:0] root_loaded;
  logic [31:0] root_read_data;

  logic walk_access_soon;
  logic walk_write;
  logic [WALK_W-1:0] walk_write_entry;
  logic [1:0] walk_write_beat;
  logic [127:0] walk_write_data;
  logic walk_read;
  logic walk_read_ready;
  logic [WALK_W-1:0] walk_read_entry;
  logic [2:0] walk_read_child;
  logic walk_read_done;
  logic [COUNTER_W-1:0] walk_read_counter;

  logic [N_ENGINES-1:0] load_soon;
  logic [N_ENGINES-1:0] load_valid;
  logic [1:0] load_beat;
  logic [127:0] load_data;
  logic [63:0] load_node_addr;
  logic [COUNTER_W-1:0] load_parent;
  logic [N_ENGINES-1:0] engine_busy;
  logic [N_ENGINES-1:0] engine_done;
  logic [N_ENGINES-1:0] engine_match;
  logic [255:0] key;

  logic result_valid;
  logic [SLOT_W-1:0] result_slot;
  logic result_match;
  logic [3:0] result_error;

  bist_req_t bist;
  logic [3:0][31:0] node_buffer_bist_data;
  logic [6:0][63:0] walk_state_bist_data;

  assign bist = '0;

  its_axi_reader u_axi_reader (
    .clk(clk),
    .rst_n(rst_n),
    .init(1'b0),
    .ar_request(ar_request),
    .ar_address(ar_address),
    .ar_grant(ar_grant),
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
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_number(beat_number),
    .beat_data(beat_data),
    .burst_done(burst_done),
    .burst_slot(burst_slot),
    .burst_error(burst_error),
    .accept_next_node(accept_next_node),
    .idle(reader_idle)
  );

  its_node_buffer u_node_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .write_enable(beat_valid),
    .write_slot(beat_slot),
    .write_beat(beat_number),
    .write_data(beat_data),
    .read_enable(buffer_read),
    .read_slot(buffer_read_slot),
    .read_beat(buffer_read_beat),
    .read_data(buffer_read_data),
    .bist(bist),
    .bist_sel(4'd0),
    .bist_data(node_buffer_bist_data)
  );

  its_dispatch u_dispatch (
    .clk(clk),
    .rst_n(rst_n),
    .init(1'b0),
    .slot_allocated(ar_request & ar_grant),
    .load_slot(load_slot),
    .load_info(load_info),
    .region_base({4{base}}),
    .beat_valid(beat_valid),
    .beat_slot(beat_slot),
    .beat_number(beat_number),
    .burst_done(burst_done),
    .burst_slot(burst_slot),
    .burst_error(burst_error),
    .accept_next_node(accept_next_node),
    .buffer_read(buffer_read),
    .buffer_read_slot(buffer_read_slot),
    .buffer_read_beat(buffer_read_beat),
    .buffer_read_data(buffer_read_data),
    .root_read(root_read),
    .root_ready(root_ready),
    .root_region(root_region),
    .root_index(root_index),
    .root_value(root_value),
    .walk_access_soon(walk_access_soon),
    .walk_write(walk_write),
    .walk_write_entry(walk_write_entry),
    .walk_write_beat(walk_write_beat),
    .walk_write_data(walk_write_data),
    .walk_read(walk_read),
    .walk_read_ready(walk_read_ready),
    .walk_read_entry(walk_read_entry),
    .walk_read_child(walk_read_child),
    .walk_read_done(walk_read_done),
    .walk_read_counter(walk_read_counter),
    .load_soon(load_soon),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_data(load_data),
    .load_node_addr(load_node_addr),
    .load_parent(load_parent),
    .engine_busy(engine_busy),
    .engine_done(engine_done),
    .engine_match(engine_match),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_match(result_match),
    .result_error(result_error)
  );

  its_walk_state u_walk_state (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .bist_active(1'b0),
    .access_soon(walk_access_soon),
    .write_valid(walk_write),
    .write_entry(walk_write_entry),
    .write_beat(walk_write_beat),
    .write_data(walk_write_data),
    .read_valid(walk_read),
    .read_ready(walk_read_ready),
    .read_entry(walk_read_entry),
    .read_child(walk_read_child),
    .read_done(walk_read_done),
    .read_counter(walk_read_counter),
    .bist(bist),
    .bist_sel(7'd0),
    .bist_data(walk_state_bist_data)
  );

  its_root_tmr u_root_tmr (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .root_write(root_write),
    .root_write_region(root_write_region),
    .root_write_word(root_write_word),
    .root_write_data(root_write_data),
    .root_read(1'b0),
    .root_read_region(2'd0),
    .root_read_word(4'd0),
    .root_read_valid(),
    .root_read_data(root_read_data),
    .root_loaded(root_loaded),
    .counter_read(root_read),
    .counter_ready(root_ready),
    .counter_region(root_region),
    .counter_index(root_index),
    .counter_value(root_value),
    .increment(1'b0),
    .increment_region(2'd0),
    .increment_index(3'd0),
    .scrub(1'b0),
    .scrub_region(2'd0),
    .scrub_active(),
    .fix_valid(),
    .fix_region(),
    .fix_mask()
  );

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    its_mac_engine u_mac_engine (
      .clk(clk),
      .rst_n(rst_n),
      .test_enable(1'b0),
      .load_soon(load_soon[e]),
      .load_valid(load_valid[e]),
      .load_beat(load_beat),
      .load_data(load_data),
      .key(key),
      .node_addr(load_node_addr),
      .parent_counter(load_parent),
      .busy(engine_busy[e]),
      .done(engine_done[e]),
      .match(engine_match[e])
    );
  end

  // in-flight table and walk order
  slot_info_t info [N_SLOTS];
  int slot_level [N_SLOTS];
  int slot_index [N_SLOTS];
  node_t pending [$];
  int free_entries [$];
  int children_left [N_WALK];
  int inflight = 0;
  int issue_slot = 0;
  int expect_slot = 0;

  assign load_info = info[load_slot];

  // checks and figures
  int results = 0;
  int expected_results;
  int errors = 0;
  int last_beat_cycle [$];
  int latency_max = 0;
  int latency_min = 1000;
  int first_result_cycle = 0;
  int last_result_cycle = 0;

  // count the walk-state collisions that the holding register covers
  int displaced_count = 0;
  int blocked_count = 0;

  always @(posedge clk) begin
    if (u_walk_state.displaced) begin
      displaced_count++;
    end
    if (walk_read && !walk_read_ready) begin
      blocked_count++;
    end
  end

  function automatic int node_number(int level, int index);
    return ((8 ** level) - 8) / 7 + index;
  endfunction

  // Inject one fault of each kind at level 2: a bus error response, a short
  // burst, a long burst, a changed counter, a wrong read ID and a burst of
  // one beat.
  function automatic int fault_of(int level, int index);
    if (inject == 0 || level != 2) begin
      return 0;
    end
    case (index)
      5: return 1;
      9: return 2;
      13: return 3;
      17: return 4;
      21: return 5;
      25: return 6;
      default: return 0;
    endcase
  endfunction

  function automatic logic [3:0] error_of(int fault);
    case (fault)
      1: return 4'b0010;
      2: return 4'b0100;
      3: return 4'b0100;
      5: return 4'b1000;
      6: return 4'b0100;
      default: return 4'b0000;
    endcase
  endfunction

  // issue reads in the walk order and follow the results
  always @(posedge clk) begin
    if (rst_n) begin
      if (ar_request && ar_grant) begin
        node_t node;
        node = pending.pop_front();
        info[issue_slot].id.region <= 2'd0;
        info[issue_slot].id.level <= 3'(node.level);
        info[issue_slot].id.index <= INDEX_W'(node.index);
        info[issue_slot].parent_root <= node.parent_root;
        info[issue_slot].parent_entry <= WALK_W'(node.parent_entry);
        info[issue_slot].child <= 3'(node.index % 8);
        if (node.level < depth) begin
          info[issue_slot].has_entry <= 1'b1;
          info[issue_slot].own_entry <= WALK_W'(free_entries.pop_front());
        end else begin
          info[issue_slot].has_entry <= 1'b0;
          info[issue_slot].own_entry <= '0;
        end
        slot_level[issue_slot] <= node.level;
        slot_index[issue_slot] <= node.index;
        issue_slot <= (issue_slot + 1) % N_SLOTS;
        inflight <= inflight + 1 - (result_valid ? 1 : 0);
      end else if (result_valid) begin
        inflight <= inflight - 1;
      end

      if (result_valid) begin
        int level;
        int index;
        int fault;
        int latency;
        bit passed;
        level = slot_level[result_slot];
        index = slot_index[result_slot];
        fault = fault_of(level, index);
        latency = cycle + VERDICT_STAGES - last_beat_cycle.pop_front();
        if (latency > latency_max) begin
          latency_max = latency;
        end
        if (latency < latency_min) begin
          latency_min = latency;
        end
        if (result_slot != SLOT_W'(expect_slot)) begin
          errors++;
          $display("ERROR result for slot %0d, expected slot %0d", result_slot, expect_slot);
        end
        if (result_error != error_of(fault)) begin
          errors++;
          $display("ERROR node (%0d, %0d) errors %b, expected %b", level, index, result_error, error_of(fault));
        end
        if ((fault == 0 || fault == 1 || fault == 3 || fault == 5) && !result_match) begin
          errors++;
          $display("ERROR node (%0d, %0d) tag mismatch", level, index);
        end
        if (fault == 4 && result_match) begin
          errors++;
          $display("ERROR changed node (%0d, %0d) matched", level, index);
        end
        passed = result_match && result_error == 4'd0;
        if (info[result_slot].has_entry) begin
          if (passed) begin
            children_left[info[result_slot].own_entry] = 8;
            for (int j = 0; j < 8; j++) begin
              pending.push_back('{level + 1, 8 * index + j, 1'b0, int'(info[result_slot].own_entry)});
            end
          end else begin
            free_entries.push_back(int'(info[result_slot].own_entry));
          end
        end
        if (!info[result_slot].parent_root) begin
          children_left[info[result_slot].parent_entry]--;
          if (children_left[info[result_slot].parent_entry] == 0) begin
            free_entries.push_back(int'(info[result_slot].parent_entry));
          end
        end
        if (results == 0) begin
          first_result_cycle = cycle;
        end
        last_result_cycle = cycle;
        results++;
        expect_slot = (expect_slot + 1) % N_SLOTS;
      end
    end
  end

  always @(negedge clk) begin
    ar_request <= rst_n && pending.size() != 0 && inflight < N_SLOTS && free_entries.size() != 0;
    if (pending.size() != 0) begin
      ar_address <= base + ADDR_W'(64 * node_number(pending[0].level, pending[0].index));
    end
  end

  // memory: in-order bursts after a random latency, with random gaps
  read_t reads [$];
  int beat_sent = 0;
  int beat_total = 4;
  int fault_now = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        read_t read;
        int number;
        read.addr = m_axi_araddr;
        read.due = cycle + latency_low + ($urandom % (latency_span + 1));
        number = int'((m_axi_araddr - base) / 64);
        read.level = 1;
        while (number >= node_number(read.level + 1, 0)) begin
          read.level++;
        end
        read.index = number - node_number(read.level, 0);
        if (m_axi_arlen != 8'd3 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1 || m_axi_arid != 4'd0) begin
          errors++;
          $display("ERROR address channel fields");
        end
        reads.push_back(read);
      end
      m_axi_arready <= ($urandom % 100) < ready_percent;

      if (m_axi_rvalid && m_axi_rready) begin
        if (beat_sent == 3 || (m_axi_rlast && beat_sent < 3)) begin
          last_beat_cycle.push_back(cycle);
        end
        if (m_axi_rlast) begin
          void'(reads.pop_front());
          beat_sent = 0;
        end else begin
          beat_sent++;
        end
      end

      if (m_axi_rvalid && !m_axi_rready) begin
        m_axi_rvalid <= 1'b1;
      end else if (reads.size() != 0 && reads[0].due <= cycle && ($urandom % 100) >= gap_percent) begin
        int number;
        number = int'((reads[0].addr - base) / 16);
        fault_now = fault_of(reads[0].level, reads[0].index);
        beat_total = (fault_now == 2) ? 3 : ((fault_now == 3) ? 6 : ((fault_now == 6) ? 1 : 4));
        m_axi_rvalid <= 1'b1;
        m_axi_rdata <= (beat_sent < 4) ? memory[number + beat_sent] : {4{$urandom}};
        if (fault_now == 4 && beat_sent == 0) begin
          m_axi_rdata <= memory[number] ^ 128'h100;
        end
        m_axi_rresp <= (fault_now == 1 && beat_sent == 1) ? 2'd2 : 2'd0;
        m_axi_rid <= (fault_now == 5 && beat_sent == 0) ? 4'd1 : 4'd0;
        m_axi_rlast <= beat_sent == beat_total - 1;
      end else begin
        m_axi_rvalid <= 1'b0;
      end
    end
  end

  // load the roots, then walk the region
  initial begin
    if (!$value$plusargs("tree=%s", tree_dir)) begin
      tree_dir = "build/front/smoke";
    end
    if (!$value$plusargs("gap=%d", gap_percent)) begin
      gap_percent = 20;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 70;
    end
    if (!$value$plusargs("latency=%d", latency_low)) begin
      latency_low = 10;
    end
    if (!$value$plusargs("span=%d", latency_span)) begin
      latency_span = 50;
    end
    if (!$value$plusargs("inject=%d", inject)) begin
      inject = 1;
    end
    $readmemh({tree_dir, "/tree.hex"}, memory);
    $readmemh({tree_dir, "/setup.hex"}, setup);
    for (int w = 0; w < 8; w++) begin
      key[32 * w +: 32] = setup[w][31:0];
    end
    base = setup[22][ADDR_W-1:0];
    depth = int'(setup[23]);
    expected_results = 0;
    for (int level = 1; level <= depth; level++) begin
      expected_results += 8 ** level;
    end
    if (inject != 0 && depth >= 3) begin
      expected_results -= 6 * 8 * ((8 ** (depth - 2)) - 1) / 7;
    end
    $display("walk a tree of depth %0d, %0d nodes expected, gaps %0d%%, latency %0d..%0d",
             depth, expected_results, gap_percent, latency_low, latency_low + latency_span);

    for (int e = 0; e < N_WALK; e++) begin
      free_entries.push_back(e);
    end
    root_write = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Write the root words a few cycles apart, as the register port does, and
    // change them at the falling edge so that each write is seen at exactly one rising edge.
    for (int w = 0; w < 14; w++) begin
      @(negedge clk);
      root_write = 1'b1;
      root_write_region = 2'd0;
      root_write_word = 4'(w);
      root_write_data = setup[8 + w][31:0];
      @(negedge clk);
      root_write = 1'b0;
      repeat (3) @(posedge clk);
    end
    repeat (3) @(posedge clk);
    if (root_loaded != 4'b0001) begin
      errors++;
      $display("ERROR root loaded %b", root_loaded);
    end
    $display("roots loaded, start the walk");

    for (int j = 0; j < 8; j++) begin
      pending.push_back('{1, j, 1'b1, 0});
    end
    while (results < expected_results && cycle < TIMEOUT) begin
      @(posedge clk);
      if (results % 100 == 0 && result_valid) begin
        $display("%0d results at cycle %0d", results, cycle);
      end
    end
    repeat (50) @(posedge clk);

    if (results != expected_results) begin
      errors++;
      $display("ERROR %0d results, expected %0d", results, expected_results);
    end
    $display("FIGURE verdict_latency %0d (smallest %0d, counted to vrd_valid)", latency_max, latency_min);
    $display("walk-state beats held %0d, parent reads held back %0d", displaced_count, blocked_count);
    $display("FIGURE node_cycles %0.2f", real'(last_result_cycle - first_result_cycle) / real'(results - 1));
    if (latency_max > 36) begin
      errors++;
      $display("ERROR verdict latency above 36");
    end
    if (errors == 0) begin
      $display("PASS load path: %0d results", results);
    end else begin
      $display("FAIL load path: %0d errors", errors);
    end
    $finish;
  end

endmodule
