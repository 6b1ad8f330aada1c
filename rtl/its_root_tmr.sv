// Triplicated roots

module its_root_tmr
  import its_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  input  logic root_write,
  input  logic [1:0] root_write_region,
  input  logic [3:0] root_write_word,
  input  logic [31:0] root_write_data,

  input  logic [1:0] root_read_region,
  input  logic [3:0] root_read_word,
  output logic [31:0] root_read_data,
  output logic [3:0] root_loaded,

  input  logic counter_read,
  output logic counter_ready,
  input  logic [1:0] counter_region,
  input  logic [2:0] counter_index,
  output logic [COUNTER_W-1:0] counter_value,

  input  logic increment,
  input  logic [1:0] increment_region,
  input  logic [2:0] increment_index,

  input  logic scrub,
  input  logic [1:0] scrub_region,
  output logic scrub_active,

  output logic fix_valid,
  output logic [1:0] fix_region,
  output logic [2:0] fix_mask
);

  localparam int COPIES = 3;
  localparam int REGIONS = 4;
  localparam int COUNTERS = 8;
  localparam int WORDS = ROOT_W / 32;
  localparam int BLOCK = 8;
  localparam int BLOCKS = COUNTER_W / BLOCK;

  typedef enum logic [1:0] {
    OP_NONE,
    OP_READ,
    OP_INCREMENT,
    OP_SCRUB
  } op_t;

  logic [COPIES-1:0][REGIONS-1:0][ROOT_W-1:0] copy_value;
  logic [COPIES-1:0][REGIONS-1:0][COUNTERS-1:0][COUNTER_W-1:0] copy_counter;
  logic [COPIES-1:0][REGIONS-1:0][WORDS-1:0][31:0] copy_word;

  // register port
  logic [COPIES-1:0][31:0] read_word;
  logic write_q;
  logic [1:0] write_region_q;
  logic [3:0] write_word_q;
  logic [31:0] write_data_q;
  logic [REGIONS-1:0][WORDS-1:0] word_written_q;

  // counter port, request and first stage
  logic increment_q;
  logic [1:0] increment_region_q;
  logic [2:0] increment_index_q;
  logic [3:0] scrub_pending_q;
  logic scrub_busy_q;
  logic [1:0] scrub_region_q;
  logic [2:0] scrub_counter_q;
  logic scrub_step;
  logic [1:0] next_scrub_region;
  logic scrub_blocked;
  logic read_blocked;
  op_t port_op;
  logic [1:0] port_region;
  logic [2:0] port_index;
  logic [COPIES-1:0][COUNTER_W-1:0] port_copy;

  // second stage: the three copies of the counter
  op_t select_op_q;
  logic [1:0] select_region_q;
  logic [2:0] select_index_q;
  logic select_last_q;
  logic select_write;
  logic [COPIES-1:0][COUNTER_W-1:0] select_copy_q;
  logic [COUNTER_W-1:0] select_vote;
  logic [COPIES-1:0] select_differs;

  // third stage: the voted value
  op_t stage_op_q;
  logic [1:0] stage_region_q;
  logic [2:0] stage_index_q;
  logic [COUNTER_W-1:0] stage_value_q;
  logic [COPIES-1:0] stage_differs_q;
  logic stage_last_q;
  logic stage_write;

  logic [BLOCKS-1:0] stage_full_q;
  logic [COUNTER_W-1:0] stage_sum;

  // fourth stage: the value written to the copies
  logic write_counter_q;
  logic [1:0] write_counter_region_q;
  logic [2:0] write_counter_index_q;
  logic [COUNTER_W-1:0] write_value_q;

  logic [COPIES-1:0] fix_mask_q;
  logic fix_valid_q;
  logic [1:0] fix_region_q;
  logic [2:0] fix_report_q;

  logic change_next;
  logic [REGIONS-1:0][ROOT_W-1:0] next_value;
  logic [REGIONS-1:0][ROOT_W-1:0] next_enable;

  assign copy_counter = copy_value;
  assign copy_word = copy_value;

  // vote the word that the register port reads
  always_comb begin
    read_word = '0;
    for (int c = 0; c < COPIES; c++) begin
      for (int r = 0; r < REGIONS; r++) begin
        for (int w = 0; w < WORDS; w++) begin
          if (root_read_region == 2'(r) && root_read_word == 4'(w)) begin
            read_word[c] = read_word[c] | copy_word[c][r][w];
          end
        end
      end
    end
  end

  assign root_read_data = (read_word[0] & read_word[1]) | (read_word[0] & read_word[2]) | (read_word[1] & read_word[2]);

  // take register writes a cycle before they reach the copies
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= root_write & (root_write_word < 4'(WORDS));
    end
  end

  always_ff @(posedge clk) begin
    if (root_write) begin
      write_region_q <= root_write_region;
      write_word_q <= root_write_word;
      write_data_q <= root_write_data;
    end
  end

  // note the words loaded since reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_written_q <= '0;
    end else if (write_q) begin
      word_written_q[write_region_q][write_word_q] <= 1'b1;
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_loaded
    assign root_loaded[r] = &word_written_q[r];
  end

  // queue the scrubs and walk each region's counters one a cycle
  always_comb begin
    next_scrub_region = 2'd0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (scrub_pending_q[r]) begin
        next_scrub_region = 2'(r);
      end
    end
  end

  // A scrub step or a parent read waits while a write of its counter is on the
  // way to the copies, so that it neither reads a stale value nor writes one back.
  function automatic logic pending_write(input logic [1:0] region, input logic [2:0] index);
    return (select_write && select_region_q == region && select_index_q == index)
        || (stage_write && stage_region_q == region && stage_index_q == index)
        || (write_counter_q && write_counter_region_q == region && write_counter_index_q == index);
  endfunction

  assign scrub_blocked = pending_write(scrub_region_q, scrub_counter_q);
  assign read_blocked = pending_write(counter_region, counter_index);
  assign scrub_step = scrub_busy_q & ~increment_q & ~scrub_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scrub_pending_q <= 4'd0;
      scrub_busy_q <= 1'b0;
      scrub_region_q <= 2'd0;
      scrub_counter_q <= 3'd0;
    end else begin
      if (!scrub_busy_q && scrub_pending_q != 4'd0) begin
        scrub_busy_q <= 1'b1;
        scrub_region_q <= next_scrub_region;
        scrub_counter_q <= 3'd0;
        scrub_pending_q[next_scrub_region] <= 1'b0;
      end else if (scrub_step) begin
        scrub_counter_q <= scrub_counter_q + 3'd1;
        if (scrub_counter_q == 3'(COUNTERS - 1)) begin
          scrub_busy_q <= 1'b0;
        end
      end
      if (scrub) begin
        scrub_pending_q[scrub_region] <= 1'b1;
      end
    end
  end

  // register the root notice's increment
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment_q <= 1'b0;
    end else begin
      increment_q <= increment;
    end
  end

  always_ff @(posedge clk) begin
    if (increment) begin
      increment_region_q <= increment_region;
      increment_index_q <= increment_index;
    end
  end

  // Share one counter port: a root notice's increment comes first, because it
  // has no handshake, then the scrub, then the load path's read.
  always_comb begin
    if (increment_q) begin
      port_op = OP_INCREMENT;
      port_region = increment_region_q;
      port_index = increment_index_q;
    end else if (scrub_busy_q) begin
      port_op = scrub_blocked ? OP_NONE : OP_SCRUB;
      port_region = scrub_region_q;
      port_index = scrub_counter_q;
    end else begin
      port_op = (counter_read & ~read_blocked) ? OP_READ : OP_NONE;
      port_region = counter_region;
      port_index = counter_index;
    end
  end

  assign counter_ready = ~increment_q & ~scrub_busy_q & ~read_blocked;

  always_comb begin
    port_copy = '0;
    for (int c = 0; c < COPIES; c++) begin
      for (int r = 0; r < REGIONS; r++) begin
        for (int j = 0; j < COUNTERS; j++) begin
          if (port_region == 2'(r) && port_index == 3'(j)) begin
            port_copy[c] = port_copy[c] | copy_counter[c][r][j];
          end
        end
      end
    end
  end

  // register the three copies of the counter, then vote them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_op_q <= OP_NONE;
      select_last_q <= 1'b0;
    end else begin
      select_op_q <= port_op;
      select_last_q <= (port_op == OP_SCRUB) && (port_index == 3'(COUNTERS - 1));
    end
  end

  always_ff @(posedge clk) begin
    if (port_op != OP_NONE) begin
      select_region_q <= port_region;
      select_index_q <= port_index;
      select_copy_q <= port_copy;
    end
  end

  assign select_write = (select_op_q == OP_INCREMENT) || (select_op_q == OP_SCRUB);
  assign select_vote = (select_copy_q[0] & select_copy_q[1]) | (select_copy_q[0] & select_copy_q[2])
                     | (select_copy_q[1] & select_copy_q[2]);

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      select_differs[c] = |(select_copy_q[c] ^ select_vote);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_op_q <= OP_NONE;
      stage_last_q <= 1'b0;
    end else begin
      stage_op_q <= select_op_q;
      stage_last_q <= select_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (select_op_q != OP_NONE) begin
      stage_region_q <= select_region_q;
      stage_index_q <= select_index_q;
      stage_value_q <= select_vote;
      stage_differs_q <= select_differs;
      for (int k = 0; k < BLOCKS; k++) begin
        stage_full_q[k] <= &select_vote[BLOCK * k +: BLOCK];
      end
    end
  end

  assign counter_value = stage_value_q;

  // Add the increment in blocks of eight bits. The previous stage notes which
  // blocks are all ones, so a block's carry in is a short AND of those flags and
  // only the carry inside a block ripples.
  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      logic carry;
      carry = 1'b1;
      for (int j = 0; j < k; j++) begin
        carry = carry & stage_full_q[j];
      end
      for (int b = 0; b < BLOCK; b++) begin
        stage_sum[BLOCK * k + b] = stage_value_q[BLOCK * k + b] ^ carry;
        carry = carry & stage_value_q[BLOCK * k + b];
      end
    end
  end

  // register the value for the copies
  assign stage_write = (stage_op_q == OP_INCREMENT) || (stage_op_q == OP_SCRUB);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_counter_q <= 1'b0;
    end else begin
      write_counter_q <= stage_write;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_write) begin
      write_counter_region_q <= stage_region_q;
      write_counter_index_q <= stage_index_q;
      write_value_q <= (stage_op_q == OP_INCREMENT) ? stage_sum : stage_value_q;
    end
  end

  // The register write wins over the counter port on the bits that both write.
  always_comb begin
    for (int r = 0; r < REGIONS; r++) begin
      for (int p = 0; p < ROOT_W; p++) begin
        if (write_q && write_region_q == 2'(r) && write_word_q == 4'(p / 32)) begin
          next_enable[r][p] = 1'b1;
          next_value[r][p] = write_data_q[p % 32];
        end else begin
          next_enable[r][p] = write_counter_q && write_counter_region_q == 2'(r) && write_counter_index_q == 3'(p / COUNTER_W);
          next_value[r][p] = write_value_q[p % COUNTER_W];
        end
      end
    end
  end

  assign change_next = root_write | stage_write;

  // keep three copies, each behind its own gate
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic copy_enable_q;
    logic copy_clk;
    logic [REGIONS-1:0][ROOT_W-1:0] root_q;

    // Compute the enable a cycle ahead, because the gate sits near the clock root.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_enable_q <= 1'b1;
      end else begin
        copy_enable_q <= change_next;
      end
    end

    its_clock_gate u_copy_gate (
      .clk(clk),
      .enable(copy_enable_q),
      .test_enable(test_enable),
      .gated_clk(copy_clk)
    );

    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        root_q <= '0;
      end else begin
        for (int r = 0; r < REGIONS; r++) begin
          for (int p = 0; p < ROOT_W; p++) begin
            if (next_enable[r][p]) begin
              root_q[r][p] <= next_value[r][p];
            end
          end
        end
      end
    end

    assign copy_value[c] = root_q;
  end

  // collect the copies that differed over the region and report a fix
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_mask_q <= '0;
      fix_valid_q <= 1'b0;
    end else begin
      if (stage_op_q == OP_SCRUB) begin
        fix_mask_q <= stage_last_q ? '0 : (fix_mask_q | stage_differs_q);
      end
      fix_valid_q <= stage_last_q & |(fix_mask_q | stage_differs_q);
    end
  end

  always_ff @(posedge clk) begin
    if (stage_last_q) begin
      fix_region_q <= stage_region_q;
      fix_report_q <= fix_mask_q | stage_differs_q;
    end
  end

  assign scrub_active = (scrub_pending_q != 4'd0) | scrub_busy_q | select_last_q | stage_last_q;
  assign fix_valid = fix_valid_q;
  assign fix_region = fix_region_q;
  assign fix_mask = fix_report_q;

  // check that every change finds its copies clocked
  a_copy_clocked: assert property (@(posedge clk) disable iff (!rst_n)
    (write_q | write_counter_q) |-> g_copy[0].copy_enable_q & g_copy[1].copy_enable_q & g_copy[2].copy_enable_q);
  a_increment_apart: assert property (@(posedge clk) disable iff (!rst_n)
    increment_q |-> !$past(increment_q) && !$past(increment_q, 2) && !$past(increment_q, 3));
  a_scrub_queued: assert property (@(posedge clk) disable iff (!rst_n)
    scrub |-> !scrub_pending_q[scrub_region]);

endmodule
