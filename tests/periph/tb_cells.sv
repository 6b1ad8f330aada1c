// Clock gate, synchronizer and reset synchronizer bench

`timescale 1ns/1ps

module tb_cells;

  logic clk = 1'b0;
  logic enable = 1'b0;
  logic test_enable = 1'b0;
  logic gated_clk;
  logic rst_n = 1'b0;
  logic [3:0] sync_in = 4'h0;
  logic [3:0] sync_out;
  logic rst_n_in = 1'b0;
  logic rst_n_out;
  int gated_edges = 0;
  int passed = 0;
  int failed = 0;

  always #4 clk = ~clk;

  its_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  its_sync #(
    .WIDTH(4),
    .STAGES(2)
  ) u_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(sync_in),
    .q(sync_out)
  );

  its_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .rst_n_out(rst_n_out)
  );

  always @(posedge gated_clk) gated_edges++;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  // count gated edges over a number of clock cycles
  task automatic count_edges(input int cycles, output int edges);
    int start;
    start = gated_edges;
    repeat (cycles) @(posedge clk);
    #1;
    edges = gated_edges - start;
  endtask

  initial begin
    int edges;

    // clock gate
    $display("clock gate");
    @(negedge clk);
    count_edges(8, edges);
    check(edges == 0, "gate closed passes no edge");
    @(negedge clk);
    enable = 1'b1;
    count_edges(8, edges);
    check(edges == 8, "gate open passes every edge");
    @(negedge clk);
    enable = 1'b0;
    test_enable = 1'b1;
    count_edges(8, edges);
    check(edges == 8, "test enable opens the gate");
    @(negedge clk);
    test_enable = 1'b0;
    count_edges(4, edges);
    check(edges == 0, "gate closes again");

    // an enable that rises while the clock is high waits for the next edge
    @(posedge clk);
    #1;
    enable = 1'b1;
    #1;
    check(gated_clk == 1'b0, "no pulse from an enable raised while the clock is high");
    @(posedge clk);
    #0.5;
    check(gated_clk == 1'b1, "enable raised while high passes the next edge");
    #1;
    enable = 1'b0;
    #1;
    check(gated_clk == 1'b1, "enable dropped while high keeps the pulse whole");
    @(negedge clk);
    enable = 1'b0;

    // synchronizer
    $display("synchronizer");
    rst_n = 1'b0;
    #10;
    rst_n = 1'b1;
    @(negedge clk);
    sync_in = 4'hA;
    @(posedge clk);
    #1;
    check(sync_out == 4'h0, "synchronizer holds after one edge");
    @(posedge clk);
    #1;
    check(sync_out == 4'hA, "synchronizer passes after two edges");
    rst_n = 1'b0;
    #1;
    check(sync_out == 4'h0, "synchronizer clears at reset at once");
    rst_n = 1'b1;

    // reset synchronizer
    $display("reset synchronizer");
    rst_n_in = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(rst_n_out == 1'b0, "reset held while the input is low");
    @(negedge clk);
    rst_n_in = 1'b1;
    @(posedge clk);
    #1;
    check(rst_n_out == 1'b0, "reset still held after one edge");
    @(posedge clk);
    #1;
    check(rst_n_out == 1'b1, "reset released after two edges");
    #1.5;
    rst_n_in = 1'b0;
    #0.1;
    check(rst_n_out == 1'b0, "reset asserts without a clock edge");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("cell bench failed");
    end
    $finish;
  end

endmodule
