// Walk control bench with a behavioural load path

`timescale 1ns/1ps

module tb_ctrl_walk
  import its_pkg::*;
;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic init = 1'b0;
  logic run = 1'b0;
  logic [15:0] rate = '0;
  logic [3:0][39:0] region_base;
  logic [3:0][2:0] region_depth;
  logic [3:0] region_enable = '0;
  logic key_loaded = 1'b1;
  logic [3:0] root_loaded = 4'b1111;
  logic bist_hold = 1'b0;
  logic test_enable = 1'b0;
  logic ar_grant = 1'b0;

  // interconnect of the six units
  logic init_busy;
  logic ar_request;
  logic [39:0] ar_address;
  logic scrub;
  logic [1:0] scrub_region;
  logic pass_active;
  logic pass_done;
  logic rewalk_started;
  logic [15:0] pass_number;
  logic parity;
  logic alloc_valid;
  logic [1:0] alloc_region;
  logic [2:0] alloc_level;
  logic [20:0] alloc_aligned;
  logic alloc_parent_root;
  logic [7:0] alloc_parent_entry;
  logic [2:0] alloc_child;
  logic alloc_has_entry;
  logic [7:0] alloc_own_entry;
  logic [1:0] alloc_walker;
  logic alloc_path;
  logic alloc_last_child;
  logic alloc_parent_stale;
  logic alloc_pass;
  logic clean_valid;
  logic [1:0] clean_region;
  logic [2:0] clean_level;
  logic [20:0] clean_aligned;
  logic [2:0] clean_subtree_level;
  logic clean_ready;
  logic cmp_soon;
  logic cmp_valid;
  logic [1:0] cmp_region;
  logic [2:0] cmp_level;
  logic [20:0] cmp_aligned;
  logic [20:0] cmp_mask;
  logic [3:0][7:0] level1_open;
  logic check_valid;
  logic [1:0] check_region;
  logic [2:0] check_level;
  logic [20:0] check_aligned;
  logic check_hit;
  logic outcome_valid;
  logic [1:0] outcome_walker;
  logic outcome_push;
  logic outcome_path;
  logic [1:0] outcome_region;
  logic [2:0] outcome_level;
  logic [20:0] outcome_aligned;
  logic [7:0] outcome_entry;
  logic outcome_free_own;
  logic outcome_free_parent;
  logic [7:0] outcome_parent_entry;
  logic retire;
  logic rewalk_valid;
  node_id_t rewalk_node;
  logic rewalk_pop;
  logic [5:0] load_slot = '0;
  slot_info_t load_info;
  logic [5:0] verdict_slot;
  node_id_t verdict_id;
  logic [20:0] verdict_aligned;
  logic verdict_parent_root;
  logic [7:0] verdict_parent_entry;
  logic verdict_has_entry;
  logic [7:0] verdict_own_entry;
  logic [1:0] verdict_walker;
  logic verdict_path;
  logic verdict_last_child;
  logic verdict_suspect;
  logic verdict_pass;
  logic inflight_empty;
  logic ntc_valid = 1'b0;
  logic ntc_ready;
  logic [47:0] ntc_data = '0;
  logic notice_accepted;
  logic notice_valid;
  logic [1:0] notice_region;
  logic [2:0] notice_level;
  logic [20:0] notice_aligned;
  logic [2:0] notice_subtree_level;
  logic notice_done_soon;
  logic notice_done;
  logic increment;
  logic [1:0] increment_region;
  logic [2:0] increment_index;
  logic drop_valid;
  logic [47:0] drop_data;
  logic drop_ready;
  logic push_valid;
  node_id_t push_node;
  logic stale_push_valid;
  node_id_t stale_push_node;
  logic result_valid = 1'b0;
  logic [5:0] result_slot = '0;
  logic result_match = 1'b0;
  logic [3:0] result_error = '0;
  logic vrd_valid;
  logic [63:0] vrd_data;
  logic log_write;
  logic [63:0] log_data;
  logic node_record;
  logic fail_record;
  logic stale_record;
  logic bus_error_record;
  bist_req_t bist = '0;
  logic [1:0][31:0] epoch_bist_data;
  logic [31:0] rewalk_bist_data;

  always #4 clk = ~clk;

  its_walk_seq u_walk_seq (.*, .bist_hold(bist_hold), .outcome_soon(result_valid));

  its_inflight u_inflight (.*, .empty(inflight_empty));

  its_notice_in u_notice_in (.*);

  its_epoch u_epoch (
    .clk(clk), .rst_n(rst_n), .init(init), .init_busy(init_busy), .bist_hold(bist_hold), .parity(parity),
    .clean_valid(clean_valid), .clean_region(clean_region), .clean_level(clean_level), .clean_aligned(clean_aligned),
    .clean_subtree_level(clean_subtree_level), .clean_ready(clean_ready),
    .notice_valid(notice_valid), .notice_region(notice_region), .notice_level(notice_level),
    .notice_aligned(notice_aligned), .notice_subtree_level(notice_subtree_level), .notice_done_soon(notice_done_soon),
    .notice_done(notice_done),
    .push_valid(push_valid), .push_node(push_node), .bist(bist), .bist_sel(2'b00), .bist_data(epoch_bist_data)
  );

  its_rewalk_queue u_rewalk_queue (
    .clk(clk), .rst_n(rst_n), .init(init), .bist_hold(bist_hold),
    .stale_push_valid(stale_push_valid), .stale_push_node(stale_push_node),
    .notice_push_valid(push_valid), .notice_push_node(push_node),
    .head_valid(rewalk_valid), .head_node(rewalk_node), .pop(rewalk_pop),
    .bist(bist), .bist_sel(1'b0), .bist_data(rewalk_bist_data)
  );

  its_verdict u_verdict (
    .*, .fix_valid(1'b0), .fix_region(2'd0), .fix_mask(3'd0)
  );

  // ---------------------------------------------------------------------------
  // bookkeeping

  int passed = 0;
  int failed = 0;
  int cycle = 0;
  int passes = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $error("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  typedef bit [25:0] key_t;

  function automatic key_t key_of(input logic [1:0] region, input logic [2:0] level, input logic [20:0] index);
    return {region, level, index};
  endfunction

  function automatic key_t parent_of(input key_t node);
    return {node[25:24], node[23:21] - 3'd1, 3'd0, node[20:3]};
  endfunction

  function automatic logic [39:0] address_of(input key_t node);
    longint offset;
    offset = ((longint'(1) << (3 * node[23:21])) - 8) / 7 + node[20:0];
    return region_base[node[25:24]] + 40'(offset * 64);
  endfunction

  // versions: every leaf write raises the version of the leaf and its ancestors
  int history_time [key_t][$];
  int history_version [key_t][$];
  int counter_time [key_t][$];
  int counter_version [key_t][$];
  int root_counter [4][8];
  bit tampered [key_t];

  function automatic int version_at(input key_t node, input int at);
    int v;
    v = 0;
    if (history_time.exists(node)) begin
      for (int k = 0; k < history_time[node].size(); k++) begin
        if (history_time[node][k] <= at) begin
          v = history_version[node][k];
        end
      end
    end
    return v;
  endfunction

  function automatic int counter_at(input key_t node, input int at);
    int v;
    v = 0;
    if (counter_time.exists(node)) begin
      for (int k = 0; k < counter_time[node].size(); k++) begin
        if (counter_time[node][k] <= at) begin
          v = counter_version[node][k];
        end
      end
    end
    return v;
  endfunction

  // reads in AR order
  typedef struct {
    key_t node;
    int walker;
    bit has_entry;
    int own_entry;
    int parent_entry;
    bit parent_root;
    bit last_child;
    int alloc_cycle;
    int issue_cycle;
    int parent_read;
    int pass_at_issue;
    int load_cycle;
    int root_value;
    bit match;
    bit consistent;
    int code;
  } read_t;
  read_t reads [$];
  int allocated = 0;
  int issued = 0;
  int loaded = 0;
  int resulted = 0;
  int recorded = 0;
  int entry_owner [256];
  bit droppable [256];
  int free_model = 256;

  // main-walk reads of the current pass
  bit main_seen [key_t];
  bit main_passed [key_t];
  int main_children [key_t];

  // notices sent for each write
  typedef struct {
    logic [47:0] word;
    key_t covers;
    int write_cycle;
  } notice_t;
  notice_t notice_queue [$];
  int notice_transfer [key_t][$];
  bit named [key_t];
  bit touched_below [key_t];
  int writes = 0;
  bit writing = 0;
  int last_write_cycle = -1000;

  // Open updates, by region and level-1 node: the transfers of each opening
  // notice and of its root notice, and the cycle in which that root notice
  // left the notice input.
  int window_open [4][8][$];
  int window_close [4][8][$];
  int window_clear [4][8][$];
  bit strict = 0;
  int deferred_cycles = 0;
  int opened_updates = 0;
  int open_suspect = 0;
  int kept_open = 0;

  int fails_after_stop [key_t];
  int stale_count = 0;
  int fail_count = 0;
  int late_fail = 0;
  int rewalk_reads = 0;
  int rewalks = 0;
  int disabled_at = -1;
  int disabled_region = 3;
  bit dropping = 0;
  int released = 0;
  int behind_walk = 0;
  int guarded = 0;
  int guarded_by_row = 0;
  int row_first_hits = 0;

  // stack use: rows held, and issues held back for want of a row
  // cycles from an AR transfer to the load of the node
  int memory_latency = 3;
  int row_stall [3];
  int row_lost = 0;
  int row_peak [3];
  int deep_records = 0;
  bit deep_leaf_read = 0;
  bit deep_window = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      int held [3];
      held[0] = $countones(u_walk_seq.g_stack[0].upper_taken) + $countones(~u_walk_seq.g_stack[0].lower_free);
      held[1] = $countones(u_walk_seq.g_stack[1].upper_taken) + $countones(~u_walk_seq.g_stack[1].lower_free);
      held[2] = $countones(u_walk_seq.g_stack[2].upper_taken) + $countones(~u_walk_seq.g_stack[2].lower_free);
      for (int w = 0; w < 3; w++) begin
        if (held[w] > row_peak[w]) begin
          row_peak[w] = held[w];
        end
        if ((u_walk_seq.source_top[w] || u_walk_seq.source_root[w]) && u_walk_seq.cand_region_ok[w]
            && !u_walk_seq.cand_leaf[w] && !u_walk_seq.rows_ok[w]) begin
          row_stall[w]++;
        end
      end
      // an issue slot lost to the rows: a slot is free, nothing issues, and the
      // main walk waits only for a row
      if (u_walk_seq.issue_allowed && !u_walk_seq.commit && (u_walk_seq.source_top[0] || u_walk_seq.source_root[0])
          && u_walk_seq.cand_region_ok[0] && !u_walk_seq.cand_leaf[0] && !u_walk_seq.rows_ok[0]) begin
        row_lost++;
      end
      if (deep_window && vrd_valid) begin
        deep_records++;
      end
      if (u_walk_seq.a_valid && u_walk_seq.a_has_entry && (u_walk_seq.a_hit || u_walk_seq.a_child_hit)) begin
        row_first_hits++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // allocation: free-list and reservation checks

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && alloc_valid) begin
      read_t r;
      key_t node;
      logic [20:0] index;
      index = alloc_aligned >> (3 * (7 - alloc_level));
      node = key_of(alloc_region, alloc_level, index);
      r.node = node;
      r.walker = alloc_walker;
      r.has_entry = alloc_has_entry;
      r.own_entry = alloc_own_entry;
      r.parent_entry = alloc_parent_entry;
      r.parent_root = alloc_parent_root;
      r.last_child = alloc_last_child;
      r.alloc_cycle = cycle;
      r.issue_cycle = -1;
      r.parent_read = -1;
      r.pass_at_issue = passes;
      r.load_cycle = -1;
      r.code = -1;
      check(alloc_has_entry == (alloc_level < region_depth[alloc_region]), "a node below the depth has an entry");
      check(disabled_at < 0 || alloc_region != 2'(disabled_region) || cycle <= disabled_at + 2, "no read of a disabled region");
      check(alloc_parent_root == (alloc_level == 3'd1), "level-1 nodes take the root as parent");
      check(alloc_child == index[2:0], "child number");
      if (alloc_has_entry) begin
        int need;
        // An entry of a dropped region's parent may come back once its children are done.
        if (entry_owner[alloc_own_entry] >= 0 && droppable[alloc_own_entry]) begin
          int owner;
          bit children_done;
          owner = entry_owner[alloc_own_entry];
          children_done = 1;
          for (int k = owner + 1; k < reads.size(); k++) begin
            if (reads[k].parent_read == owner && reads[k].code < 0) begin
              children_done = 0;
            end
          end
          check(children_done && reads[owner].code >= 0, "a dropped parent's entry is freed after its children");
          entry_owner[alloc_own_entry] = -1;
          free_model++;
          released++;
        end
        droppable[alloc_own_entry] = 0;
        check(entry_owner[alloc_own_entry] < 0, "a reserved entry is free");
        entry_owner[alloc_own_entry] = allocated;
        free_model--;
        need = region_depth[alloc_region] - 1 - alloc_level + ((alloc_walker != 0) ? 7 : 0);
        check(free_model >= need, "enough entries stay free for a path to the leaves");
      end
      if (!alloc_parent_root) begin
        int p;
        p = entry_owner[alloc_parent_entry];
        check(p >= 0 && reads[p].node == parent_of(node), "the parent entry holds the parent's counters");
        if (p >= 0) begin
          check(reads[p].walker == alloc_walker, "a child reads the parent of its own walk");
          check(reads[p].code == CODE_PASS, "only a passed parent issues children");
          r.parent_read = p;
        end
      end
      if (alloc_walker == 0 && alloc_region == 2'd2 && alloc_level == 3'd7) begin
        deep_leaf_read = 1;
      end
      if (alloc_walker == 0) begin
        check(!main_seen.exists(node), "the main walk reads a node once a pass");
        main_seen[node] = 1;
        if (alloc_level > 1) begin
          key_t parent;
          parent = parent_of(node);
          check(main_passed.exists(parent), "main walk reads below a passed parent only");
          main_children[parent] = main_children.exists(parent) ? main_children[parent] + 1 : 1;
        end
      end else begin
        rewalk_reads++;
      end
      reads.push_back(r);
      allocated++;
    end
  end

  // AR transfers in allocation order
  always @(posedge clk) begin
    if (rst_n && ar_request && ar_grant) begin
      check(issued < reads.size() && ar_address == address_of(reads[issued].node), "AR order is allocation order");
      if (issued < reads.size()) begin
        reads[issued].issue_cycle = cycle;
      end
      issued++;
    end
    ar_grant <= ($urandom % 4) != 0;
  end

  // load: read the slot's entry and the root counter, as the dispatch would
  always @(posedge clk) begin
    if (rst_n && loaded < issued && reads[loaded].issue_cycle <= cycle - memory_latency) begin
      read_t r;
      r = reads[loaded];
      reads[loaded].load_cycle = cycle;
      check(load_info.id == r.node, "load port reads the slot's node");
      check(load_info.child == r.node[2:0], "load port reads the child number");
      check(load_info.parent_root == r.parent_root && (r.parent_root || load_info.parent_entry == 8'(r.parent_entry)), "load port reads the parent");
      check(load_info.has_entry == r.has_entry && (!r.has_entry || load_info.own_entry == 8'(r.own_entry)), "load port reads the own entry");
      reads[loaded].root_value = root_counter[r.node[25:24]][r.node[20:0] % 8];
      loaded++;
    end
  end

  always_comb begin
    load_slot = 6'(loaded);
  end

  // A node matches when its version at its read equals the counter that its
  // parent held for it, unless it was tampered with.
  function automatic bit consistent_read(input int n);
    read_t r;
    int data;
    int counter;
    r = reads[n];
    data = version_at(r.node, r.issue_cycle);
    if (r.parent_root) begin
      counter = r.root_value;
    end else begin
      counter = counter_at(r.node, reads[r.parent_read].issue_cycle);
    end
    return data == counter;
  endfunction

  // results in order, one engine slot every few cycles
  int next_result_cycle = 0;
  always @(posedge clk) begin
    result_valid <= 1'b0;
    if (rst_n && resulted < loaded && reads[resulted].load_cycle <= cycle - 20 && cycle >= next_result_cycle) begin
      bit consistent;
      consistent = consistent_read(resulted);
      reads[resulted].consistent = consistent;
      reads[resulted].match = consistent && !tampered.exists(reads[resulted].node);
      result_valid <= 1'b1;
      result_slot <= 6'(resulted);
      result_match <= reads[resulted].match;
      result_error <= 4'd0;
      resulted++;
      next_result_cycle <= cycle + 3 + ($urandom % 3);
    end
  end

  // The first suspect rule: a notice that covers the node, transferred at or
  // after the AR transfer of the read that supplied its parent counter, makes a
  // record that leaves four or more cycles later suspect.
  function automatic bit rule_requires_suspect(input int n, input int record_cycle);
    read_t r;
    int from;
    key_t covering;
    r = reads[n];
    from = r.parent_root ? r.issue_cycle : reads[r.parent_read].issue_cycle;
    for (int l = 1; l <= r.node[23:21]; l++) begin
      covering = key_of(r.node[25:24], 3'(l), r.node[20:0] >> (3 * (r.node[23:21] - l)));
      if (notice_transfer.exists(covering)) begin
        foreach (notice_transfer[covering][k]) begin
          if (notice_transfer[covering][k] >= from && notice_transfer[covering][k] + 4 <= record_cycle) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // The second suspect rule: an update under the node's level-1 node opened
  // in cycle c, the node's own read or the read that supplied its parent
  // counter had its AR transfer from c up to that update's root notice, and
  // the record leaves four or more cycles after c.
  function automatic bit open_requires_suspect(input int n, input int record_cycle);
    read_t r;
    int from;
    int r_index;
    int top;
    r = reads[n];
    from = r.parent_root ? r.issue_cycle : reads[r.parent_read].issue_cycle;
    r_index = r.node[25:24];
    top = r.node[20:0] >> (3 * (r.node[23:21] - 1));
    foreach (window_open[r_index][top][k]) begin
      int opened;
      int closed;
      opened = window_open[r_index][top][k];
      closed = (k < window_close[r_index][top].size()) ? window_close[r_index][top][k] : 32'h7FFF_FFFF;
      if (opened + 4 <= record_cycle && ((from >= opened && from <= closed) || (r.issue_cycle >= opened && r.issue_cycle <= closed))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A level-1 node is open in cycle t from the compare of an opening notice,
  // two cycles after its transfer, until its root notice has left the notice
  // input.
  function automatic bit open_at(input int region, input int top, input int t);
    foreach (window_open[region][top][k]) begin
      if (window_open[region][top][k] <= t - 2 && (k >= window_clear[region][top].size() || window_clear[region][top][k] >= t)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // The same window for the node's ancestors alone: without such a notice
  // only the row's mark for this child can make the record suspect.
  function automatic bit ancestor_notice_in_time(input int n, input int record_cycle);
    read_t r;
    int from;
    key_t covering;
    r = reads[n];
    from = r.parent_root ? r.issue_cycle : reads[r.parent_read].issue_cycle;
    for (int l = 1; l < r.node[23:21]; l++) begin
      covering = key_of(r.node[25:24], 3'(l), r.node[20:0] >> (3 * (r.node[23:21] - l)));
      if (notice_transfer.exists(covering)) begin
        foreach (notice_transfer[covering][k]) begin
          if (notice_transfer[covering][k] >= from && notice_transfer[covering][k] + 4 <= record_cycle) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  // Every notice to the node itself since its parent's read had left the
  // notice input before the node's allocation, so neither the pending check
  // nor the in-flight compare saw it.
  function automatic bit own_notices_applied_before(input int n);
    read_t r;
    int from;
    int seen;
    r = reads[n];
    from = r.parent_root ? r.issue_cycle : reads[r.parent_read].issue_cycle;
    seen = 0;
    if (!notice_transfer.exists(r.node)) begin
      return 0;
    end
    foreach (notice_transfer[r.node][k]) begin
      if (notice_transfer[r.node][k] >= from) begin
        if (!notice_removed.exists(r.node) || k >= notice_removed[r.node].size() || notice_removed[r.node][k] + 1 >= r.alloc_cycle) begin
          return 0;
        end
        seen++;
      end
    end
    return seen > 0;
  endfunction

  function automatic bit notice_pending(input key_t node);
    foreach (notice_queue[k]) begin
      if (notice_queue[k].covers == node) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // records in AR order
  always @(posedge clk) begin
    if (rst_n && vrd_valid) begin
      logic [3:0] code;
      key_t node;
      read_t r;
      code = vrd_data[63:60];
      node = vrd_data[59:34];
      check(code <= CODE_BUS_ERROR, "only node records in this bench");
      check(recorded < resulted && node == reads[recorded].node, "records leave in AR order");
      if (recorded < resulted) begin
        r = reads[recorded];
        reads[recorded].code = code;
        check(vrd_data[33] == (r.walker != 0), "rewalk bit");
        check(vrd_data[31:16] == 16'(r.pass_at_issue), "pass field is the pass of the issue");
        if (r.match) begin
          check(code == CODE_PASS, "a matching node passes");
        end else begin
          check(code == CODE_FAIL || code == CODE_STALE, "a mismatch fails or is stale");
          check((code == CODE_STALE) == (vrd_data[32] == 1'b1), "STALE exactly when suspect");
          if (code == CODE_FAIL && !tampered.exists(r.node)) begin
            check(!strict, $sformatf("consistent node %h fails under opened updates", r.node));
            if (!rule_requires_suspect(recorded, cycle)) begin
              late_fail++;
            end else begin
              check(0, $sformatf("consistent node %h fails with its notices in time", r.node));
              if (failed < 6) begin
                $display("  read alloc %0d issue %0d load %0d root %0d walker %0d parent_read %0d, data version %0d", r.alloc_cycle, r.issue_cycle, r.load_cycle, r.root_value, r.walker, r.parent_read, version_at(r.node, r.issue_cycle));
                if (r.parent_read >= 0) begin
                  $display("  parent read issue %0d, counter %0d", reads[r.parent_read].issue_cycle, version_at(r.node, reads[r.parent_read].issue_cycle));
                end
                foreach (history_time[r.node][k]) $display("  write at %0d -> %0d", history_time[r.node][k], history_version[r.node][k]);
                foreach (notice_transfer[r.node][k]) $display("  notice transfer at %0d", notice_transfer[r.node][k]);
                $display("  record at %0d", cycle);
              end
            end
          end
        end
        // second suspect rule: without a notice that touched its subtree, a node is not suspect
        if (vrd_data[32]) begin
          bit touched;
          touched = touched_below.exists(r.node);
          for (int l = 1; l <= r.node[23:21]; l++) begin
            if (named.exists(key_of(r.node[25:24], 3'(l), r.node[20:0] >> (3 * (r.node[23:21] - l))))) begin
              touched = 1;
            end
          end
          check(touched, "a suspect node had a notice that touched its subtree");
        end
        if (open_requires_suspect(recorded, cycle)) begin
          check(vrd_data[32] == 1'b1, "a read under an open update makes the record suspect");
          open_suspect++;
        end
        if (rule_requires_suspect(recorded, cycle)) begin
          check(vrd_data[32] == 1'b1, "a covering notice after the parent's read makes the record suspect");
          if (!r.consistent) begin
            guarded++;
            if (!ancestor_notice_in_time(recorded, cycle) && own_notices_applied_before(recorded)) begin
              guarded_by_row++;
            end
          end
        end
        if (code == CODE_STALE) begin
          stale_count++;
        end
        if (code == CODE_FAIL) begin
          fail_count++;
          if (tampered.exists(r.node) && !writing) begin
            fails_after_stop[r.node] = 1;
          end
        end

        // follow the free list: own entry on a non-PASS, parent entry on the last child
        if (r.has_entry && code != CODE_PASS) begin
          entry_owner[r.own_entry] = -1;
          free_model++;
        end
        if (r.last_child && !r.parent_root) begin
          entry_owner[r.parent_entry] = -1;
          free_model++;
        end
        if (r.walker == 0 && code == CODE_PASS && r.has_entry) begin
          main_passed[r.node] = 1;
        end
      end
      recorded++;
    end
  end

  // pass ends: every passed non-leaf main-walk node had its eight children read
  always @(posedge clk) begin
    if (rst_n && pass_done) begin
      int missing;
      missing = 0;
      foreach (main_passed[p]) begin
        if (!main_children.exists(p) || main_children[p] != 8) begin
          missing++;
        end
      end
      check(missing == 0 || dropping, "every passed parent of the main walk had its eight children read");
      for (int r = 0; r < 4; r++) begin
        if (region_enable[r] && !dropping) begin
          for (int j = 0; j < 8; j++) begin
            check(main_seen.exists(key_of(r, 1, j)), "every level-1 node is read in a pass");
          end
        end
      end
      main_seen.delete();
      main_passed.delete();
      main_children.delete();
      passes <= passes + 1;
      $display("pass %0d done at cycle %0d: %0d reads, %0d rewalk reads, %0d STALE, %0d FAIL", passes + 1, cycle, recorded, rewalk_reads, stale_count, fail_count);
    end
    if (rst_n && rewalk_started) begin
      rewalks++;
    end
  end

  // ---------------------------------------------------------------------------
  // counter cache: leaf writes and their notices

  // Write an update from the leaf up to level 1, one node a few cycles after
  // the other, then increment the root counter. Each written node also takes
  // the new counter of its child on the path. The write of the node at level
  // slow_level is followed by a long wait before its parent is written.
  task automatic write_path(input int region, input logic [20:0] index, input int gap, input int slow_level, input int slow_gap);
    key_t node;
    key_t child;
    int depth;
    depth = region_depth[region];
    for (int l = depth; l >= 1; l--) begin
      notice_t n;
      int next_version;
      node = key_of(region, l, index >> (3 * (depth - l)));
      next_version = version_at(node, cycle) + 1;
      history_time[node].push_back(cycle);
      history_version[node].push_back(next_version);
      if (l < depth) begin
        child = key_of(region, l + 1, index >> (3 * (depth - l - 1)));
        counter_time[child].push_back(cycle);
        counter_version[child].push_back(version_at(child, cycle));
      end
      n.word = {2'd0, 2'(region), 3'(l), 21'(index >> (3 * (depth - l))), 20'd0};
      n.covers = node;
      n.write_cycle = cycle;
      notice_queue.push_back(n);
      repeat ((l == slow_level) ? slow_gap : (1 + $urandom % gap)) @(posedge clk);
    end
    begin
      notice_t n;
      n.word = {2'd1, 2'(region), 3'd0, 21'(index >> (3 * (depth - 1))), 20'd0};
      n.covers = key_of(region, 1, index >> (3 * (depth - 1)));
      n.write_cycle = cycle;
      notice_queue.push_back(n);
    end
    writes++;
  endtask

  task automatic write_leaf(input int region, input int gap);
    logic [20:0] index;
    int depth;
    depth = region_depth[region];
    index = $urandom % (1 << (3 * depth));
    if ($urandom % 2) begin
      index = $urandom % 64;
    end
    index = index % (1 << (3 * depth));
    write_path(region, index, gap, 0, 0);
  endtask

  // Send an update as the notice port asks: the opening notice first, the
  // writes from the leaf up once it is transferred, some of them with a node
  // notice, and the root notice after the last write. The write at level
  // slow_level waits slow_gap cycles for the next one.
  task automatic write_update(input int region, input logic [20:0] index, input int gap, input int slow_level, input int slow_gap);
    key_t node;
    key_t child;
    int depth;
    int top;
    notice_t n;
    depth = region_depth[region];
    top = index >> (3 * (depth - 1));
    n.word = {NOTICE_OPEN, 2'(region), 3'(depth), index, 20'd0};
    n.covers = key_of(region, 1, top);
    n.write_cycle = cycle;
    notice_queue.push_back(n);
    while (notice_queue.size() > 0) begin
      @(posedge clk);
    end
    for (int l = depth; l >= 1; l--) begin
      int next_version;
      node = key_of(region, l, index >> (3 * (depth - l)));
      next_version = version_at(node, cycle) + 1;
      history_time[node].push_back(cycle);
      history_version[node].push_back(next_version);
      if (l < depth) begin
        child = key_of(region, l + 1, index >> (3 * (depth - l - 1)));
        counter_time[child].push_back(cycle);
        counter_version[child].push_back(version_at(child, cycle));
      end
      if (l > 1 && ($urandom % 3) == 0) begin
        n.word = {NOTICE_NODE, 2'(region), 3'(l), 21'(index >> (3 * (depth - l))), 20'd0};
        n.covers = node;
        n.write_cycle = cycle;
        notice_queue.push_back(n);
      end
      repeat ((l == slow_level) ? slow_gap : (1 + $urandom % gap)) @(posedge clk);
    end
    n.word = {NOTICE_ROOT, 2'(region), 3'd0, 21'(top), 20'd0};
    n.covers = key_of(region, 1, top);
    n.write_cycle = cycle;
    notice_queue.push_back(n);
    writes++;
    opened_updates++;
  endtask

  // Write a child of a parent that has passed but not yet read that child,
  // and its parent only much later, so that the child is read between the two
  // writes and only its parent's row can mark it.
  task automatic write_behind_walk();
    int n;
    key_t parent;
    logic [20:0] index;
    int depth;
    int child_level;
    int child;
    n = recorded - 1;
    while (n > 0 && !(reads[n].walker == 0 && reads[n].has_entry && reads[n].code == CODE_PASS
                      && main_children.exists(reads[n].node) && main_children[reads[n].node] < 7)) begin
      n--;
    end
    if (n <= 0) begin
      return;
    end
    parent = reads[n].node;
    depth = region_depth[parent[25:24]];
    child_level = parent[23:21] + 1;
    child = main_children[parent] + 1;
    index = {parent[20:0], 3'(child)} << (3 * (depth - child_level));
    index = index | 21'($urandom % (1 << (3 * (depth - child_level))));
    write_path(parent[25:24], index, 2, child_level, 600);
    behind_walk++;
  endtask

  // Notices leave the notice input in transfer order, each in the cycle of
  // its last tracker write.
  key_t transferred [$];
  int transferred_close [$];
  int notice_removed [key_t][$];
  always @(posedge clk) begin
    if (rst_n && notice_done && transferred.size() > 0) begin
      key_t key;
      int closing;
      key = transferred.pop_front();
      closing = transferred_close.pop_front();
      notice_removed[key].push_back(cycle);
      if (closing >= 0) begin
        window_clear[key[25:24]][closing].push_back(cycle);
        if (window_open[key[25:24]][closing].size() > window_clear[key[25:24]][closing].size()) begin
          kept_open++;
        end
      end
    end
  end

  // Rewalks under an open level-1 node wait at the head of the queue.
  always @(posedge clk) begin
    if (rst_n && rewalk_valid) begin
      int top;
      top = rewalk_node.index >> (3 * (rewalk_node.level - 1));
      if (rewalk_node.level >= 1 && open_at(rewalk_node.region, top, cycle)) begin
        check(!rewalk_pop, "no rewalk starts under an open level-1 node");
        deferred_cycles++;
      end
    end
  end

  // send notices in order and count root increments
  always @(posedge clk) begin
    if (rst_n && ntc_valid && ntc_ready) begin
      notice_t n;
      n = notice_queue.pop_front();
      notice_transfer[n.covers].push_back(cycle);
      transferred.push_back(n.covers);
      transferred_close.push_back(-1);
      if (n.word[47:46] == NOTICE_OPEN) begin
        window_open[n.covers[25:24]][n.covers[2:0]].push_back(cycle);
      end
      if (n.word[47:46] == NOTICE_ROOT && window_open[n.covers[25:24]][n.covers[2:0]].size() > window_close[n.covers[25:24]][n.covers[2:0]].size()) begin
        window_close[n.covers[25:24]][n.covers[2:0]].push_back(cycle);
        transferred_close[$] = n.covers[2:0];
      end
      named[n.covers] = 1;
      for (int l = 1; l <= n.covers[23:21]; l++) begin
        touched_below[key_of(n.covers[25:24], 3'(l), n.covers[20:0] >> (3 * (n.covers[23:21] - l)))] = 1;
      end
    end
    if (rst_n && increment) begin
      root_counter[increment_region][increment_index]++;
    end
  end

  always @(negedge clk) begin
    ntc_valid <= (notice_queue.size() > 0);
    ntc_data <= (notice_queue.size() > 0) ? notice_queue[0].word : 48'd0;
  end

  // ---------------------------------------------------------------------------
  // scenario

  task automatic wait_passes(input int count);
    int target;
    int guard;
    target = passes + count;
    guard = 0;
    while (passes < target && guard < 400000) begin
      @(posedge clk);
      guard++;
    end
    check(guard < 400000, "passes end");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int e = 0; e < 256; e++) begin
      entry_owner[e] = -1;
    end

    region_base[0] = 40'h10_0000_0000;
    region_base[1] = 40'h20_0000_0040;
    region_base[2] = 40'h30_0000_0000;
    region_base[3] = 40'h00_0123_4540;
    region_depth[0] = 3'd3;
    region_depth[1] = 3'd2;
    region_depth[2] = 3'd1;
    region_depth[3] = 3'd4;
    region_enable = 4'b1011;

    // tamper with nodes at several levels, none below another
    tampered[key_of(0, 1, 5)] = 1;
    tampered[key_of(0, 3, 9)] = 1;
    tampered[key_of(1, 2, 63)] = 1;
    tampered[key_of(3, 4, 100)] = 1;
    tampered[key_of(3, 4, 4000)] = 1;
    tampered[key_of(3, 2, 33)] = 1;

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    #1;
    init <= 1'b1;
    @(posedge clk);
    #1;
    init <= 1'b0;
    while (init_busy) begin
      @(posedge clk);
    end
    #1;
    run <= 1'b1;

    // two quiet passes: tampered nodes fail, the rest pass
    $display("phase: quiet passes");
    wait_passes(2);
    foreach (tampered[t]) begin
      check(fail_count >= 1, "tampered nodes fail");
    end

    // passes under writes: consistent nodes never fail
    $display("phase: writes and notices");
    writing = 1;
    fork
      begin
        wait_passes(2);
      end
      begin
        while (passes < 4) begin
          repeat (30 + $urandom % 60) @(posedge clk);
          if (notice_queue.size() < 16) begin
            write_leaf(($urandom % 2) ? 0 : 3, 12);
            if ($urandom % 3 == 0) begin
              write_leaf(1, 12);
            end
          end
        end
      end
    join

    // slow updates: a child is read between its own write and its parent's write
    $display("phase: slow updates");
    fork
      begin
        wait_passes(1);
      end
      begin
        while (passes < 5) begin
          repeat (20 + $urandom % 40) @(posedge clk);
          if (notice_queue.size() == 0 && !notice_valid && !drop_valid) begin
            write_behind_walk();
          end
        end
      end
    join

    // opened updates: a half-way read of an update is STALE, never FAIL, and
    // rewalks under an open level-1 node wait for its root notice
    $display("phase: opened updates");
    strict = 1;
    begin
      int rewalks_before;
      int stale_before;
      rewalks_before = rewalks;
      stale_before = stale_count;
      fork
        begin
          wait_passes(2);
        end
        // half of the updates of region 0 go under the level-1 node of the
        // last one, whose root notice may still wait in the notice input
        begin
          logic [20:0] index;
          index = 21'($urandom % 512);
          while (passes < 7) begin
            repeat (10 + $urandom % 40) @(posedge clk);
            index = ($urandom % 2) ? 21'($urandom % 512) : 21'((index & 21'h1C0) | ($urandom % 64));
            write_update(0, index, 6, 1 + $urandom % 3, ($urandom % 2) ? 300 : 20);
          end
        end
        begin
          while (passes < 7) begin
            repeat (10 + $urandom % 40) @(posedge clk);
            write_update(3, 21'($urandom % 4096), 6, 1 + $urandom % 4, ($urandom % 2) ? 300 : 20);
          end
        end
      join
      while (notice_queue.size() > 0) begin
        @(posedge clk);
      end
      repeat (400) @(posedge clk);
      $display("opened updates: %0d updates, %0d records suspect by an open update, %0d STALE, %0d root notices with the next update open, %0d cycles with a rewalk held back, %0d rewalks",
               opened_updates, open_suspect, stale_count - stale_before, kept_open, deferred_cycles, rewalks - rewalks_before);
      check(kept_open > 0, "a root notice leaves while the next update under its level-1 node is open");
      check(deferred_cycles > 0, "a rewalk waits for an open level-1 node");
      check(rewalks > rewalks_before, "rewalks start once the level-1 nodes close");
      check(level1_open == '0, "every level-1 node is closed once the updates end");
    end
    strict = 0;
    writing = 0;

    // writes stop: every tampered node fails again
    $display("phase: writes stopped");
    wait_passes(2);
    foreach (tampered[t]) begin
      check(fails_after_stop.exists(t), $sformatf("tampered node %h fails once notices stop", t));
    end

    // a region disabled in mid-pass is dropped and the pass still ends
    $display("phase: region disabled in mid-pass");
    wait (passes == 9 && u_walk_seq.region_started[3]);
    repeat (3000) @(posedge clk);
    #1;
    region_enable[3] <= 1'b0;
    disabled_at = cycle;
    dropping = 1;
    fork
      begin
        repeat (3) begin
          for (int e = 0; e < 256; e++) begin
            if (entry_owner[e] >= 0 && reads[entry_owner[e]].node[25:24] == 2'd3) begin
              droppable[e] = 1;
            end
          end
          @(posedge clk);
        end
      end
    join_none
    wait_passes(1);
    #1;
    region_enable[3] <= 1'b1;
    disabled_at = -1;
    @(posedge clk);
    dropping = 0;
    wait_passes(1);

    // A deep tree fills the stacks: the main walk must keep the slots full,
    // and rewalks of depth 7 run into their eight rows. A memory latency near
    // the bound of full rate (64 slots of 4 cycles, less the 23 of the load
    // path) makes every slot count.
    $display("phase: deep tree");
    memory_latency = 200;
    @(posedge pass_done);
    @(posedge clk);
    #1;
    region_depth[2] = 3'd7;
    region_enable[2] <= 1'b1;
    wait (deep_leaf_read);
    repeat (2000) @(posedge clk);
    wait (!rewalk_valid && u_walk_seq.context_active == 3'b000);
    begin
      int peak_before [3];
      int main_records;
      peak_before = row_peak;

      // main walk alone
      row_peak = '{0, 0, 0};
      row_stall = '{0, 0, 0};
      row_lost = 0;
      deep_records = 0;
      deep_window = 1;
      repeat (8000) @(posedge clk);
      main_records = deep_records;
      $display("deep tree, main walk alone: %0d records in 8000 cycles; rows held at most %0d, %0d cycles held back for a row, %0d of them with a slot free",
               main_records, row_peak[0], row_stall[0], row_lost);
      check(main_records * 45 >= 8000 * 10, "the main walk keeps the slots full in a deep tree");
      check(row_peak[0] == u_walk_seq.g_stack[0].ROWS, "the main walk holds all its rows in a deep tree");
      check(row_stall[0] > 0, "the main walk waits for a row in a deep tree");

      // rewalks of depth 7 beside it
      row_stall = '{0, 0, 0};
      deep_records = 0;
      writing = 1;
      fork
        begin
          repeat (8000) @(posedge clk);
        end
        begin
          for (int k = 0; k < 36; k++) begin
            repeat (150 + $urandom % 50) @(posedge clk);
            if (notice_queue.size() < 8) begin
              int n;
              n = issued - 1;
              while (n > 0 && !(reads[n].walker == 0 && reads[n].node[25:21] == {2'd2, 3'd7})) begin
                n--;
              end
              if (n > 0) begin
                write_path(2, reads[n].node[20:0], 4, 0, 0);
              end
            end
          end
        end
      join
      deep_window = 0;
      writing = 0;
      $display("deep tree with rewalks: %0d records in 8000 cycles; rows held at most %0d, %0d, %0d; cycles held back for a row %0d, %0d, %0d; %0d rewalks so far",
               deep_records, row_peak[0], row_peak[1], row_peak[2], row_stall[0], row_stall[1], row_stall[2], rewalks);
      check(deep_records * 45 >= 8000 * 10, "the walk keeps the slots full in a deep tree with rewalks");
      check(row_stall[1] + row_stall[2] > 0, "a rewalk waits for a row of its own");
      for (int w = 0; w < 3; w++) begin
        if (peak_before[w] > row_peak[w]) begin
          row_peak[w] = peak_before[w];
        end
      end
    end

    memory_latency = 3;

    // leave the deep region in mid-pass
    #1;
    region_enable[2] <= 1'b0;
    disabled_region = 2;
    disabled_at = cycle;
    dropping = 1;
    fork
      begin
        repeat (3) begin
          for (int e = 0; e < 256; e++) begin
            if (entry_owner[e] >= 0 && reads[entry_owner[e]].node[25:24] == 2'd2) begin
              droppable[e] = 1;
            end
          end
          @(posedge clk);
        end
      end
    join_none
    wait_passes(1);
    disabled_at = -1;
    @(posedge clk);
    dropping = 0;

    // a paused walk drains, and every entry comes back
    $display("phase: drain");
    #1;
    run <= 1'b0;
    repeat (3000) @(posedge clk);
    check(inflight_empty, "in-flight table drains");
    begin
      int leaks;
      int dropped_free;
      leaks = 0;
      dropped_free = 0;
      for (int e = 0; e < 256; e++) begin
        bit free;
        free = u_walk_seq.free_map[e];
        for (int k = 0; k < 2; k++) begin
          if (u_walk_seq.spare_valid[k] && u_walk_seq.spare_entry[k] == 8'(e)) begin
            check(!free, "a spare entry is off the free map");
            free = 1;
          end
        end
        if (droppable[e] && entry_owner[e] >= 0 && free) begin
          dropped_free++;
        end else if (free != (entry_owner[e] < 0)) begin
          leaks++;
        end
      end
      check(leaks == 0, "free list matches the reference entry by entry");
      check(u_walk_seq.free_count == 9'(free_model + dropped_free), "free count matches the reference");
      $display("%0d entries held, %0d freed by dropping a region", 256 - free_model - dropped_free, dropped_free + released);
    end

    $display("%0d reads, %0d rewalk reads, %0d rewalks, %0d writes (%0d behind the walk), %0d STALE, %0d FAIL, %0d late FAIL", recorded, rewalk_reads, rewalks, writes, behind_walk, stale_count, fail_count, late_fail);
    $display("%0d mismatches that the rules make suspect, %0d of them by a notice to the node alone before its read", guarded, guarded_by_row);
    $display("%0d rows marked by a notice in the cycle they were written", row_first_hits);
    check(guarded_by_row > 0, "a child is read between its own notice and its parent's, so only the parent's row marks it");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
