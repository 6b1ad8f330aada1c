// Integrity-tree scrubber

module its_scrubber
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic reg_clk,
  input  logic reg_rst_n,

  output logic [3:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [3:0] m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  input  logic ntc_valid,
  output logic ntc_ready,
  input  logic [47:0] ntc_data,

  output logic vrd_valid,
  output logic [63:0] vrd_data,

  output logic key_req,
  input  logic key_valid,
  input  logic [2:0] key_addr,
  input  logic [31:0] key_data,

  input  logic reg_req,
  input  logic reg_we,
  input  logic [9:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic reg_ack,
  output logic [31:0] reg_rdata,
  output logic reg_err,

  input  logic tck,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  input  logic trst_n,

  input  logic scan_en,
  input  logic test_mode,
  input  logic [16:0] scan_in,
  output logic [16:0] scan_out
);

  // Keep a root gate open this many cycles after its unit's last sign of work,
  // so that the unit's registered pulses and short internal pipelines settle.
  localparam int GATE_HOLD = 15;
  localparam int HOLD_W = 4;

  // The verdict needs no hold for its node records, because their valid flops
  // keep its gate open. A record queued from a drop or a fix leaves two edges
  // after the last sign of work and its valid clears one edge later, so four
  // cycles cover it with one to spare.
  localparam int VERDICT_HOLD = 4;

  // scan guard
  // No unit in reg_clk has a clock gate, so register_scan_enable reaches only the
  // scan flops of the register-port chain, which the scan step connects.
  logic core_scan_enable;
  logic register_scan_enable;
  logic engine_clear;

  // resets
  logic core_rst_n;
  logic reg_side_rst_n;
  logic reg_rst_n_at_core;
  logic core_rst_n_at_reg;
  logic trst_n_at_core;

  // table initialisation
  logic init_started_q;
  logic init_pulse_q;
  logic init;
  logic tables_busy;
  logic epoch_init_busy;
  logic log_init_busy;

  // registers
  logic bridge_request;
  logic bridge_write;
  logic [9:0] bridge_address;
  logic [31:0] bridge_write_data;
  logic bridge_response;
  logic [31:0] bridge_read_data;
  logic bridge_error;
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
  logic [1:0] root_read_region;
  logic [3:0] root_read_word;
  logic root_read_valid;
  logic [31:0] root_read_data;
  logic [3:0] root_loaded;
  logic log_read_request;
  logic [5:0] log_read_slot;
  logic log_read_valid;
  logic [63:0] log_read_data;
  logic [6:0] log_count;
  logic [5:0] log_next;

  // key
  logic [255:0] key;
  logic key_loaded;

  // walk control
  logic ar_request;
  logic [ADDR_W-1:0] ar_address;
  logic ar_grant;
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
  logic epoch_clean_ready;
  logic cmp_soon;
  logic cmp_valid;
  logic [1:0] cmp_region;
  logic [2:0] cmp_level;
  logic [20:0] cmp_aligned;
  logic [20:0] cmp_mask;
  logic [3:0][7:0] level1_open;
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
  logic rewalk_valid;
  node_id_t rewalk_node;
  logic rewalk_pop;

  // in-flight table
  logic [1:0] check_region;
  logic [2:0] check_level;
  logic [20:0] check_aligned;
  logic check_valid;
  logic check_hit;
  logic [SLOT_W-1:0] load_slot;
  slot_info_t load_info;
  logic [SLOT_W-1:0] verdict_slot;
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
  logic retire;
  logic inflight_empty;

  // notices
  logic notice_accepted;
  logic notice_valid;
  logic [1:0] notice_region;
  logic [2:0] notice_level;
  logic [20:0] notice_aligned;
  logic [2:0] notice_subtree_level;
  logic notice_done_soon;
  logic notice_done;
  logic epoch_notice_done;
  logic increment;
  logic [1:0] increment_region;
  logic [2:0] increment_index;
  logic drop_valid;
  logic [47:0] drop_data;
  logic drop_ready;
  logic verdict_drop_ready;
  logic push_valid;
  node_id_t push_node;
  logic stale_push_valid;
  node_id_t stale_push_node;

  // verdicts
  logic scrub_active;
  logic fix_valid;
  logic [1:0] fix_region;
  logic [2:0] fix_mask;
  logic log_write;
  logic [63:0] log_data;
  logic node_record;
  logic fail_record;
  logic stale_record;
  logic bus_error_record;

  // load path
  logic beat_valid;
  logic [SLOT_W-1:0] beat_slot;
  logic [1:0] beat_number;
  logic [127:0] beat_data;
  logic burst_done;
  logic [SLOT_W-1:0] burst_slot;
  logic [3:0] burst_error;
  logic accept_next_node;
  logic reader_idle;
  logic buffer_read;
  logic [SLOT_W-1:0] buffer_read_slot;
  logic [1:0] buffer_read_beat;
  logic [127:0] buffer_read_data;
  logic root_counter_read;
  logic root_counter_read_soon;
  logic root_counter_ready;
  logic [1:0] root_counter_region;
  logic [2:0] root_counter_index;
  logic [COUNTER_W-1:0] root_counter_value;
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
  logic [N_ENGINES-1:0] engine_finishing;
  logic [N_ENGINES-1:0] engine_done;
  logic [N_ENGINES-1:0] engine_match;
  logic result_valid;
  logic [SLOT_W-1:0] result_slot;
  logic result_match;
  logic [3:0] result_error;

  // test
  logic bist_start_toggle;
  logic [17:0] bist_status;
  logic bist_hold;
  logic bist_active;
  logic tables_init;
  bist_req_t bist;
  logic [14:0] bist_sel;
  logic [3:0][31:0] node_buffer_bist_data;
  logic [6:0][63:0] walk_state_bist_data;
  logic [1:0][31:0] epoch_bist_data;
  logic [31:0] rewalk_bist_data;
  logic [63:0] log_bist_data;

  // root gates of the control units
  logic verdict_busy;
  logic epoch_busy;
  logic [HOLD_W-1:0] verdict_hold_q;
  logic [HOLD_W-1:0] epoch_hold_q;
  logic verdict_gate_q;
  logic epoch_gate_q;
  logic verdict_clk;
  logic epoch_clk;

  // synchronize the resets
  its_reset_sync u_clk_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  its_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .rst_n_out(reg_side_rst_n)
  );

  its_reset_sync u_reg_reset_to_clk (
    .clk(clk),
    .rst_n_in(reg_rst_n),
    .rst_n_out(reg_rst_n_at_core)
  );

  its_reset_sync u_core_reset_to_reg (
    .clk(reg_clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n_at_reg)
  );

  its_reset_sync u_tap_reset_to_clk (
    .clk(clk),
    .rst_n_in(trst_n),
    .rst_n_out(trst_n_at_core)
  );

  // let scan act only in test mode, once the engines hold no key
  its_scan_guard u_scan_guard (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .core_scan_enable(core_scan_enable),
    .register_scan_enable(register_scan_enable),
    .clear(engine_clear)
  );

  // start the table initialisation after reset and after memory BIST
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      init_started_q <= 1'b0;
      init_pulse_q <= 1'b0;
    end else begin
      init_started_q <= 1'b1;
      init_pulse_q <= ~init_started_q;
    end
  end

  assign init = init_pulse_q | tables_init;
  assign tables_busy = ~init_started_q | init_pulse_q | epoch_init_busy | log_init_busy;

  // register port
  its_reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_side_rst_n),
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
    .request(bridge_request),
    .write(bridge_write),
    .address(bridge_address),
    .write_data(bridge_write_data),
    .response(bridge_response),
    .read_data(bridge_read_data),
    .error(bridge_error)
  );

  its_regs u_regs (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(core_scan_enable),
    .request(bridge_request),
    .write(bridge_write),
    .address(bridge_address),
    .write_data(bridge_write_data),
    .response(bridge_response),
    .read_data(bridge_read_data),
    .error(bridge_error),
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
    .init_busy(tables_busy),
    .bist_active(bist_active),
    .inflight_empty(inflight_empty),
    .pass_done(pass_done),
    .node_record(node_record),
    .fail_record(fail_record),
    .stale_record(stale_record),
    .bus_error_record(bus_error_record),
    .notice_accepted(notice_accepted),
    .rewalk_started(rewalk_started)
  );

  its_key_port u_key_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .key_req(key_req),
    .key_valid(key_valid),
    .key_addr(key_addr),
    .key_data(key_data),
    .key(key),
    .key_loaded(key_loaded)
  );

  // walk control
  its_walk_seq u_walk_seq (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(core_scan_enable),
    .init(init),
    .init_busy(tables_busy),
    .bist_hold(bist_hold),
    .run(run),
    .rate(rate),
    .region_base(region_base),
    .region_depth(region_depth),
    .region_enable(region_enable),
    .key_loaded(key_loaded),
    .root_loaded(root_loaded),
    .ar_request(ar_request),
    .ar_address(ar_address),
    .ar_grant(ar_grant),
    .scrub(scrub),
    .scrub_region(scrub_region),
    .pass_active(pass_active),
    .pass_done(pass_done),
    .rewalk_started(rewalk_started),
    .pass_number(pass_number),
    .parity(parity),
    .alloc_valid(alloc_valid),
    .alloc_region(alloc_region),
    .alloc_level(alloc_level),
    .alloc_aligned(alloc_aligned),
    .alloc_parent_root(alloc_parent_root),
    .alloc_parent_entry(alloc_parent_entry),
    .alloc_child(alloc_child),
    .alloc_has_entry(alloc_has_entry),
    .alloc_own_entry(alloc_own_entry),
    .alloc_walker(alloc_walker),
    .alloc_path(alloc_path),
    .alloc_last_child(alloc_last_child),
    .alloc_parent_stale(alloc_parent_stale),
    .alloc_pass(alloc_pass),
    .clean_valid(clean_valid),
    .clean_region(clean_region),
    .clean_level(clean_level),
    .clean_aligned(clean_aligned),
    .clean_subtree_level(clean_subtree_level),
    .clean_ready(clean_ready),
    .cmp_soon(cmp_soon),
    .cmp_valid(cmp_valid),
    .cmp_region(cmp_region),
    .cmp_level(cmp_level),
    .cmp_aligned(cmp_aligned),
    .cmp_mask(cmp_mask),
    .level1_open(level1_open),
    .outcome_soon(result_valid),
    .outcome_valid(outcome_valid),
    .outcome_walker(outcome_walker),
    .outcome_push(outcome_push),
    .outcome_path(outcome_path),
    .outcome_region(outcome_region),
    .outcome_level(outcome_level),
    .outcome_aligned(outcome_aligned),
    .outcome_entry(outcome_entry),
    .outcome_free_own(outcome_free_own),
    .outcome_free_parent(outcome_free_parent),
    .outcome_parent_entry(outcome_parent_entry),
    .rewalk_valid(rewalk_valid),
    .rewalk_node(rewalk_node),
    .rewalk_pop(rewalk_pop)
  );

  its_inflight u_inflight (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(core_scan_enable),
    .init(init),
    .alloc_valid(alloc_valid),
    .alloc_region(alloc_region),
    .alloc_level(alloc_level),
    .alloc_aligned(alloc_aligned),
    .alloc_parent_root(alloc_parent_root),
    .alloc_parent_entry(alloc_parent_entry),
    .alloc_child(alloc_child),
    .alloc_has_entry(alloc_has_entry),
    .alloc_own_entry(alloc_own_entry),
    .alloc_walker(alloc_walker),
    .alloc_path(alloc_path),
    .alloc_last_child(alloc_last_child),
    .alloc_parent_stale(alloc_parent_stale),
    .alloc_pass(alloc_pass),
    .cmp_valid(cmp_valid),
    .cmp_region(cmp_region),
    .cmp_level(cmp_level),
    .cmp_aligned(cmp_aligned),
    .cmp_mask(cmp_mask),
    .check_region(check_region),
    .check_level(check_level),
    .check_aligned(check_aligned),
    .check_valid(check_valid),
    .check_hit(check_hit),
    .load_slot(load_slot),
    .load_info(load_info),
    .verdict_slot(verdict_slot),
    .verdict_id(verdict_id),
    .verdict_aligned(verdict_aligned),
    .verdict_parent_root(verdict_parent_root),
    .verdict_parent_entry(verdict_parent_entry),
    .verdict_has_entry(verdict_has_entry),
    .verdict_own_entry(verdict_own_entry),
    .verdict_walker(verdict_walker),
    .verdict_path(verdict_path),
    .verdict_last_child(verdict_last_child),
    .verdict_suspect(verdict_suspect),
    .verdict_pass(verdict_pass),
    .retire(retire),
    .empty(inflight_empty)
  );

  // notice path
  its_notice_in u_notice_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(core_scan_enable),
    .init_busy(tables_busy),
    .bist_hold(bist_hold),
    .region_enable(region_enable),
    .region_depth(region_depth),
    .ntc_valid(ntc_valid),
    .ntc_ready(ntc_ready),
    .ntc_data(ntc_data),
    .notice_accepted(notice_accepted),
    .cmp_soon(cmp_soon),
    .cmp_valid(cmp_valid),
    .cmp_region(cmp_region),
    .cmp_level(cmp_level),
    .cmp_aligned(cmp_aligned),
    .cmp_mask(cmp_mask),
    .check_valid(check_valid),
    .check_region(check_region),
    .check_level(check_level),
    .check_aligned(check_aligned),
    .check_hit(check_hit),
    .notice_valid(notice_valid),
    .notice_region(notice_region),
    .notice_level(notice_level),
    .notice_aligned(notice_aligned),
    .notice_subtree_level(notice_subtree_level),
    .notice_done_soon(notice_done_soon),
    .notice_done(notice_done),
    .increment(increment),
    .increment_region(increment_region),
    .increment_index(increment_index),
    .drop_valid(drop_valid),
    .drop_data(drop_data),
    .drop_ready(drop_ready),
    .level1_open(level1_open)
  );

  // epoch tracker and rewalk queue
  its_epoch u_epoch (
    .clk(epoch_clk),
    .rst_n(core_rst_n),
    .init(init),
    .bist_hold(bist_hold),
    .init_busy(epoch_init_busy),
    .parity(parity),
    .clean_valid(clean_valid),
    .clean_region(clean_region),
    .clean_level(clean_level),
    .clean_aligned(clean_aligned),
    .clean_subtree_level(clean_subtree_level),
    .clean_ready(epoch_clean_ready),
    .notice_valid(notice_valid),
    .notice_region(notice_region),
    .notice_level(notice_level),
    .notice_aligned(notice_aligned),
    .notice_subtree_level(notice_subtree_level),
    .notice_done_soon(notice_done_soon),
    .notice_done(epoch_notice_done),
    .push_valid(push_valid),
    .push_node(push_node),
    .bist(bist),
    .bist_sel(bist_sel[12:11]),
    .bist_data(epoch_bist_data)
  );

  its_rewalk_queue u_rewalk_queue (
    .clk(clk),
    .rst_n(core_rst_n),
    .init(init),
    .bist_hold(bist_hold),
    .stale_push_valid(stale_push_valid),
    .stale_push_node(stale_push_node),
    .notice_push_valid(push_valid),
    .notice_push_node(push_node),
    .head_valid(rewalk_valid),
    .head_node(rewalk_node),
    .pop(rewalk_pop),
    .bist(bist),
    .bist_sel(bist_sel[13]),
    .bist_data(rewalk_bist_data)
  );

  // load path
  its_axi_reader u_axi_reader (
    .clk(clk),
    .rst_n(core_rst_n),
    .init(init),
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
    .rst_n(core_rst_n),
    .write_enable(beat_valid),
    .write_slot(beat_slot),
    .write_beat(beat_number),
    .write_data(beat_data),
    .read_enable(buffer_read),
    .read_slot(buffer_read_slot),
    .read_beat(buffer_read_beat),
    .read_data(buffer_read_data),
    .bist(bist),
    .bist_sel(bist_sel[3:0]),
    .bist_data(node_buffer_bist_data)
  );

  its_dispatch u_dispatch (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(core_scan_enable),
    .init(init),
    .slot_allocated(alloc_valid),
    .load_slot(load_slot),
    .load_info(load_info),
    .region_base(region_base),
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
    .root_read(root_counter_read),
    .root_read_soon(root_counter_read_soon),
    .root_ready(root_counter_ready),
    .root_region(root_counter_region),
    .root_index(root_counter_index),
    .root_value(root_counter_value),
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

  // The key goes to the engines straight from the key port. Their scanned states
  // take it in with beat 0, so the scan guard clears them before scan can act.
  for (genvar e = 0; e < N_ENGINES; e++) begin : g_engine
    its_mac_engine u_mac_engine (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(core_scan_enable),
      .clear(engine_clear),
      .load_soon(load_soon[e]),
      .load_valid(load_valid[e]),
      .load_beat(load_beat),
      .load_data(load_data),
      .key(key),
      .node_addr(load_node_addr),
      .parent_counter(load_parent),
      .busy(engine_busy[e]),
      .finishing(engine_finishing[e]),
      .done(engine_done[e]),
      .match(engine_match[e])
    );
  end

  its_walk_state u_walk_state (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(core_scan_enable),
    .bist_active(bist_active),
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
    .bist_sel(bist_sel[10:4]),
    .bist_data(walk_state_bist_data)
  );

  its_root_tmr u_root_tmr (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(core_scan_enable),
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
    .counter_read(root_counter_read),
    .counter_read_soon(root_counter_read_soon),
    .counter_ready(root_counter_ready),
    .counter_region(root_counter_region),
    .counter_index(root_counter_index),
    .counter_value(root_counter_value),
    .increment(increment),
    .increment_region(increment_region),
    .increment_index(increment_index),
    .scrub(scrub),
    .scrub_region(scrub_region),
    .scrub_active(scrub_active),
    .fix_valid(fix_valid),
    .fix_region(fix_region),
    .fix_mask(fix_mask)
  );

  // verdicts, behind their own root gate
  its_verdict u_verdict (
    .clk(verdict_clk),
    .rst_n(core_rst_n),
    .result_valid(result_valid),
    .result_slot(result_slot),
    .result_match(result_match),
    .result_error(result_error),
    .verdict_slot(verdict_slot),
    .verdict_id(verdict_id),
    .verdict_aligned(verdict_aligned),
    .verdict_parent_root(verdict_parent_root),
    .verdict_parent_entry(verdict_parent_entry),
    .verdict_has_entry(verdict_has_entry),
    .verdict_own_entry(verdict_own_entry),
    .verdict_walker(verdict_walker),
    .verdict_path(verdict_path),
    .verdict_last_child(verdict_last_child),
    .verdict_suspect(verdict_suspect),
    .verdict_pass(verdict_pass),
    .retire(retire),
    .pass_number(pass_number),
    .outcome_valid(outcome_valid),
    .outcome_walker(outcome_walker),
    .outcome_push(outcome_push),
    .outcome_path(outcome_path),
    .outcome_region(outcome_region),
    .outcome_level(outcome_level),
    .outcome_aligned(outcome_aligned),
    .outcome_entry(outcome_entry),
    .outcome_free_own(outcome_free_own),
    .outcome_free_parent(outcome_free_parent),
    .outcome_parent_entry(outcome_parent_entry),
    .stale_push_valid(stale_push_valid),
    .stale_push_node(stale_push_node),
    .fix_valid(fix_valid),
    .fix_region(fix_region),
    .fix_mask(fix_mask),
    .drop_valid(drop_valid),
    .drop_data(drop_data),
    .drop_ready(verdict_drop_ready),
    .vrd_valid(vrd_valid),
    .vrd_data(vrd_data),
    .log_write(log_write),
    .log_data(log_data),
    .node_record(node_record),
    .fail_record(fail_record),
    .stale_record(stale_record),
    .bus_error_record(bus_error_record)
  );

  its_error_log u_error_log (
    .clk(clk),
    .rst_n(core_rst_n),
    .init(init),
    .init_busy(log_init_busy),
    .bist_active(bist_active),
    .log_write(log_write),
    .log_data(log_data),
    .read_request(log_read_request),
    .read_slot(log_read_slot),
    .read_valid(log_read_valid),
    .read_data(log_read_data),
    .log_count(log_count),
    .log_next(log_next),
    .bist(bist),
    .bist_sel(bist_sel[14]),
    .bist_data(log_bist_data)
  );

  // test access and memory BIST
  its_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .bist_start_toggle(bist_start_toggle),
    .bist_status(bist_status)
  );

  its_mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .trst_n_at_core(trst_n_at_core),
    .test_enable(core_scan_enable),
    .bist_start_toggle(bist_start_toggle),
    .tables_busy(tables_busy),
    .bist_status(bist_status),
    .bist_hold(bist_hold),
    .inflight_empty(inflight_empty),
    .reader_idle(reader_idle),
    .bist_active(bist_active),
    .tables_init(tables_init),
    .bist(bist),
    .bist_sel(bist_sel),
    .node_buffer_data(node_buffer_bist_data),
    .walk_state_data(walk_state_bist_data),
    .epoch_data(epoch_bist_data),
    .rewalk_data(rewalk_bist_data),
    .log_data(log_bist_data)
  );

  // Compute the control units' gate enables a cycle ahead from their inputs and
  // outputs. A handshake that a unit answers is passed on only while its clock
  // runs, so that a unit whose clock is stopped is never thought to take a
  // transfer. The clocks run during reset. An engine's last round comes the
  // cycle before its result, so the verdict opens for results alone and not for
  // the whole time that an engine is busy.
  assign verdict_busy = (|engine_finishing) | result_valid | scrub | scrub_active | fix_valid | drop_valid | vrd_valid
                      | outcome_valid | stale_push_valid | log_write;
  assign epoch_busy = run | init | tables_busy | clean_valid | notice_valid | push_valid | bist_active
                    | ntc_valid | cmp_valid;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      verdict_hold_q <= '0;
      epoch_hold_q <= '0;
      verdict_gate_q <= 1'b1;
      epoch_gate_q <= 1'b1;
    end else begin
      verdict_hold_q <= verdict_busy ? HOLD_W'(VERDICT_HOLD) : verdict_hold_q - HOLD_W'(verdict_hold_q != '0);
      epoch_hold_q <= epoch_busy ? HOLD_W'(GATE_HOLD) : epoch_hold_q - HOLD_W'(epoch_hold_q != '0);
      verdict_gate_q <= verdict_busy | (verdict_hold_q > HOLD_W'(1));
      epoch_gate_q <= epoch_busy | (epoch_hold_q > HOLD_W'(1));
    end
  end

  its_clock_gate u_verdict_gate (
    .clk(clk),
    .enable(verdict_gate_q),
    .test_enable(core_scan_enable),
    .gated_clk(verdict_clk)
  );

  its_clock_gate u_epoch_gate (
    .clk(clk),
    .enable(epoch_gate_q),
    .test_enable(core_scan_enable),
    .gated_clk(epoch_clk)
  );

  assign drop_ready = verdict_drop_ready & verdict_gate_q;
  assign clean_ready = epoch_clean_ready & epoch_gate_q;
  assign notice_done = epoch_notice_done & epoch_gate_q;

  // Scan stitching after synthesis replaces these ties with the chain outputs.
  assign scan_out = 17'd0;

  // check that every unit behind a root gate is clocked when it has work
  a_verdict_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    (result_valid | fix_valid | vrd_valid | outcome_valid | stale_push_valid | log_write) |-> verdict_gate_q);
  a_epoch_clocked: assert property (@(posedge clk) disable iff (!core_rst_n)
    (init | clean_valid) |-> epoch_gate_q);

  // check that neither scan enable acts outside test mode
  a_core_scan_in_test_mode: assert property (@(posedge clk)
    core_scan_enable |-> test_mode);
  a_register_scan_in_test_mode: assert property (@(posedge reg_clk)
    register_scan_enable |-> test_mode);

endmodule
