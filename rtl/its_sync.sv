// Synchronizer

module its_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [STAGES-1:0][WIDTH-1:0] sync_stage;

  // shift through the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_stage <= '0;
    end else begin
      sync_stage <= {sync_stage[STAGES-2:0], d};
    end
  end

  assign q = sync_stage[STAGES-1];

endmodule
