// Reset synchronizer

module its_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic [1:0] release_stage;

  // assert at once, release after two edges
  // Test mode takes the same path. A multiplexer from the pin would make every clear behind it an untimed
  // signal that is no reset to synthesis, which then keeps the enables' multiplexers and infers no clock gates.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  assign rst_n_out = release_stage[1];

endmodule
