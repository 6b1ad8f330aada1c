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
  input  logic [1:0] counter_region,
  input  logic [2:0] counter_index,
  output logic [COUNTER_W-1:0] counter_value,

  input  logic increment,
  input  logic [1:0] increment_region,
  input  logic [2:0] increment_index,

  input  logic scrub,
  input  logic [1:0] scrub_region,

  output logic fix_valid,
  output logic [1:0] fix_region,
  output logic [2:0] fix_mask
);

  localparam int COPIES = 3;
  localparam int REGIONS = 4;
  localparam int WORDS = ROOT_W / 32;

  logic [COPIES-1:0][REGIONS-1:0][ROOT_W-1:0] copy_value;
  logic [REGIONS-1:0][ROOT_W-1:0] vote;

  logic write_q;
  logic [1:0] write_region_q;
  logic [3:0] write_word_q;
  logic [31:0] write_data_q;

  logic increment_q;
  logic [1:0] increment_region_q;
  logic [2:0] increment_index_q;
  logic [COUNTER_W-1:0] increment_base;
  logic [COUNTER_W-1:0] increment_base_q;
  logic [COUNTER_W-1:0] increment_sum;

  logic scrub_q;
  logic [1:0] scrub_region_q;
  logic [COPIES-1:0][ROOT_W-1:0] scrub_copy;
  logic [ROOT_W-1:0] scrub_vote;
  logic [COPIES-1:0] scrub_differs;

  logic change_next;
  logic [REGIONS-1:0][WORDS-1:0] word_written_q;
  logic [COUNTER_W-1:0] counter_value_q;
  logic fix_valid_q;
  logic [1:0] fix_region_q;
  logic [2:0] fix_mask_q;

  // vote every bit
  for (genvar r = 0; r < REGIONS; r++) begin : g_vote
    assign vote[r] = (copy_value[0][r] & copy_value[1][r])
                   | (copy_value[0][r] & copy_value[2][r])
                   | (copy_value[1][r] & copy_value[2][r]);
  end

  // read a word for the register port and a counter for the load path
  assign root_read_data = (root_read_word < 4'(WORDS)) ? vote[root_read_region][32 * root_read_word +: 32] : 32'd0;

  always_ff @(posedge clk) begin
    if (counter_read) begin
      counter_value_q <= vote[counter_region][COUNTER_W * counter_index +: COUNTER_W];
    end
  end

  assign counter_value = counter_value_q;

  // Register every change a cycle before it reaches the copies, so that the
  // copy gates see their enable from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_q <= 1'b0;
      increment_q <= 1'b0;
      scrub_q <= 1'b0;
    end else begin
      write_q <= root_write & (root_write_word < 4'(WORDS));
      increment_q <= increment;
      scrub_q <= scrub;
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
      increment_base_q <= increment_base;
    end
    if (scrub) begin
      scrub_region_q <= scrub_region;
    end
  end

  // Take a back-to-back increment of the same counter from the one in flight,
  // because the copies get the first sum only at the end of this cycle.
  assign increment_sum = increment_base_q + 1'b1;
  assign increment_base = (increment_q && increment_region_q == increment_region && increment_index_q == increment_index)
                        ? increment_sum
                        : vote[increment_region][COUNTER_W * increment_index +: COUNTER_W];

  assign change_next = root_write | increment | scrub;

  // keep three copies, each behind its own gate
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    logic copy_enable_q;
    logic copy_clk;
    logic [REGIONS-1:0][ROOT_W-1:0] root_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        copy_enable_q <= 1'b0;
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

    // apply the scrub, then the increment, then the register write
    always_ff @(posedge copy_clk or negedge rst_n) begin
      if (!rst_n) begin
        root_q <= '0;
      end else begin
        for (int r = 0; r < REGIONS; r++) begin
          if (scrub_q && scrub_region_q == 2'(r)) begin
            root_q[r] <= vote[r];
          end
          if (increment_q && increment_region_q == 2'(r)) begin
            root_q[r][COUNTER_W * increment_index_q +: COUNTER_W] <= increment_sum;
          end
          if (write_q && write_region_q == 2'(r)) begin
            root_q[r][32 * write_word_q +: 32] <= write_data_q;
          end
        end
      end
    end

    assign copy_value[c] = root_q;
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

  // compare each copy of the scrubbed region with the vote
  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      scrub_copy[c] = copy_value[c][scrub_region_q];
    end
  end

  assign scrub_vote = (scrub_copy[0] & scrub_copy[1]) | (scrub_copy[0] & scrub_copy[2]) | (scrub_copy[1] & scrub_copy[2]);

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      scrub_differs[c] = |(scrub_copy[c] ^ scrub_vote);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fix_valid_q <= 1'b0;
    end else begin
      fix_valid_q <= scrub_q & |scrub_differs;
    end
  end

  always_ff @(posedge clk) begin
    if (scrub_q) begin
      fix_region_q <= scrub_region_q;
      fix_mask_q <= scrub_differs;
    end
  end

  assign fix_valid = fix_valid_q;
  assign fix_region = fix_region_q;
  assign fix_mask = fix_mask_q;

  // check that every change finds its copies clocked
  a_copy_clocked: assert property (@(posedge clk) disable iff (!rst_n)
    (write_q | increment_q | scrub_q) |-> g_copy[0].copy_enable_q & g_copy[1].copy_enable_q & g_copy[2].copy_enable_q);

endmodule
