// Key port

module its_key_port (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic key_req,
  input  logic key_valid,
  input  logic [2:0] key_addr,
  input  logic [31:0] key_data,
  output logic [255:0] key,
  output logic key_loaded
);

  logic key_clear_n;
  logic [7:0] word_received;
  logic [7:0] word_write;
  logic request_q;
  logic [7:0][31:0] key_word;

  // clear the key on reset and as soon as test mode rises, so that scan never sees it
  assign key_clear_n = rst_n & ~test_mode;

  // accept words only while the key is requested
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      word_write[w] = key_valid & request_q & (key_addr == 3'(w));
    end
  end

  // track the words received
  always_ff @(posedge clk or negedge key_clear_n) begin
    if (!key_clear_n) begin
      word_received <= 8'h00;
      request_q <= 1'b0;
    end else begin
      word_received <= word_received | word_write;
      request_q <= ~&(word_received | word_write);
    end
  end

  // store the key words
  always_ff @(posedge clk or negedge key_clear_n) begin
    if (!key_clear_n) begin
      key_word <= '0;
    end else begin
      for (int w = 0; w < 8; w++) begin
        if (word_write[w]) begin
          key_word[w] <= key_data;
        end
      end
    end
  end

  assign key = key_word;
  assign key_req = request_q;
  assign key_loaded = &word_received;

endmodule
