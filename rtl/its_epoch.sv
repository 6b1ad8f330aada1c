// Epoch tracker

module its_epoch
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic init,
  output logic init_busy,
  input  logic bist_hold,
  input  logic parity,
  input  logic clean_valid,
  input  logic [1:0] clean_region,
  input  logic [2:0] clean_level,
  input  logic [20:0] clean_aligned,
  input  logic [2:0] clean_subtree_level,
  output logic clean_ready,
  input  logic notice_valid,
  input  logic [1:0] notice_region,
  input  logic [2:0] notice_level,
  input  logic [20:0] notice_aligned,
  input  logic [2:0] notice_subtree_level,
  output logic notice_done_soon,
  output logic notice_done,
  output logic push_valid,
  output node_id_t push_node,
  input  bist_req_t bist,
  input  logic [1:0] bist_sel,
  output logic [1:0][31:0] bist_data
);

  localparam int QUEUE = 4;
  localparam logic [31:0] ALL_ODD = 32'h5555_5555;

  // clean request queue
  logic [1:0] queue_region [QUEUE];
  logic [2:0] queue_level [QUEUE];
  logic [20:0] queue_aligned [QUEUE];
  logic [2:0] queue_subtree_level [QUEUE];
  logic [2:0] queue_count;
  logic [2:0] queue_count_next;
  logic [1:0] queue_push_index;
  logic queue_pop;

  // initialisation
  logic init_waiting;
  logic init_running;
  logic [8:0] init_addr;

  // operation being applied
  logic op_active;
  logic op_notice;
  logic op_plain;
  logic op_macro;
  logic [8:0] op_addr;
  logic [5:0] op_left;
  logic [15:0] op_mask;
  logic notice_busy;
  logic notice_found;
  node_id_t notice_root;

  // new operation decode
  logic take_clean;
  logic take_notice;
  logic take;
  logic [1:0] new_region;
  logic [2:0] new_level;
  logic [20:0] new_aligned;
  logic [2:0] new_subtree_level;
  logic [11:0] new_subtree;
  logic [2:0] new_spread;
  logic [15:0] new_mask;
  logic [5:0] new_words;
  logic new_plain;
  logic [20:0] new_index;
  node_id_t new_root;

  // access this cycle
  logic access_valid;
  logic access_notice;
  logic access_plain;
  logic access_macro;
  logic [8:0] access_addr;
  logic [15:0] access_mask;
  logic access_last;
  logic port_taken;
  logic word_hazard;
  logic issue;
  logic enabled;

  // read-modify-write pipeline
  logic stage1_valid;
  logic stage1_notice;
  logic stage1_macro;
  logic [8:0] stage1_addr;
  logic [15:0] stage1_mask;
  logic stage1_last;
  logic stage2_valid;
  logic stage2_notice;
  logic stage2_macro;
  logic [8:0] stage2_addr;
  logic [15:0] stage2_mask;
  logic stage2_last;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic found_now;
  logic [1:0] clean_state;

  // macro ports
  logic [1:0] ram_enable;
  logic [1:0] ram_write;
  logic [1:0][8:0] ram_addr;
  logic [1:0][31:0] ram_write_data;
  logic [1:0][31:0] ram_read_data;

  assign enabled = ~init_busy & ~bist_hold;
  assign clean_state = {1'b0, parity};

  // queue the clean requests
  assign queue_pop = take_clean;
  assign queue_count_next = queue_count + {2'd0, clean_valid} - {2'd0, queue_pop};
  assign queue_push_index = queue_count[1:0] - {1'b0, queue_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      clean_ready <= 1'b0;
    end else if (init) begin
      queue_count <= '0;
      clean_ready <= 1'b1;
    end else begin
      queue_count <= queue_count_next;
      clean_ready <= (queue_count_next <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      for (int k = 0; k < QUEUE - 1; k++) begin
        queue_region[k] <= queue_region[k + 1];
        queue_level[k] <= queue_level[k + 1];
        queue_aligned[k] <= queue_aligned[k + 1];
        queue_subtree_level[k] <= queue_subtree_level[k + 1];
      end
    end
    if (clean_valid) begin
      queue_region[queue_push_index] <= clean_region;
      queue_level[queue_push_index] <= clean_level;
      queue_aligned[queue_push_index] <= clean_aligned;
      queue_subtree_level[queue_push_index] <= clean_subtree_level;
    end
  end

  // Cleans go before notices, so a notice that arrives after a node's issue is
  // never overwritten by the clean that the issue asked for.
  assign take_clean = enabled & ~op_active & (queue_count != 3'd0);
  assign take_notice = enabled & ~op_active & (queue_count == 3'd0) & notice_valid & ~notice_busy;
  assign take = take_clean | take_notice;

  // pick the new operation's node
  always_comb begin
    if (take_clean) begin
      new_region = queue_region[0];
      new_level = queue_level[0];
      new_aligned = queue_aligned[0];
      new_subtree_level = queue_subtree_level[0];
    end else begin
      new_region = notice_region;
      new_level = notice_level;
      new_aligned = notice_aligned;
      new_subtree_level = notice_subtree_level;
    end
  end

  // find the first subtree at the subtree level
  always_comb begin
    case (new_subtree_level)
      3'd1: new_subtree = {9'd0, new_aligned[20:18]};
      3'd2: new_subtree = {6'd0, new_aligned[20:15]};
      3'd3: new_subtree = {3'd0, new_aligned[20:12]};
      default: new_subtree = new_aligned[20:9];
    endcase
  end

  // size the subtree range: 8 to the power of the spread
  assign new_spread = (new_level < new_subtree_level) ? (new_subtree_level - new_level) : 3'd0;

  always_comb begin
    case (new_spread)
      3'd0: begin
        new_mask = 16'd1 << new_subtree[3:0];
        new_words = 6'd1;
        new_plain = 1'b0;
      end
      3'd1: begin
        new_mask = new_subtree[3] ? 16'hFF00 : 16'h00FF;
        new_words = 6'd1;
        new_plain = 1'b0;
      end
      3'd2: begin
        new_mask = 16'hFFFF;
        new_words = 6'd4;
        new_plain = ~take_notice;
      end
      default: begin
        new_mask = 16'hFFFF;
        new_words = 6'd32;
        new_plain = ~take_notice;
      end
    endcase
  end

  // name the rewalk root of a notice: the node, or its subtree
  always_comb begin
    case (new_level)
      3'd1: new_index = {18'd0, new_aligned[20:18]};
      3'd2: new_index = {15'd0, new_aligned[20:15]};
      3'd3: new_index = {12'd0, new_aligned[20:12]};
      3'd4: new_index = {9'd0, new_aligned[20:9]};
      3'd5: new_index = {6'd0, new_aligned[20:6]};
      3'd6: new_index = {3'd0, new_aligned[20:3]};
      default: new_index = new_aligned;
    endcase
  end

  always_comb begin
    new_root.region = new_region;
    if (new_level <= new_subtree_level) begin
      new_root.level = new_level;
      new_root.index = new_index;
    end else begin
      new_root.level = new_subtree_level;
      new_root.index = {9'd0, new_subtree};
    end
  end

  // choose the word to access: the running operation or the first word of a new one
  always_comb begin
    if (op_active) begin
      access_valid = enabled;
      access_notice = op_notice;
      access_plain = op_plain;
      access_macro = op_macro;
      access_addr = op_addr;
      access_mask = op_mask;
      access_last = (op_left == 6'd1);
    end else begin
      access_valid = take;
      access_notice = take_notice;
      access_plain = new_plain;
      access_macro = new_region[1];
      access_addr = {new_region[0], new_subtree[11:4]};
      access_mask = new_mask;
      access_last = (new_words == 6'd1);
    end
  end

  // The port is taken by a pending write, and a word that is being read for a
  // write two cycles later must not be read or written again until then.
  assign port_taken = stage2_valid & (stage2_macro == access_macro);
  assign word_hazard = stage1_valid & (stage1_macro == access_macro) & (stage1_addr == access_addr);
  assign issue = access_valid & ~port_taken & ~word_hazard;

  // step through the words of the operation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_active <= 1'b0;
      op_notice <= 1'b0;
      op_plain <= 1'b0;
      op_macro <= 1'b0;
      op_addr <= '0;
      op_left <= '0;
      op_mask <= '0;
    end else if (init | bist_hold) begin
      op_active <= 1'b0;
    end else if (op_active) begin
      if (issue) begin
        op_addr <= op_addr + 9'd1;
        op_left <= op_left - 6'd1;
        op_active <= (op_left != 6'd1);
      end
    end else if (take) begin
      op_notice <= take_notice;
      op_plain <= new_plain;
      op_macro <= new_region[1];
      op_mask <= new_mask;
      if (issue) begin
        op_addr <= {new_region[0], new_subtree[11:4]} + 9'd1;
        op_left <= new_words - 6'd1;
        op_active <= (new_words != 6'd1);
      end else begin
        op_addr <= {new_region[0], new_subtree[11:4]};
        op_left <= new_words;
        op_active <= 1'b1;
      end
    end
  end

  // run the read-modify-write pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (init | bist_hold) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue & ~access_plain;
      stage2_valid <= stage1_valid;
    end
  end

  // A stage's fields load only with a word for it, since nothing reads them
  // while the stage is empty.
  always_ff @(posedge clk) begin
    if (issue & ~access_plain) begin
      stage1_notice <= access_notice;
      stage1_macro <= access_macro;
      stage1_addr <= access_addr;
      stage1_mask <= access_mask;
      stage1_last <= access_last;
    end
    if (stage1_valid) begin
      stage2_notice <= stage1_notice;
      stage2_macro <= stage1_macro;
      stage2_addr <= stage1_addr;
      stage2_mask <= stage1_mask;
      stage2_last <= stage1_last;
    end
  end

  // modify the word read two cycles ago
  assign old_word = ram_read_data[stage2_macro];

  always_comb begin
    found_now = 1'b0;
    for (int k = 0; k < 16; k++) begin
      new_word[2*k +: 2] = old_word[2*k +: 2];
      if (stage2_mask[k]) begin
        if (stage2_notice) begin
          if ((old_word[2*k +: 2] == clean_state) | (old_word[2*k +: 2] == EPOCH_QUEUED)) begin
            new_word[2*k +: 2] = EPOCH_QUEUED;
          end else begin
            new_word[2*k +: 2] = EPOCH_NOTICED;
          end
          if (old_word[2*k +: 2] == clean_state) begin
            found_now = 1'b1;
          end
        end else begin
          new_word[2*k +: 2] = clean_state;
        end
      end
    end
  end

  // follow the notice being applied
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      notice_busy <= 1'b0;
      notice_found <= 1'b0;
      notice_done <= 1'b0;
      push_valid <= 1'b0;
    end else if (init | bist_hold) begin
      notice_busy <= 1'b0;
      notice_found <= 1'b0;
      notice_done <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      notice_done <= stage1_valid & stage1_notice & stage1_last;
      push_valid <= 1'b0;
      if (take_notice) begin
        notice_busy <= 1'b1;
        notice_found <= 1'b0;
      end else if (stage2_valid & stage2_notice) begin
        notice_found <= notice_found | found_now;
        if (stage2_last) begin
          notice_busy <= 1'b0;
          push_valid <= notice_found | found_now;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_notice) begin
      notice_root <= new_root;
    end
  end

  // Give the done of the next cycle to the notice input's gate: the done being
  // formed, or one that still waits for a clock edge here.
  assign notice_done_soon = (stage1_valid & stage1_notice & stage1_last) | notice_done;

  assign push_node = notice_root;

  // write every word CLEAN_ODD after init, which reads as not walked in the first pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_waiting <= 1'b1;
      init_running <= 1'b0;
      init_addr <= '0;
    end else if (init) begin
      init_waiting <= 1'b0;
      init_running <= 1'b1;
      init_addr <= '0;
    end else if (init_running) begin
      init_addr <= init_addr + 9'd1;
      if (init_addr == 9'd511) begin
        init_running <= 1'b0;
      end
    end
  end

  assign init_busy = init_waiting | init_running;

  // drive both macros
  always_comb begin
    for (int m = 0; m < 2; m++) begin
      ram_enable[m] = 1'b0;
      ram_write[m] = 1'b0;
      ram_addr[m] = access_addr;
      ram_write_data[m] = parity ? ALL_ODD : 32'd0;
      if (init_running) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_addr[m] = init_addr;
        ram_write_data[m] = ALL_ODD;
      end else if (bist_hold) begin
        ram_enable[m] = 1'b0;
      end else if (stage2_valid & (stage2_macro == m[0])) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b1;
        ram_addr[m] = stage2_addr;
        ram_write_data[m] = new_word;
      end else if (issue & (access_macro == m[0])) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = access_plain;
      end
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_bank
    its_sram_1p_512x32 u_ram (
      .clk(clk),
      .rst_n(rst_n),
      .enable(ram_enable[m]),
      .write(ram_write[m]),
      .addr(ram_addr[m]),
      .write_data(ram_write_data[m]),
      .read_data(ram_read_data[m]),
      .bist(bist),
      .bist_sel(bist_sel[m]),
      .bist_data(bist_data[m])
    );
  end

  // check the clean queue
  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n)
    clean_valid |-> (queue_count < 3'd4) | queue_pop);

endmodule
