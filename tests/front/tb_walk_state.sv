// Walk state collision bench

`timescale 1ns/1ps

module tb_walk_state;

  import its_pkg::*;

  localparam int ENTRIES = 128;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  // assert the reset with an edge, so that every asynchronous reset acts at once
  initial begin
    #1;
    rst_n = 1'b0;
  end

  always #4 clk = ~clk;

  logic access_soon;
  logic write_valid;
  logic [WALK_W-1:0] write_entry;
  logic [1:0] write_beat;
  logic [127:0] write_data;
  logic read_valid;
  logic read_ready;
  logic [WALK_W-1:0] read_entry;
  logic [2:0] read_child;
  logic read_done;
  logic [COUNTER_W-1:0] read_counter;
  bist_req_t bist;
  logic [6:0][63:0] bist_data;

  assign bist = '0;

  its_walk_state u_walk_state (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
    .bist_active(1'b0),
    .access_soon(access_soon),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_beat(write_beat),
    .write_data(write_data),
    .read_valid(read_valid),
    .read_ready(read_ready),
    .read_entry(read_entry),
    .read_child(read_child),
    .read_done(read_done),
    .read_counter(read_counter),
    .bist(bist),
    .bist_sel(7'd0),
    .bist_data(bist_data)
  );

  // expected contents, counters as 448-bit rows
  logic [447:0] row [256];
  logic [COUNTER_W-1:0] expected [$];
  int errors = 0;
  int checked = 0;
  int held = 0;
  int blocked = 0;
  int read_density;

  always @(posedge clk) begin
    if (u_walk_state.displaced) begin
      held++;
    end
    if (read_valid && !read_ready) begin
      blocked++;
    end
    if (read_done) begin
      logic [COUNTER_W-1:0] value;
      value = expected.pop_front();
      checked++;
      if (read_counter !== value) begin
        errors++;
        $display("ERROR read %h, expected %h", read_counter, value);
      end
    end
  end

  // Write one node's four beats, with a random gap before each, while reads to
  // other entries come in the same cycles.
  task automatic write_node(input int entry, input bit gaps);
    logic [511:0] image;
    for (int w = 0; w < 16; w++) begin
      image[32 * w +: 32] = $urandom;
    end
    row[entry] = image[447:0];
    for (int b = 0; b < 4; b++) begin
      while (gaps && ($urandom % 4) == 0) begin
        @(negedge clk);
        write_valid = 1'b0;
      end
      @(negedge clk);
      write_valid = 1'b1;
      write_entry = WALK_W'(entry);
      write_beat = 2'(b);
      write_data = image[128 * b +: 128];
    end
    @(negedge clk);
    write_valid = 1'b0;
  endtask

  // offer a read in most cycles and hold it until it is taken
  bit reading = 1'b0;

  always @(negedge clk) begin
    if (reading) begin
      if (!read_valid || read_ready) begin
        read_valid = ($urandom % 100) < read_density;
        read_entry = WALK_W'(ENTRIES + ($urandom % ENTRIES));
        read_child = 3'($urandom % 8);
      end
    end
    access_soon = 1'b1;
  end

  always @(posedge clk) begin
    if (read_valid && read_ready) begin
      expected.push_back(row[read_entry][COUNTER_W * read_child +: COUNTER_W]);
    end
  end

  initial begin
    if (!$value$plusargs("density=%d", read_density)) begin
      read_density = 90;
    end
    write_valid = 1'b0;
    read_valid = 1'b0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    $display("fill the entries that the reads will use");
    for (int e = ENTRIES; e < 2 * ENTRIES; e++) begin
      write_node(e, 1'b0);
    end

    $display("copy nodes under parent reads in %0d%% of cycles", read_density);
    reading = 1'b1;
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        write_node(e, round[0]);
      end
    end
    @(negedge clk);
    reading = 1'b0;
    while (read_valid && !read_ready) begin
      @(negedge clk);
    end
    read_valid = 1'b0;
    repeat (6) @(posedge clk);

    $display("read back every counter of the copied entries");
    for (int e = 0; e < ENTRIES; e++) begin
      for (int j = 0; j < 8; j++) begin
        @(negedge clk);
        read_valid = 1'b1;
        read_entry = WALK_W'(e);
        read_child = 3'(j);
        @(posedge clk);
        while (!read_ready) begin
          @(posedge clk);
        end
      end
    end
    @(negedge clk);
    read_valid = 1'b0;
    repeat (6) @(posedge clk);

    $display("beats held %0d, reads held back %0d, counters checked %0d", held, blocked, checked);
    if (held == 0 || blocked == 0) begin
      errors++;
      $display("ERROR the collisions were not exercised");
    end
    if (errors == 0) begin
      $display("PASS walk state");
    end else begin
      $display("FAIL walk state: %0d errors", errors);
    end
    $finish;
  end

endmodule
