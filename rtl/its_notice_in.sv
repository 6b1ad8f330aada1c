// Notice input

module its_notice_in
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic init_busy,
  input  logic bist_hold,
  input  logic [3:0] region_enable,
  input  logic [3:0][2:0] region_depth,
  input  logic ntc_valid,
  output logic ntc_ready,
  input  logic [47:0] ntc_data,
  output logic notice_accepted,
  output logic cmp_soon,
  output logic cmp_valid,
  output logic [1:0] cmp_region,
  output logic [2:0] cmp_level,
  output logic [20:0] cmp_aligned,
  output logic [20:0] cmp_mask,
  input  logic check_valid,
  input  logic [1:0] check_region,
  input  logic [2:0] check_level,
  input  logic [20:0] check_aligned,
  output logic check_hit,
  output logic notice_valid,
  output logic [1:0] notice_region,
  output logic [2:0] notice_level,
  output logic [20:0] notice_aligned,
  output logic [2:0] notice_subtree_level,
  input  logic notice_done_soon,
  input  logic notice_done,
  output logic increment,
  output logic [1:0] increment_region,
  output logic [2:0] increment_index,
  output logic drop_valid,
  output logic [47:0] drop_data,
  input  logic drop_ready,
  output logic [3:0][7:0] level1_open
);

  localparam int DEPTH = 4;
  localparam logic [2:0] FULL = 3'd4;

  logic input_valid;
  logic input_new;
  logic [47:0] input_data;
  logic [1:0] in_kind;
  logic [1:0] in_region;
  logic [2:0] in_level;
  logic [20:0] in_index;
  logic [2:0] in_depth;
  logic in_enabled;
  logic in_index_fits;
  logic in_node_ok;
  logic in_root_ok;
  logic in_ok;
  logic in_root;
  logic in_open;
  logic [2:0] in_effective_level;
  logic [20:0] in_aligned;
  logic [20:0] in_mask;
  logic [2:0] in_subtree_level;
  logic input_leave;
  logic accept;
  logic input_valid_next;

  logic [DEPTH-1:0] fifo_ok;
  logic [DEPTH-1:0] fifo_root;
  logic [DEPTH-1:0] fifo_open;
  logic [1:0] fifo_region [DEPTH];
  logic [2:0] fifo_level [DEPTH];
  logic [20:0] fifo_aligned [DEPTH];
  logic [20:0] fifo_mask [DEPTH];
  logic [2:0] fifo_subtree_level [DEPTH];
  logic [47:0] fifo_data [DEPTH];
  logic [2:0] fifo_count;
  logic [2:0] fifo_count_next;
  logic [1:0] head_slot;
  logic [1:0] tail_slot;
  logic [DEPTH-1:0] slot_used;
  logic head_valid;
  logic head_drop;
  logic head_pop;
  logic cmp_valid_next;
  logic gate_enable;
  logic notice_clk;
  logic input_hit;
  logic [DEPTH-1:0] fifo_hit;
  logic [2:0] in_top;
  logic [2:0] head_top;
  logic open_set;
  logic open_behind;
  logic open_clear;
  logic open_change;
  logic [3:0][7:0] open_next;
  logic check_open;

  // split the registered notice word
  assign in_kind = input_data[47:46];
  assign in_region = input_data[45:44];
  assign in_level = input_data[43:41];
  assign in_index = input_data[40:20];
  assign in_depth = region_depth[in_region];
  assign in_enabled = region_enable[in_region];

  // check the index against its level
  always_comb begin
    case (in_level)
      3'd0: in_index_fits = (in_index[20:3] == '0);
      3'd1: in_index_fits = (in_index[20:3] == '0);
      3'd2: in_index_fits = (in_index[20:6] == '0);
      3'd3: in_index_fits = (in_index[20:9] == '0);
      3'd4: in_index_fits = (in_index[20:12] == '0);
      3'd5: in_index_fits = (in_index[20:15] == '0);
      3'd6: in_index_fits = (in_index[20:18] == '0);
      default: in_index_fits = 1'b1;
    endcase
  end

  // validate the notice
  assign in_open = (in_kind == NOTICE_OPEN);
  assign in_node_ok = ((in_kind == NOTICE_NODE) | in_open) & (in_level != 3'd0) & (in_level <= in_depth);
  assign in_root_ok = (in_kind == NOTICE_ROOT) & (in_level == 3'd0);
  assign in_ok = (in_node_ok | in_root_ok) & in_index_fits & in_enabled & (input_data[19:0] == '0);
  assign in_root = (in_kind == NOTICE_ROOT);

  // A root notice for counter j acts as a notice of level-1 node j.
  assign in_effective_level = in_root ? 3'd1 : in_level;

  // align the index to level 7 and mask the covered digits
  always_comb begin
    case (in_effective_level)
      3'd1: begin
        in_aligned = {in_index[2:0], 18'd0};
        in_mask = 21'h1C0000;
      end
      3'd2: begin
        in_aligned = {in_index[5:0], 15'd0};
        in_mask = 21'h1F8000;
      end
      3'd3: begin
        in_aligned = {in_index[8:0], 12'd0};
        in_mask = 21'h1FF000;
      end
      3'd4: begin
        in_aligned = {in_index[11:0], 9'd0};
        in_mask = 21'h1FFE00;
      end
      3'd5: begin
        in_aligned = {in_index[14:0], 6'd0};
        in_mask = 21'h1FFFC0;
      end
      3'd6: begin
        in_aligned = {in_index[17:0], 3'd0};
        in_mask = 21'h1FFFF8;
      end
      default: begin
        in_aligned = in_index;
        in_mask = 21'h1FFFFF;
      end
    endcase
  end

  assign in_subtree_level = (in_depth < 3'd4) ? in_depth : 3'd4;

  // move the notice on when the FIFO has room and its clock runs
  assign input_leave = input_valid & (fifo_count < FULL) & gate_enable;
  assign accept = ntc_valid & ntc_ready;
  assign input_valid_next = accept | (input_valid & ~input_leave);

  // hold the input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_new <= 1'b0;
    end else begin
      input_valid <= input_valid_next;
      input_new <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_data <= ntc_data;
    end
  end

  // The ready flop promises that the input register is free in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ntc_ready <= 1'b0;
      notice_accepted <= 1'b0;
    end else begin
      ntc_ready <= ~init_busy & ~bist_hold & (~input_valid_next | (fifo_count_next < FULL));
      notice_accepted <= accept;
    end
  end

  // The FIFO and the compare bus run on a gated clock. The gate sits near the
  // clock root, so its enable is a flop computed a cycle ahead. It opens for a
  // notice in the input register, which moves on or is compared, for the
  // tracker's done, which it gives a cycle ahead, and for a drop at the head.
  // The input register, ntc_ready and cmp_valid stay on clk, because a
  // transfer can come in any cycle. A drop and a move into the FIFO wait for
  // the clock.
  assign cmp_valid_next = input_valid & input_new & in_ok;
  assign cmp_soon = cmp_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= input_valid_next | notice_done_soon | head_drop;
    end
  end

  its_clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(test_enable),
    .gated_clk(notice_clk)
  );

  // register the compare for cycle t+1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= cmp_valid_next;
    end
  end

  // An opening notice is compared as a notice of its level-1 ancestor, so
  // that every node under that level-1 node that is already in flight, and
  // every parent row there, turns suspect before the update's first write.
  // The bus loads only for a compare.
  assign in_top = in_aligned[20:18];

  always_ff @(posedge notice_clk) begin
    if (cmp_valid_next) begin
      cmp_region <= in_region;
      cmp_level <= in_open ? 3'd1 : in_effective_level;
      cmp_aligned <= in_open ? {in_top, 18'd0} : in_aligned;
      cmp_mask <= in_open ? 21'h1C0000 : in_mask;
    end
  end

  // Pop the head when applied or dropped. The FIFO is a ring of four slots,
  // so a pop moves no entry and a push writes one slot.
  assign head_valid = (fifo_count != 3'd0);
  assign head_drop = head_valid & ~fifo_ok[head_slot];
  assign head_pop = head_valid & (fifo_ok[head_slot] ? notice_done : (drop_ready & gate_enable));
  assign fifo_count_next = fifo_count + {2'd0, input_leave} - {2'd0, head_pop};
  assign tail_slot = head_slot + fifo_count[1:0];

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      slot_used[k] = ({1'b0, 2'(k[1:0] - head_slot)} < fifo_count);
    end
  end

  always_ff @(posedge notice_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_count <= '0;
      head_slot <= '0;
    end else begin
      fifo_count <= fifo_count_next;
      if (head_pop) begin
        head_slot <= head_slot + 2'd1;
      end
    end
  end

  // append the decoded notice
  always_ff @(posedge notice_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_ok <= '0;
      fifo_root <= '0;
      fifo_open <= '0;
    end else if (input_leave) begin
      fifo_ok[tail_slot] <= in_ok;
      fifo_root[tail_slot] <= in_root;
      fifo_open[tail_slot] <= in_open;
    end
  end

  always_ff @(posedge notice_clk) begin
    for (int k = 0; k < DEPTH; k++) begin
      if (input_leave & (tail_slot == k[1:0])) begin
        fifo_region[k] <= in_region;
        fifo_level[k] <= in_effective_level;
        fifo_aligned[k] <= in_aligned;
        fifo_mask[k] <= in_mask;
        fifo_subtree_level[k] <= in_subtree_level;
        fifo_data[k] <= input_data;
      end
    end
  end

  // offer the head to the tracker or as a drop
  assign notice_valid = head_valid & fifo_ok[head_slot];
  assign notice_region = fifo_region[head_slot];
  assign notice_level = fifo_level[head_slot];
  assign notice_aligned = fifo_aligned[head_slot];
  assign notice_subtree_level = fifo_subtree_level[head_slot];
  assign drop_valid = head_drop & gate_enable;
  assign drop_data = fifo_data[head_slot];

  // increment the root counter as the root notice leaves
  assign increment = head_pop & fifo_ok[head_slot] & fifo_root[head_slot];
  assign increment_region = fifo_region[head_slot];
  assign increment_index = fifo_aligned[head_slot][20:18];

  // compare the allocating node with every notice not yet applied
  assign input_hit = input_valid & in_ok & (check_region == in_region) & (check_level >= in_effective_level) & (((check_aligned ^ in_aligned) & in_mask) == '0);

  always_comb begin
    for (int k = 0; k < DEPTH; k++) begin
      fifo_hit[k] = slot_used[k] & fifo_ok[k] & (check_region == fifo_region[k]) & (check_level >= fifo_level[k]) & (((check_aligned ^ fifo_aligned[k]) & fifo_mask[k]) == '0);
    end
  end

  // a node under an open level-1 node is suspect whatever the notices say
  assign check_open = level1_open[check_region][check_aligned[20:18]];
  assign check_hit = check_valid & (input_hit | (|fifo_hit) | check_open);

  // Open a level-1 node with the compare of its opening notice, and close it
  // when its root notice leaves, unless the next update's opening notice
  // already waits behind it.
  assign open_set = cmp_valid_next & in_open;
  assign head_top = fifo_aligned[head_slot][20:18];

  always_comb begin
    open_behind = input_valid & in_ok & in_open & (in_region == fifo_region[head_slot]) & (in_top == head_top);
    for (int k = 0; k < DEPTH; k++) begin
      if (slot_used[k] & (k[1:0] != head_slot) & fifo_ok[k] & fifo_open[k] & (fifo_region[k] == fifo_region[head_slot])
          & (fifo_aligned[k][20:18] == head_top)) begin
        open_behind = 1'b1;
      end
    end
  end

  assign open_clear = increment & ~open_behind;

  // The flags stay on the free clock, because a region can be disabled while
  // the notice clock is stopped. They load together and only on a change, so
  // that synthesis puts all 32 behind one leaf gate.
  always_comb begin
    open_next = level1_open;
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 8; j++) begin
        if (~region_enable[r]) begin
          open_next[r][j] = 1'b0;
        end else if (open_set & (in_region == r[1:0]) & (in_top == j[2:0])) begin
          open_next[r][j] = 1'b1;
        end else if (open_clear & (fifo_region[head_slot] == r[1:0]) & (head_top == j[2:0])) begin
          open_next[r][j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    open_change = open_set | open_clear;
    for (int r = 0; r < 4; r++) begin
      if (~region_enable[r] & (|level1_open[r])) begin
        open_change = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level1_open <= '0;
    end else if (open_change) begin
      level1_open <= open_next;
    end
  end

  // check the FIFO bounds
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    accept |-> ~input_valid | input_leave);
  a_gate_open: assert property (@(posedge clk) disable iff (!rst_n)
    (input_valid | (head_valid & fifo_ok[head_slot] & notice_done)) |-> gate_enable);
  a_done_on_head: assert property (@(posedge clk) disable iff (!rst_n)
    notice_done |-> notice_valid);

  // compare every notice with the in-flight table in the cycle after it registers
  a_compare_next: assert property (@(posedge clk) disable iff (!rst_n)
    (input_valid & input_new & in_ok) |=> cmp_valid);
  a_compare_only_new: assert property (@(posedge clk) disable iff (!rst_n)
    cmp_valid |-> $past(input_valid & input_new & in_ok));

  // check that an opening notice opens its level-1 node with its compare
  a_open_with_compare: assert property (@(posedge clk) disable iff (!rst_n)
    open_set |=> level1_open[$past(in_region)][$past(in_top)]);

endmodule
