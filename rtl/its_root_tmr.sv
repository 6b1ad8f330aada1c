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

  input  logic root_read,
  input  logic [1:0] root_read_region,
  input  logic [3:0] root_read_word,
  output logic root_read_valid,
  output logic [31:0] root_read_data,
  output logic [3:0] root_loaded,

  input  logic counter_read,
  input  logic counter_read_soon,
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
  localparam int BLOCKS = COUNTER_W / 8;

  typedef enum logic [2:0] {
    OP_NONE,
    OP_WRITE,
    OP_ADD,
    OP_INCREMENT,
    OP_SCRUB,
    OP_READ_BYTE,
    OP_READ_COUNTER
  } op_t;

  logic [COPIES-1:0][REGIONS-1:0][ROOT_W-1:0] copy_value;

  // waiting requests
  logic write_wait_q;
  logic [1:0] write_region_q;
  logic [3:0] write_word_q;
  logic [31:0] write_data_q;
  logic increment_wait_q;
  logic increment_added_q;
  logic [1:0] increment_region_q;
  logic [2:0] increment_index_q;
  logic [REGIONS-1:0] scrub_wait_q;
  logic [1:0] next_scrub_region;
  logic scrub_busy_q;
  logic [1:0] scrub_region_q;
  logic [2:0] scrub_counter_q;
  logic read_wait_q;
  logic [1:0] read_region_q;
  logic [5:0] read_first_byte;
  logic [2:0] read_counter_q;
  logic [2:0] read_byte_q;
  logic [1:0] read_step_q;

  // chosen operation
  op_t op;
  logic [1:0] op_region;
  logic [3:0] op_word;
  logic [2:0] op_index;
  logic op_writes;

  // operation on the vote, a cycle later
  op_t stage_op_q;
  logic [1:0] stage_region_q;
  logic [3:0] stage_word_q;
  logic [2:0] stage_index_q;
  logic stage_writes;
  logic [COPIES-1:0][ROOT_W-1:0] region_copy;
  logic [ROOT_W-1:0] vote;
  logic [COPIES-1:0][COUNTER_W-1:0] copy_counter;
  logic [COUNTER_W-1:0] selected_counter;
  logic [COUNTER_W-1:0] incremented_counter;
  logic [7:0] selected_byte;
  logic [ROOT_W-1:0] next_root;
  logic [COPIES-1:0] differs;

  logic [COUNTER_W-1:0] value_q;
  logic [BLOCKS-1:0] block_full_q;
  logic [31:0] word_q;
  logic read_valid_q;
  logic [REGIONS-1:0][WORDS-1:0] word_written_q;
  logic [COPIES-1:0] differed_q;
  logic fix_valid_q;
  logic [1:0] fix_region_q;
  logic [2:0] fix_mask_q;

  // clock of the vote stage and its results
  logic work_soon;
  logic stage_gate_q;
  logic stage_clk;

  // hold each request until its turn
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait_q <= 1'b0;
      increment_wait_q <= 1'b0;
      increment_added_q <= 1'b0;
      scrub_wait_q <= '0;
      scrub_busy_q <= 1'b0;
      scrub_region_q <= 2'd0;
      scrub_counter_q <= 3'd0;
      read_wait_q <= 1'b0;
    end else begin
      if (root_write && root_write_word < 4'(WORDS)) begin
        write_wait_q <= 1'b1;
      end else if (op == OP_WRITE) begin
        write_wait_q <= 1'b0;
      end
      if (increment) begin
        increment_wait_q <= 1'b1;
      end else if (op == OP_INCREMENT) begin
        increment_wait_q <= 1'b0;
      end
      increment_added_q <= op == OP_ADD;
      if (root_read) begin
        read_wait_q <= 1'b1;
      end else if (op == OP_READ_BYTE && read_step_q == 2'd3) begin
        read_wait_q <= 1'b0;
      end
      for (int r = 0; r < REGIONS; r++) begin
        if (scrub && scrub_region == 2'(r)) begin
          scrub_wait_q[r] <= 1'b1;
        end else if (op == OP_SCRUB && !scrub_busy_q && op_region == 2'(r)) begin
          scrub_wait_q[r] <= 1'b0;
        end
      end
      if (op == OP_SCRUB) begin
        scrub_busy_q <= op_index != 3'(COUNTERS - 1);
        scrub_region_q <= op_region;
        scrub_counter_q <= op_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (root_write) begin
      write_region_q <= root_write_region;
      write_word_q <= root_write_word;
      write_data_q <= root_write_data;
    end
    if (increment) begin
      increment_region_q <= increment_region;
      increment_index_q <= increment_index;
    end
    if (root_read) begin
      read_region_q <= root_read_region;
      read_counter_q <= 3'(read_first_byte / 6'd7);
      read_byte_q <= 3'(read_first_byte % 6'd7);
      read_step_q <= 2'd0;
    end else if (op == OP_READ_BYTE) begin
      read_counter_q <= (read_byte_q == 3'd6) ? read_counter_q + 3'd1 : read_counter_q;
      read_byte_q <= (read_byte_q == 3'd6) ? 3'd0 : read_byte_q + 3'd1;
      read_step_q <= read_step_q + 2'd1;
    end
  end

  // A register read gathers its word a byte a step from the voted counters, so
  // that no word multiplexer is needed on the whole root.
  assign read_first_byte = {root_read_word, 2'b00};

  // pick the lowest region that waits for a scrub
  always_comb begin
    next_scrub_region = 2'd0;
    for (int r = REGIONS - 1; r >= 0; r--) begin
      if (scrub_wait_q[r]) begin
        next_scrub_region = 2'(r);
      end
    end
  end

  // A root notice's increment goes first because it has no handshake, then a
  // register write, a scrub step, a register read and last the load path's read.
  // The increment takes two cycles in a row, first reading the voted counter
  // and then writing it back plus one into the region.
  always_comb begin
    op = OP_NONE;
    op_region = counter_region;
    op_word = {read_step_q == 2'd3, read_byte_q};
    op_index = counter_index;
    if (increment_wait_q) begin
      op = increment_added_q ? OP_INCREMENT : OP_ADD;
      op_region = increment_region_q;
      op_index = increment_index_q;
    end else if (write_wait_q) begin
      op = OP_WRITE;
      op_region = write_region_q;
      op_word = write_word_q;
    end else if (scrub_busy_q) begin
      op = OP_SCRUB;
      op_region = scrub_region_q;
      op_index = scrub_counter_q;
    end else if (scrub_wait_q != '0) begin
      op = OP_SCRUB;
      op_region = next_scrub_region;
      op_index = 3'd0;
    end else if (read_wait_q) begin
      op = OP_READ_BYTE;
      op_region = read_region_q;
      op_index = read_counter_q;
    end else if (counter_read) begin
      op = OP_READ_COUNTER;
    end
  end

  // A scrub compares one counter a step and writes the region back at its last step.
  assign op_writes = (op == OP_WRITE) || (op == OP_INCREMENT) || (op == OP_SCRUB && op_index == 3'(COUNTERS - 1));
  assign counter_ready = ~increment_wait_q & ~write_wait_q & ~scrub_busy_q & (scrub_wait_q == '0) & ~read_wait_q;

  // The vote stage and its results run on a gate that opens only around an
  // operation. Its enable is computed a cycle ahead from the requests and
  // waits, which hold every operation of the next cycle, and from the
  // operation now, whose stage and pulses clear one edge later.
  assign work_soon = root_write | increment | scrub | root_read | counter_read_soon | write_wait_q | increment_wait_q
                   | scrub_busy_q | (scrub_wait_q != '0) | read_wait_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_gate_q <= 1'b1;
    end else begin
      stage_gate_q <= work_soon | (op != OP_NONE) | (stage_op_q != OP_NONE);
    end
  end

  its_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_gate_q),
    .test_enable(test_enable),
    .gated_clk(stage_clk)
  );

  // register the operation for the vote
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_op_q <= OP_NONE;
      stage_region_q <= 2'd0;
    end else begin
      stage_op_q <= op;
      if (op != OP_NONE) begin
        stage_region_q <= op_region;
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (op != OP_NONE) begin
      stage_word_q <= op_word;
      stage_index_q <= op_index;
    end
  end

  assign stage_writes = (stage_op_q == OP_WRITE) || (stage_op_q == OP_INCREMENT)
                     || (stage_op_q == OP_SCRUB && stage_index_q == 3'(COUNTERS - 1));

  // vote the region's three copies
  for (genvar c = 0; c < COPIES; c++) begin : g_region_copy
    assign region_copy[c] = copy_value[c][stage_region_q];
  end

  assign vote = (region_copy[0] & region_copy[1]) | (region_copy[0] & region_copy[2]) | (region_copy[1] & region_copy[2]);

  // vote one counter apart, for the reads, the increment and the scrub compare
  for (genvar c = 0; c < COPIES; c++) begin : g_counter
    logic [COUNTERS-1:0][COUNTER_W-1:0] counters;

    assign counters = region_copy[c];
    assign copy_counter[c] = counters[stage_index_q];
  end

  assign selected_counter = (copy_counter[0] & copy_counter[1]) | (copy_counter[0] & copy_counter[2])
                          | (copy_counter[1] & copy_counter[2]);

  for (genvar c = 0; c < COPIES; c++) begin : g_differs
    assign differs[c] = |(copy_counter[c] ^ selected_counter);
  end

  always_comb begin
    selected_byte = 8'd0;
    for (int b = 0; b < COUNTER_W / 8; b++) begin
      if (stage_word_q[2:0] == 3'(b)) begin
        selected_byte = selected_counter[8 * b +: 8];
      end
    end
  end

  // Replace one word or one counter of the vote. The loop runs over words and
  // bits, so that a simulator can unroll both levels.
  always_comb begin
    for (int w = 0; w < WORDS; w++) begin
      for (int b = 0; b < 32; b++) begin
        if (stage_op_q == OP_WRITE && stage_word_q == 4'(w)) begin
          next_root[32 * w + b] = write_data_q[b];
        end else if (stage_op_q == OP_INCREMENT && stage_index_q == 3'((32 * w + b) / COUNTER_W)) begin
          next_root[32 * w + b] = incremented_counter[(32 * w + b) % COUNTER_W];
        end else begin
          next_root[32 * w + b] = vote[32 * w + b];
        end
      end
    end
  end

  // keep three copies of every region, each behind its own gate
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    for (genvar r = 0; r < REGIONS; r++) begin : g_region
      logic enable_q;
      logic region_clk;
      logic [ROOT_W-1:0] root_q;

      // Compute the enable a cycle ahead, because the gate sits near the clock root.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          enable_q <= 1'b0;
        end else begin
          enable_q <= op_writes && op_region == 2'(r);
        end
      end

      its_clock_gate u_copy_gate (
        .clk(clk),
        .enable(enable_q),
        .test_enable(test_enable),
        .gated_clk(region_clk)
      );

      always_ff @(posedge region_clk or negedge rst_n) begin
        if (!rst_n) begin
          root_q <= '0;
        end else begin
          root_q <= next_root;
        end
      end

      assign copy_value[c][r] = root_q;

      // check that the gate opens exactly for a write of its region
      a_region_clocked: assert property (@(posedge clk) disable iff (!rst_n)
        enable_q == (stage_writes && stage_region_q == 2'(r)));
    end
  end

  // return the voted counter, or keep it for the increment
  always_ff @(posedge stage_clk) begin
    if (stage_op_q == OP_READ_COUNTER) begin
      value_q <= selected_counter;
    end else if (stage_op_q == OP_ADD) begin
      value_q <= selected_counter;
    end
    if (stage_op_q == OP_ADD) begin
      for (int k = 0; k < BLOCKS; k++) begin
        block_full_q[k] <= &selected_counter[8 * k +: 8];
      end
    end
  end

  // shift the bytes of a register read in from the top
  always_ff @(posedge stage_clk) begin
    if (stage_op_q == OP_READ_BYTE) begin
      word_q <= {selected_byte, word_q[31:8]};
    end
  end

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= stage_op_q == OP_READ_BYTE && stage_word_q[3];
    end
  end

  // Add the one in bytes. The read notes which bytes are all ones, so a byte's
  // carry in is a short AND of those flags and only the carry inside a byte ripples.
  always_comb begin
    for (int k = 0; k < BLOCKS; k++) begin
      logic carry;
      carry = 1'b1;
      for (int j = 0; j < k; j++) begin
        carry = carry & block_full_q[j];
      end
      for (int b = 0; b < 8; b++) begin
        incremented_counter[8 * k + b] = value_q[8 * k + b] ^ carry;
        carry = carry & value_q[8 * k + b];
      end
    end
  end

  assign counter_value = value_q;
  assign root_read_valid = read_valid_q;
  assign root_read_data = word_q;

  // note the words loaded since reset
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_written_q <= '0;
    end else if (stage_op_q == OP_WRITE && stage_word_q < 4'(WORDS)) begin
      word_written_q[stage_region_q][stage_word_q] <= 1'b1;
    end
  end

  for (genvar r = 0; r < REGIONS; r++) begin : g_loaded
    assign root_loaded[r] = &word_written_q[r];
  end

  // collect the copies that differed over the region's counters and report a fix
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      differed_q <= '0;
      fix_valid_q <= 1'b0;
    end else begin
      fix_valid_q <= stage_writes && stage_op_q == OP_SCRUB && (differed_q | differs) != '0;
      if (stage_op_q == OP_SCRUB) begin
        differed_q <= stage_writes ? '0 : (differed_q | differs);
      end
    end
  end

  always_ff @(posedge stage_clk) begin
    if (stage_writes && stage_op_q == OP_SCRUB) begin
      fix_region_q <= stage_region_q;
      fix_mask_q <= differed_q | differs;
    end
  end

  assign scrub_active = (scrub_wait_q != '0) | scrub_busy_q | (stage_op_q == OP_SCRUB);
  assign fix_valid = fix_valid_q;
  assign fix_region = fix_region_q;
  assign fix_mask = fix_mask_q;

  // check that no request comes while one of its kind still waits
  a_increment_apart: assert property (@(posedge clk) disable iff (!rst_n)
    increment |-> !increment_wait_q);
  a_increment_whole: assert property (@(posedge clk) disable iff (!rst_n)
    stage_op_q == OP_ADD |-> op == OP_INCREMENT);
  a_write_apart: assert property (@(posedge clk) disable iff (!rst_n)
    root_write |-> !write_wait_q && stage_op_q != OP_WRITE);
  a_read_apart: assert property (@(posedge clk) disable iff (!rst_n)
    root_read |-> !read_wait_q);
  a_scrub_queued: assert property (@(posedge clk) disable iff (!rst_n)
    scrub |-> !scrub_wait_q[scrub_region]);

  // check that the vote stage is clocked for every operation and its last pulses
  a_stage_clocked: assert property (@(posedge clk) disable iff (!rst_n)
    ((op != OP_NONE) | (stage_op_q != OP_NONE) | read_valid_q | fix_valid_q) |-> stage_gate_q);

endmodule
