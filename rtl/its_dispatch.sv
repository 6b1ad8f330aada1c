// Load dispatch

module its_dispatch
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic init,

  input  logic slot_allocated,
  output logic [SLOT_W-1:0] load_slot,
  input  slot_info_t load_info,
  input  logic [3:0][ADDR_W-1:0] region_base,

  input  logic beat_valid,
  input  logic [SLOT_W-1:0] beat_slot,
  input  logic [1:0] beat_number,
  input  logic burst_done,
  input  logic [SLOT_W-1:0] burst_slot,
  input  logic [3:0] burst_error,
  output logic accept_next_node,

  output logic buffer_read,
  output logic [SLOT_W-1:0] buffer_read_slot,
  output logic [1:0] buffer_read_beat,
  input  logic [127:0] buffer_read_data,

  output logic root_read,
  output logic root_read_soon,
  input  logic root_ready,
  output logic [1:0] root_region,
  output logic [2:0] root_index,
  input  logic [COUNTER_W-1:0] root_value,

  output logic walk_access_soon,
  output logic walk_write,
  output logic [WALK_W-1:0] walk_write_entry,
  output logic [1:0] walk_write_beat,
  output logic [127:0] walk_write_data,
  output logic walk_read,
  input  logic walk_read_ready,
  output logic [WALK_W-1:0] walk_read_entry,
  output logic [2:0] walk_read_child,
  input  logic walk_read_done,
  input  logic [COUNTER_W-1:0] walk_read_counter,

  output logic [N_ENGINES-1:0] load_soon,
  output logic [N_ENGINES-1:0] load_valid,
  output logic [1:0] load_beat,
  output logic [127:0] load_data,
  output logic [63:0] load_node_addr,
  output logic [COUNTER_W-1:0] load_parent,
  input  logic [N_ENGINES-1:0] engine_busy,
  input  logic [N_ENGINES-1:0] engine_done,
  input  logic [N_ENGINES-1:0] engine_match,

  output logic result_valid,
  output logic [SLOT_W-1:0] result_slot,
  output logic result_match,
  output logic [3:0] result_error
);

  localparam int QUEUE = 4;
  localparam int QUEUE_W = 2;
  localparam int COUNT_W = SLOT_W + 1;
  localparam int WAIT_W = 5;

  // An engine takes a new beat 0 at the end of its done cycle, 30 edges after
  // the previous beat 3 entered the R input register, and a beat 0 reaches the
  // engine 5 edges after that register. Counting from the edge after beat 3,
  // the first beat 0 may be accepted once the wait counter has run down from 22.
  localparam int ENGINE_WAIT = 22;

  // parent prefetch
  logic allocated_q;
  logic [COUNT_W-1:0] written_q;
  logic [COUNT_W-1:0] queued_q;
  logic [COUNT_W-1:0] claim_q;
  logic [COUNT_W-1:0] pop_q;
  logic fetch_start;
  logic queue_space;

  logic fetch_valid_q;
  logic fetch_root_q;
  logic [1:0] fetch_region_q;
  logic [WALK_W-1:0] fetch_entry_q;
  logic [2:0] fetch_child_q;
  logic [QUEUE_W-1:0] fetch_index_q;
  logic fetch_advance;
  logic [2:0] fetch_level_q;
  logic [INDEX_W-1:0] fetch_node_index_q;
  logic number_pending_q;
  logic address_pending_q;
  logic [QUEUE_W-1:0] number_index_q;
  logic [ADDR_W-1:6] number_base_q;
  logic [21:0] node_number_q;

  logic [1:0] root_pending_q;
  logic [1:0][QUEUE_W-1:0] root_index_q;
  logic [2:0] walk_pending_q;
  logic [2:0][QUEUE_W-1:0] walk_index_q;

  logic [QUEUE-1:0][ADDR_W-1:0] queue_addr_q;
  logic [QUEUE-1:0] queue_has_entry_q;
  logic [QUEUE-1:0][WALK_W-1:0] queue_own_entry_q;
  logic [QUEUE-1:0][COUNTER_W-1:0] queue_parent_q;
  logic [QUEUE-1:0] queue_ready_q;
  logic [QUEUE_W-1:0] claim_index;
  logic [QUEUE_W-1:0] pop_index;

  // engine schedule
  logic claim;
  logic [2:0] next_engine_q;
  logic [2:0] receive_engine_q;
  logic [2:0] beat_engine;
  logic [N_ENGINES-1:0][WAIT_W-1:0] engine_wait_q;
  logic engine_free;
  logic accept_q;

  // beat pipeline
  logic s1_valid_q;
  logic [SLOT_W-1:0] s1_slot_q;
  logic [1:0] s1_beat_q;
  logic [2:0] s1_engine_q;
  logic [3:0] s1_error_q;
  logic s2_valid_q;
  logic [SLOT_W-1:0] s2_slot_q;
  logic [1:0] s2_beat_q;
  logic [2:0] s2_engine_q;
  logic [3:0] s2_error_q;
  logic s3_valid_q;
  logic [SLOT_W-1:0] s3_slot_q;
  logic [1:0] s3_beat_q;
  logic [2:0] s3_engine_q;
  logic [3:0] s3_error_q;
  logic s3_first;
  logic s3_has_entry;

  // load bus
  logic s4_valid_q;
  logic [N_ENGINES-1:0] load_soon_q;
  logic [N_ENGINES-1:0] load_valid_q;
  logic [1:0] load_beat_q;
  logic [127:0] load_data_q;
  logic [3:0] s4_error_q;
  logic [ADDR_W-1:0] node_addr_q;
  logic [COUNTER_W-1:0] node_parent_q;
  logic node_has_entry_q;
  logic [WALK_W-1:0] node_own_entry_q;
  logic [SLOT_W-1:0] node_slot_q;

  // gated clock of the prefetch
  logic fetch_gate_q;
  logic fetch_clk;

  // results
  logic [N_ENGINES-1:0][SLOT_W-1:0] engine_slot_q;
  logic [N_ENGINES-1:0][3:0] engine_error_q;
  logic [2:0] result_engine_q;
  logic [2:0] result_engine_next;
  logic [SLOT_W-1:0] result_slot_q;
  logic [3:0] result_error_q;

  // count the slots whose in-flight entries are written
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      allocated_q <= 1'b0;
      written_q <= '0;
    end else if (init) begin
      allocated_q <= 1'b0;
      written_q <= '0;
    end else begin
      allocated_q <= slot_allocated;
      if (allocated_q) begin
        written_q <= written_q + 1'b1;
      end
    end
  end

  // read the in-flight entry of the next slot to prefetch
  assign load_slot = queued_q[SLOT_W-1:0];
  assign queue_space = (queued_q - pop_q) < COUNT_W'(QUEUE);
  assign fetch_advance = fetch_valid_q & (fetch_root_q ? root_ready : walk_read_ready);
  assign fetch_start = (queued_q != written_q) & queue_space & (~fetch_valid_q | fetch_advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued_q <= '0;
      fetch_valid_q <= 1'b0;
    end else if (init) begin
      queued_q <= '0;
      fetch_valid_q <= 1'b0;
    end else begin
      if (fetch_start) begin
        queued_q <= queued_q + 1'b1;
      end
      if (fetch_start) begin
        fetch_valid_q <= 1'b1;
      end else if (fetch_advance) begin
        fetch_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (fetch_start) begin
      fetch_root_q <= load_info.parent_root;
      fetch_region_q <= load_info.id.region;
      fetch_entry_q <= load_info.parent_entry;
      fetch_child_q <= load_info.child;
      fetch_index_q <= queued_q[QUEUE_W-1:0];
      fetch_level_q <= load_info.id.level;
      fetch_node_index_q <= load_info.id.index;
      queue_has_entry_q[queued_q[QUEUE_W-1:0]] <= load_info.has_entry;
      queue_own_entry_q[queued_q[QUEUE_W-1:0]] <= load_info.own_entry;
    end
  end

  // Compute the node address in the two cycles after the entry is read, the
  // node number first and then the byte address, so that neither adder sits on
  // the path through the in-flight table. The node's first beat is taken only
  // after its parent counter, which comes later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_pending_q <= 1'b0;
      address_pending_q <= 1'b0;
    end else if (init) begin
      number_pending_q <= 1'b0;
      address_pending_q <= 1'b0;
    end else begin
      number_pending_q <= fetch_start;
      address_pending_q <= number_pending_q;
    end
  end

  always_ff @(posedge fetch_clk) begin
    if (number_pending_q) begin
      number_index_q <= fetch_index_q;
      number_base_q <= region_base[fetch_region_q][ADDR_W-1:6];
      node_number_q <= level_offset(fetch_level_q) + {1'b0, fetch_node_index_q};
    end
    if (address_pending_q) begin
      queue_addr_q[number_index_q] <= {number_base_q + {{(ADDR_W - 28){1'b0}}, node_number_q}, 6'd0};
    end
  end

  // fetch the parent counter from the roots or from the walk state
  assign root_read = fetch_valid_q & fetch_root_q;
  assign root_region = fetch_region_q;
  assign root_index = fetch_child_q;
  assign walk_read = fetch_valid_q & ~fetch_root_q;

  // A root read in the next cycle starts now or waits for the roots now.
  assign root_read_soon = (fetch_start & load_info.parent_root) | (root_read & ~root_ready);
  assign walk_read_entry = fetch_entry_q;
  assign walk_read_child = fetch_child_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      root_pending_q <= 2'b00;
      walk_pending_q <= 3'b000;
    end else begin
      root_pending_q <= {root_pending_q[0], root_read & root_ready};
      walk_pending_q <= {walk_pending_q[1:0], walk_read & walk_read_ready};
    end
  end

  always_ff @(posedge fetch_clk) begin
    root_index_q <= {root_index_q[0], fetch_index_q};
    walk_index_q <= {walk_index_q[1:0], fetch_index_q};
  end

  // fill the queue as the counters return
  assign claim_index = claim_q[QUEUE_W-1:0];
  assign pop_index = pop_q[QUEUE_W-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_ready_q <= '0;
    end else begin
      for (int i = 0; i < QUEUE; i++) begin
        if ((root_pending_q[1] && root_index_q[1] == QUEUE_W'(i)) || (walk_pending_q[2] && walk_index_q[2] == QUEUE_W'(i))) begin
          queue_ready_q[i] <= 1'b1;
        end else if (s3_first && pop_index == QUEUE_W'(i)) begin
          queue_ready_q[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge fetch_clk) begin
    for (int i = 0; i < QUEUE; i++) begin
      if (root_pending_q[1] && root_index_q[1] == QUEUE_W'(i)) begin
        queue_parent_q[i] <= root_value;
      end else if (walk_pending_q[2] && walk_index_q[2] == QUEUE_W'(i)) begin
        queue_parent_q[i] <= walk_read_counter;
      end
    end
  end

  // assign engines round robin as first beats arrive
  assign claim = beat_valid & (beat_number == 2'd0);
  assign beat_engine = claim ? next_engine_q : receive_engine_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_q <= '0;
      next_engine_q <= 3'd0;
      receive_engine_q <= 3'd0;
    end else if (init) begin
      claim_q <= '0;
    end else if (claim) begin
      claim_q <= claim_q + 1'b1;
      receive_engine_q <= next_engine_q;
      next_engine_q <= (next_engine_q == 3'(N_ENGINES - 1)) ? 3'd0 : next_engine_q + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_wait_q <= '0;
    end else begin
      for (int e = 0; e < N_ENGINES; e++) begin
        if (beat_valid && beat_number == 2'd3 && beat_engine == 3'(e)) begin
          engine_wait_q[e] <= WAIT_W'(ENGINE_WAIT);
        end else if (engine_wait_q[e] != '0) begin
          engine_wait_q[e] <= engine_wait_q[e] - 1'b1;
        end
      end
    end
  end

  // let the reader take a first beat when its engine and parent will be ready
  assign engine_free = engine_wait_q[next_engine_q] == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q <= 1'b0;
    end else begin
      accept_q <= engine_free & queue_ready_q[claim_index];
    end
  end

  assign accept_next_node = accept_q;

  // carry each beat from the R input register to the load bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q <= 1'b0;
      s2_valid_q <= 1'b0;
      s3_valid_q <= 1'b0;
      s4_valid_q <= 1'b0;
    end else begin
      s1_valid_q <= beat_valid;
      s2_valid_q <= s1_valid_q;
      s3_valid_q <= s2_valid_q;
      s4_valid_q <= s3_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      s1_slot_q <= beat_slot;
      s1_beat_q <= beat_number;
      s1_engine_q <= beat_engine;
      s1_error_q <= burst_error;
    end
    if (s1_valid_q) begin
      s2_slot_q <= s1_slot_q;
      s2_beat_q <= s1_beat_q;
      s2_engine_q <= s1_engine_q;
      s2_error_q <= s1_error_q;
    end
    if (s2_valid_q) begin
      s3_slot_q <= s2_slot_q;
      s3_beat_q <= s2_beat_q;
      s3_engine_q <= s2_engine_q;
      s3_error_q <= s2_error_q;
    end
  end

  // read each beat in the cycle after its write
  assign buffer_read = s1_valid_q;
  assign buffer_read_slot = s1_slot_q;
  assign buffer_read_beat = s1_beat_q;

  // drive the load bus and the engine enables
  assign s3_first = s3_valid_q & (s3_beat_q == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_q <= '0;
      load_soon_q <= '0;
      load_valid_q <= '0;
    end else begin
      if (init) begin
        pop_q <= '0;
      end else if (s3_first) begin
        pop_q <= pop_q + 1'b1;
      end
      for (int e = 0; e < N_ENGINES; e++) begin
        load_soon_q[e] <= s2_valid_q && s2_beat_q == 2'd0 && s2_engine_q == 3'(e);
        load_valid_q[e] <= s3_valid_q && s3_engine_q == 3'(e);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid_q) begin
      load_beat_q <= s3_beat_q;
      load_data_q <= buffer_read_data;
      s4_error_q <= s3_error_q;
    end
    if (s3_first) begin
      node_addr_q <= queue_addr_q[pop_index];
      node_parent_q <= queue_parent_q[pop_index];
      node_has_entry_q <= queue_has_entry_q[pop_index];
      node_own_entry_q <= queue_own_entry_q[pop_index];
      node_slot_q <= s3_slot_q;
    end
  end

  assign load_soon = load_soon_q;
  assign load_valid = load_valid_q;
  assign load_beat = load_beat_q;
  assign load_data = load_data_q;
  assign load_node_addr = {{(64 - ADDR_W){1'b0}}, node_addr_q};
  assign load_parent = node_parent_q;

  // copy a non-leaf node's counters into its walk-state entry
  assign s3_has_entry = (s3_beat_q == 2'd0) ? queue_has_entry_q[pop_index] : node_has_entry_q;
  assign walk_access_soon = (s3_valid_q & s3_has_entry)
                          | (fetch_start & ~load_info.parent_root)
                          | (fetch_valid_q & ~fetch_advance & ~fetch_root_q);

  assign walk_write = s4_valid_q & node_has_entry_q;
  assign walk_write_entry = node_own_entry_q;
  assign walk_write_beat = load_beat_q;
  assign walk_write_data = load_data_q;

  // keep each engine's slot and burst errors until its result
  always_ff @(posedge clk) begin
    for (int e = 0; e < N_ENGINES; e++) begin
      if (load_valid_q[e] && load_beat_q == 2'd0) begin
        engine_slot_q[e] <= node_slot_q;
      end
      if (load_valid_q[e] && load_beat_q == 2'd3) begin
        engine_error_q[e] <= s4_error_q;
      end
    end
  end

  // Pass the results on in load order. Results leave the engines in the order
  // in which the engines were loaded, so the slot and errors of the next result
  // wait in flops, taken over from the load bus when the engine is loaded in the
  // same cycle, and only done and match come from the engines.
  always_comb begin
    result_engine_next = result_engine_q;
    if (result_valid) begin
      result_engine_next = (result_engine_q == 3'(N_ENGINES - 1)) ? 3'd0 : result_engine_q + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_engine_q <= 3'd0;
    end else begin
      result_engine_q <= result_engine_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < N_ENGINES; e++) begin
      if (result_engine_next == 3'(e)) begin
        result_slot_q <= (load_valid_q[e] && load_beat_q == 2'd0) ? node_slot_q : engine_slot_q[e];
        result_error_q <= (load_valid_q[e] && load_beat_q == 2'd3) ? s4_error_q : engine_error_q[e];
      end
    end
  end

  always_comb begin
    result_valid = 1'b0;
    result_match = 1'b0;
    for (int e = 0; e < N_ENGINES; e++) begin
      if (result_engine_q == 3'(e)) begin
        result_valid = engine_done[e];
        result_match = engine_match[e];
      end
    end
  end

  assign result_slot = result_slot_q;
  assign result_error = result_error_q;

  // The prefetch registers run on a gate near the clock root, whose enable is
  // computed a cycle ahead from flops on the free clock. A fetch can start only
  // while an allocated slot is not yet queued, and then runs through the entry
  // read, the address stages and the counter reads. The load bus stays on the
  // free clock, because behind a gate of its own its clock came earlier than
  // the engines' and the layout missed timing on its paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_gate_q <= 1'b1;
    end else begin
      fetch_gate_q <= allocated_q | (queued_q != written_q) | fetch_valid_q | number_pending_q | address_pending_q
                    | (|root_pending_q) | (|walk_pending_q);
    end
  end

  its_clock_gate u_fetch_gate (
    .clk(clk),
    .enable(fetch_gate_q),
    .test_enable(test_enable),
    .gated_clk(fetch_clk)
  );

  // check that the prefetch registers are clocked whenever they load
  a_fetch_clocked: assert property (@(posedge clk) disable iff (!rst_n)
    (fetch_start | fetch_valid_q | number_pending_q | address_pending_q | (|root_pending_q) | (|walk_pending_q)) |-> fetch_gate_q);

  // Restart the slot count with the in-flight table, which is empty then.
  a_empty_at_init: assert property (@(posedge clk) disable iff (!rst_n)
    init |-> (queued_q == written_q) && (claim_q == queued_q) && (pop_q == claim_q) && !s1_valid_q && !s2_valid_q && !s3_valid_q);

  // check the schedule
  a_claim_ready: assert property (@(posedge clk) disable iff (!rst_n)
    claim |-> queue_ready_q[claim_index]);
  a_address_written: assert property (@(posedge clk) disable iff (!rst_n)
    s3_first |-> !(number_pending_q && fetch_index_q == pop_index) && !(address_pending_q && number_index_q == pop_index));
  a_slot_order: assert property (@(posedge clk) disable iff (!rst_n)
    s3_first |-> (s3_slot_q == pop_q[SLOT_W-1:0]) && queue_ready_q[pop_index]);
  a_burst_slot: assert property (@(posedge clk) disable iff (!rst_n)
    burst_done |-> (burst_slot == beat_slot));
  a_walk_latency: assert property (@(posedge clk) disable iff (!rst_n)
    walk_read_done == walk_pending_q[2]);
  a_result_slot: assert property (@(posedge clk) disable iff (!rst_n)
    result_valid |-> result_slot_q == engine_slot_q[result_engine_q] && result_error_q == engine_error_q[result_engine_q]);
  a_one_result: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(engine_done) && ((engine_done != '0) == result_valid));
  a_results_done_at_init: assert property (@(posedge clk) disable iff (!rst_n)
    init |-> (result_engine_q == next_engine_q) && (engine_done == '0));

  for (genvar e = 0; e < N_ENGINES; e++) begin : g_check
    a_engine_free: assert property (@(posedge clk) disable iff (!rst_n)
      (load_valid_q[e] && load_beat_q == 2'd0) |-> (!engine_busy[e] || engine_done[e]));
  end

endmodule
