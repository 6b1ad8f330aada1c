// Scrubber testbench

module its_scrubber_tb;

  import its_pkg::*;
  import its_tb_pkg::*;

  // limits and lengths
  localparam int VERDICT_LIMIT = 36;
  localparam int MAX_IN_FLIGHT = 64;
  localparam int INIT_MIN_CYCLES = 512;
  localparam real CORE_RESET_NS = 100.0;
  localparam real REG_RESET_NS = 100.0;
  localparam real TAP_RESET_NS = 200.0;
  localparam real REG_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 100.0;
  localparam int REG_TIMEOUT = 400;

  // notice jobs
  localparam int JOB_DROP = 0;
  localparam int JOB_REWRITE = 1;
  localparam int JOB_WRITE = 2;
  localparam int JOB_ROOT = 3;
  localparam int JOB_OPEN = 4;
  localparam int JOB_CLOSE = 5;

  // injected bus errors
  localparam int INJECT_NONE = 0;
  localparam int INJECT_SLVERR = 1;
  localparam int INJECT_DECERR = 2;
  localparam int INJECT_EXOKAY = 3;
  localparam int INJECT_RID = 4;
  localparam int INJECT_SHORT = 5;
  localparam int INJECT_LONG = 6;
  localparam int INJECT_TWO_RESP = 7;

  // design ports
  logic clk;
  logic rst_n;
  logic reg_clk;
  logic reg_rst_n;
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
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic scan_en;
  logic test_mode;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  its_scrubber dut (.*);

  // run settings
  string test_name;
  int unsigned seed;
  real clk_period_ns;
  longint watchdog_cycles;
  int errors;
  longint cycle;
  bit trace;

  function automatic void fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    $display("[%0.0f ns, cycle %0d] %s", $realtime, cycle, message);
  endfunction

  // clocks
  initial begin
    clk = 1'b0;
    clk_period_ns = 8.0;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    #(3.3);
    forever #(REG_PERIOD_NS / 2.0) reg_clk = ~reg_clk;
  end

  // tck can be held low, so that a TAP left in its start state makes no transitions
  bit tck_running;

  initial begin
    tck = 1'b0;
    #(11.0);
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      tck = tck_running ? ~tck : 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // random streams: 0 test, 1 memory, 2 notices, 3 key
  logic [63:0] random_state [4];

  function automatic logic [63:0] random_next(int stream);
    random_state[stream] = random_state[stream] + 64'h2545F4914F6CDD1D;
    return mix64(random_state[stream]);
  endfunction

  function automatic int random_range(int stream, int low, int high);
    logic [63:0] value;
    value = random_next(stream);
    return low + int'(value % 64'(high - low + 1));
  endfunction

  function automatic bit random_percent(int stream, int percent);
    return random_range(stream, 0, 99) < percent;
  endfunction

  // tree the counter cache keeps
  logic [39:0] region_base [4];
  int region_depth [4];
  bit region_enabled [4];
  bit region_loaded [4];
  longint region_loaded_cycle [4];
  longint region_disabled_cycle [4];
  logic [255:0] key_value;
  logic [63:0] tree_seed;
  logic [447:0] legit_root [4];
  logic [511:0] memory_store [node_key_t];
  logic [511:0] legit_store [node_key_t];
  bit tampered [node_key_t];

  function automatic logic [39:0] address_of(node_key_t id);
    return tree_address(region_base[key_region(id)], key_level(id), key_index(id));
  endfunction

  function automatic logic [447:0] initial_counters(node_key_t id);
    return tree_counters(tree_seed, id);
  endfunction

  function automatic logic [511:0] initial_image(node_key_t id);
    return tree_image(tree_seed, key_value, region_base[key_region(id)], id);
  endfunction

  function automatic logic [511:0] memory_read(node_key_t id);
    if (memory_store.exists(id)) begin
      return memory_store[id];
    end
    return initial_image(id);
  endfunction

  function automatic logic [447:0] legit_counters(node_key_t id);
    if (legit_store.exists(id)) begin
      return legit_store[id][447:0];
    end
    return initial_counters(id);
  endfunction

  function automatic logic [511:0] legit_image(node_key_t id);
    if (legit_store.exists(id)) begin
      return legit_store[id];
    end
    return initial_image(id);
  endfunction

  function automatic logic [55:0] legit_parent_counter(node_key_t id);
    logic [447:0] parent;
    if (key_level(id) == 1) begin
      parent = legit_root[key_region(id)];
      return parent[56 * key_index(id) +: 56];
    end
    parent = legit_counters(parent_key(id));
    return parent[56 * (key_index(id) % 8) +: 56];
  endfunction

  function automatic void write_node(node_key_t id, logic [511:0] image);
    memory_store[id] = image;
    legit_store[id] = image;
    tampered.delete(id);
  endfunction

  function automatic bit address_to_node(logic [39:0] address, output node_key_t id);
    logic [39:0] offset;
    longint unsigned number;
    int level;
    id = '0;
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      if (region_depth[r] > 0 && address >= region_base[r]) begin
        offset = address - region_base[r];
        number = longint'(offset >> 6);
        if (offset[5:0] == 6'd0 && number < tree_nodes(region_depth[r])) begin
          level = 1;
          while (number >= level_width(level)) begin
            number -= level_width(level);
            level++;
          end
          id = node_key(r, level, number);
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // in-flight nodes, by AR sequence number
  typedef struct {
    node_key_t id;
    logic [39:0] address;
    longint valid_cycle;
    longint ar_cycle;
    longint ready_cycle;
    bit served;
    longint first_cycle;
    longint take_cycle;
    longint last_cycle;
    logic [511:0] image;
    bit tampered;
    bit injected;
    logic [15:0] detail;
  } fetch_t;

  fetch_t fetches [longint];
  longint ar_seq;
  longint serve_seq;
  longint verdict_seq;

  // memory model settings
  int memory_latency;
  int memory_jitter;
  int rvalid_gap_percent;
  int arready_percent;
  int error_percent;
  bit memory_paused;
  bit serve_hold;
  node_key_t serve_hold_id;
  int inject_request [node_key_t];

  // run, key and reset state seen by the checks
  bit run_on;
  longint run_on_cycle;
  longint run_off_cycle;
  bit key_loaded;
  longint key_complete_cycle;
  longint core_release_cycle;
  bit core_in_reset;

  // counts the registers should agree with
  longint count_nodes;
  longint count_fail;
  longint count_stale;
  longint count_bus_error;
  longint count_notices;
  longint count_rewalk_level1;
  longint count_records;
  logic [63:0] log_ring [64];
  longint log_total;

  // verdict checks
  int max_latency;
  longint latency_count;
  logic [447:0] root_versions [4][$];
  longint root_since [4][$];
  longint notice_log [node_key_t][$];
  longint update_first_cycle [int];

  // Updates open from their opening notice to their root notice, by level-1 node. A window still
  // open ends at OPEN_END.
  localparam longint OPEN_END = 64'h7FFF_FFFF_FFFF_FFFF;
  longint open_from [node_key_t][$];
  longint open_until [node_key_t][$];
  longint rewalk_reads [node_key_t][$];
  bit fail_forbidden;

  // the reads that can supply a child's parent counter
  typedef struct {
    longint ar_cycle;
    longint record_cycle;
    int pass;
    logic [3:0] code;
    logic [447:0] counters;
  } read_t;

  read_t main_read [node_key_t];
  read_t rewalk_last [node_key_t];
  read_t rewalk_prior [node_key_t];
  longint fail_seen [node_key_t];
  longint stale_seen [node_key_t];
  longint rewalk_pass_seen [node_key_t];
  longint mark_sent [node_key_t];
  bit mark_read [node_key_t];
  bit mark_suspect [node_key_t];
  logic [47:0] drop_expect [$];

  // pass coverage
  int current_pass;
  bit pass_disturbed;
  int passes_checked;
  int passes_seen;
  logic [3:0] main_code [node_key_t];
  logic [3:0] last_pass_code [node_key_t];
  longint pass_start_cycle;
  bit first_pass_zero;

  // hooks for the runs
  bit ar_hold;
  node_key_t ar_hold_parent;
  node_key_t ar_hold_node;
  int tamper_region;
  bit tamper_on_read [8];
  node_key_t tamper_targets [$];
  node_key_t watch_id;
  longint watch_cycle;
  int watch_count;
  bit bist_watch;
  bit bist_drain_pending;
  longint bist_ar_cycles [$];
  longint bist_ready_cycles [$];
  node_key_t turn_roots [2];
  bit turn_watch;
  longint turn_reads [2][$];
  longint turn_records [2][$];
  bit scan_phase;

  // notice driver
  typedef struct {
    logic [47:0] word;
    int kind;
    node_key_t target;
    bit fresh;
    logic [7:0] bump_mask;
    bit parent_bump;
    logic [447:0] counters;
    int update;
    bit last;
  } notice_job_t;

  notice_job_t notice_queue [$];
  longint accept_cycles [$];
  bit notice_presented;
  bit notices_flowing;
  int update_count;
  bit update_started [int];
  int chain_active;
  node_key_t chain_leaf;

  // key port state
  int key_plan [$];
  int key_wait;
  bit [7:0] key_words;
  bit key_serving;
  bit key_req_seen;

  // notices: a notice covers the node it names and every node below it
  function automatic void log_notice(logic [47:0] word);
    node_key_t id;
    if (word[47:46] == NOTICE_ROOT) begin
      id = node_key(int'(word[45:44]), 0, longint'(word[40:20]));
    end else if (word[47:46] == NOTICE_OPENING) begin
      id = level1_ancestor(node_key(int'(word[45:44]), int'(word[43:41]), longint'(word[40:20])));
    end else begin
      id = node_key(int'(word[45:44]), int'(word[43:41]), longint'(word[40:20]));
    end
    notice_log[id].push_back(cycle);
  endfunction

  function automatic bit covered_since_init(node_key_t id);
    node_key_t ancestor;
    ancestor = node_key(key_region(id), 0, key_index(id) >> (3 * (key_level(id) - 1)));
    if (notice_log.exists(ancestor)) begin
      return 1;
    end
    /* verilator unroll_disable */
    for (int level = 1; level <= key_level(id); level++) begin
      ancestor = node_key(key_region(id), level, key_index(id) >> (3 * (key_level(id) - level)));
      if (notice_log.exists(ancestor)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a covering notice transferred in a cycle from first to last
  function automatic bit covered_between(node_key_t id, longint first, longint last);
    node_key_t ancestor;
    /* verilator unroll_disable */
    for (int level = 0; level <= key_level(id); level++) begin
      ancestor = node_key(key_region(id), level, key_index(id) >> (3 * (key_level(id) - ((level == 0) ? 1 : level))));
      if (notice_log.exists(ancestor)) begin
        /* verilator unroll_disable */
        for (int k = notice_log[ancestor].size() - 1; k >= 0 && notice_log[ancestor][k] >= first; k--) begin
          if (notice_log[ancestor][k] <= last) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void log_push(logic [63:0] record);
    log_ring[log_total % 64] = record;
    log_total++;
  endfunction

  // the walk state, the tracker and the log are lost at a table initialisation
  function automatic void tables_lost();
    notice_log.delete();
    main_read.delete();
    rewalk_last.delete();
    rewalk_prior.delete();
    log_total = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      log_ring[k] = '0;
    end
  endfunction

  function automatic void check_region_coverage(int r, int pass);
    node_key_t frontier [$];
    node_key_t id;
    int visited;
    int recorded;
    int missing;
    /* verilator unroll_disable */
    for (int i = 0; i < 8; i++) begin
      frontier.push_back(node_key(r, 1, i));
    end
    visited = 0;
    missing = 0;
    while (frontier.size() > 0) begin
      id = frontier.pop_front();
      if (!main_code.exists(id)) begin
        missing++;
        if (missing <= 4) begin
          fail($sformatf("pass %0d: %s was not verified by the main walk", pass, node_name(id)));
        end
        continue;
      end
      visited++;
      if (main_code[id] == CODE_PASS && key_level(id) < region_depth[r]) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 8; j++) begin
          frontier.push_back(node_key(r, key_level(id) + 1, key_index(id) * 8 + j));
        end
      end
    end
    recorded = 0;
    foreach (main_code[k]) begin
      if (key_region(k) == r) begin
        recorded++;
      end
    end
    if (recorded != visited) begin
      fail($sformatf("pass %0d: region %0d has %0d main-walk records, %0d expected", pass, r, recorded, visited));
    end
  endfunction

  function automatic void close_pass();
    if (current_pass >= 0 && !pass_disturbed) begin
      /* verilator unroll_disable */
      for (int r = 0; r < 4; r++) begin
        if (region_enabled[r] && region_loaded[r]) begin
          check_region_coverage(r, current_pass);
        end
      end
      passes_checked++;
      note($sformatf("pass %0d complete after %0d cycles, %0d main-walk records, coverage checked",
                     current_pass, cycle - pass_start_cycle, main_code.size()));
    end else if (current_pass >= 0) begin
      note($sformatf("pass %0d complete, coverage not checked (disturbed)", current_pass));
    end
    last_pass_code = main_code;
    passes_seen++;
  endfunction

  function automatic void main_walk_record(node_key_t id, logic [3:0] code, int pass);
    if (current_pass < 0) begin
      if (first_pass_zero && pass != 0) begin
        fail($sformatf("the first pass after rst_n carries number %0d", pass));
      end
      first_pass_zero = 0;
      current_pass = pass;
      pass_start_cycle = cycle;
      pass_disturbed = 0;
      main_code.delete();
    end else if (pass == ((current_pass + 1) % 65536)) begin
      close_pass();
      current_pass = pass;
      pass_start_cycle = cycle;
      pass_disturbed = 0;
      main_code.delete();
    end else if (pass != current_pass) begin
      fail($sformatf("main-walk record of pass %0d during pass %0d", pass, current_pass));
      current_pass = pass;
      pass_disturbed = 1;
      main_code.delete();
    end
    if (main_code.exists(id)) begin
      fail($sformatf("%s verified twice by the main walk in pass %0d", node_name(id), pass));
    end
    main_code[id] = code;
  endfunction

  function automatic read_t read_of(fetch_t f, int pass, logic [3:0] code);
    read_t read;
    read.ar_cycle = f.ar_cycle;
    read.record_cycle = cycle;
    read.pass = pass;
    read.code = code;
    read.counters = f.image[447:0];
    return read;
  endfunction

  // The parent counters the walk may have used for a node: the root as loaded and incremented for
  // level 1, the parent's main-walk read in the same pass, or the parent's last rewalk reads.
  function automatic int parent_candidates(fetch_t f, bit rewalk, int pass, output logic [55:0] counters [16],
                                           output longint supply_ar);
    node_key_t id;
    node_key_t parent;
    logic [447:0] root;
    int n;
    int r;
    int child;
    longint settled;
    id = f.id;
    r = key_region(id);
    child = int'(key_index(id) % 8);
    n = 0;
    supply_ar = -1;
    if (key_level(id) == 1) begin
      // a root notice is applied when it leaves the FIFO, so a version newer than the read's issue
      // less 400 cycles may not yet have been applied
      supply_ar = f.ar_cycle;
      settled = -1;
      /* verilator unroll_disable */
      for (int k = 0; k < root_versions[r].size(); k++) begin
        if (root_since[r][k] <= f.ar_cycle - 400) begin
          settled = k;
        end
      end
      /* verilator unroll_disable */
      for (int k = 0; k < root_versions[r].size() && n < 16; k++) begin
        if ((k >= settled && root_since[r][k] <= f.take_cycle) || (settled < 0 && k == 0)) begin
          root = root_versions[r][k];
          counters[n] = root[56 * key_index(id) +: 56];
          n++;
        end
      end
      return n;
    end
    parent = parent_key(id);
    if (!rewalk) begin
      if (main_read.exists(parent) && main_read[parent].pass == pass && main_read[parent].code == CODE_PASS
          && main_read[parent].record_cycle <= f.ar_cycle + 4) begin
        counters[0] = main_read[parent].counters[56 * child +: 56];
        supply_ar = main_read[parent].ar_cycle;
        return 1;
      end
      return 0;
    end
    if (rewalk_last.exists(parent) && rewalk_last[parent].record_cycle <= f.ar_cycle + 4) begin
      counters[n] = rewalk_last[parent].counters[56 * child +: 56];
      supply_ar = rewalk_last[parent].ar_cycle;
      n++;
    end
    if (rewalk_prior.exists(parent) && rewalk_prior[parent].record_cycle <= f.ar_cycle + 4) begin
      counters[n] = rewalk_prior[parent].counters[56 * child +: 56];
      if (supply_ar < rewalk_prior[parent].ar_cycle) begin
        supply_ar = rewalk_prior[parent].ar_cycle;
      end
      n++;
    end
    return n;
  endfunction

  // an AR transfer of the node's read or of its supplying read inside an open update, at least four
  // cycles before now
  function automatic bit read_while_open(node_key_t id, longint ar_cycle, longint supply_ar);
    node_key_t top;
    top = level1_ancestor(id);
    if (!open_from.exists(top)) begin
      return 0;
    end
    foreach (open_from[top][k]) begin
      if (cycle >= open_from[top][k] + 4
          && ((ar_cycle >= open_from[top][k] && ar_cycle <= open_until[top][k])
              || (supply_ar >= open_from[top][k] && supply_ar <= open_until[top][k]))) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void node_record(logic [63:0] record);
    node_key_t id;
    logic [3:0] code;
    bit rewalk;
    bit suspect;
    int pass;
    logic [15:0] detail;
    fetch_t f;
    int latency;
    int r;
    logic [55:0] counters [16];
    int candidates;
    longint supply_ar;
    bit match_any;
    bit match_all;
    string name;
    code = record_code(record);
    id = record_node(record);
    rewalk = record[33];
    suspect = record[32];
    pass = int'(record[31:16]);
    detail = record[15:0];
    r = key_region(id);
    name = node_name(id);

    // format
    if (key_level(id) < 1 || key_level(id) > 7 || region_depth[r] == 0 || key_level(id) > region_depth[r]
        || key_index(id) >= level_width(key_level(id))) begin
      fail($sformatf("%s record for %s, which is no node of a configured tree", code_name(code), name));
      return;
    end
    if (code != CODE_BUS_ERROR && detail != 16'd0) begin
      fail($sformatf("%s record for %s has detail %h", code_name(code), name, detail));
    end
    if (code == CODE_BUS_ERROR && detail[15:4] != 12'd0) begin
      fail($sformatf("BUS_ERROR record for %s has detail %h", name, detail));
    end

    // in AR order, after the node's data
    if (verdict_seq >= ar_seq) begin
      fail($sformatf("%s record for %s with no read outstanding", code_name(code), name));
      return;
    end
    f = fetches[verdict_seq];
    if (f.id != id) begin
      fail($sformatf("%s record for %s, but the oldest outstanding read is %s (AR order)",
                     code_name(code), name, node_name(f.id)));
      return;
    end
    fetches.delete(verdict_seq);
    verdict_seq++;
    if (!f.served) begin
      fail($sformatf("%s record for %s before its last R beat", code_name(code), name));
      return;
    end
    latency = int'(cycle - f.last_cycle);
    latency_count++;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (latency > VERDICT_LIMIT) begin
      fail($sformatf("%s record for %s came %0d cycles after its last beat (limit %0d)",
                     code_name(code), name, latency, VERDICT_LIMIT));
    end

    // parent counter and the read that supplied it
    candidates = parent_candidates(f, rewalk, pass, counters, supply_ar);
    if (candidates == 0) begin
      fail($sformatf("%s record for %s (%s), read without a passed parent in its walk", code_name(code), name,
                     rewalk ? "rewalk" : "main walk"));
    end
    match_any = 0;
    match_all = (candidates > 0);
    /* verilator unroll_disable */
    for (int k = 0; k < candidates; k++) begin
      if (image_consistent(key_value, f.address, counters[k], f.image)) begin
        match_any = 1;
      end else begin
        match_all = 0;
      end
    end

    // suspect bit: 1 after a covering notice that followed the parent counter's read, 0 with none
    if (suspect && !covered_since_init(id)) begin
      fail($sformatf("%s record for %s is suspect, but no notice covered it since the tables were initialised",
                     code_name(code), name));
    end
    if (!suspect && supply_ar >= 0 && covered_between(id, supply_ar, cycle - 4)) begin
      fail($sformatf("%s record for %s is not suspect, but a covering notice came after its parent counter's read",
                     code_name(code), name));
    end
    if (!suspect && read_while_open(id, f.ar_cycle, supply_ar)) begin
      fail($sformatf("%s record for %s is not suspect, but its read or its parent's was issued while an update under %s was open",
                     code_name(code), name, node_name(level1_ancestor(id))));
    end

    // verdict rules
    if (f.injected && code != CODE_BUS_ERROR) begin
      fail($sformatf("%s record for %s, whose burst carried an error (detail %h)", code_name(code), name, f.detail));
    end
    case (code)
      CODE_PASS: begin
        if (f.tampered) begin
          fail($sformatf("PASS for tampered node %s", name));
        end else if (candidates > 0 && !match_any) begin
          fail($sformatf("PASS for %s, whose image does not match the parent counter the walk read (%0d candidates, AR %0d, first beat %0d)",
                         name, candidates, f.ar_cycle, f.take_cycle));
        end
      end
      CODE_FAIL: begin
        count_fail++;
        fail_seen[id] = cycle;
        if (fail_forbidden) begin
          fail($sformatf("FAIL for %s, but no node was changed outside an update in this run", name));
        end
        if (match_all) begin
          fail($sformatf("FAIL for %s, whose image matches its parent counter", name));
        end else if (!f.tampered && match_any) begin
          fail($sformatf("FAIL for %s, which the bench did not tamper", name));
        end
      end
      CODE_STALE: begin
        count_stale++;
        stale_seen[id] = cycle;
        if (match_all) begin
          fail($sformatf("STALE for %s, whose image matches its parent counter", name));
        end
      end
      CODE_BUS_ERROR: begin
        count_bus_error++;
        if (!f.injected) begin
          fail($sformatf("BUS_ERROR for %s, whose burst was clean (detail %h)", name, detail));
        end else if (detail != f.detail) begin
          fail($sformatf("BUS_ERROR for %s with detail %h, %h expected", name, detail, f.detail));
        end
      end
      default: ;
    endcase
    if ((code == CODE_FAIL && suspect) || (code == CODE_STALE && !suspect)) begin
      fail($sformatf("%s record for %s with suspect %0d", code_name(code), name, suspect));
    end

    // bookkeeping
    count_nodes++;
    if (code != CODE_PASS) begin
      log_push(record);
    end
    if (rewalk) begin
      if (turn_watch && key_level(id) >= 4) begin
        foreach (turn_roots[k]) begin
          if (node_key(r, 4, key_index(id) >> (3 * (key_level(id) - 4))) == turn_roots[k]) begin
            turn_reads[k].push_back(f.ar_cycle);
            turn_records[k].push_back(cycle);
          end
        end
      end
      if (mark_sent.exists(id) && f.ar_cycle > mark_sent[id]) begin
        mark_read[id] = 1;
        mark_suspect[id] |= suspect;
      end
      if (key_level(id) == 1) begin
        count_rewalk_level1++;
      end
      rewalk_reads[level1_ancestor(id)].push_back(f.ar_cycle);
      if (code == CODE_PASS) begin
        rewalk_pass_seen[id] = cycle;
        if (rewalk_last.exists(id)) begin
          rewalk_prior[id] = rewalk_last[id];
        end
        rewalk_last[id] = read_of(f, pass, code);
      end
    end else begin
      main_read[id] = read_of(f, pass, code);
      main_walk_record(id, code, pass);
      if (generator_mode == 3 && code == CODE_PASS && key_level(id) == region_depth[r]) begin
        walked_leaves.push_back(id);
        if (walked_leaves.size() > 256) begin
          void'(walked_leaves.pop_front());
        end
      end
    end
  endfunction

  function automatic void handle_record(logic [63:0] record);
    logic [3:0] code;
    code = record_code(record);
    if (trace) begin
      note($sformatf("record %s %s rewalk %0d suspect %0d pass %0d detail %h", code_name(code),
                     node_name(record_node(record)), record[33], record[32], record[31:16], record[15:0]));
    end
    count_records++;
    case (code)
      CODE_PASS, CODE_FAIL, CODE_STALE, CODE_BUS_ERROR: node_record(record);
      CODE_NOTICE_DROP: begin
        log_push(record);
        if (record[59:48] != 12'd0) begin
          fail($sformatf("NOTICE_DROP record %h has bits 59:48 set", record));
        end
        if (drop_expect.size() == 0) begin
          fail($sformatf("NOTICE_DROP record %h for no invalid notice", record));
        end else begin
          if (drop_expect[0] != record[47:0]) begin
            fail($sformatf("NOTICE_DROP record carries %h, %h expected", record[47:0], drop_expect[0]));
          end
          void'(drop_expect.pop_front());
        end
      end
      CODE_ROOT_FIX: begin
        log_push(record);
        fail($sformatf("ROOT_FIX record %h, but every root copy was written by the register port", record));
      end
      default: fail($sformatf("record %h with undefined code %0d", record, code));
    endcase
  endfunction

  // notice application at acceptance; the memory write is visible from this cycle
  function automatic void apply_job(notice_job_t job, bit with_notice);
    logic [447:0] counters;
    logic [447:0] root;
    logic [55:0] parent;
    node_key_t id;
    int r;
    id = job.target;
    r = key_region(id);
    if (job.kind == JOB_ROOT || job.kind == JOB_CLOSE) begin
      root = legit_root[r];
      root[56 * key_index(id) +: 56] = root[56 * key_index(id) +: 56] + 56'd1;
      legit_root[r] = root;
      if (with_notice && region_loaded[r]) begin
        root_versions[r].push_back(root);
        root_since[r].push_back(cycle);
      end
    end
    if (job.kind == JOB_WRITE || job.kind == JOB_ROOT) begin
      counters = job.fresh ? job.counters : legit_counters(id);
      if (!job.fresh) begin
        /* verilator unroll_disable */
        for (int j = 0; j < 8; j++) begin
          if (job.bump_mask[j]) begin
            counters[56 * j +: 56] = counters[56 * j +: 56] + 56'd1;
          end
        end
      end
      parent = legit_parent_counter(id) + (job.parent_bump ? 56'd1 : 56'd0);
      write_node(id, node_image(key_value, address_of(id), parent, counters));
    end
    if (job.last && chain_active == job.update) begin
      chain_active = -1;
    end
  endfunction

  // The notices of one update must all arrive within the smallest memory latency plus 28 cycles
  // of its first write, or a consistent node can fail; the bench checks itself here.
  function automatic void notice_accepted(notice_job_t job);
    count_notices++;
    accept_cycles.push_back(cycle);
    if (accept_cycles.size() > 16) begin
      void'(accept_cycles.pop_front());
    end
    if (trace) begin
      note($sformatf("notice %h kind %0d for %s", job.word, job.kind, node_name(job.target)));
    end
    if (!update_started.exists(job.update)) begin
      update_first_cycle[job.update] = cycle;
    end
    update_started[job.update] = 1;
    if (job.kind == JOB_DROP) begin
      drop_expect.push_back(job.word);
    end else begin
      log_notice(job.word);
    end
    if (job.kind == JOB_OPEN) begin
      open_from[level1_ancestor(job.target)].push_back(cycle);
      open_until[level1_ancestor(job.target)].push_back(OPEN_END);
    end
    if (job.kind == JOB_CLOSE && open_until.exists(job.target)) begin
      open_until[job.target][open_until[job.target].size() - 1] = cycle;
    end
    if (job.last && cycle - update_first_cycle[job.update] > memory_latency + 28) begin
      fail($sformatf("bench: the notices of one update took %0d cycles", cycle - update_first_cycle[job.update]));
    end
    apply_job(job, 1);
  endfunction

  // A reset ends the notices in the queue: an update that has begun is completed in memory
  // without notices (the counter cache finishes its writes), one that has not begun is withdrawn.
  function automatic void withdraw_notices();
    notice_job_t job;
    while (notice_queue.size() > 0) begin
      job = notice_queue.pop_front();
      if (update_started.exists(job.update)) begin
        apply_job(job, 0);
      end
    end
    chain_active = -1;
    notice_presented = 0;
  endfunction

  // state that a reset of clk clears
  function automatic void core_reset_state();
    /* verilator unroll_disable */
    for (longint s = verdict_seq; s < ar_seq; s++) begin
      fetches.delete(s);
    end
    verdict_seq = ar_seq;
    serve_seq = ar_seq;
    run_on = 0;
    key_loaded = 0;
    key_words = '0;
    key_plan.delete();
    key_serving = 0;
    key_req_seen = 0;
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      region_enabled[r] = 0;
      region_loaded[r] = 0;
      root_versions[r].delete();
      root_since[r].delete();
    end
    tables_lost();
    drop_expect.delete();
    count_nodes = 0;
    count_fail = 0;
    count_stale = 0;
    count_bus_error = 0;
    count_notices = 0;
    count_rewalk_level1 = 0;
    open_from.delete();
    open_until.delete();
    if (current_pass >= 0) begin
      note($sformatf("pass %0d ended by a reset", current_pass));
    end
    current_pass = -1;
    first_pass_zero = 1;
    pass_disturbed = 0;
    main_code.delete();
    withdraw_notices();
  endfunction

  // AXI read subordinate, key port, notice driver and record monitor, in this order each cycle
  int burst_beats;
  int beat;
  bit burst_active;
  longint burst_seq;
  logic [511:0] burst_image;
  logic [1:0] beat_resp [8];
  logic [3:0] beat_id [8];
  bit ar_waiting;
  longint ar_wait_since;
  logic [39:0] ar_wait_address;

  function automatic void plan_burst(longint seq);
    int kind;
    node_key_t id;
    logic [15:0] detail;
    id = fetches[seq].id;
    kind = INJECT_NONE;
    if (inject_request.exists(id)) begin
      kind = inject_request[id];
      inject_request.delete(id);
    end else if (error_percent > 0 && random_percent(1, error_percent)) begin
      kind = random_range(1, INJECT_SLVERR, INJECT_TWO_RESP);
    end
    burst_beats = 4;
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++) begin
      beat_resp[b] = 2'b00;
      beat_id[b] = 4'd0;
    end
    detail = '0;
    case (kind)
      INJECT_SLVERR: begin
        beat_resp[random_range(1, 0, 3)] = 2'b10;
        detail[1:0] = 2'b10;
      end
      INJECT_DECERR: begin
        beat_resp[random_range(1, 0, 3)] = 2'b11;
        detail[1:0] = 2'b11;
      end
      INJECT_EXOKAY: begin
        beat_resp[random_range(1, 0, 3)] = 2'b01;
        detail[1:0] = 2'b01;
      end
      INJECT_RID: begin
        beat_id[random_range(1, 0, 3)] = 4'(random_range(1, 1, 15));
        detail[3] = 1'b1;
      end
      INJECT_SHORT: begin
        burst_beats = random_range(1, 1, 3);
        detail[2] = 1'b1;
      end
      INJECT_LONG: begin
        burst_beats = random_range(1, 5, 6);
        detail[2] = 1'b1;
      end
      INJECT_TWO_RESP: begin
        beat_resp[1] = 2'b10;
        beat_resp[3] = 2'b11;
        detail[1:0] = 2'b11;
      end
      default: ;
    endcase
    fetches[seq].injected = (kind != INJECT_NONE);
    fetches[seq].detail = detail;
    burst_image = memory_read(id);
    fetches[seq].image = burst_image;
    fetches[seq].tampered = tampered.exists(id);
    fetches[seq].first_cycle = cycle;
  endfunction

  // the AR of any child of ar_hold_parent is held
  function automatic bit ar_held(logic [39:0] address);
    node_key_t id;
    if (!address_to_node(address, id)) begin
      return 0;
    end
    return id == ar_hold_node || (key_level(id) > 1 && parent_key(id) == ar_hold_parent);
  endfunction

  function automatic void accept_ar();
    node_key_t id;
    fetch_t f;
    int r;
    if (m_axi_arid != 4'd0 || m_axi_arlen != 8'd3 || m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1) begin
      fail($sformatf("AR with id %0d, len %0d, size %0d, burst %0d", m_axi_arid, m_axi_arlen, m_axi_arsize, m_axi_arburst));
    end
    if (!address_to_node(m_axi_araddr, id)) begin
      fail($sformatf("AR to %h, which is no node of a configured tree", m_axi_araddr));
      return;
    end
    r = key_region(id);
    if (!region_enabled[r] && ar_wait_since > region_disabled_cycle[r]) begin
      fail($sformatf("AR for %s in a disabled region", node_name(id)));
    end
    if (!region_loaded[r] || ar_wait_since <= region_loaded_cycle[r]) begin
      fail($sformatf("AR for %s before the root of region %0d was loaded", node_name(id), r));
    end
    if (!key_loaded || ar_wait_since <= key_complete_cycle) begin
      fail($sformatf("AR for %s before the key was loaded", node_name(id)));
    end
    if (!run_on && ar_wait_since > run_off_cycle) begin
      fail($sformatf("AR for %s while CONTROL.run is 0", node_name(id)));
    end
    if (ar_wait_since < run_on_cycle) begin
      fail($sformatf("AR for %s before CONTROL.run was set", node_name(id)));
    end
    if (ar_wait_since < core_release_cycle + INIT_MIN_CYCLES) begin
      fail($sformatf("AR for %s during the table initialisation", node_name(id)));
    end
    if (bist_watch) begin
      bist_ar_cycles.push_back(cycle);
    end
    if (bist_drain_pending) begin
      note("the walk issues again before memory BIST drained: the BIST ended without testing");
      bist_drain_pending = 0;
    end
    if (id == watch_id) begin
      watch_count++;
      if (watch_cycle < 0) begin
        watch_cycle = cycle;
      end
    end
    if (r == tamper_region && tamper_on_read[key_level(id)]) begin
      tamper_on_read[key_level(id)] = 0;
      tamper(id, key_level(id) % 3);
      tamper_targets.push_back(id);
    end
    f.id = id;
    f.address = m_axi_araddr;
    f.valid_cycle = ar_wait_since;
    f.ar_cycle = cycle;
    f.ready_cycle = cycle + memory_latency + ((memory_jitter > 0) ? random_range(1, 0, memory_jitter) : 0);
    f.served = 0;
    f.first_cycle = 0;
    f.take_cycle = 0;
    f.last_cycle = 0;
    f.image = '0;
    f.tampered = 0;
    f.injected = 0;
    f.detail = '0;
    if (trace) begin
      note($sformatf("AR %0d for %s", ar_seq, node_name(id)));
    end
    fetches[ar_seq] = f;
    ar_seq++;
    if (ar_seq - verdict_seq > MAX_IN_FLIGHT) begin
      fail($sformatf("%0d nodes in flight", ar_seq - verdict_seq));
    end
  endfunction

  function automatic void present_beat();
    m_axi_rvalid <= 1'b1;
    m_axi_rdata <= (beat < 4) ? burst_image[128 * beat +: 128] : {random_next(1), random_next(1)};
    m_axi_rresp <= beat_resp[beat];
    m_axi_rid <= beat_id[beat];
    m_axi_rlast <= (beat == burst_beats - 1);
  endfunction

  function automatic void memory_step();
    bit handshake;

    // read address
    if (m_axi_arvalid) begin
      if (!ar_waiting) begin
        ar_waiting = 1;
        ar_wait_since = cycle;
        ar_wait_address = m_axi_araddr;
      end else if (m_axi_araddr != ar_wait_address) begin
        fail("araddr changed while arvalid waited for arready");
      end
      if (m_axi_arready) begin
        accept_ar();
        ar_waiting = 0;
      end
    end else if (ar_waiting) begin
      fail("arvalid fell before arready");
      ar_waiting = 0;
    end
    // While an address is held, ARREADY rises only for an address that is already shown and not held.
    if (ar_hold) begin
      m_axi_arready <= ar_waiting && !ar_held(m_axi_araddr);
    end else begin
      m_axi_arready <= random_percent(1, arready_percent);
    end

    // read data; the record's latency counts from the fourth beat or an earlier RLAST beat
    handshake = m_axi_rvalid && m_axi_rready;
    if (m_axi_rvalid && !m_axi_rready && beat > 0) begin
      fail($sformatf("rready low on beat %0d of a burst", beat));
    end
    if (handshake) begin
      if (beat == 0) begin
        fetches[burst_seq].take_cycle = cycle;
      end
      if (beat == 3 || (beat == burst_beats - 1 && burst_beats < 4)) begin
        fetches[burst_seq].served = 1;
        fetches[burst_seq].last_cycle = cycle;
      end
      if (beat == burst_beats - 1) begin
        burst_active = 0;
        serve_seq++;
      end else begin
        beat++;
      end
    end
    if (m_axi_rvalid && !handshake) begin
      return;
    end
    m_axi_rvalid <= 1'b0;
    if (!burst_active && !memory_paused && serve_seq < ar_seq && fetches.exists(serve_seq)
        && cycle >= fetches[serve_seq].ready_cycle) begin
      burst_seq = serve_seq;
      burst_active = 1;
      beat = 0;
      plan_burst(burst_seq);
    end
    // a held node's image is read, but its beats wait for the release
    if (burst_active && !(serve_hold && fetches[burst_seq].id == serve_hold_id)
        && !(rvalid_gap_percent > 0 && random_percent(1, rvalid_gap_percent))) begin
      present_beat();
    end
  endfunction

  function automatic void key_step();
    int word;
    key_valid <= 1'b0;
    if (key_req && !key_serving) begin
      key_serving = 1;
      key_req_seen = 1;
      key_wait = random_range(3, 2, 12);
      key_plan.delete();
      /* verilator unroll_disable */
      for (int w = 0; w < 8; w++) begin
        key_plan.push_back(w);
      end
      /* verilator unroll_disable */
      for (int k = 7; k > 0; k--) begin
        int other;
        int held;
        other = random_range(3, 0, k);
        held = key_plan[k];
        key_plan[k] = key_plan[other];
        key_plan[other] = held;
      end
      key_plan.insert(random_range(3, 1, 7), random_range(3, 0, 7));
      key_plan.insert(random_range(3, 1, 8), random_range(3, 0, 7));
    end
    if (!key_req && key_serving && key_words != 8'hFF) begin
      fail("key_req fell before all eight key words were sent");
      key_serving = 0;
    end
    if (!key_req && key_serving && key_words == 8'hFF) begin
      key_serving = 0;
    end
    if (key_req && key_words == 8'hFF && cycle >= key_complete_cycle + 2) begin
      fail("key_req stayed high after the cycle that followed the eighth key word");
    end
    if (!key_serving || !key_req) begin
      return;
    end
    if (key_wait > 0) begin
      key_wait--;
      return;
    end
    if (key_plan.size() == 0 || random_percent(3, 25)) begin
      return;
    end
    word = key_plan.pop_front();
    key_valid <= 1'b1;
    key_addr <= 3'(word);
    key_data <= key_value[32 * word +: 32];
    if (key_words != 8'hFF) begin
      key_words[word] = 1'b1;
      if (key_words == 8'hFF) begin
        key_complete_cycle = cycle;
        key_loaded = 1;
      end
    end
  endfunction

  function automatic void notice_step();
    notice_job_t job;
    if (ntc_valid && ntc_ready) begin
      job = notice_queue.pop_front();
      notice_presented = 0;
      notice_accepted(job);
    end
    if (ntc_ready && cycle < core_release_cycle + INIT_MIN_CYCLES) begin
      fail($sformatf("ntc_ready high %0d cycles after rst_n rose", cycle - core_release_cycle));
    end
    if (ntc_ready && bist_watch) begin
      bist_ready_cycles.push_back(cycle);
    end
  endfunction

  function automatic void notice_present_step();
    if (!notice_presented && notices_flowing && notice_queue.size() > 0) begin
      notice_presented = 1;
    end
    ntc_valid <= notice_presented;
    ntc_data <= notice_presented ? notice_queue[0].word : 48'd0;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_reset_state();
      end
      burst_active = 0;
      ar_waiting = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
      m_axi_rdata <= '0;
      m_axi_rresp <= '0;
      m_axi_rid <= '0;
      key_valid <= 1'b0;
      ntc_valid <= 1'b0;
      ntc_data <= '0;
    end else begin
      if (core_in_reset) begin
        core_in_reset = 0;
      end

      // Hold the inputs at rest in test mode and judge no output there, because a netlist with
      // chains shifts its flops, so the outputs mean nothing until the reset that ends the test.
      if (scan_phase) begin
        m_axi_arready <= 1'b0;
        m_axi_rvalid <= 1'b0;
        key_valid <= 1'b0;
        ntc_valid <= 1'b0;
        ar_waiting = 0;
      end else begin
        if ($isunknown({ntc_ready, m_axi_arvalid, vrd_valid, key_req, m_axi_rready})) begin
          fail("a control output is unknown");
        end
        notice_step();
        memory_step();
        if (vrd_valid) begin
          handle_record(vrd_data);
        end
        key_step();
        notice_present_step();
        if (bist_drain_pending && verdict_seq == ar_seq && !ar_waiting) begin
          bist_drain_pending = 0;
          if (current_pass >= 0) begin
            note($sformatf("pass %0d ended by memory BIST, which lets the tables go", current_pass));
          end
          current_pass = -1;
          tables_lost();
        end
        if (!key_req_seen && cycle == core_release_cycle + 8) begin
          fail("key_req did not rise within 8 cycles of rst_n");
        end
      end
    end
  end

  // no port accepts or offers a transfer while clk is in reset (checked from the first falling
  // edge after rst_n falls, so that a reset asserted at a rising edge is not judged at that edge)
  bit reset_held;

  always @(negedge clk) begin
    reset_held <= !rst_n;
  end

  always @(posedge clk) begin
    if (!rst_n && reset_held && (ntc_ready || m_axi_arvalid || vrd_valid || key_req || m_axi_rready)) begin
      fail($sformatf("during rst_n: ntc_ready %b arvalid %b vrd_valid %b key_req %b rready %b",
                     ntc_ready, m_axi_arvalid, vrd_valid, key_req, m_axi_rready));
    end
  end

  // notice generator: one notice every notice_interval cycles while it runs
  int generator_mode;
  int notice_interval;
  int chain_interval;
  int rewrite_percent;
  node_key_t hot_node;
  longint next_notice_cycle;
  longint next_chain_cycle;
  notice_job_t chain_jobs [$];
  node_key_t walked_leaves [$];

  function automatic notice_job_t make_job(int kind, node_key_t id, int update);
    notice_job_t job;
    job.kind = kind;
    job.target = id;
    job.word = (kind == JOB_ROOT || kind == JOB_CLOSE) ? root_notice(key_region(id), int'(key_index(id)))
             : (kind == JOB_OPEN) ? opening_notice(id) : node_notice(id);
    job.fresh = 0;
    job.bump_mask = '0;
    job.parent_bump = 0;
    job.counters = '0;
    job.update = update;
    job.last = 1;
    return job;
  endfunction

  function automatic logic [447:0] fresh_counters(int stream);
    logic [447:0] value;
    logic [63:0] word;
    /* verilator unroll_disable */
    for (int j = 0; j < 8; j++) begin
      word = random_next(stream);
      value[56 * j +: 56] = word[55:0];
    end
    return value;
  endfunction

  // An update of leaf N rewrites N and every ancestor, each with the counter of its child on the
  // path incremented, from the leaf up. The level-1 node goes with the root notice, last. Each
  // write becomes visible when its notice is transferred, under the parent counter that the next
  // write of the update will give.
  function automatic void plan_chain(node_key_t leaf, int stream);
    notice_job_t job;
    node_key_t id;
    node_key_t child;
    int update;
    update = update_count++;
    id = leaf;
    child = leaf;
    /* verilator unroll_disable */
    for (int level = key_level(leaf); level >= 1; level--) begin
      job = make_job((level == 1) ? JOB_ROOT : JOB_WRITE, id, update);
      job.fresh = (level == key_level(leaf));
      job.counters = fresh_counters(stream);
      job.bump_mask = 8'd1 << (key_index(child) % 8);
      job.parent_bump = (level > 1);
      job.last = (level == 1);
      chain_jobs.push_back(job);
      child = id;
      if (level > 1) begin
        id = parent_key(id);
      end
    end
    chain_active = update;
    chain_leaf = leaf;
  endfunction

  function automatic node_key_t random_leaf(int stream);
    int r;
    int attempts;
    node_key_t id;
    attempts = 0;
    do begin
      if (generator_mode == 2) begin
        id = node_key(key_region(hot_node), key_level(hot_node) + 1,
                      key_index(hot_node) * 8 + longint'(random_range(stream, 0, 7)));
      end else if (generator_mode == 3 && walked_leaves.size() > 0) begin
        // a walked leaf, or one of its siblings, which the walk may not have issued yet
        id = walked_leaves[random_range(stream, 0, walked_leaves.size() - 1)];
        if (random_percent(stream, 50)) begin
          id = node_key(key_region(id), key_level(id), (key_index(id) & ~longint'(7)) + longint'(random_range(stream, 0, 7)));
        end
      end else begin
        do begin
          r = random_range(stream, 0, 3);
        end while (!(region_enabled[r] && region_loaded[r]));
        id = node_key(r, region_depth[r], longint'(random_next(stream) % level_width(region_depth[r])));
      end
      attempts++;
    end while ((tampered.exists(id) || (chain_active >= 0 && id == chain_leaf)) && attempts < 16);
    return id;
  endfunction

  function automatic bit path_clean(node_key_t leaf);
    node_key_t id;
    id = leaf;
    /* verilator unroll_disable */
    for (int level = key_level(leaf); level >= 1; level--) begin
      if (tampered.exists(id)) begin
        return 0;
      end
      if (level > 1) begin
        id = parent_key(id);
      end
    end
    return 1;
  endfunction

  function automatic void generate_notice();
    notice_job_t job;
    node_key_t leaf;
    int level;
    if (chain_jobs.size() > 0) begin
      notice_queue.push_back(chain_jobs.pop_front());
      return;
    end
    if (chain_interval > 0 && chain_active < 0 && cycle >= next_chain_cycle) begin
      next_chain_cycle = cycle + chain_interval;
      leaf = random_leaf(2);
      if (path_clean(leaf) && key_level(leaf) >= 2) begin
        plan_chain(leaf, 2);
        notice_queue.push_back(chain_jobs.pop_front());
        return;
      end
    end
    if (rewrite_percent > 0 && random_percent(2, rewrite_percent)) begin
      if (generator_mode == 2) begin
        leaf = hot_node;
      end else if (generator_mode == 3) begin
        // a walked node at level 3 or 4, so that its level-4 subtrees are queued again
        leaf = random_leaf(2);
        level = random_range(2, 3, 4);
        leaf = node_key(key_region(leaf), level, key_index(leaf) >> (3 * (key_level(leaf) - level)));
      end else begin
        leaf = random_leaf(2);
        leaf = node_key(key_region(leaf), 2, key_index(leaf) >> (3 * (key_level(leaf) - 2)));
      end
      notice_queue.push_back(make_job(JOB_REWRITE, leaf, update_count++));
      return;
    end
    // a node in flight, so that the compare with the in-flight table decides its suspect bit
    if (generator_mode == 3 && ar_seq > verdict_seq && random_percent(2, 30)) begin
      leaf = fetches[verdict_seq + longint'(random_range(2, 0, int'(ar_seq - verdict_seq) - 1))].id;
      // or one child of a parent in flight, which only that child's mark in the parent's row makes suspect
      if (key_level(leaf) < region_depth[key_region(leaf)] && random_percent(2, 50)) begin
        leaf = node_key(key_region(leaf), key_level(leaf) + 1, key_index(leaf) * 8 + longint'(random_range(2, 0, 7)));
        notice_queue.push_back(make_job(JOB_REWRITE, leaf, update_count++));
        return;
      end
      if (key_level(leaf) < region_depth[key_region(leaf)] || tampered.exists(leaf)
          || (chain_active >= 0 && leaf == chain_leaf)) begin
        notice_queue.push_back(make_job(JOB_REWRITE, leaf, update_count++));
        return;
      end
    end else begin
      leaf = random_leaf(2);
    end
    if (tampered.exists(leaf) || (chain_active >= 0 && leaf == chain_leaf)) begin
      return;
    end
    job = make_job(JOB_WRITE, leaf, update_count++);
    job.fresh = 1;
    job.counters = fresh_counters(2);
    notice_queue.push_back(job);
  endfunction

  initial begin
    generator_mode = 0;
    forever begin
      @(posedge clk);
      if (generator_mode != 0 && rst_n && notices_flowing && cycle >= next_notice_cycle
          && notice_queue.size() < 32) begin
        next_notice_cycle = cycle + notice_interval;
        generate_notice();
      end
    end
  end

  // register port
  real reg_request_ns;
  real core_assert_ns;
  real core_release_ns;
  bit reg_back_to_back;

  // The register port is judged once reg_rst_n has been asserted, since before that its side of the
  // crossing may hold any state.
  bit reg_port_judged;

  always @(negedge reg_rst_n) begin
    reg_req = 1'b0;
    reg_port_judged = 1;
  end

  always @(posedge reg_clk) begin
    if (!scan_phase && reg_port_judged) begin
      if (reg_ack && !reg_req) begin
        fail("reg_ack with no request");
      end
      if (reg_ack && !reg_rst_n) begin
        fail("reg_ack during reg_rst_n");
      end
      if (reg_rst_n && $isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
    end
  end

  task automatic reg_transfer(input bit write, input logic [9:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit acknowledged);
    int waited;
    acknowledged = 0;
    error = 0;
    read_data = '0;
    @(negedge reg_clk);
    if (!reg_rst_n) begin
      return;
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_request_ns = $realtime;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack) begin
        acknowledged = 1;
        read_data = reg_rdata;
        error = reg_err;
        break;
      end
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("no reg_ack for %s of %h within %0d cycles", write ? "write" : "read", address, REG_TIMEOUT));
        reg_req = 1'b0;
        return;
      end
    end
    if (!reg_back_to_back) begin
      @(negedge reg_clk);
      reg_req = 1'b0;
    end
  endtask

  // register operations, served in order by one process
  localparam int CHECK_NONE = 0;
  localparam int CHECK_ERROR = 1;
  localparam int CHECK_VALUE = 2;
  localparam int CHECK_COUNT = 3;
  localparam int HOOK_NONE = 0;
  localparam int HOOK_RUN_ON = 1;
  localparam int HOOK_RUN_OFF = 2;
  localparam int HOOK_ROOT_LOADED = 3;
  localparam int HOOK_ENABLE = 4;
  localparam int HOOK_DISABLE = 5;

  typedef struct {
    bit write;
    logic [9:0] address;
    logic [31:0] data;
    int check;
    bit expect_error;
    logic [31:0] value;
    logic [31:0] mask;
    int count;
    int hook;
    int region;
    bit configure;
  } reg_op_t;

  reg_op_t reg_ops [$];
  longint reg_posted;
  longint reg_served;
  logic [31:0] reg_last_data;
  bit reg_last_error;
  bit reg_last_ack;

  function automatic reg_op_t reg_op(bit write, logic [9:0] address, logic [31:0] data, int check);
    reg_op_t op;
    op.write = write;
    op.address = address;
    op.data = data;
    op.check = check;
    op.expect_error = 0;
    op.value = '0;
    op.mask = '1;
    op.count = 0;
    op.hook = HOOK_NONE;
    op.region = 0;
    op.configure = 0;
    return op;
  endfunction

  function automatic void reg_post(reg_op_t op);
    reg_ops.push_back(op);
    reg_posted++;
  endfunction

  function automatic void reg_post_write(logic [9:0] address, logic [31:0] data, bit expect_error = 0);
    reg_op_t op;
    op = reg_op(1, address, data, CHECK_ERROR);
    op.expect_error = expect_error;
    reg_post(op);
  endfunction

  function automatic void reg_post_expect(logic [9:0] address, logic [31:0] value, logic [31:0] mask = '1);
    reg_op_t op;
    op = reg_op(0, address, 32'd0, CHECK_VALUE);
    op.value = value;
    op.mask = mask;
    reg_post(op);
  endfunction

  function automatic void reg_post_read(logic [9:0] address, bit expect_error = 0);
    reg_op_t op;
    op = reg_op(0, address, 32'd0, CHECK_ERROR);
    op.expect_error = expect_error;
    reg_post(op);
  endfunction

  function automatic longint bench_count(int which);
    case (which)
      0: return count_nodes;
      1: return count_fail;
      2: return count_stale;
      3: return count_bus_error;
      default: return count_notices;
    endcase
  endfunction

  function automatic string count_name(int which);
    case (which)
      0: return "NODE_COUNT";
      1: return "FAIL_COUNT";
      2: return "STALE_COUNT";
      3: return "BUS_ERROR_COUNT";
      default: return "NOTICE_COUNT";
    endcase
  endfunction

  // a counter that the bench also counts, read while traffic may run
  function automatic void reg_post_count(int which);
    reg_op_t op;
    logic [9:0] address;
    case (which)
      0: address = REG_NODE_COUNT;
      1: address = REG_FAIL_COUNT;
      2: address = REG_STALE_COUNT;
      3: address = REG_BUS_ERROR_COUNT;
      default: address = REG_NOTICE_COUNT;
    endcase
    op = reg_op(0, address, 32'd0, CHECK_COUNT);
    op.count = which;
    reg_post(op);
  endfunction

  task automatic reg_sync();
    wait (reg_served == reg_posted);
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data, input bit expect_error = 0);
    reg_post_write(address, data, expect_error);
    reg_sync();
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data, input bit expect_error = 0);
    reg_post_read(address, expect_error);
    reg_sync();
    data = reg_last_data;
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] value, input logic [31:0] mask = '1);
    reg_post_expect(address, value, mask);
    reg_sync();
  endtask

  // raw transfer with no checks, for runs that reset the port under it
  task automatic reg_raw(input bit write, input logic [9:0] address, input logic [31:0] data,
                         output logic [31:0] read_data, output bit error, output bit acknowledged);
    reg_post(reg_op(write, address, data, CHECK_NONE));
    reg_sync();
    read_data = reg_last_data;
    error = reg_last_error;
    acknowledged = reg_last_ack;
  endtask

  function automatic void reg_hook(reg_op_t op, bit after);
    case (op.hook)
      HOOK_RUN_ON: begin
        if (!after) begin
          run_on_cycle = cycle;
          run_on = 1;
        end
      end
      HOOK_RUN_OFF: begin
        if (after) begin
          run_off_cycle = cycle;
          run_on = 0;
        end
      end
      HOOK_ROOT_LOADED: begin
        if (!after) begin
          region_loaded_cycle[op.region] = cycle;
          root_versions[op.region].delete();
          root_since[op.region].delete();
          root_versions[op.region].push_back(legit_root[op.region]);
          root_since[op.region].push_back(cycle);
          region_loaded[op.region] = 1;
        end
      end
      HOOK_ENABLE: begin
        if (!after) begin
          region_enabled[op.region] = 1;
          pass_disturbed = 1;
        end
      end
      HOOK_DISABLE: begin
        if (after) begin
          region_enabled[op.region] = 0;
          region_disabled_cycle[op.region] = cycle;
          pass_disturbed = 1;
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void reg_check(reg_op_t op, logic [31:0] data, bit error, bit acknowledged, longint low);
    longint high;
    string what;
    what = $sformatf("%s of %h", op.write ? "write" : "read", op.address);
    if (acknowledged && (op.write || error) && data != 32'd0) begin
      fail($sformatf("%s: reg_rdata %h with reg_err %0d, 0 expected", what, data, error));
    end
    if (op.check == CHECK_NONE) begin
      return;
    end
    if (!acknowledged) begin
      fail($sformatf("%s was not acknowledged", what));
      return;
    end
    if (error != ((op.check == CHECK_ERROR) ? op.expect_error : 1'b0)) begin
      fail($sformatf("%s: reg_err %0d", what, error));
    end
    if (op.check == CHECK_VALUE && (data & op.mask) != (op.value & op.mask)) begin
      fail($sformatf("register %h reads %h, %h expected (mask %h)", op.address, data, op.value, op.mask));
    end
    if (op.check == CHECK_COUNT) begin
      high = bench_count(op.count);
      if (longint'(data) < (low & 32'hFFFF_FFFF) || longint'(data) > (high & 32'hFFFF_FFFF)) begin
        fail($sformatf("%s reads %0d, bench counted %0d to %0d", count_name(op.count), data, low, high));
      end
    end
  endfunction

  initial begin
    reg_op_t op;
    logic [31:0] data;
    bit error;
    bit acknowledged;
    longint low;
    reg_posted = 0;
    reg_served = 0;
    forever begin
      wait (reg_ops.size() > 0);
      op = reg_ops[0];
      if (op.configure) begin
        void'(reg_ops.pop_front());
        expand_region(op.region);
        reg_served++;
        continue;
      end
      reg_hook(op, 0);
      low = bench_count(op.count);
      reg_back_to_back = reg_ops.size() > 1;
      reg_transfer(op.write, op.address, op.data, data, error, acknowledged);
      if (trace) begin
        note($sformatf("register %s %h data %h: ack %0d err %0d rdata %h after %0.0f ns", op.write ? "write" : "read",
                       op.address, op.data, acknowledged, error, data, $realtime - reg_request_ns));
      end
      reg_check(op, data, error, acknowledged, low);
      reg_hook(op, 1);
      reg_last_data = data;
      reg_last_error = error;
      reg_last_ack = acknowledged;
      void'(reg_ops.pop_front());
      reg_served++;
    end
  end

  function automatic void post_run(bit value);
    reg_op_t op;
    op = reg_op(1, REG_CONTROL, {31'd0, value}, CHECK_ERROR);
    op.hook = value ? HOOK_RUN_ON : HOOK_RUN_OFF;
    reg_post(op);
  endfunction

  // the writes that configure region r, root before enable, in place of the request that asked
  // for them
  function automatic void expand_region(int r);
    reg_op_t steps [$];
    reg_op_t op;
    logic [447:0] value;
    value = legit_root[r];
    steps.push_back(reg_op(1, REG_REGION_BASE + 10'(4 * r), {region_base[r][31:6], 6'd0}, CHECK_ERROR));
    steps.push_back(reg_op(1, REG_REGION_BASE + 10'(4 * r + 1), {24'd0, region_base[r][39:32]}, CHECK_ERROR));
    steps.push_back(reg_op(1, REG_REGION_BASE + 10'(4 * r + 2), {29'd0, 3'(region_depth[r])}, CHECK_ERROR));
    /* verilator unroll_disable */
    for (int w = 0; w < 14; w++) begin
      op = reg_op(1, REG_ROOT_BASE + 10'(16 * r + w), value[32 * w +: 32], CHECK_ERROR);
      if (w == 13) begin
        op.hook = HOOK_ROOT_LOADED;
        op.region = r;
      end
      steps.push_back(op);
    end
    op = reg_op(1, REG_REGION_BASE + 10'(4 * r + 2), {23'd0, 1'b1, 5'd0, 3'(region_depth[r])}, CHECK_ERROR);
    op.hook = HOOK_ENABLE;
    op.region = r;
    steps.push_back(op);
    while (steps.size() > 0) begin
      reg_ops.push_front(steps.pop_back());
      reg_posted++;
    end
  endfunction

  function automatic void post_region(int r, int depth, logic [39:0] base);
    reg_op_t op;
    region_base[r] = base;
    region_depth[r] = depth;
    op = reg_op(1, 10'd0, 32'd0, CHECK_NONE);
    op.configure = 1;
    op.region = r;
    reg_post(op);
  endfunction

  task automatic set_run(input bit value);
    post_run(value);
    reg_sync();
  endtask

  task automatic configure_region(input int r, input int depth, input logic [39:0] base);
    post_region(r, depth, base);
    reg_sync();
  endtask

  task automatic disable_region(input int r);
    reg_op_t op;
    op = reg_op(1, REG_REGION_BASE + 10'(4 * r + 2), {29'd0, 3'(region_depth[r])}, CHECK_ERROR);
    op.hook = HOOK_DISABLE;
    op.region = r;
    reg_post(op);
    reg_sync();
  endtask

  task automatic enable_region(input int r);
    reg_op_t op;
    op = reg_op(1, REG_REGION_BASE + 10'(4 * r + 2), {23'd0, 1'b1, 5'd0, 3'(region_depth[r])}, CHECK_ERROR);
    op.hook = HOOK_ENABLE;
    op.region = r;
    reg_post(op);
    reg_sync();
  endtask

  // test access port, served in order by one process
  typedef struct {
    bit instruction;
    int length;
    logic [63:0] data;
    int pause;
  } tap_op_t;

  tap_op_t tap_ops [$];
  longint tap_posted;
  longint tap_served;
  logic [63:0] tap_last_out;
  longint tap_capture_cycle;

  task automatic tap_step(input bit mode, input bit data, output bit out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // the rising tck edge in Update-IR or Update-DR
  event tap_updated;

  // From Run-Test/Idle through a scan of IR or DR and back. With pause > 0 the scan stops in
  // Pause after that many bits, waits there two cycles and resumes through Exit2.
  task automatic tap_scan(input bit instruction, input int length, input logic [63:0] data_in,
                          output logic [63:0] data_out, input int pause = 0);
    bit out;
    bit idle_out;
    data_out = '0;
    tap_step(1, 0, idle_out);
    if (instruction) begin
      tap_step(1, 0, out);
      idle_out |= out;
    end
    tap_step(0, 0, out);
    idle_out |= out;
    tap_step(0, 0, out);
    idle_out |= out;
    tap_capture_cycle = cycle;
    /* verilator unroll_disable */
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1 || k == pause - 1, data_in[k], out);
      data_out[k] = out;
      if (k == pause - 1 && k != length - 1) begin
        tap_step(0, 0, out);
        idle_out |= out;
        tap_step(0, 0, out);
        idle_out |= out;
        tap_step(1, 0, out);
        idle_out |= out;
        tap_step(0, 0, out);
        idle_out |= out;
      end
    end
    tap_step(1, 0, out);
    idle_out |= out;
    tap_step(0, 0, out);
    idle_out |= out;
    -> tap_updated;
    if (idle_out) begin
      fail("tdo is 1 outside Shift-IR and Shift-DR");
    end
  endtask

  initial begin
    tap_op_t op;
    logic [63:0] data;
    bit out;
    tap_posted = 0;
    tap_served = 0;
    forever begin
      wait (tap_ops.size() > 0);
      op = tap_ops[0];
      if (op.length == 0) begin
        // Test-Logic-Reset by TMS, then Run-Test/Idle
        /* verilator unroll_disable */
        for (int k = 0; k < 5; k++) begin
          tap_step(1, 0, out);
        end
        tap_step(0, 0, out);
        data = '0;
      end else if (op.length < 0) begin
        // from Test-Logic-Reset to Run-Test/Idle
        tap_step(0, 0, out);
        data = '0;
      end else begin
        tap_scan(op.instruction, op.length, op.data, data, op.pause);
      end
      tap_last_out = data;
      void'(tap_ops.pop_front());
      tap_served++;
    end
  end

  function automatic void tap_post(input bit instruction, input int length, input logic [63:0] data_in,
                                   input int pause = 0);
    tap_op_t op;
    op.instruction = instruction;
    op.length = length;
    op.data = data_in;
    op.pause = pause;
    tap_ops.push_back(op);
    tap_posted++;
  endfunction

  task automatic tap_run(input bit instruction, input int length, input logic [63:0] data_in,
                         output logic [63:0] data_out, input int pause = 0);
    tap_post(instruction, length, data_in, pause);
    wait (tap_served == tap_posted);
    data_out = tap_last_out;
  endtask

  task automatic tap_shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic [63:0] data;
    tap_run(1, 4, {60'd0, instruction}, data);
    captured = data[3:0];
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_run(0, length, data_in, data_out);
  endtask

  task automatic tap_logic_reset();
    logic [63:0] data;
    tap_run(0, 0, 64'd0, data);
  endtask

  task automatic tap_leave_reset();
    logic [63:0] data;
    tap_run(0, -1, 64'd0, data);
  endtask

  task automatic tap_idle(input int count);
    repeat (count) @(posedge tck);
  endtask

  // Assert the resets with a non-zero length together and release each after its length. Each is
  // asserted asynchronously, so the ports behind it must be idle before the next clock edge.
  task automatic pulse_resets(input real core_ns, input real port_ns, input real tap_ns);
    real elapsed;
    real next;
    if (core_ns > 0.0) begin
      core_assert_ns = $realtime;
      rst_n = 1'b0;
    end
    if (port_ns > 0.0) begin
      reg_rst_n = 1'b0;
    end
    if (tap_ns > 0.0) begin
      trst_n = 1'b0;
    end
    #(0.1);
    if (core_ns > 0.0 && (ntc_ready || m_axi_arvalid || vrd_valid || key_req || m_axi_rready)) begin
      fail($sformatf("0.1 ns after rst_n fell: ntc_ready %b arvalid %b vrd_valid %b key_req %b rready %b",
                     ntc_ready, m_axi_arvalid, vrd_valid, key_req, m_axi_rready));
    end
    if (port_ns > 0.0 && reg_ack !== 1'b0) begin
      fail($sformatf("0.1 ns after reg_rst_n fell: reg_ack %b", reg_ack));
    end
    if (tap_ns > 0.0 && tdo !== 1'b0) begin
      fail($sformatf("0.1 ns after trst_n fell: tdo %b", tdo));
    end

    // release the shortest first
    elapsed = 0.1;
    while (!rst_n || !reg_rst_n || !trst_n) begin
      next = 1.0e9;
      if (!rst_n && core_ns < next) next = core_ns;
      if (!reg_rst_n && port_ns < next) next = port_ns;
      if (!trst_n && tap_ns < next) next = tap_ns;
      #(next - elapsed);
      elapsed = next;
      if (!rst_n && core_ns == next) begin
        rst_n = 1'b1;
        core_release_cycle = cycle;
        core_release_ns = $realtime;
      end
      if (!reg_rst_n && port_ns == next) begin
        reg_rst_n = 1'b1;
      end
      if (!trst_n && tap_ns == next) begin
        trst_n = 1'b1;
      end
    end
  endtask

  task automatic core_reset(input real low_ns);
    note($sformatf("rst_n low for %0.1f ns", low_ns));
    pulse_resets(low_ns, 0.0, 0.0);
  endtask

  task automatic reg_reset(input real low_ns);
    note($sformatf("reg_rst_n low for %0.1f ns", low_ns));
    pulse_resets(0.0, low_ns, 0.0);
  endtask

  task automatic tap_reset(input real low_ns);
    pulse_resets(0.0, 0.0, low_ns);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge clk);
  endtask

  // common bring-up after a reset of clk: key, regions, roots, run
  task automatic bring_up(input int depth0, input int depth1, input int depth2, input int depth3);
    int depths [4];
    longint start;
    depths = '{depth0, depth1, depth2, depth3};
    start = cycle;
    while (!key_loaded) begin
      @(posedge clk);
      if (cycle > start + 200) begin
        fail("the key was not requested and loaded within 200 cycles");
        break;
      end
    end
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      if (depths[r] > 0) begin
        configure_region(r, depths[r], region_base[r]);
      end
    end
    set_run(1);
    while (!ntc_ready) begin
      @(posedge clk);
      if (cycle > core_release_cycle + 4000) begin
        fail("ntc_ready did not rise within 4000 cycles of rst_n");
        break;
      end
    end
    note($sformatf("bring-up done: key, regions of depth %0d %0d %0d %0d, run set, ntc_ready high %0d cycles after rst_n",
                   depth0, depth1, depth2, depth3, cycle - core_release_cycle));
  endtask

  task automatic start_notices(input int mode, input int interval, input int chains, input int rewrites);
    generator_mode = mode;
    notice_interval = interval;
    chain_interval = chains;
    rewrite_percent = rewrites;
    next_notice_cycle = cycle;
    next_chain_cycle = cycle + chains;
    notices_flowing = 1;
  endtask

  task automatic stop_notices();
    longint start;
    generator_mode = 0;
    notices_flowing = 1;
    start = cycle;
    while (notice_queue.size() > 0 || chain_jobs.size() > 0) begin
      if (chain_jobs.size() > 0 && notice_queue.size() < 4) begin
        notice_queue.push_back(chain_jobs.pop_front());
      end
      @(posedge clk);
      if (cycle > start + 5000) begin
        fail("notices were not accepted within 5000 cycles");
        break;
      end
    end
  endtask

  task automatic wait_drained(input longint limit);
    longint start;
    start = cycle;
    while (verdict_seq != ar_seq || m_axi_arvalid) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("%0d nodes still without a record after %0d cycles", ar_seq - verdict_seq, limit));
        break;
      end
    end
  endtask

  task automatic wait_passes(input int count, input longint limit);
    int target;
    longint start;
    target = passes_seen + count;
    start = cycle;
    while (passes_seen < target) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("%0d of %0d passes ended within %0d cycles", passes_seen + count - target, count, limit));
        break;
      end
    end
  endtask

  task automatic wait_records(input longint count, input longint limit);
    longint target;
    longint start;
    target = count_nodes + count;
    start = cycle;
    while (count_nodes < target) begin
      @(posedge clk);
      if (cycle > start + limit) begin
        fail($sformatf("only %0d of %0d node records within %0d cycles", count_nodes + count - target, count, limit));
        break;
      end
    end
  endtask

  // steady-state cycles per node record over a window
  task automatic measure_rate(input longint window, output real cycles_per_node);
    longint first;
    longint start;
    first = count_nodes;
    start = cycle;
    wait_cycles(window);
    if (count_nodes == first) begin
      fail("no node records in the measurement window");
      cycles_per_node = 0.0;
    end else begin
      cycles_per_node = real'(cycle - start) / real'(count_nodes - first);
    end
  endtask

  // the error log and the counters against the bench, with the design idle
  task automatic check_log();
    longint held;
    held = (log_total > 64) ? 64 : log_total;
    reg_post_expect(REG_LOG_STATUS, {18'd0, 6'(log_total % 64), 1'b0, 7'(held)}, 32'h0000_3F7F);
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      reg_post_expect(REG_LOG_BASE + 10'(2 * k), log_ring[k][31:0]);
      reg_post_expect(REG_LOG_BASE + 10'(2 * k + 1), log_ring[k][63:32]);
    end
    reg_sync();
  endtask

  task automatic check_counters();
    /* verilator unroll_disable */
    for (int which = 0; which < 5; which++) begin
      reg_post_count(which);
    end
    reg_sync();
  endtask

  task automatic check_pass_count();
    logic [31:0] value;
    reg_read(REG_PASS_COUNT, value);
    if (current_pass >= 0 && value != 32'(current_pass) && value != 32'(current_pass + 1)) begin
      fail($sformatf("PASS_COUNT %0d while records carry pass %0d", value, current_pass));
    end
  endtask

  // tampering: memory changed without a notice
  function automatic void tamper(node_key_t id, int kind);
    logic [511:0] image;
    logic [447:0] counters;
    logic [55:0] parent;
    int position;
    image = legit_image(id);
    position = random_range(0, 0, 447);
    case (kind)
      0: image[448 + position % 64] ^= 1'b1;
      1: image[position] ^= 1'b1;
      default: begin
        // an older copy: one counter and the parent counter one lower, with a matching tag
        counters = image[447:0];
        counters[56 * (position % 8) +: 56] -= 56'd1;
        parent = legit_parent_counter(id) - 56'd1;
        image = node_image(key_value, address_of(id), parent, counters);
      end
    endcase
    memory_store[id] = image;
    tampered[id] = 1;
    note($sformatf("tampered %s (%s)", node_name(id), (kind == 0) ? "tag bit" : (kind == 1) ? "counter bit" : "older copy"));
  endfunction

  task automatic restore(input node_key_t id);
    memory_store[id] = legit_image(id);
    tampered.delete(id);
  endtask

  // The outputs of flops that no reset has reached show the start state: from a random start they
  // cannot all be 0 or all be 1. A netlist run that asks for a start of all ones or all zeros after
  // the run's own options (the simulator takes the last) shows that start instead.
  bit random_start;

  task automatic check_random_start();
    logic [135:0] shown;
    shown = {m_axi_araddr, vrd_data, reg_rdata};
    if (!$isunknown(shown) && (shown == '0 || shown == '1)
        && ($test$plusargs("verilator+rand+reset+0") || $test$plusargs("verilator+rand+reset+1"))) begin
      note($sformatf("fixed start state asked for as well: araddr %h, vrd_data %h, reg_rdata %h",
                     m_axi_araddr, vrd_data, reg_rdata));
    end else if ($isunknown(shown) || shown == '0 || shown == '1) begin
      fail($sformatf("+verilator+rand+reset+2 given, but before any reset araddr %h, vrd_data %h and reg_rdata %h show no random start",
                     m_axi_araddr, vrd_data, reg_rdata));
    end else begin
      note($sformatf("random start state, +verilator+rand+reset+2 +verilator+seed+%0d: araddr %h, vrd_data %h, reg_rdata %h",
                     seed, m_axi_araddr, vrd_data, reg_rdata));
    end
  endtask

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    wait (cycle >= watchdog_cycles);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $finish;
  end

  `include "its_scrubber_tb_tests.svh"
  `include "its_scrubber_tb_walk.svh"

  // set-up and run
  logic [887:0] sha3_vector [0:7];

  initial begin
    cycle = 0;
    errors = 0;
    test_started = 0;
    test_done = 0;
    seed = 1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random_start = $test$plusargs("verilator+rand+reset+2");
    if (random_start && !$test$plusargs($sformatf("verilator+seed+%0d", seed))) begin
      fail($sformatf("a random start needs +verilator+seed+%0d beside +seed=%0d, so that the seed reported is the start's", seed, seed));
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      random_state[k] = mix64({32'(seed), 32'(k)});
    end
    tree_seed = mix64({32'(seed), 32'hC0FFEE});
    key_value = {random_next(0), random_next(0), random_next(0), random_next(0)};
    region_base = '{40'h12_0000_0000, 40'h34_5678_0000, 40'h56_0000_1000, 40'hA0_0004_0000};
    /* verilator unroll_disable */
    for (int r = 0; r < 4; r++) begin
      region_depth[r] = 0;
      region_enabled[r] = 0;
      region_loaded[r] = 0;
      region_loaded_cycle[r] = 0;
      region_disabled_cycle[r] = -1;
      legit_root[r] = tree_root(tree_seed, r);
    end
    watchdog_cycles = 0;
    ar_seq = 0;
    serve_seq = 0;
    verdict_seq = 0;
    memory_latency = 40;
    memory_jitter = 0;
    rvalid_gap_percent = 0;
    arready_percent = 100;
    error_percent = 0;
    memory_paused = 0;
    serve_hold = 0;
    serve_hold_id = '1;
    run_on = 0;
    run_on_cycle = 0;
    run_off_cycle = 0;
    key_loaded = 0;
    key_complete_cycle = 0;
    key_words = '0;
    key_serving = 0;
    key_req_seen = 0;
    core_release_cycle = 0;
    core_release_ns = 0.0;
    core_assert_ns = 0.0;
    core_in_reset = 0;
    reset_held = 0;
    last_reset_cycle = 0;
    rate_value = '0;
    rate_known = 1;
    rate_other = '0;
    bist_first_running = -1;
    bist_last_running = -1;
    hot_node = '0;
    burst_seq = 0;
    burst_image = '0;
    key_wait = 0;
    ar_wait_since = 0;
    ar_wait_address = '0;
    reg_request_ns = 0.0;
    tap_capture_cycle = 0;
    bist_watch = 0;
    bist_drain_pending = 0;
    ar_hold = 0;
    ar_hold_parent = '1;
    ar_hold_node = '1;
    fail_forbidden = 0;
    tamper_region = -1;
    for (int k = 0; k < 8; k++) begin
      tamper_on_read[k] = 0;
    end
    watch_id = '1;
    watch_cycle = -1;
    watch_count = 0;
    turn_watch = 0;
    scan_phase = 0;
    first_pass_zero = 1;
    max_latency = 0;
    latency_count = 0;
    current_pass = -1;
    pass_disturbed = 0;
    passes_checked = 0;
    passes_seen = 0;
    log_total = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 64; k++) begin
      log_ring[k] = '0;
    end
    count_nodes = 0;
    count_fail = 0;
    count_stale = 0;
    count_bus_error = 0;
    count_notices = 0;
    count_rewalk_level1 = 0;
    count_records = 0;
    notice_presented = 0;
    notices_flowing = 0;
    update_count = 0;
    chain_active = -1;
    chain_leaf = '0;
    generator_mode = 0;
    notice_interval = 4;
    chain_interval = 0;
    rewrite_percent = 0;
    next_notice_cycle = 0;
    next_chain_cycle = 0;
    reg_back_to_back = 0;
    burst_active = 0;
    ar_waiting = 0;
    beat = 0;
    burst_beats = 4;

    // inputs at rest
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    key_valid = 1'b0;
    key_addr = '0;
    key_data = '0;
    ntc_valid = 1'b0;
    ntc_data = '0;
    m_axi_arready = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rid = '0;
    m_axi_rlast = 1'b0;

    // Hold every reset high until the first one falls, so that a simulation from a random start state
    // sees each reset asserted by an edge, as silicon sees its level. The resets run holds tck until
    // its TAP reset, so that the TAP keeps its start state until then.
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    trst_n = 1'b1;
    reg_port_judged = 0;
    tck_running = (test_name != "resets");
    #(0.5);
    if (random_start) begin
      check_random_start();
    end
    #(0.5);

    // check the bench's own SHA3 against hashlib
    $readmemh("tests/cases/sha3_vectors.hex", sha3_vector);
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      if (sha3_tag(sha3_vector[k][823:0]) != sha3_vector[k][887:824]) begin
        fail($sformatf("bench SHA3-256 vector %0d gives %h, hashlib gave %h", k,
                       sha3_tag(sha3_vector[k][823:0]), sha3_vector[k][887:824]));
      end
    end
    note($sformatf("test %s, seed %0d, clk %0.2f ns, SHA3 vectors checked", test_name, seed, clk_period_ns));

    // The resets run starts with rst_n alone and a random start with all three at their minimum
    // lengths. Every other run holds them for 250 ns.
    if (test_name == "resets") begin
      note($sformatf("rst_n alone, low for %0.1f ns", CORE_RESET_NS));
      pulse_resets(CORE_RESET_NS, 0.0, 0.0);
    end else if (random_start) begin
      note($sformatf("rst_n, reg_rst_n and trst_n together, low for %0.1f, %0.1f and %0.1f ns", CORE_RESET_NS,
                     REG_RESET_NS, TAP_RESET_NS));
      pulse_resets(CORE_RESET_NS, REG_RESET_NS, TAP_RESET_NS);
    end else begin
      pulse_resets(267.0, 250.0, 250.0);
    end

    test_number = test_index(test_name);
    test_started = 1;
    wait (test_done);

    if (latency_count > 0) begin
      $display("FIGURE verdict_latency %0d", max_latency);
    end
    note($sformatf("%0d node records, %0d passes ended (%0d checked for coverage), %0d notices, largest latency %0d",
                   count_nodes, passes_seen, passes_checked, count_notices, max_latency));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
