// In-flight table

module its_inflight
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic init,
  input  logic alloc_valid,
  input  logic [1:0] alloc_region,
  input  logic [2:0] alloc_level,
  input  logic [20:0] alloc_aligned,
  input  logic alloc_parent_root,
  input  logic [7:0] alloc_parent_entry,
  input  logic [2:0] alloc_child,
  input  logic alloc_has_entry,
  input  logic [7:0] alloc_own_entry,
  input  logic [1:0] alloc_walker,
  input  logic alloc_path,
  input  logic alloc_last_child,
  input  logic alloc_parent_stale,
  input  logic alloc_pass,
  input  logic cmp_valid,
  input  logic [1:0] cmp_region,
  input  logic [2:0] cmp_level,
  input  logic [20:0] cmp_aligned,
  input  logic [20:0] cmp_mask,
  output logic check_valid,
  output logic [1:0] check_region,
  output logic [2:0] check_level,
  output logic [20:0] check_aligned,
  input  logic check_hit,
  input  logic [5:0] load_slot,
  output slot_info_t load_info,
  input  logic [5:0] verdict_slot,
  output node_id_t verdict_id,
  output logic [20:0] verdict_aligned,
  output logic verdict_parent_root,
  output logic [7:0] verdict_parent_entry,
  output logic verdict_has_entry,
  output logic [7:0] verdict_own_entry,
  output logic [1:0] verdict_walker,
  output logic verdict_path,
  output logic verdict_last_child,
  output logic verdict_suspect,
  output logic verdict_pass,
  input  logic retire,
  output logic empty
);

  localparam int N = N_SLOTS;

  // fields written at allocation
  logic [1:0] region [N];
  logic [2:0] level [N];
  logic [20:0] aligned [N];
  logic [7:0] parent_entry [N];
  logic [7:0] own_entry [N];
  logic [1:0] walker [N];
  logic [N-1:0] has_entry;
  logic [N-1:0] path;
  logic [N-1:0] last_child;
  logic [N-1:0] pass;

  // suspect bit, set at allocation and by every later notice that covers the node
  logic [N-1:0] suspect;

  logic [SLOT_W-1:0] head;
  logic [SLOT_W-1:0] tail;
  logic [SLOT_W:0] count;
  logic [N-1:0] hit;
  logic [N-1:0] entry_hit;
  logic [6:0] cmp_digits;
  logic alloc_hit;
  logic [N-1:0] suspect_next;
  logic suspect_load;

  // allocation waiting for its row write
  logic write_pending;
  logic [SLOT_W-1:0] write_slot;
  logic [1:0] write_region;
  logic [2:0] write_level;
  logic [20:0] write_aligned;
  logic [7:0] write_parent_entry;
  logic [7:0] write_own_entry;
  logic [1:0] write_walker;
  logic write_has_entry;
  logic write_path;
  logic write_last_child;
  logic write_pass;
  logic write_hit;
  logic rows_clk;

  // read ports
  logic [2:0] load_level;
  logic [20:0] load_aligned;
  logic [2:0] read_level;
  logic [20:0] read_aligned;

  always_comb begin
    for (int d = 0; d < 7; d++) begin
      cmp_digits[d] = cmp_mask[20 - 3 * d];
    end
  end

  // compare the notice of cycle t+1 with every entry, digit by digit
  always_comb begin
    for (int e = 0; e < N; e++) begin
      logic [6:0] digit_equal;
      logic same_region;
      for (int d = 0; d < 7; d++) begin
        digit_equal[d] = (aligned[e][20 - 3 * d -: 3] == cmp_aligned[20 - 3 * d -: 3]);
      end
      same_region = cmp_valid & (region[e] == cmp_region);
      hit[e] = same_region & (level[e] >= cmp_level) & (&(digit_equal | ~cmp_digits));
    end
  end

  // The entry allocated in t+1 is compared too, from the allocation itself.
  assign alloc_hit = cmp_valid & (alloc_region == cmp_region) & (alloc_level >= cmp_level) & (((alloc_aligned ^ cmp_aligned) & cmp_mask) == '0);

  // The row of the entry allocated in t is written only at the end of t+1, so
  // in t+1 its compare comes from the waiting fields.
  assign write_hit = cmp_valid & (write_region == cmp_region) & (write_level >= cmp_level) & (((write_aligned ^ cmp_aligned) & cmp_mask) == '0);

  always_comb begin
    for (int e = 0; e < N; e++) begin
      entry_hit[e] = (write_pending & (write_slot == e[SLOT_W-1:0])) ? write_hit : hit[e];
    end
  end

  // check the allocating node against the notices not yet applied
  assign check_valid = alloc_valid;
  assign check_region = alloc_region;
  assign check_level = alloc_level;
  assign check_aligned = alloc_aligned;

  // The suspect bit of a free entry changes freely, because the allocation
  // sets it anew. The bits load as one word, only in cycles with an allocation
  // or a notice compare, so that a single enable gates their clock.
  always_comb begin
    for (int e = 0; e < N; e++) begin
      if (alloc_valid & (tail == e[SLOT_W-1:0])) begin
        suspect_next[e] = alloc_parent_stale | check_hit | alloc_hit;
      end else begin
        suspect_next[e] = suspect[e] | entry_hit[e];
      end
    end
  end

  assign suspect_load = alloc_valid | cmp_valid;

  always_ff @(posedge clk) begin
    if (suspect_load) begin
      suspect <= suspect_next;
    end
  end

  // hold the allocation for a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc_valid) begin
      write_slot <= tail;
      write_region <= alloc_region;
      write_level <= alloc_level;
      write_aligned <= alloc_aligned;
      write_parent_entry <= alloc_parent_entry;
      write_own_entry <= alloc_own_entry;
      write_walker <= alloc_walker;
      write_has_entry <= alloc_has_entry;
      write_path <= alloc_path;
      write_last_child <= alloc_last_child;
      write_pass <= alloc_pass;
    end
  end

  // The rows sit behind a gate near the clock root, which opens only in the
  // cycle of a row write. Its enable is the flop of the held allocation, so
  // the enable is known a cycle ahead.
  its_clock_gate u_row_gate (
    .clk(clk),
    .enable(write_pending),
    .test_enable(test_enable),
    .gated_clk(rows_clk)
  );

  // store the entry fields
  always_ff @(posedge rows_clk) begin
    if (write_pending) begin
      region[write_slot] <= write_region;
      level[write_slot] <= write_level;
      aligned[write_slot] <= write_aligned;
      parent_entry[write_slot] <= write_parent_entry;
      own_entry[write_slot] <= write_own_entry;
      walker[write_slot] <= write_walker;
      has_entry[write_slot] <= write_has_entry;
      path[write_slot] <= write_path;
      last_child[write_slot] <= write_last_child;
      pass[write_slot] <= write_pass;
    end
  end

  // advance the ring
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      empty <= 1'b1;
    end else if (init) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      empty <= 1'b1;
    end else begin
      if (retire) begin
        head <= head + 1'b1;
      end
      if (alloc_valid) begin
        tail <= tail + 1'b1;
      end
      if (alloc_valid & ~retire) begin
        count <= count + 1'b1;
        empty <= 1'b0;
      end else if (retire & ~alloc_valid) begin
        count <= count - 1'b1;
        empty <= (count == 7'd1);
      end
    end
  end

  // Level-1 nodes take the root as parent, and the child number is the last
  // digit of the index, so neither is stored.
  assign load_level = level[load_slot];
  assign load_aligned = aligned[load_slot];
  always_comb begin
    load_info.id.region = region[load_slot];
    load_info.id.level = load_level;
    load_info.id.index = aligned_to_index(load_aligned, load_level);
    load_info.parent_root = (load_level == 3'd1);
    load_info.parent_entry = parent_entry[load_slot];
    load_info.child = take_digit(load_aligned, load_level);
    load_info.has_entry = has_entry[load_slot];
    load_info.own_entry = own_entry[load_slot];
  end

  // read for the verdict, with this cycle's compare included
  assign read_level = level[verdict_slot];
  assign read_aligned = aligned[verdict_slot];
  assign verdict_id.region = region[verdict_slot];
  assign verdict_id.level = read_level;
  assign verdict_id.index = aligned_to_index(read_aligned, read_level);
  assign verdict_aligned = read_aligned;
  assign verdict_parent_root = (read_level == 3'd1);
  assign verdict_parent_entry = parent_entry[verdict_slot];
  assign verdict_has_entry = has_entry[verdict_slot];
  assign verdict_own_entry = own_entry[verdict_slot];
  assign verdict_walker = walker[verdict_slot];
  assign verdict_path = path[verdict_slot];
  assign verdict_last_child = last_child[verdict_slot];
  assign verdict_pass = pass[verdict_slot];
  assign verdict_suspect = suspect[verdict_slot] | entry_hit[verdict_slot];

  function automatic logic [2:0] take_digit(input logic [20:0] value, input logic [2:0] depth);
    case (depth)
      3'd1: take_digit = value[20:18];
      3'd2: take_digit = value[17:15];
      3'd3: take_digit = value[14:12];
      3'd4: take_digit = value[11:9];
      3'd5: take_digit = value[8:6];
      3'd6: take_digit = value[5:3];
      default: take_digit = value[2:0];
    endcase
  endfunction

  function automatic logic [20:0] aligned_to_index(input logic [20:0] value, input logic [2:0] depth);
    case (depth)
      3'd1: aligned_to_index = {18'd0, value[20:18]};
      3'd2: aligned_to_index = {15'd0, value[20:15]};
      3'd3: aligned_to_index = {12'd0, value[20:12]};
      3'd4: aligned_to_index = {9'd0, value[20:9]};
      3'd5: aligned_to_index = {6'd0, value[20:6]};
      3'd6: aligned_to_index = {3'd0, value[20:3]};
      default: aligned_to_index = value;
    endcase
  endfunction

  // check the ring discipline and the fields that are derived, not stored
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid & ~retire |-> (count < 7'd64));
  a_retire_valid: assert property (@(posedge clk) disable iff (!rst_n)
    retire |-> (count != 7'd0));
  a_parent_root: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> (alloc_parent_root == (alloc_level == 3'd1)));
  a_child: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_valid |-> (alloc_child == take_digit(alloc_aligned, alloc_level)));

endmodule
