// Verdict and record output

module its_verdict
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic result_valid,
  input  logic [5:0] result_slot,
  input  logic result_match,
  input  logic [3:0] result_error,
  output logic [5:0] verdict_slot,
  input  node_id_t verdict_id,
  input  logic [20:0] verdict_aligned,
  input  logic verdict_parent_root,
  input  logic [7:0] verdict_parent_entry,
  input  logic verdict_has_entry,
  input  logic [7:0] verdict_own_entry,
  input  logic [1:0] verdict_walker,
  input  logic verdict_path,
  input  logic verdict_last_child,
  input  logic verdict_suspect,
  input  logic verdict_pass,
  output logic retire,
  input  logic [15:0] pass_number,
  output logic outcome_valid,
  output logic [1:0] outcome_walker,
  output logic outcome_push,
  output logic outcome_path,
  output logic [1:0] outcome_region,
  output logic [2:0] outcome_level,
  output logic [20:0] outcome_aligned,
  output logic [7:0] outcome_entry,
  output logic outcome_free_own,
  output logic outcome_free_parent,
  output logic [7:0] outcome_parent_entry,
  output logic stale_push_valid,
  output node_id_t stale_push_node,
  input  logic fix_valid,
  input  logic [1:0] fix_region,
  input  logic [2:0] fix_mask,
  input  logic drop_valid,
  input  logic [47:0] drop_data,
  output logic drop_ready,
  output logic vrd_valid,
  output logic [63:0] vrd_data,
  output logic log_write,
  output logic [63:0] log_data,
  output logic node_record,
  output logic fail_record,
  output logic stale_record,
  output logic bus_error_record
);

  localparam int SIDE = 8;
  localparam logic [3:0] SIDE_ROOM = 4'd4;

  logic [3:0] code;
  logic passed;
  logic [15:0] issue_pass;
  logic [63:0] record;
  node_id_t rewalk_root;

  logic node_valid;
  logic [63:0] node_data;
  logic [3:0] node_code;

  logic side_drop [SIDE];
  logic [47:0] side_payload [SIDE];
  logic [3:0] side_count;
  logic [3:0] side_count_after_pop;
  logic [2:0] side_fix_index;
  logic [2:0] side_drop_index;
  logic side_pop;
  logic take_drop;
  logic [63:0] side_record;

  assign verdict_slot = result_slot;

  // decide the verdict
  always_comb begin
    if (result_error != 4'd0) begin
      code = CODE_BUS_ERROR;
    end else if (result_match) begin
      code = CODE_PASS;
    end else if (verdict_suspect) begin
      code = CODE_STALE;
    end else begin
      code = CODE_FAIL;
    end
  end

  assign passed = (code == CODE_PASS);

  // A node is in flight over at most one pass end, so one stored bit gives the
  // pass in which its read was issued.
  assign issue_pass = (pass_number[0] == verdict_pass) ? pass_number : (pass_number - 16'd1);

  // build the node record
  assign record = {code, verdict_id.region, verdict_id.level, verdict_id.index, (verdict_walker != 2'd0), verdict_suspect, issue_pass, 12'd0, (code == CODE_BUS_ERROR) ? result_error : 4'd0};

  // rewalk the node itself at level 4 or above, else its level-4 ancestor
  always_comb begin
    rewalk_root = verdict_id;
    if (verdict_id.level > 3'd4) begin
      rewalk_root.level = 3'd4;
      rewalk_root.index = {9'd0, verdict_aligned[20:9]};
    end
  end

  // register the node record and the outcome
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node_valid <= 1'b0;
      outcome_valid <= 1'b0;
      stale_push_valid <= 1'b0;
    end else begin
      node_valid <= result_valid;
      outcome_valid <= result_valid;
      stale_push_valid <= result_valid & (code == CODE_STALE);
    end
  end

  always_ff @(posedge clk) begin
    node_data <= record;
    node_code <= code;
    outcome_walker <= verdict_walker;
    outcome_push <= passed & verdict_has_entry;
    outcome_path <= verdict_path;
    outcome_region <= verdict_id.region;
    outcome_level <= verdict_id.level;
    outcome_aligned <= verdict_aligned;
    outcome_entry <= verdict_own_entry;
    outcome_free_own <= ~passed & verdict_has_entry;
    outcome_free_parent <= verdict_last_child & ~verdict_parent_root;
    outcome_parent_entry <= verdict_parent_entry;
    stale_push_node <= rewalk_root;
  end

  assign retire = outcome_valid;

  // queue ROOT_FIX and NOTICE_DROP records behind the node records
  assign side_pop = ~node_valid & (side_count != 4'd0);
  assign side_count_after_pop = side_count - {3'd0, side_pop};
  assign take_drop = drop_valid & drop_ready;
  assign side_fix_index = side_count_after_pop[2:0];
  assign side_drop_index = side_count_after_pop[2:0] + {2'd0, fix_valid};

  // Drops wait while half the queue is used, so a burst of four fixes at a
  // pass start always finds room.
  assign drop_ready = (side_count < SIDE_ROOM);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      side_count <= '0;
    end else begin
      side_count <= side_count_after_pop + {3'd0, fix_valid} + {3'd0, take_drop};
    end
  end

  always_ff @(posedge clk) begin
    if (side_pop) begin
      for (int k = 0; k < SIDE - 1; k++) begin
        side_drop[k] <= side_drop[k + 1];
        side_payload[k] <= side_payload[k + 1];
      end
    end
    if (fix_valid) begin
      side_drop[side_fix_index] <= 1'b0;
      side_payload[side_fix_index] <= {27'd0, pass_number, fix_region, fix_mask};
    end
    if (take_drop) begin
      side_drop[side_drop_index] <= 1'b1;
      side_payload[side_drop_index] <= drop_data;
    end
  end

  // form the waiting record
  always_comb begin
    if (side_drop[0]) begin
      side_record = {CODE_NOTICE_DROP, 12'd0, side_payload[0]};
    end else begin
      side_record = {CODE_ROOT_FIX, side_payload[0][4:3], 3'd0, 21'd0, 1'b0, 1'b0, side_payload[0][20:5], 13'd0, side_payload[0][2:0]};
    end
  end

  // send one record a cycle, node records first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      log_write <= 1'b0;
      node_record <= 1'b0;
      fail_record <= 1'b0;
      stale_record <= 1'b0;
      bus_error_record <= 1'b0;
    end else begin
      vrd_valid <= node_valid | side_pop;
      log_write <= (node_valid & (node_code != CODE_PASS)) | (~node_valid & side_pop);
      node_record <= node_valid;
      fail_record <= node_valid & (node_code == CODE_FAIL);
      stale_record <= node_valid & (node_code == CODE_STALE);
      bus_error_record <= node_valid & (node_code == CODE_BUS_ERROR);
    end
  end

  always_ff @(posedge clk) begin
    if (node_valid) begin
      vrd_data <= node_data;
      log_data <= node_data;
    end else if (side_pop) begin
      vrd_data <= side_record;
      log_data <= side_record;
    end
  end

  // check the side queue
  a_side_room: assert property (@(posedge clk) disable iff (!rst_n)
    side_count <= 4'd8);

endmodule
