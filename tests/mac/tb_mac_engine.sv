// MAC engine unit testbench

module tb_mac_engine;

  localparam int RECORD_WORDS = 40;
  localparam int MAX_CASES = 64;
  localparam int MAX_NODES = MAX_CASES + 4;
  localparam int MAX_EDGES = 4096;
  localparam int ROUNDS = 24;
  localparam int OCCUPANCY = 28;
  localparam int RESET_CYCLES = 3;

  // record fields
  localparam int FIELD_FLAGS = 0;
  localparam int FIELD_KEY = 1;
  localparam int FIELD_ADDRESS = 5;
  localparam int FIELD_PARENT = 6;
  localparam int FIELD_NODE = 7;
  localparam int FIELD_STATE = 15;

  logic [63:0] vectors [1 + RECORD_WORDS * MAX_CASES];
  string vector_path;
  int case_count;

  logic clk;
  logic rst_n;
  logic test_enable;
  logic load_soon;
  logic load_valid;
  logic [1:0] load_beat;
  logic [127:0] load_data;
  logic [255:0] key;
  logic [63:0] node_addr;
  logic [55:0] parent_counter;
  logic busy;
  logic done;
  logic match;

  its_mac_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .clear(1'b0),
    .load_soon(load_soon),
    .load_valid(load_valid),
    .load_beat(load_beat),
    .load_data(load_data),
    .key(key),
    .node_addr(node_addr),
    .parent_counter(parent_counter),
    .busy(busy),
    .done(done),
    .match(match)
  );

  // schedule, indexed by clock edge
  int node_count;
  int node_case [MAX_NODES];
  bit node_aborted [MAX_NODES];
  int node_first_edge [MAX_NODES];
  int node_done_cycle [MAX_NODES];
  int node_seen_done [MAX_NODES];
  int node_errors [MAX_NODES];
  bit node_gapless [MAX_NODES];

  int drive_node [MAX_EDGES];
  int drive_beat [MAX_EDGES];
  bit drive_soon [MAX_EDGES];
  bit drive_test [MAX_EDGES];
  bit drive_reset [MAX_EDGES];
  int expect_done_node [MAX_EDGES];
  bit expect_busy [MAX_EDGES];
  bit expect_gated [MAX_EDGES];
  int cycle_node [MAX_EDGES];
  int last_edge;

  int gated_edges;
  int other_errors;

  function automatic logic [63:0] word(int case_number, int field);
    return vectors[1 + RECORD_WORDS * case_number + field];
  endfunction

  function automatic logic [127:0] beat_data(int case_number, int beat);
    return {word(case_number, FIELD_NODE + 2 * beat + 1), word(case_number, FIELD_NODE + 2 * beat)};
  endfunction

  function automatic logic [255:0] key_value(int case_number);
    return {word(case_number, FIELD_KEY + 3), word(case_number, FIELD_KEY + 2),
            word(case_number, FIELD_KEY + 1), word(case_number, FIELD_KEY)};
  endfunction

  // add one node load to the schedule and return the next free edge
  function automatic int schedule_node(int case_number, int first_edge, int gap0, int gap1, int gap2,
                                       int abort_after, int idle);
    int beat_edge [4];
    int node;
    int last;
    node = node_count;
    node_count++;
    node_case[node] = case_number;
    node_first_edge[node] = first_edge;
    node_gapless[node] = gap0 == 0 && gap1 == 0 && gap2 == 0;
    node_aborted[node] = abort_after >= 0;
    beat_edge[0] = first_edge;
    beat_edge[1] = beat_edge[0] + 1 + gap0;
    beat_edge[2] = beat_edge[1] + 1 + gap1;
    beat_edge[3] = beat_edge[2] + 1 + gap2;
    drive_soon[first_edge - 1] = 1'b1;

    // abort_after is the edge, counted from beat 0, whose next cycle asserts the reset
    if (abort_after >= 0) begin
      last = first_edge + abort_after;
      for (int b = 0; b < 4; b++) begin
        if (beat_edge[b] <= last) begin
          drive_node[beat_edge[b]] = node;
          drive_beat[beat_edge[b]] = b;
        end
      end
      for (int e = first_edge; e <= last; e++) begin
        expect_busy[e] = 1'b1;
        expect_gated[e] = 1'b1;
        cycle_node[e] = node;
      end
      for (int e = last + 1; e <= last + RESET_CYCLES; e++) begin
        drive_reset[e] = 1'b1;
        cycle_node[e] = node;
      end
      node_done_cycle[node] = -1;
      // raise load_soon in the first cycle after the reset
      return last + RESET_CYCLES + 2;
    end

    for (int b = 0; b < 4; b++) begin
      drive_node[beat_edge[b]] = node;
      drive_beat[beat_edge[b]] = b;
    end
    node_done_cycle[node] = beat_edge[3] + ROUNDS;
    expect_done_node[beat_edge[3] + ROUNDS] = node;
    for (int e = first_edge; e <= beat_edge[3] + ROUNDS; e++) begin
      expect_busy[e] = 1'b1;
      cycle_node[e] = node;
    end
    for (int e = first_edge; e <= beat_edge[3] + ROUNDS + 1; e++) begin
      expect_gated[e] = 1'b1;
    end
    return beat_edge[3] + ROUNDS + 1 + idle;
  endfunction

  // build the schedule from the case number
  task automatic build_schedule();
    int next_edge;
    int gap [3];
    int idle;
    for (int e = 0; e < MAX_EDGES; e++) begin
      drive_node[e] = -1;
      drive_beat[e] = 0;
      drive_soon[e] = 1'b0;
      drive_test[e] = 1'b0;
      drive_reset[e] = 1'b0;
      expect_done_node[e] = -1;
      expect_busy[e] = 1'b0;
      expect_gated[e] = 1'b0;
      cycle_node[e] = -1;
    end
    node_count = 0;
    next_edge = 6;
    for (int c = 0; c < case_count; c++) begin
      gap[0] = 0;
      gap[1] = 0;
      gap[2] = 0;
      idle = 0;
      if (c % 7 == 3) begin
        gap[0] = 1;
        gap[2] = 2;
      end
      if (c % 7 == 5) begin
        gap[1] = 3;
      end
      if (c % 11 == 9) begin
        gap[0] = 2;
        gap[1] = 2;
        gap[2] = 2;
      end
      if (c % 6 == 2) begin
        idle = 1;
      end
      if (c % 9 == 4) begin
        idle = 5;
      end

      // open the clock by test enable while the engine is idle
      if (c == 12) begin
        idle = 12;
      end

      // abort a load in its rounds and one between beats by a reset
      if (c == 20) begin
        next_edge = schedule_node(c, next_edge, 0, 0, 0, 3 + 10, 0);
      end
      if (c == 32) begin
        next_edge = schedule_node(c, next_edge, 0, 3, 0, 2, 0);
      end

      next_edge = schedule_node(c, next_edge, gap[0], gap[1], gap[2], -1, idle);
      if (c == 12) begin
        for (int e = next_edge - 10; e < next_edge - 5; e++) begin
          drive_test[e] = 1'b1;
          expect_gated[e] = 1'b1;
        end
      end
    end
    last_edge = next_edge + 40;
    if (last_edge >= MAX_EDGES) begin
      $fatal(1, "schedule of %0d edges exceeds %0d", last_edge, MAX_EDGES);
    end
  endtask

  // note an error against the node that it concerns
  function automatic void fail(int node, string message);
    $display("ERROR at %0t: %s", $time, message);
    if (node >= 0) begin
      node_errors[node]++;
    end else begin
      other_errors++;
    end
  endfunction

  // compare the state and outputs in the done cycle
  function automatic void check_done(int node);
    int c;
    logic [63:0] lane;
    logic expected_match;
    c = node_case[node];
    expected_match = 1'(word(c, FIELD_FLAGS));
    if (match !== expected_match) begin
      fail(node, $sformatf("case %0d: match %b, expected %b", c, match, expected_match));
    end
`ifndef NETLIST
    for (int i = 0; i < 25; i++) begin
      lane = dut.lanes[i];
      if (lane !== word(c, FIELD_STATE + i)) begin
        fail(node, $sformatf("case %0d: state lane %0d %016h, expected %016h", c, i, lane,
                             word(c, FIELD_STATE + i)));
      end
    end
`endif
  endfunction

  // count the nodes up to this one without errors
  function automatic int passed_count(int last);
    int count;
    count = 0;
    for (int n = 0; n <= last; n++) begin
      if (!node_aborted[n] && node_errors[n] == 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Probe the engine clock and state. A netlist keeps the gate cell but not
  // the names of its nets or of the state.
`ifdef NETLIST
  wire engine_clock = dut.\u_root_gate.u_cell .GCLK;
`else
  wire engine_clock = dut.gated_clk;
`endif

  always @(posedge engine_clock) begin
    gated_edges <= gated_edges + 1;
  end

  // free-running clock, 8 ns
  initial begin
    clk = 1'b0;
    forever begin
      #4 clk = ~clk;
    end
  end

  initial begin
    int edge_number;
    int gated_before;
    int node;
    int passed;
    int failed;
    int occupancy_pairs;

    if (!$value$plusargs("vectors=%s", vector_path)) begin
      vector_path = "tests/cases/mac_vectors.hex";
    end
    for (int i = 0; i < $size(vectors); i++) begin
      vectors[i] = 'x;
    end
    $readmemh(vector_path, vectors);
    case_count = int'(vectors[0]);
    if ($isunknown(vectors[0]) || case_count < 1 || case_count > MAX_CASES) begin
      $fatal(1, "cannot read a case count from %s", vector_path);
    end
    if ($isunknown(vectors[RECORD_WORDS * case_count])) begin
      $fatal(1, "%s holds fewer than %0d cases", vector_path, case_count);
    end
    $display("read %0d cases from %s", case_count, vector_path);

    build_schedule();
    for (int n = 0; n < node_count; n++) begin
      node_errors[n] = 0;
      node_seen_done[n] = -1;
    end
    other_errors = 0;
    gated_edges = 0;

    // start in reset, with a falling edge for the asynchronous reset to act on
    rst_n = 1'b1;
    test_enable = 1'b0;
    load_soon = 1'b0;
    load_valid = 1'b0;
    load_beat = '0;
    load_data = '0;
    key = '0;
    node_addr = '0;
    parent_counter = '0;

    // Drive and check at the falling edge. Cycle e is the one after rising edge e,
    // and the inputs set in it are sampled at edge e + 1.
    #1 rst_n = 1'b0;
    for (edge_number = 1; edge_number <= RESET_CYCLES; edge_number++) begin
      @(negedge clk);
    end
    edge_number = RESET_CYCLES;
    rst_n = 1'b1;
    while (edge_number < last_edge) begin
      gated_before = gated_edges;
      @(negedge clk);
      edge_number++;
      node = cycle_node[edge_number];

      // check the outputs of the cycle after this edge
      if ((gated_edges != gated_before) != expect_gated[edge_number]) begin
        fail(node, $sformatf("edge %0d: gated clock %s", edge_number,
                             expect_gated[edge_number] ? "missing" : "not stopped"));
      end
      if (busy !== expect_busy[edge_number]) begin
        fail(node, $sformatf("edge %0d: busy %b, expected %b", edge_number, busy, expect_busy[edge_number]));
      end
      if (expect_done_node[edge_number] >= 0) begin
        node = expect_done_node[edge_number];
        if (done !== 1'b1) begin
          fail(node, $sformatf("case %0d: no done at edge %0d", node_case[node], edge_number));
        end else begin
          node_seen_done[node] = edge_number;
          check_done(node);
        end
      end else begin
        if (done !== 1'b0) begin
          fail(node, $sformatf("edge %0d: done %b outside a done cycle", edge_number, done));
        end
        if (match !== 1'b0) begin
          fail(node, $sformatf("edge %0d: match %b outside a done cycle", edge_number, match));
        end
      end

      // drive the inputs for the next edge, with noise on every unused field
      rst_n = !drive_reset[edge_number + 1];
      test_enable = drive_test[edge_number + 1];
      load_soon = drive_soon[edge_number + 1];
      load_valid = drive_node[edge_number + 1] >= 0;
      load_beat = 2'($urandom);
      load_data = {$urandom, $urandom, $urandom, $urandom};
      key = {8{$urandom}};
      node_addr = {$urandom, $urandom};
      parent_counter = 56'({$urandom, $urandom});
      if (load_valid) begin
        node = drive_node[edge_number + 1];
        load_beat = 2'(drive_beat[edge_number + 1]);
        load_data = beat_data(node_case[node], drive_beat[edge_number + 1]);
        if (load_beat == 2'd0) begin
          key = key_value(node_case[node]);
          node_addr = word(node_case[node], FIELD_ADDRESS);
          parent_counter = 56'(word(node_case[node], FIELD_PARENT));
        end
      end

      // report progress
      if (expect_done_node[edge_number] >= 0) begin
        node = expect_done_node[edge_number];
        if (node_case[node] % 10 == 9) begin
          $display("edge %0d: case %0d done, %0d cases with errors so far", edge_number, node_case[node],
                   node_case[node] + 1 - passed_count(node));
        end
      end
    end

    // check the occupancy of back-to-back loads
    occupancy_pairs = 0;
    for (int n = 1; n < node_count; n++) begin
      if (!node_aborted[n] && !node_aborted[n - 1] && node_gapless[n] && node_gapless[n - 1]
          && node_first_edge[n] == node_done_cycle[n - 1] + 1) begin
        occupancy_pairs++;
        if (node_seen_done[n] - node_seen_done[n - 1] != OCCUPANCY) begin
          fail(n, $sformatf("case %0d: %0d cycles after the previous done, expected %0d", node_case[n],
                            node_seen_done[n] - node_seen_done[n - 1], OCCUPANCY));
        end
      end
    end
    $display("checked an occupancy of %0d cycles on %0d back-to-back pairs", OCCUPANCY, occupancy_pairs);

    // count the nodes, an aborted load being a node of its own
    passed = 0;
    failed = 0;
    for (int n = 0; n < node_count; n++) begin
      if (node_errors[n] == 0 && (node_aborted[n] || node_seen_done[n] >= 0)) begin
        passed++;
      end else begin
        failed++;
      end
    end
    if (other_errors != 0) begin
      $display("%0d errors outside any node", other_errors);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "MAC engine testbench failed");
    end
    $finish;
  end

endmodule
