// Key port bench

`timescale 1ns/1ps

module tb_key_port;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic key_req;
  logic key_valid = 1'b0;
  logic [2:0] key_addr = '0;
  logic [31:0] key_data = '0;
  logic [255:0] key;
  logic key_loaded;
  logic [7:0][31:0] expected;
  int passed = 0;
  int failed = 0;

  always #4 clk = ~clk;

  its_key_port dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .key_req(key_req),
    .key_valid(key_valid),
    .key_addr(key_addr),
    .key_data(key_data),
    .key(key),
    .key_loaded(key_loaded)
  );

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", what, $time);
    end
  endtask

  task automatic send(input int word, input logic [31:0] data);
    @(negedge clk);
    key_valid = 1'b1;
    key_addr = 3'(word);
    key_data = data;
    @(negedge clk);
    key_valid = 1'b0;
    key_data = 32'hDEAD_BEEF;
  endtask

  // send all eight words in a random order, with some repeats
  task automatic load_key(input int seed_value);
    int order [8];
    for (int w = 0; w < 8; w++) begin
      order[w] = w;
    end
    order.shuffle();
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      check(key_req && !key_loaded, "request stays up until the last word");
      data = $urandom();
      expected[order[i]] = data;
      send(order[i], data);
      if (i == 3) begin
        // a repeated word overwrites the earlier one
        data = $urandom();
        expected[order[1]] = data;
        send(order[1], data);
      end
    end
    @(negedge clk);
    check(key_loaded, "key loaded after eight words");
    check(!key_req, "request falls after the eighth word");
    check(key == expected, "key words land in order");
  endtask

  initial begin
    repeat (2) @(negedge clk);
    check(!key_req && !key_loaded && key == '0, "idle in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(key_req, "request rises after reset");

    $display("first load");
    load_key(1);

    // words outside a request are ignored
    send(2, 32'h1234_5678);
    @(negedge clk);
    check(key == expected, "word without a request is ignored");

    $display("test mode");
    @(negedge clk);
    #1;
    test_mode = 1'b1;
    #0.1;
    check(key == '0 && !key_loaded && !key_req, "key cleared as test mode rises, before any edge");
    send(0, 32'hCAFE_F00D);
    check(key == '0, "key stays clear in test mode");
    @(negedge clk);
    test_mode = 1'b0;
    @(negedge clk);
    check(key_req, "request rises after test mode falls");
    load_key(2);

    $display("reset in the middle of a load");
    send(5, 32'h0BAD_0BAD);
    rst_n = 1'b0;
    #0.1;
    check(key == '0 && !key_loaded && !key_req, "reset clears the key");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(key_req, "request rises after reset");
    send(0, 32'h1);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(key == '0 && key_req, "partial load is lost at reset");
    load_key(3);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("key port bench failed");
    end
    $finish;
  end

endmodule
