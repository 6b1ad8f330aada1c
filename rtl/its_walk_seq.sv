// Walk sequencer

module its_walk_seq
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic init,
  input  logic init_busy,
  input  logic bist_hold,
  input  logic run,
  input  logic [15:0] rate,
  input  logic [3:0][39:0] region_base,
  input  logic [3:0][2:0] region_depth,
  input  logic [3:0] region_enable,
  input  logic key_loaded,
  input  logic [3:0] root_loaded,
  output logic ar_request,
  output logic [39:0] ar_address,
  input  logic ar_grant,
  output logic scrub,
  output logic [1:0] scrub_region,
  output logic pass_active,
  output logic pass_done,
  output logic rewalk_started,
  output logic [15:0] pass_number,
  output logic parity,
  output logic alloc_valid,
  output logic [1:0] alloc_region,
  output logic [2:0] alloc_level,
  output logic [20:0] alloc_aligned,
  output logic alloc_parent_root,
  output logic [7:0] alloc_parent_entry,
  output logic [2:0] alloc_child,
  output logic alloc_has_entry,
  output logic [7:0] alloc_own_entry,
  output logic [1:0] alloc_walker,
  output logic alloc_path,
  output logic alloc_last_child,
  output logic alloc_parent_stale,
  output logic alloc_pass,
  output logic clean_valid,
  output logic [1:0] clean_region,
  output logic [2:0] clean_level,
  output logic [20:0] clean_aligned,
  output logic [2:0] clean_subtree_level,
  input  logic clean_ready,
  input  logic cmp_soon,
  input  logic cmp_valid,
  input  logic [1:0] cmp_region,
  input  logic [2:0] cmp_level,
  input  logic [20:0] cmp_aligned,
  input  logic [20:0] cmp_mask,
  input  logic [3:0][7:0] level1_open,
  input  logic outcome_soon,
  input  logic outcome_valid,
  input  logic [1:0] outcome_walker,
  input  logic outcome_push,
  input  logic outcome_path,
  input  logic [1:0] outcome_region,
  input  logic [2:0] outcome_level,
  input  logic [20:0] outcome_aligned,
  input  logic [7:0] outcome_entry,
  input  logic outcome_free_own,
  input  logic outcome_free_parent,
  input  logic [7:0] outcome_parent_entry,
  input  logic rewalk_valid,
  input  node_id_t rewalk_node,
  output logic rewalk_pop
);

  localparam int WALKERS = 3;
  localparam int ENTRIES = N_WALK;

  // Rows of passed parents: upper rows per level from 1 to 5, and rows for
  // parents of leaves. The main walk keeps more of them than a rewalk, which
  // has at most every second issue slot.
  localparam int MAIN_SLOTS = 2;
  localparam int MAIN_LEAF_ROWS = 14;
  localparam int CONTEXT_SLOTS = 1;
  localparam int CONTEXT_LEAF_ROWS = 2;
  localparam int MAIN_ROW_W = $clog2(5 * MAIN_SLOTS + MAIN_LEAF_ROWS);

  // A rewalk leaves this many more entries free than the main walk needs, so
  // rewalks can never hold the entries that the main walk waits for.
  localparam logic [8:0] REWALK_MARGIN = 9'd7;

  typedef enum logic [1:0] {
    PASS_IDLE,
    PASS_SCRUB,
    PASS_WALK
  } pass_state_t;

  // pass control
  pass_state_t pass_state;
  logic [1:0] scrub_index;
  logic [2:0] region_pointer;
  logic [3:0] region_started;
  logic [3:0] region_dropped;
  logic [3:0] region_ready;
  logic pass_start;
  logic pass_end;
  logic region_advance;
  logic region_take;

  // notice compare bus, by digit
  logic [6:0] cmp_digits;
  logic [2:0] cmp_parent_level;
  logic [7:0] cmp_child;

  // walkers: 0 main walk, 1 and 2 rewalk contexts
  logic [WALKERS-1:0] top_valid;
  logic [WALKERS-1:0] use_root;
  logic [WALKERS-1:0] stack_used;
  logic [WALKERS-1:0] rows_taken;
  logic [3:0] region_bad [WALKERS];
  logic [7:0] top_entry [WALKERS];
  logic [1:0] top_region [WALKERS];
  logic [2:0] top_level [WALKERS];
  logic [20:0] top_aligned [WALKERS];
  logic [2:0] top_next [WALKERS];
  logic [WALKERS-1:0] top_single;
  logic [WALKERS-1:0] top_stale;
  logic [WALKERS-1:0] rows_ok;
  logic [WALKERS-1:0] root_active;
  logic [1:0] root_region [WALKERS];
  logic [2:0] root_next [WALKERS];
  logic root_single [WALKERS];
  logic [6:0] main_count;

  // row operations of the cycle
  logic [WALKERS-1:0] issued;
  logic [WALKERS-1:0] dropped;
  logic [WALKERS-1:0] pushed;
  logic [WALKERS-1:0] stepped;
  logic [WALKERS-1:0] popped;
  logic [WALKERS-1:0] reserved;
  logic [WALKERS-1:0] unreserved;
  logic [WALKERS-1:0] written;
  logic [WALKERS-1:0] arrived;
  logic [8:0] entry_need [WALKERS];

  // rewalk contexts (index 0 unused)
  logic [WALKERS-1:0] context_active;
  logic [WALKERS-1:0] context_abort;
  logic [1:0] context_region [WALKERS];
  logic [2:0] context_level [WALKERS];
  logic [20:0] context_aligned [WALKERS];
  logic [WALKERS-1:0] context_done;
  logic [WALKERS-1:0] context_start;
  logic [20:0] rewalk_aligned;
  logic rewalk_fits;
  logic rewalk_open;
  logic rewalk_take;

  // candidates
  logic [WALKERS-1:0] source_top;
  logic [WALKERS-1:0] source_root;
  logic [1:0] cand_region [WALKERS];
  logic [2:0] cand_level [WALKERS];
  logic [20:0] cand_aligned [WALKERS];
  logic [2:0] cand_child [WALKERS];
  logic [WALKERS-1:0] cand_last;
  logic [WALKERS-1:0] cand_leaf;
  logic [WALKERS-1:0] cand_clean;
  logic [2:0] cand_clean_level [WALKERS];
  logic [20:0] cand_clean_aligned [WALKERS];
  logic [WALKERS-1:0] cand_path;
  logic [WALKERS-1:0] cand_stale;
  logic [2:0] cand_subtree_level [WALKERS];
  logic [WALKERS-1:0] cand_region_ok;
  logic [WALKERS-1:0] cand_reserve_ok;
  logic [WALKERS-1:0] cand_ready;
  logic [WALKERS-1:0] cand_discard;

  // issue choice
  logic issue_allowed;
  logic commit;
  logic [1:0] pick;
  logic last_rewalk;
  logic last_second;
  logic prefer_second;
  logic discard;
  logic [1:0] discard_walker;
  logic discard_free;
  logic discard_orphan;

  // free list
  logic [ENTRIES-1:0] free_map;
  logic [8:0] free_count;
  logic [7:0] spare_entry [2];
  logic [1:0] spare_valid;
  logic [7:0] first_free;
  logic first_free_valid;
  logic [7:0] found_free;
  logic found_free_valid;
  logic allocate;
  logic orphan_valid;
  logic [7:0] orphan_entry;
  logic [6:0] orphan_wait;
  logic orphan_release;
  logic release_valid;
  logic [7:0] release_entry;
  logic [1:0] spare_left;
  logic [7:0] spare_left_entry [2];
  logic refill;
  logic [1:0] spare_valid_next;
  logic free_load;

  // in flight and rate
  logic [6:0] total_count;
  logic [17:0] credit;
  logic [17:0] credit_limit;
  logic [17:0] credit_step;
  logic credit_ok;

  // allocation stage
  logic a_valid;
  logic [1:0] a_region;
  logic [2:0] a_level;
  logic [20:0] a_aligned;
  logic [39:0] a_base;
  logic a_parent_root;
  logic [7:0] a_parent_entry;
  logic [2:0] a_child;
  logic a_has_entry;
  logic [7:0] a_own_entry;
  logic [1:0] a_walker;
  logic a_path;
  logic a_last;
  logic a_parent_stale;
  logic a_clean;
  logic [2:0] a_clean_level;
  logic [20:0] a_clean_aligned;
  logic [2:0] a_subtree_level;
  logic a_pass;
  logic [21:0] a_offset;
  logic [20:0] a_index;

  // AR output
  logic [1:0] ar_count;
  logic [39:0] ar_next_address;
  logic ar_pop;

  // row written for a reserved parent
  logic [MAIN_ROW_W-1:0] a_row;
  logic [MAIN_ROW_W-1:0] pick_row [WALKERS];
  logic [2:0] a_next;
  logic a_hit;
  logic a_child_hit;

  // walk and stale-mark clocks
  logic walk_gate_q;
  logic walk_gate_d;
  logic walk_clk;
  logic [6:0] total_next;
  logic [1:0] ar_count_next;
  logic [17:0] credit_next;
  logic issue_soon;
  logic discard_wait;
  logic orphan_due;
  logic region_wait;
  logic rewalk_wait;

  // region eligibility
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      region_ready[r] = region_enable[r] & root_loaded[r];
    end
    for (int w = 0; w < WALKERS; w++) begin
      for (int r = 0; r < 4; r++) begin
        region_bad[w][r] = ~region_ready[r] | ((w == 0) ? region_dropped[r] : context_abort[w]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // candidates

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      logic [2:0] parent_level;
      logic [20:0] parent_aligned;
      logic [2:0] depth;
      logic [8:0] need;
      logic single;

      // A walker does not issue in the cycle of a push onto its own stack, so
      // a push never meets a pop or a step of the same stack.
      source_top[w] = top_valid[w] & ~pushed[w];
      source_root[w] = use_root[w];
      cand_region[w] = source_top[w] ? top_region[w] : root_region[w];
      parent_level = source_top[w] ? top_level[w] : 3'd0;
      parent_aligned = source_top[w] ? top_aligned[w] : 21'd0;
      cand_child[w] = source_top[w] ? top_next[w] : root_next[w];
      single = source_top[w] ? top_single[w] : root_single[w];
      cand_level[w] = parent_level + 3'd1;
      cand_aligned[w] = parent_aligned | place_digit(cand_child[w], cand_level[w]);
      depth = region_depth[cand_region[w]];
      cand_leaf[w] = (cand_level[w] >= depth);
      cand_subtree_level[w] = (depth < 3'd4) ? depth : 3'd4;
      cand_last[w] = single | (cand_child[w] == 3'd7);
      // The main walk marks the eight subtrees under a parent walked at the
      // issue of its first child, one tracker access for eight subtree roots.
      if (w == 0) begin
        cand_clean[w] = (cand_level[w] == cand_subtree_level[w]) & (cand_child[w] == 3'd0);
        cand_clean_level[w] = parent_level;
        cand_clean_aligned[w] = parent_aligned;
        cand_path[w] = 1'b0;
        cand_region_ok[w] = region_ready[cand_region[w]] & ~region_dropped[cand_region[w]];
        need = {6'd0, depth} - {6'd0, cand_level[w]};
      end else begin
        cand_clean[w] = (cand_level[w] == context_level[w]);
        cand_clean_level[w] = cand_level[w];
        cand_clean_aligned[w] = cand_aligned[w];
        cand_path[w] = (cand_level[w] < context_level[w]);
        cand_region_ok[w] = region_ready[cand_region[w]] & ~context_abort[w];
        need = {6'd0, depth} - {6'd0, cand_level[w]} + REWALK_MARGIN;
      end
      cand_stale[w] = source_top[w] & top_stale[w];
      entry_need[w] = need;
    end
  end

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      // A non-leaf node takes an entry and a row of its stack only if enough
      // of each stay free for a path to the leaves.
      cand_reserve_ok[w] = cand_leaf[w] | (first_free_valid & (free_count >= entry_need[w]) & rows_ok[w]);

      cand_ready[w] = (source_top[w] | source_root[w]) & cand_region_ok[w] & cand_reserve_ok[w] & (~cand_clean[w] | clean_ready);
      cand_discard[w] = (source_top[w] | source_root[w]) & ~cand_region_ok[w];
    end
  end

  // ---------------------------------------------------------------------------
  // issue choice

  assign credit_ok = (credit >= {2'd0, rate});
  assign issue_allowed = walk_gate_q & run & key_loaded & ~bist_hold & ~init_busy & credit_ok & (total_count < 7'd64)
                       & (({1'b0, a_valid} + ar_count) <= 2'd1);

  // Rewalks take at most every second issue while the main walk has work, and the two contexts take turns.
  always_comb begin
    prefer_second = cand_ready[2] & (~cand_ready[1] | ~last_second);
    if (cand_ready[0] & (~(cand_ready[1] | cand_ready[2]) | last_rewalk)) begin
      pick = 2'd0;
    end else if (cand_ready[1] & ~prefer_second) begin
      pick = 2'd1;
    end else if (cand_ready[2]) begin
      pick = 2'd2;
    end else begin
      pick = 2'd0;
    end
  end

  assign commit = issue_allowed & (|cand_ready);
  assign allocate = commit & ~cand_leaf[pick];

  // drop work of a region that was disabled, in a cycle without an issue
  always_comb begin
    discard = 1'b0;
    discard_walker = 2'd0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (cand_discard[w]) begin
        discard = walk_gate_q;
        discard_walker = w[1:0];
      end
    end
  end

  assign discard_wait = |cand_discard;

  // A dropped parent with children in flight is freed once every read that
  // was in flight at the drop has its verdict, since its children are among them.
  assign discard_free = discard & ~commit & source_top[discard_walker] & (top_single[discard_walker] | (top_next[discard_walker] == 3'd0));
  assign discard_orphan = discard & ~commit & source_top[discard_walker] & ~top_single[discard_walker] & (top_next[discard_walker] != 3'd0) & ~orphan_valid;
  assign orphan_due = orphan_valid & (orphan_wait == 7'd0);
  assign orphan_release = orphan_due & walk_gate_q & ~discard_free;

  // The two rare frees share one port of the free list.
  assign release_valid = discard_free | orphan_release;
  assign release_entry = discard_free ? top_entry[discard_walker] : orphan_entry;

  // ---------------------------------------------------------------------------
  // walkers

  always_comb begin
    for (int w = 0; w < WALKERS; w++) begin
      issued[w] = commit & (pick == w[1:0]);
      dropped[w] = discard & ~commit & (discard_walker == w[1:0]) & (source_root[w] | discard_free | discard_orphan);
      pushed[w] = outcome_valid & outcome_push & (outcome_walker == w[1:0]);
      stepped[w] = issued[w] & source_top[w];
      popped[w] = (stepped[w] & cand_last[w]) | (dropped[w] & source_top[w]);
      reserved[w] = allocate & (pick == w[1:0]);
      written[w] = a_valid & a_has_entry & (a_walker == w[1:0]);
      arrived[w] = outcome_valid & (outcome_push | outcome_free_own) & (outcome_walker == w[1:0]);
      unreserved[w] = outcome_valid & outcome_free_own & (outcome_walker == w[1:0]);
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      root_active <= '0;
      orphan_valid <= 1'b0;
      orphan_entry <= '0;
      orphan_wait <= '0;
      last_rewalk <= 1'b0;
      last_second <= 1'b0;
      for (int w = 0; w < WALKERS; w++) begin
        root_region[w] <= '0;
        root_next[w] <= '0;
        root_single[w] <= 1'b0;
      end
      main_count <= '0;
    end else if (init) begin
      root_active <= '0;
      orphan_valid <= 1'b0;
      last_rewalk <= 1'b0;
      last_second <= 1'b0;
      main_count <= '0;
    end else begin
      if (commit) begin
        last_rewalk <= (pick != 2'd0);
      end
      if (commit & (pick != 2'd0)) begin
        last_second <= (pick == 2'd2);
      end

      // release a dropped parent
      if (orphan_release) begin
        orphan_valid <= 1'b0;
      end
      if (outcome_valid & (orphan_wait != 7'd0)) begin
        orphan_wait <= orphan_wait - 7'd1;
      end
      if (discard_orphan) begin
        orphan_valid <= 1'b1;
        orphan_entry <= top_entry[discard_walker];
        orphan_wait <= total_count - {6'd0, outcome_valid};
      end

      // count the main walk's nodes in flight
      main_count <= main_count + {6'd0, issued[0]} - {6'd0, outcome_valid & (outcome_walker == 2'd0)};

      for (int w = 0; w < WALKERS; w++) begin
        // advance the root parent
        if (issued[w] & source_root[w]) begin
          root_next[w] <= root_next[w] + 3'd1;
          if (cand_last[w]) begin
            root_active[w] <= 1'b0;
          end
        end
        if (dropped[w] & source_root[w]) begin
          root_active[w] <= 1'b0;
        end
      end

      // start the main walk in the next region of the pass
      if (region_take) begin
        root_active[0] <= 1'b1;
        root_region[0] <= region_pointer[1:0];
        root_next[0] <= 3'd0;
        root_single[0] <= 1'b0;
      end

      // start a rewalk context on the path to its root
      for (int w = 1; w < WALKERS; w++) begin
        if (context_start[w]) begin
          root_active[w] <= 1'b1;
          root_region[w] <= rewalk_node.region;
          root_next[w] <= rewalk_aligned[20:18];
          root_single[w] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // rows of passed parents

  // A non-leaf read writes its row when it is allocated, so the row collects
  // the notices from then on: while the read is in flight and while the passed
  // parent waits on its stack. A row turns stale for every child when a notice
  // covers its node, and for one child when a notice names that child, since
  // either write leaves the row's counter for the child old.
  assign cmp_parent_level = cmp_level - 3'd1;
  assign cmp_child = 8'd1 << take_digit(cmp_aligned, cmp_level);

  always_comb begin
    for (int d = 0; d < 7; d++) begin
      cmp_digits[d] = cmp_mask[20 - 3 * d];
    end
  end

  // compare the row being written with the notice of its own cycle
  always_comb begin
    logic [5:0] digit_equal;
    logic same_region;
    for (int d = 0; d < 6; d++) begin
      digit_equal[d] = (a_aligned[20 - 3 * d -: 3] == cmp_aligned[20 - 3 * d -: 3]);
    end
    same_region = cmp_valid & (a_region == cmp_region);
    a_hit = same_region & (a_level >= cmp_level) & (&(digit_equal | ~cmp_digits[5:0]));
    a_child_hit = same_region & (a_level == cmp_parent_level) & (&(digit_equal | ~cmp_digits[6:1]));
  end

  // A path node of a rewalk has one child, the next node toward the rewalk root.
  assign a_next = a_path ? take_digit(context_aligned[a_walker], a_level + 3'd1) : 3'd0;

  for (genvar w = 0; w < WALKERS; w++) begin : g_stack
    localparam int SLOTS = (w == 0) ? MAIN_SLOTS : CONTEXT_SLOTS;
    localparam int UPPER = 5 * SLOTS;
    localparam int LOWER = (w == 0) ? MAIN_LEAF_ROWS : CONTEXT_LEAF_ROWS;
    localparam int ROWS = UPPER + LOWER;
    localparam int ROW_W = $clog2(ROWS);
    localparam int LOW_W = $clog2(LOWER);
    localparam int UP_W = $clog2(UPPER + 1);
    localparam logic [ROW_W-1:0] LAST_ROW = ROW_W'(ROWS - 1);

    // Rows hold parents up to level 6, so the last digit of their index is
    // zero. Upper row (l - 1) * SLOTS + s holds a parent at level l whose
    // children are not parents of leaves; the rows above UPPER hold parents
    // of leaves.
    logic [1:0] row_region [ROWS];
    logic [2:0] row_level [ROWS];
    logic [2:0] lower_level [LOWER];
    logic [17:0] row_aligned [ROWS];
    logic [7:0] row_entry [ROWS];
    logic [2:0] row_next [ROWS];
    logic [ROWS-1:0] row_single;
    logic [ROWS-1:0] row_stale;
    logic [7:0] row_child_stale [ROWS];
    logic [ROWS-1:0] row_hit;
    logic [ROWS-1:0] row_child_hit;
    logic [ROWS-1:0] row_held;
    logic [2:0] row_next_new [ROWS];
    logic [ROWS-1:0] stale_new;
    logic [7:0] child_stale_new [ROWS];
    logic stale_gate_q;
    logic stale_clk;

    // upper rows: taken at the reservation, issuing once passed
    logic [UPPER-1:0] upper_taken;
    logic [UPPER-1:0] upper_passed;
    logic [UPPER-1:0] upper_room;
    logic [UPPER-1:0] upper_room_new;
    logic [UPPER-1:0] upper_ready;
    logic [7:0] level_open;
    logic [UPPER-1:0] upper_pick;
    logic [ROWS-1:0] top_row;
    logic upper_any;
    logic [ROW_W-1:0] upper_free [8];

    // lower rows: a free list and a stack of passed parents of leaves
    logic [LOWER-1:0] lower_free;
    logic [ROW_W-1:0] lower_link [LOWER];
    logic [ROW_W-1:0] lower_top;
    logic [ROW_W:0] lower_fill;
    logic [LOW_W-1:0] lower_pick;
    logic lower_open;

    // reads in flight that hold a row, oldest first
    logic [ROW_W-1:0] flight [ROWS];
    logic [ROW_W-1:0] flight_new [ROWS];
    logic [ROW_W-1:0] flight_head;
    logic [ROW_W-1:0] flight_tail;
    logic [ROW_W-1:0] arrive_row;
    logic arrive_upper;
    logic [LOW_W-1:0] arrive_lower;
    logic [LOW_W-1:0] top_lower;

    logic root_room;
    logic root_room_new;
    logic top_upper;
    logic [ROW_W-1:0] write_row;
    logic reserve_lower;
    logic [ROW_W-1:0] reserve_row;

    // find a free row of each kind
    always_comb begin
      lower_pick = '0;
      for (int r = LOWER - 1; r >= 0; r--) begin
        if (lower_free[r]) begin
          lower_pick = r[LOW_W-1:0];
        end
      end
      lower_open = |lower_free;
      level_open = '0;
      for (int l = 0; l < 8; l++) begin
        upper_free[l] = '0;
      end
      for (int l = 1; l <= 5; l++) begin
        for (int k = SLOTS - 1; k >= 0; k--) begin
          if (~upper_taken[(l - 1) * SLOTS + k]) begin
            level_open[l] = 1'b1;
            upper_free[l] = ROW_W'((l - 1) * SLOTS + k);
          end
        end
      end
    end

    // A node whose children are leaves takes a lower row, any other non-leaf
    // node an upper row of its own level.
    assign reserve_lower = (cand_level[w] + 3'd1 >= region_depth[cand_region[w]]);
    assign reserve_row = reserve_lower ? ROW_W'(UPPER + int'(lower_pick)) : upper_free[cand_level[w]];
    assign rows_ok[w] = reserve_lower ? lower_open : level_open[cand_level[w]];

    assign pick_row[w] = MAIN_ROW_W'(reserve_row);
    assign write_row = a_row[ROW_W-1:0];
    // An upper row's level follows from its number.
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        row_level[r] = (r < UPPER) ? 3'(r / SLOTS + 1) : lower_level[(r < UPPER) ? 0 : r - UPPER];
      end
    end

    always_comb begin
      arrive_row = '0;
      for (int k = 0; k < ROWS; k++) begin
        if (flight_head == k[ROW_W-1:0]) begin
          arrive_row = flight[k];
        end
      end
    end
    assign arrive_upper = (arrive_row < ROW_W'(UPPER));
    assign arrive_lower = LOW_W'(arrive_row - ROW_W'(UPPER));
    assign top_lower = LOW_W'(lower_top - ROW_W'(UPPER));

    // An upper row can issue when its child finds a row, and a row of a
    // dropped region is taken to be dropped. The room is judged a cycle
    // early, and the candidate checks it again. It is judged only for a
    // passed row, whose fields are written, so that no unknown value of an
    // unwritten row reaches the choice in a four-state simulation.
    always_comb begin
      for (int r = 0; r < UPPER; r++) begin
        logic [2:0] level;
        logic [2:0] depth;
        level = 3'(r / SLOTS + 1);
        depth = region_depth[row_region[r]];
        upper_room_new[r] = upper_passed[r] & (region_bad[w][row_region[r]] | (level + 3'd1 >= depth)
          | ((level + 3'd2 >= depth) ? lower_open : level_open[level + 3'd1]));
      end
      root_room_new = region_bad[w][root_region[w]] | (region_depth[root_region[w]] <= 3'd1)
        | ((region_depth[root_region[w]] == 3'd2) ? lower_open : level_open[1]);
    end

    // The room stays on the free clock, because a region can be disabled while
    // the walk clock is stopped. It loads only when it changes.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_room <= '0;
        root_room <= 1'b0;
      end else if ((upper_room_new != upper_room) | (root_room_new != root_room)) begin
        upper_room <= upper_room_new;
        root_room <= root_room_new;
      end
    end

    // Issue from the deepest upper row that can, then from the root, then
    // from the stack of parents of leaves, so that the reads of parents stay
    // ahead by the memory latency and the leaves fill the other slots.
    always_comb begin
      upper_ready = upper_passed & upper_room;
      upper_any = |upper_ready;
      upper_pick = '0;
      for (int r = 0; r < UPPER; r++) begin
        if (upper_ready[r]) begin
          upper_pick = '0;
          upper_pick[r] = 1'b1;
        end
      end
    end

    assign use_root[w] = ~upper_any & root_active[w] & root_room;
    assign top_upper = upper_any;
    assign top_valid[w] = upper_any | (~use_root[w] & (lower_fill != '0));
    assign stack_used[w] = (|upper_passed) | (lower_fill != '0);
    assign rows_taken[w] = (|upper_taken) | ~(&lower_free);

    // select the chosen row, one bit a row
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        if (r < UPPER) begin
          top_row[r] = upper_pick[(r < UPPER) ? r : 0];
        end else begin
          top_row[r] = ~upper_any & (lower_top == r[ROW_W-1:0]);
        end
      end
    end

    // read the chosen row
    always_comb begin
      top_region[w] = '0;
      top_level[w] = '0;
      top_aligned[w] = '0;
      top_entry[w] = '0;
      top_next[w] = '0;
      top_single[w] = 1'b0;
      top_stale[w] = 1'b0;
      for (int r = 0; r < ROWS; r++) begin
        if (top_row[r]) begin
          top_region[w] = row_region[r];
          top_level[w] = row_level[r];
          top_aligned[w] = {row_aligned[r], 3'd0};
          top_entry[w] = row_entry[r];
          top_next[w] = row_next[r];
          top_single[w] = row_single[r];
          top_stale[w] = row_stale[r] | row_child_stale[r][row_next[r]];
        end
      end
    end

    // compare every row with the notice of cycle t+1
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        logic [5:0] digit_equal;
        logic same_region;
        for (int d = 0; d < 6; d++) begin
          digit_equal[d] = (row_aligned[r][17 - 3 * d -: 3] == cmp_aligned[20 - 3 * d -: 3]);
        end
        same_region = cmp_valid & (row_region[r] == cmp_region);
        row_hit[r] = same_region & (row_level[r] >= cmp_level) & (&(digit_equal | ~cmp_digits[5:0]));
        row_child_hit[r] = same_region & (row_level[r] == cmp_parent_level) & (&(digit_equal | ~cmp_digits[6:1]));
      end
    end

    // A reserved row leaves the flight list at the verdict: it is passed on
    // PASS and free again otherwise.
    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        upper_taken <= '0;
        upper_passed <= '0;
        lower_free <= '1;
        lower_fill <= '0;
        lower_top <= '0;
        flight_head <= '0;
        flight_tail <= '0;
      end else if (init) begin
        upper_taken <= '0;
        upper_passed <= '0;
        lower_free <= '1;
        lower_fill <= '0;
        flight_head <= '0;
        flight_tail <= '0;
      end else begin
        if (reserved[w]) begin
          flight_tail <= (flight_tail == LAST_ROW) ? '0 : flight_tail + 1'b1;
        end
        if (reserved[w] & reserve_lower) begin
          lower_free[lower_pick] <= 1'b0;
        end
        if (arrived[w]) begin
          flight_head <= (flight_head == LAST_ROW) ? '0 : flight_head + 1'b1;
        end
        if (unreserved[w] & ~arrive_upper) begin
          lower_free[arrive_lower] <= 1'b1;
        end
        if (pushed[w] & ~arrive_upper) begin
          lower_top <= arrive_row;
        end
        lower_fill <= lower_fill + {{ROW_W{1'b0}}, pushed[w] & ~arrive_upper} - {{ROW_W{1'b0}}, popped[w] & ~top_upper};
        if (popped[w] & ~top_upper) begin
          lower_free[top_lower] <= 1'b1;
          lower_top <= lower_link[top_lower];
        end

        // take, pass and free the upper rows
        for (int r = 0; r < UPPER; r++) begin
          if (reserved[w] & ~reserve_lower & (upper_free[cand_level[w]] == r[ROW_W-1:0])) begin
            upper_taken[r] <= 1'b1;
          end
          if ((unreserved[w] | pushed[w]) & (arrive_row == r[ROW_W-1:0])) begin
            upper_taken[r] <= ~unreserved[w];
            upper_passed[r] <= pushed[w];
          end
          if (popped[w] & top_row[r]) begin
            upper_taken[r] <= 1'b0;
            upper_passed[r] <= 1'b0;
          end
        end
      end
    end

    // note the reserved rows in allocation order, as one word
    always_comb begin
      for (int k = 0; k < ROWS; k++) begin
        flight_new[k] = (flight_tail == k[ROW_W-1:0]) ? reserve_row : flight[k];
      end
    end

    always_ff @(posedge walk_clk) begin
      if (reserved[w]) begin
        flight <= flight_new;
      end
    end

    // link a passed parent of leaves onto its stack
    always_ff @(posedge walk_clk) begin
      for (int r = 0; r < LOWER; r++) begin
        if (written[w] & (write_row == ROW_W'(UPPER + r))) begin
          lower_level[r] <= a_level;
        end
        if (pushed[w] & ~arrive_upper & (arrive_lower == r[LOW_W-1:0])) begin
          lower_link[r] <= lower_top;
        end
      end
    end

    // write a reserved row
    always_ff @(posedge walk_clk) begin
      for (int r = 0; r < ROWS; r++) begin
        if (written[w] & (write_row == r[ROW_W-1:0])) begin
          row_region[r] <= a_region;
          row_aligned[r] <= a_aligned[20:3];
          row_entry[r] <= a_own_entry;
        end
      end
    end

    // step the chosen row, with the next children loading as one word
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        if (written[w] & (write_row == r[ROW_W-1:0])) begin
          row_next_new[r] = a_next;
        end else if (stepped[w] & top_row[r]) begin
          row_next_new[r] = top_next[w] + 3'd1;
        end else begin
          row_next_new[r] = row_next[r];
        end
      end
    end

    always_ff @(posedge walk_clk) begin
      if (written[w] | stepped[w]) begin
        row_next <= row_next_new;
      end
    end

    // mark the rows that a notice covers
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        if (written[w] & (write_row == r[ROW_W-1:0])) begin
          stale_new[r] = a_hit;
          child_stale_new[r] = a_child_hit ? cmp_child : 8'd0;
        end else begin
          stale_new[r] = row_stale[r] | row_hit[r];
          child_stale_new[r] = row_child_stale[r] | (row_child_hit[r] ? cmp_child : 8'd0);
        end
      end
    end

    // The stale marks load as one word on a gate of their own, which opens for
    // a row write and for a notice compare while the walker holds a row. Both
    // are known a cycle ahead: the write from the reservation, the compare
    // from the notice input. A row that is not held may miss a notice, since
    // its write sets the marks anew.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale_gate_q <= 1'b1;
      end else begin
        stale_gate_q <= reserved[w] | (cmp_soon & rows_taken[w]);
      end
    end

    its_clock_gate u_stale_gate (
      .clk(clk),
      .enable(stale_gate_q),
      .test_enable(test_enable),
      .gated_clk(stale_clk)
    );

    always_ff @(posedge stale_clk) begin
      row_stale <= stale_new;
      row_child_stale <= child_stale_new;
    end

    // Only a rewalk context has path nodes with a single child.
    if (w == 0) begin : g_main
      assign row_single = '0;
    end else begin : g_context
      always_ff @(posedge walk_clk) begin
        for (int r = 0; r < ROWS; r++) begin
          if (written[w] & (write_row == r[ROW_W-1:0])) begin
            row_single[r] <= a_path;
          end
        end
      end
    end

    // rows whose marks count
    always_comb begin
      for (int r = 0; r < ROWS; r++) begin
        if (r < UPPER) begin
          row_held[r] = upper_taken[(r < UPPER) ? r : 0];
        end else begin
          row_held[r] = ~lower_free[(r < UPPER) ? 0 : r - UPPER];
        end
      end
    end

    // check that the stale marks are clocked whenever a held row changes
    a_stale_clocked: assert property (@(posedge clk) disable iff (!rst_n)
      (written[w] | (|((row_hit | row_child_hit) & row_held))) |-> stale_gate_q);

    // check the rows and that a verdict finds its own row
    a_reserve_room: assert property (@(posedge clk) disable iff (!rst_n)
      reserved[w] |-> (reserve_lower ? lower_free[lower_pick] : level_open[cand_level[w]])
        && (reserve_lower || (cand_level[w] <= 3'd5)));
    a_upper_level: assert property (@(posedge clk) disable iff (!rst_n)
      written[w] & (write_row < ROW_W'(UPPER)) |-> (a_level == 3'(write_row / ROW_W'(SLOTS) + 1'b1)));
    a_passed_taken: assert property (@(posedge clk) disable iff (!rst_n)
      (upper_passed & ~upper_taken) == '0);
    a_arrive_row: assert property (@(posedge clk) disable iff (!rst_n)
      arrived[w] |-> (arrive_upper ? upper_taken[UP_W'(arrive_row)] : ~lower_free[arrive_lower]) && (row_entry[arrive_row] == outcome_entry));
    a_push_row: assert property (@(posedge clk) disable iff (!rst_n)
      pushed[w] |-> (row_region[arrive_row] == outcome_region) && (row_level[arrive_row] == outcome_level)
        && ({row_aligned[arrive_row], 3'd0} == outcome_aligned) && (row_single[arrive_row] == ((w != 0) && outcome_path)));
    a_push_alone: assert property (@(posedge clk) disable iff (!rst_n)
      pushed[w] |-> ~popped[w] & ~stepped[w]);
  end

  // ---------------------------------------------------------------------------
  // free list

  assign found_free = lowest_set(free_map);
  assign found_free_valid = |free_map;
  assign first_free = spare_entry[0];
  assign first_free_valid = spare_valid[0];

  // Two free entries wait in flops ahead of the allocation, and the lowest
  // free entry of the map refills them, at most one a cycle.
  assign spare_left = allocate ? {1'b0, spare_valid[1]} : spare_valid;
  assign spare_left_entry[0] = allocate ? spare_entry[1] : spare_entry[0];
  assign spare_left_entry[1] = spare_entry[1];
  assign refill = walk_gate_q & found_free_valid & ~spare_left[1];
  assign spare_valid_next = spare_left | {refill & spare_left[0], refill & ~spare_left[0]};

  // The list loads as one word, only in a cycle that takes or frees an entry.
  assign free_load = refill | allocate | (outcome_valid & (outcome_free_own | outcome_free_parent)) | release_valid;

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 9'd256;
      spare_valid <= '0;
      spare_entry[0] <= '0;
      spare_entry[1] <= '0;
    end else if (init) begin
      free_map <= '1;
      free_count <= 9'd256;
      spare_valid <= '0;
    end else if (free_load) begin
      logic [ENTRIES-1:0] map_next;
      logic [8:0] freed;

      map_next = free_map;
      freed = 9'd0;
      if (refill) begin
        map_next[found_free] = 1'b0;
      end
      if (outcome_valid & outcome_free_own) begin
        map_next[outcome_entry] = 1'b1;
        freed = freed + 9'd1;
      end
      if (outcome_valid & outcome_free_parent) begin
        map_next[outcome_parent_entry] = 1'b1;
        freed = freed + 9'd1;
      end
      if (release_valid) begin
        map_next[release_entry] = 1'b1;
        freed = freed + 9'd1;
      end
      free_map <= map_next;
      free_count <= free_count + freed - {8'd0, allocate};

      spare_entry[0] <= spare_left_entry[0];
      spare_entry[1] <= spare_left_entry[1];
      spare_valid <= spare_valid_next;
      if (refill & ~spare_left[0]) begin
        spare_entry[0] <= found_free;
      end else if (refill) begin
        spare_entry[1] <= found_free;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // passes

  assign pass_start = (pass_state == PASS_IDLE) & run & key_loaded & ~init_busy & ~bist_hold & (|region_ready);
  assign region_wait = (pass_state == PASS_WALK) & ~root_active[0] & ~stack_used[0] & (region_pointer != 3'd4);
  assign region_advance = region_wait & walk_gate_q;
  assign region_take = region_advance & region_ready[region_pointer[1:0]];
  assign pass_end = (pass_state == PASS_WALK) & ~root_active[0] & ~stack_used[0] & (region_pointer == 3'd4) & (main_count == 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_state <= PASS_IDLE;
      scrub_index <= '0;
      region_pointer <= '0;
      region_started <= '0;
      region_dropped <= '0;
      parity <= 1'b1;
      pass_number <= '0;
      pass_done <= 1'b0;
      scrub <= 1'b0;
      scrub_region <= '0;
    end else if (init) begin
      pass_state <= PASS_IDLE;
      region_started <= '0;
      region_dropped <= '0;
      parity <= 1'b1;
      pass_done <= 1'b0;
      scrub <= 1'b0;
    end else begin
      pass_done <= 1'b0;
      scrub <= 1'b0;
      case (pass_state)
        PASS_IDLE: begin
          if (pass_start) begin
            pass_state <= PASS_SCRUB;
            parity <= ~parity;
            scrub_index <= '0;
            region_started <= '0;
            region_dropped <= '0;
          end
        end
        PASS_SCRUB: begin
          scrub <= root_loaded[scrub_index];
          scrub_region <= scrub_index;
          scrub_index <= scrub_index + 2'd1;
          if (scrub_index == 2'd3) begin
            pass_state <= PASS_WALK;
            region_pointer <= '0;
          end
        end
        default: begin
          if (region_advance) begin
            region_pointer <= region_pointer + 3'd1;
          end
          if (region_take) begin
            region_started[region_pointer[1:0]] <= 1'b1;
          end
          if (pass_end) begin
            pass_state <= PASS_IDLE;
            pass_done <= 1'b1;
            pass_number <= pass_number + 16'd1;
          end

          // A region disabled after the walk reached it is left for the rest of the pass.
          for (int r = 0; r < 4; r++) begin
            if (region_started[r] & ~region_enable[r]) begin
              region_dropped[r] <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  assign pass_active = (pass_state != PASS_IDLE);

  // ---------------------------------------------------------------------------
  // rewalk contexts

  assign rewalk_aligned = index_to_aligned(rewalk_node.index, rewalk_node.level);
  assign rewalk_fits = region_ready[rewalk_node.region] & (rewalk_node.level != 3'd0) & (rewalk_node.level <= region_depth[rewalk_node.region]);
  // A rewalk under an open level-1 node would only read the update half-way,
  // so it waits at the head of the queue until the root notice closes the node.
  assign rewalk_open = level1_open[rewalk_node.region][rewalk_aligned[20:18]];
  assign rewalk_wait = rewalk_valid & run & key_loaded & ~bist_hold & ~init_busy & ~(context_active[1] & context_active[2]) & ~rewalk_open;
  assign rewalk_take = rewalk_wait & walk_gate_q;
  assign rewalk_pop = rewalk_take;

  always_comb begin
    context_start = '0;
    if (rewalk_take & rewalk_fits) begin
      if (~context_active[1]) begin
        context_start[1] = 1'b1;
      end else begin
        context_start[2] = 1'b1;
      end
    end
    for (int w = 0; w < WALKERS; w++) begin
      // A context is free once no row of it is held: leaves of its rewalk may
      // still be in flight, since their verdicts do not touch its rows.
      context_done[w] = (w != 0) & context_active[w] & ~root_active[w] & ~rows_taken[w];
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int w = 0; w < WALKERS; w++) begin
        context_region[w] <= '0;
        context_level[w] <= '0;
        context_aligned[w] <= '0;
      end
    end else begin
      for (int w = 1; w < WALKERS; w++) begin
        if (context_start[w]) begin
          context_region[w] <= rewalk_node.region;
          context_level[w] <= rewalk_node.level;
          context_aligned[w] <= rewalk_aligned;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_active <= '0;
      context_abort <= '0;
      rewalk_started <= 1'b0;
    end else if (init) begin
      context_active <= '0;
      context_abort <= '0;
      rewalk_started <= 1'b0;
    end else begin
      rewalk_started <= |context_start;
      for (int w = 1; w < WALKERS; w++) begin
        if (context_start[w]) begin
          context_active[w] <= 1'b1;
          context_abort[w] <= 1'b0;
        end else if (context_done[w]) begin
          context_active[w] <= 1'b0;
          context_abort[w] <= 1'b0;
        end else if (context_active[w] & ~region_enable[context_region[w]]) begin
          context_abort[w] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // rate credit

  assign credit_limit = {1'b0, rate, 1'b0} + 18'd16;
  assign credit_step = credit + 18'd16 - (commit ? {2'd0, rate} : 18'd0);
  assign credit_next = (credit_step > credit_limit) ? credit_limit : credit_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= credit_next;
    end
  end

  // ---------------------------------------------------------------------------
  // allocation stage

  assign total_next = total_count + {6'd0, commit} - {6'd0, outcome_valid};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (init) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= commit;
    end
  end

  always_ff @(posedge walk_clk or negedge rst_n) begin
    if (!rst_n) begin
      total_count <= '0;
    end else if (init) begin
      total_count <= '0;
    end else begin
      total_count <= total_next;
    end
  end

  always_ff @(posedge walk_clk) begin
    if (commit) begin
      a_region <= cand_region[pick];
      a_level <= cand_level[pick];
      a_aligned <= cand_aligned[pick];
      a_base <= region_base[cand_region[pick]];
      a_parent_root <= ~source_top[pick];
      a_parent_entry <= top_entry[pick];
      a_child <= cand_child[pick];
      a_has_entry <= ~cand_leaf[pick];
      a_own_entry <= first_free;
      a_row <= pick_row[pick];
      a_walker <= pick;
      a_path <= cand_path[pick];
      a_last <= cand_last[pick];
      a_parent_stale <= cand_stale[pick];
      a_clean <= cand_clean[pick];
      a_clean_level <= cand_clean_level[pick];
      a_clean_aligned <= cand_clean_aligned[pick];
      a_subtree_level <= cand_subtree_level[pick];
      a_pass <= pass_number[0];
    end
  end

  // compute the node address from the level offset table
  always_comb begin
    case (a_level)
      3'd1: a_offset = 22'd0;
      3'd2: a_offset = 22'd8;
      3'd3: a_offset = 22'd72;
      3'd4: a_offset = 22'd584;
      3'd5: a_offset = 22'd4680;
      3'd6: a_offset = 22'd37448;
      default: a_offset = 22'd299592;
    endcase
  end

  assign a_index = aligned_to_index(a_aligned, a_level);
  assign ar_next_address = a_base + {12'd0, a_offset + {1'b0, a_index}, 6'd0};

  assign alloc_valid = a_valid;
  assign alloc_region = a_region;
  assign alloc_level = a_level;
  assign alloc_aligned = a_aligned;
  assign alloc_parent_root = a_parent_root;
  assign alloc_parent_entry = a_parent_entry;
  assign alloc_child = a_child;
  assign alloc_has_entry = a_has_entry;
  assign alloc_own_entry = a_own_entry;
  assign alloc_walker = a_walker;
  assign alloc_path = a_path;
  assign alloc_last_child = a_last;
  assign alloc_parent_stale = a_parent_stale;
  assign alloc_pass = a_pass;

  assign clean_valid = a_valid & a_clean;
  assign clean_region = a_region;
  assign clean_level = a_clean_level;
  assign clean_aligned = a_clean_aligned;
  assign clean_subtree_level = a_subtree_level;

  // ---------------------------------------------------------------------------
  // AR output, two deep

  assign ar_request = (ar_count != 2'd0);
  assign ar_pop = ar_request & ar_grant;
  assign ar_count_next = ar_count + {1'b0, a_valid} - {1'b0, ar_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_count <= '0;
    end else if (init) begin
      ar_count <= '0;
    end else begin
      ar_count <= ar_count_next;
    end
  end

  logic [39:0] ar_second;

  always_ff @(posedge clk) begin
    if (ar_pop) begin
      ar_address <= (ar_count == 2'd2) ? ar_second : ar_next_address;
      if (ar_count == 2'd2) begin
        ar_second <= ar_next_address;
      end
    end else if (a_valid) begin
      if (ar_count == 2'd0) begin
        ar_address <= ar_next_address;
      end else begin
        ar_second <= ar_next_address;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // walk clock

  // The walk registers run on a gate near the clock root, whose enable is a
  // flop set a cycle ahead for every event that changes them: an issue that
  // the rate, the in-flight count and the AR stage allow, a verdict, a row
  // write, a refill of the spares, a drop, a release, the start of a region
  // or of a rewalk, and the table initialisation. Issues, drops, releases and
  // starts also wait for the clock, so a guess that comes late costs a cycle
  // and loses nothing.
  assign issue_soon = run & key_loaded & ~bist_hold & ~init_busy & (credit_next >= {2'd0, rate}) & (total_next < 7'd64)
                    & (({1'b0, commit} + ar_count_next) <= 2'd1);
  assign walk_gate_d = issue_soon | outcome_soon | allocate | ~(&spare_valid_next) | discard_wait | orphan_due
                     | region_wait | rewalk_wait | init | init_busy | bist_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_gate_q <= 1'b1;
    end else begin
      walk_gate_q <= walk_gate_d;
    end
  end

  its_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_gate_q),
    .test_enable(test_enable),
    .gated_clk(walk_clk)
  );

  // ---------------------------------------------------------------------------
  // index digits

  function automatic logic [20:0] place_digit(input logic [2:0] digit, input logic [2:0] depth);
    case (depth)
      3'd1: place_digit = {digit, 18'd0};
      3'd2: place_digit = {3'd0, digit, 15'd0};
      3'd3: place_digit = {6'd0, digit, 12'd0};
      3'd4: place_digit = {9'd0, digit, 9'd0};
      3'd5: place_digit = {12'd0, digit, 6'd0};
      3'd6: place_digit = {15'd0, digit, 3'd0};
      default: place_digit = {18'd0, digit};
    endcase
  endfunction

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

  function automatic logic [20:0] index_to_aligned(input logic [20:0] value, input logic [2:0] depth);
    case (depth)
      3'd1: index_to_aligned = {value[2:0], 18'd0};
      3'd2: index_to_aligned = {value[5:0], 15'd0};
      3'd3: index_to_aligned = {value[8:0], 12'd0};
      3'd4: index_to_aligned = {value[11:0], 9'd0};
      3'd5: index_to_aligned = {value[14:0], 6'd0};
      3'd6: index_to_aligned = {value[17:0], 3'd0};
      default: index_to_aligned = value;
    endcase
  endfunction

  // Find the lowest set bit in two levels of sixteen, which keeps the 256-bit
  // search to about a dozen gate levels.
  function automatic logic [7:0] lowest_set(input logic [ENTRIES-1:0] value);
    logic [15:0] group_any;
    logic [3:0] group;
    logic [15:0] bits;
    logic [3:0] position;

    for (int g = 0; g < 16; g++) begin
      group_any[g] = |value[16*g +: 16];
    end
    group = lowest_of_16(group_any);
    bits = value[16*group +: 16];
    position = lowest_of_16(bits);
    lowest_set = {group, position};
  endfunction

  function automatic logic [3:0] lowest_of_16(input logic [15:0] value);
    lowest_of_16 = 4'd0;
    for (int k = 15; k >= 0; k--) begin
      if (value[k]) begin
        lowest_of_16 = k[3:0];
      end
    end
  endfunction

  // check the tables
  a_free_count: assert property (@(posedge clk) disable iff (!rst_n)
    free_count <= 9'd256);
  a_allocate_free: assert property (@(posedge clk) disable iff (!rst_n)
    allocate |-> first_free_valid & ~free_map[first_free]);
  a_pass_rows: assert property (@(posedge clk) disable iff (!rst_n)
    pass_end |-> ~rows_taken[0]);
  a_context_rows: assert property (@(posedge clk) disable iff (!rst_n)
    (context_done & stack_used) == '0);
  a_in_flight: assert property (@(posedge clk) disable iff (!rst_n)
    total_count <= 7'd64);

  // check that the walk clock runs for every change that cannot wait
  a_walk_clocked: assert property (@(posedge clk) disable iff (!rst_n)
    (init | outcome_valid | (|written) | (found_free_valid & ~spare_left[1])) |-> walk_gate_q);

endmodule
